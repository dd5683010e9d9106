"""Counts the routed nets whose horizontal wires cross a vertical line inside a band of
heights, in a DEF: the load on a channel's mouth.

    python3 scripts/mouth_crossings.py build/tas/11_route.def 411.25 97.2 108.0

The east mouth of the middle channel is x = 411.25 um, the west mouth x = 136.0 um, both
between y = 97.2 and 108.0 um. A net counts once, however many of its wires cross; nets
whose names hold 'clk' count as clock nets.
"""
import collections
import re
import sys


def main():
    def_file, line_x, band_low, band_high = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), float(sys.argv[4])
    text = open(def_file).read()
    units = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
    if not units:
        sys.exit(f'{def_file}: no UNITS DISTANCE MICRONS')
    units = int(units.group(1))
    line_x, band_low, band_high = round(line_x * units), round(band_low * units), round(band_high * units)
    start, end = text.find('\nNETS '), text.find('END NETS')
    if start < 0 or end < 0:
        sys.exit(f'{def_file}: no NETS section')
    kinds = collections.Counter()
    layers = collections.Counter()
    for statement in text[start:end].split(';'):
        name = re.match(r'\s*-\s+(\S+)', statement)
        if not name:
            continue
        crosses = False
        for wire in re.split(r'\b(?:ROUTED|NEW)\b', statement)[1:]:
            layer = wire.split()[0]
            last_x = last_y = None
            for x, y in re.findall(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)', wire):
                x = last_x if x == '*' else int(x)
                y = last_y if y == '*' else int(y)
                if (last_x is not None and y == last_y and band_low <= y <= band_high
                        and min(x, last_x) < line_x < max(x, last_x)):
                    crosses = True
                    layers[layer] += 1
                last_x, last_y = x, y
        if crosses:
            kinds['clock' if 'clk' in name.group(1) else 'signal'] += 1
    print(f'nets crossing: {sum(kinds.values())} (signal {kinds["signal"]}, clock {kinds["clock"]})')
    print('wires by layer: ' + ', '.join(f'{layer} {count}' for layer, count in sorted(layers.items())))


if __name__ == '__main__':
    main()
