import argparse
import collections

CORNERS = ("slow", "typical", "fast")


def read(folder):
    """Records of each corner, by kind and name."""
    records = {}
    for corner in CORNERS:
        kinds = collections.defaultdict(dict)
        with open(f"{folder}/{corner}.txt") as lines:
            for line in lines:
                words = line.split()
                if words[0] in ("top", "power"):
                    name, values = "", words[1:]
                else:
                    name, values = words[1], words[2:]
                kinds[words[0]][name] = dict(zip(values[0::2], values[1::2]))
        records[corner] = kinds
    return records


def cell(value, base=None):
    if base is None:
        return value
    return f"{base} / {value}"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)), rule]
    lines += ["  ".join(str(text).ljust(width) for text, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def part(name, record):
    """Part of the clock network that a cell of the tree belongs to, by its name."""
    if record["kind"] == "gate":
        return "clock gates"
    if "_delay_" in name:
        return "delay buffers"
    if name.startswith(("core_clk_trunk", "core_clk_tiles")):
        return "tile trunk"
    if name == "core_clk_registers" or name.endswith("core_clk_registers_out"):
        return "register tree"
    if name.startswith("clkbuf"):
        return "trees behind gates"
    return "SRAM feeds"


def figure(records, corner, kind, name, key):
    try:
        return records[corner][kind][name][key]
    except KeyError:
        return "-"


def main():
    parser = argparse.ArgumentParser(description="tables of the top's clock structure at the clock stage")
    parser.add_argument("folder", help="output of the clock stage sessions")
    parser.add_argument("base", nargs="?", help="output of an earlier build, shown first in each cell")
    arguments = parser.parse_args()
    now = read(arguments.folder)
    base = read(arguments.base) if arguments.base else None

    def pair(corner, kind, name, key):
        value = figure(now, corner, kind, name, key)
        return cell(value, figure(base, corner, kind, name, key) if base else None)

    print("SRAM clocks (ps): arrival with the derates and slew at the clock pin, worst slack of the read data and inputs")
    rows = []
    for name in sorted(now["slow"]["sram"]):
        rows.append([
            name,
            pair("slow", "sram", name, "driver_master").replace("_ASAP7_75t", ""),
            pair("slow", "sram", name, "arrival_ps"),
            pair("fast", "sram", name, "arrival_ps"),
            pair("typical", "sram", name, "slew_ps"),
            pair("slow", "sram", name, "slew_ps"),
            pair("slow", "sram", name, "read_setup_ps"),
            pair("slow", "sram", name, "input_setup_ps"),
            pair("fast", "sram", name, "input_hold_ps"),
        ])
    print(table(["SRAM", "driver", "arrival SS", "arrival FF", "slew TT", "slew SS", "read setup SS",
                 "input setup SS", "input hold FF"], rows))

    print("\nClock gates (ps)")
    rows = []
    for name in sorted(now["slow"]["gate"]):
        record = now["slow"]["gate"][name]
        rows.append([
            name, record["master"], record["level"], record["sinks"],
            figure(now, "slow", "gate", name, "clock_arrival_ps"),
            figure(now, "slow", "gate", name, "enable_setup_ps"),
            figure(now, "fast", "gate", name, "enable_hold_ps"),
        ])
    print(table(["gate", "master", "level", "sinks", "clock SS", "enable setup SS", "enable hold FF"], rows))

    print("\nInsertion by group of sinks, without the derates (ps)")
    rows = []
    groups = sorted(set(now["slow"]["group"]) | set(base["slow"]["group"] if base else []))
    for name in groups:
        rows.append([name, pair("slow", "group", name, "count")]
                    + [pair(corner, "group", name, key) for corner in ("slow", "fast")
                       for key in ("min_ps", "mean_ps", "max_ps")])
    print(table(["group", "count", "SS min", "SS mean", "SS max", "FF min", "FF mean", "FF max"], rows))

    print("\nTop")
    rows = [
        ["worst setup at SS (ps)", pair("slow", "top", "", "setup_ps")],
        ["worst hold at FF (ps)", pair("fast", "top", "", "hold_ps")],
        ["logic cells", pair("slow", "cells", "top", "logic")],
        ["SLVT share (%)", pair("slow", "cells", "top", "slvt_pct")],
    ]
    for group in ("sequential", "combinational", "clock", "macro", "total"):
        rows.append([f"{group} power at TT (mW)", pair("typical", "power", "", f"{group}_mw")])
    print(table(["figure", "value"], rows))

    print("\nClock tree at TT by part: cells and power (uW)")
    parts = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    for index, records in enumerate((base, now)):
        if records is None:
            continue
        for name, record in records["typical"]["tree"].items():
            parts[part(name, record)][2 * index] += 1
            parts[part(name, record)][2 * index + 1] += float(record["power_uw"])
    rows = []
    for name in sorted(parts) + ["all"]:
        counts = parts[name] if name != "all" else [sum(values[column] for values in parts.values()) for column in range(4)]
        rows.append([name, cell(counts[2], counts[0] if base else None),
                     cell(f"{counts[3]:.1f}", f"{counts[1]:.1f}" if base else None)])
    print(table(["part", "cells", "power"], rows))

    print("\nClock tree cells at TT: count and power (uW) by master and level")
    for label, records in (("earlier", base), ("this", now)) if base else (("this", now),):
        tree = records["typical"]["tree"]
        counts = collections.Counter()
        power = collections.Counter()
        for name, record in tree.items():
            key = (record["master"], int(record["level"]))
            counts[key] += 1
            power[key] += float(record["power_uw"])
        rows = [[master, level, counts[(master, level)], f"{power[(master, level)]:.1f}"]
                for master, level in sorted(counts, key=lambda key: (key[1], key[0]))]
        rows.append(["all", "", sum(counts.values()), f"{sum(power.values()):.1f}"])
        print(f"\n{label} build")
        print(table(["master", "level", "cells", "power"], rows))


if __name__ == "__main__":
    main()
