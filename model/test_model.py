#!/usr/bin/env python3
import argparse
import cmath
import filecmp
import math
import pathlib
import random
import sys
import tempfile

import gen_cases
import tas_model as tas

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASE_FILES = ("case_words.memh", "case_defs.memh", "case_sums.memh", "case_expect.memh")

# tolerances against floating point
ROTATION_TOLERANCE = 1.0
LOG_TOLERANCE = 0.85
MAP_TOLERANCE = 0.5
OFFSET_TOLERANCE = 0.1
TONE_SNR_TOLERANCE = 1.0
EFFECTIVE_SNR_TOLERANCE = 1.5

results = []


def check(name, passed, detail=""):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}" + (f": {detail}" if detail else ""))


def corner_values():
    return (-2048, -2047, -1, 0, 1, 2047, 2048)


def exact_rotation(i, q, step):
    value = complex(i, q) * cmath.exp(-1j * step * math.pi / 8)
    return value.real, value.imag


def float_snr(word, definition, tone):
    chains, noise = tas.unpack_word(word)
    mask, delays = tas.unpack_definition(definition)
    total = 0j
    for chain, (i, q) in enumerate(chains):
        if (mask >> chain) & 1:
            total += complex(*exact_rotation(i, q, tas.rotation_step(tone, delays[chain])))
    count = bin(mask).count("1")
    return abs(total) ** 2, 40 * math.log10(max(abs(total) ** 2, 1e-30)) - 40 * math.log10(count) - noise


def float_effective_snr(words, definition):
    full_scale = (1 << 20) - 1
    total = 0.0
    for tone, word in enumerate(words):
        snr = min(max(float_snr(word, definition, tone)[1], 0.0), 255.0)
        total += full_scale * math.exp(-(10 ** (snr / 40)) / tas.MAP_BETA)
    if total <= 0:
        return 255.0
    return 40 * math.log10(-tas.MAP_BETA * math.log(total / (256 * full_scale)))


# arithmetic against floating point

def test_rotation(rng):
    worst = 0.0
    pairs = [(i, q) for i in corner_values() for q in corner_values()]
    pairs += [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(20000)]
    for i, q in pairs:
        for step in range(16):
            fixed = tas.rotate(i, q, step)
            exact = exact_rotation(i, q, step)
            worst = max(worst, abs(fixed[0] - exact[0]), abs(fixed[1] - exact[1]))
    check(f"rotation within {ROTATION_TOLERANCE} lsb", worst <= ROTATION_TOLERANCE, f"worst {worst:.3f}")


def test_rotation_range():
    largest = 0
    for i in corner_values():
        for q in corner_values():
            if not (-2048 <= i <= 2047 and -2048 <= q <= 2047):
                continue
            for step in range(16):
                largest = max(largest, *(abs(value) for value in tas.rotate(i, q, step)))
    check("rotated components fit 13 bits", largest <= 4095, f"largest {largest}")


def test_fine_identity():
    failures = 0
    for value in range(-4096, 4096):
        if tas.fine_rotate(value, -value - 1, 0) != (value, -value - 1):
            failures += 1
        if tas.fine_rotate(value, value, 0) != (value, value):
            failures += 1
    check("fine rotation with m = 0 is the identity", failures == 0, f"{failures} mismatches")


def test_log(rng):
    worst = 0.0
    values = list(range(1, 4096)) + [rng.randrange(1, 1 << 28) for _ in range(50000)] + [(1 << 28) - 1]
    for value in values:
        worst = max(worst, abs(tas.log_power(value) - 40 * math.log10(value)))
    check(f"log within {LOG_TOLERANCE} quarter dB", worst <= LOG_TOLERANCE, f"worst {worst:.3f}")
    check("log of zero power is zero", tas.log_power(0) == 0)
    check("log of the largest power fits 9 bits", tas.log_power((1 << 28) - 1) <= 337)


def test_tables():
    full_scale = (1 << 20) - 1
    worst = max(abs(entry - full_scale * math.exp(-(10 ** (index / 40)) / tas.MAP_BETA))
                for index, entry in enumerate(tas.MAP_TABLE))
    check(f"map table within {MAP_TOLERANCE} of its formula", worst <= MAP_TOLERANCE, f"worst {worst:.3f}")

    table = tas.MAP_TABLE
    last = max(index for index, entry in enumerate(table) if entry)
    check("map table nonincreasing", all(a >= b for a, b in zip(table, table[1:])))
    check("map table strictly decreasing to its last nonzero entry",
          all(a > b for a, b in zip(table[:last + 1], table[1:last + 2])), f"last nonzero {last}")
    check("map table fits 20 bits", 0 <= min(table) and max(table) < 1 << 20)
    check("lane sum cannot overflow", 256 * table[0] < 1 << tas.SUM_BITS)
    check("log table increasing", all(a < b for a, b in zip(tas.LOG_TABLE, tas.LOG_TABLE[1:])))

    worst = max(abs(tas.SUBSET_OFFSET[n] + 40 * math.log10(n)) for n in range(1, 5))
    check(f"subset offsets within {OFFSET_TOLERANCE} quarter dB", worst <= OFFSET_TOLERANCE, f"worst {worst:.3f}")


def test_lane_against_float(rng):
    worst_tone = 0.0
    worst_effective = 0.0
    for _ in range(3):
        words = gen_cases.channel_words(rng, 700, 110, 6)
        definitions = gen_cases.random_definitions(rng, disabled=0.0)[:12]
        for definition in definitions:
            mask, delays = tas.unpack_definition(definition)
            for tone, word in enumerate(words):
                chains, noise = tas.unpack_word(word)
                # weak tones are skipped, because one lsb of rotation rounding moves
                # their power by much more than a quarter dB
                power, snr = float_snr(word, definition, tone)
                if power < 1e4:
                    continue
                total_i, total_q = tas.combine(chains, mask, delays, tone)
                fixed = tas.tone_snr(tas.log_power(tas.power(total_i, total_q)), mask, noise)
                worst_tone = max(worst_tone, abs(fixed - snr))
            # the conversion rounds down, so the middle of its step is compared
            effective = float_effective_snr(words, definition)
            if 1 <= effective <= 254:
                fixed = tas.effective_snr(tas.lane_sum(words, definition))
                worst_effective = max(worst_effective, abs(fixed + 0.5 - effective))
    check(f"tone snr within {TONE_SNR_TOLERANCE} quarter dB", worst_tone <= TONE_SNR_TOLERANCE,
          f"worst {worst_tone:.3f}")
    check(f"effective snr within {EFFECTIVE_SNR_TOLERANCE} quarter dB",
          worst_effective <= EFFECTIVE_SNR_TOLERANCE, f"worst {worst_effective:.3f}")


# conversion

def linear_effective_snr(total):
    return max(index for index, entry in enumerate(tas.MAP_TABLE) if entry * 256 >= total)


def test_conversion(rng):
    table = tas.MAP_TABLE
    failures = []
    for index, entry in enumerate(table):
        last_equal = max(other for other, value in enumerate(table) if value == entry)
        if tas.effective_snr(256 * entry) != last_equal:
            failures.append(index)
        if index and table[index - 1] > entry and tas.effective_snr(256 * entry + 1) != index - 1:
            failures.append(index)
    check("conversion inverts the map table", not failures, f"indices {failures[:8]}")

    totals = [rng.randrange(256 * table[0] + 1) for _ in range(20000)] + [0, 1, 256 * table[0]]
    mismatches = sum(tas.effective_snr(total) != linear_effective_snr(total) for total in totals)
    check("binary search matches a linear scan", mismatches == 0, f"{mismatches} mismatches")


# decision and tie rule

def test_ties(rng):
    definitions = [0x0001] * tas.HYPOTHESES
    failures = 0
    for _ in range(2000):
        sums = [rng.randrange(1000, 2000) for _ in range(tas.HYPOTHESES)]
        first, second = rng.sample(range(tas.HYPOTHESES), 2)
        sums[first] = sums[second] = 999
        if tas.decide(sums, definitions)[0] != min(first, second):
            failures += 1
    check("equal sums go to the lower index", failures == 0, f"{failures} failures")

    failures = 0
    for _ in range(2000):
        sums = [rng.randrange(4) for _ in range(tas.HYPOTHESES)]
        enabled = [rng.choice((0, 0x0001, 0x1F3F)) for _ in range(tas.HYPOTHESES)]
        keys = [(total, index) for index, (total, definition) in enumerate(zip(sums, enabled)) if definition & 0xF]
        expected = min(keys)[1] if keys else tas.RESERVED_HYPOTHESIS
        if tas.decide(sums, enabled)[0] != expected:
            failures += 1
    check("decision is the smallest sum and index", failures == 0, f"{failures} failures")

    lanes = [tas.hypothesis_index(lane, tile, pass_number)
             for pass_number in range(tas.PASSES) for tile in range(tas.TILES) for lane in range(tas.LANES)]
    used = sorted(hypothesis for hypothesis in lanes if hypothesis < tas.HYPOTHESES)
    check("every hypothesis has exactly one lane", used == list(range(tas.HYPOTHESES)),
          f"{len(lanes) - len(used)} idle lanes")

    check("no enabled hypothesis gives the reserved index",
          tas.decide([0] * tas.HYPOTHESES, [0xFFF0] * tas.HYPOTHESES) == (63, 0))

    words = gen_cases.channel_words(rng, 700, 110, 6)
    definitions = [0] * tas.HYPOTHESES
    definitions[26] = tas.pack_definition(0x1, (0, 9, 5, 14))
    definitions[3] = tas.pack_definition(0x1, (0, 1, 2, 3))
    sums, hypothesis, _ = tas.evaluate(words, definitions)
    check("hypotheses 3 and 26 tie and 3 wins", sums[3] == sums[26] and hypothesis == 3)
    check("disabled hypothesis sums to 256 * E[0]", sums[0] == 256 * tas.MAP_TABLE[0])


# snr offset

def test_offset(rng):
    # sums from one decision, with the offset written as the register byte
    cases = [
        (0x80, 0, 0), (0x80, 127, 0), (0x80, 128, 0), (0x80, 129, 1), (0x80, 255, 127),
        (0xFF, 0, 0), (0xFF, 1, 0), (0xFF, 2, 1), (0xFF, 255, 254), (0xFE, 255, 253),
        (0x00, 0, 0), (0x00, 117, 117), (0x00, 254, 254), (0x00, 255, 254),
        (0x01, 0, 1), (0x01, 252, 253), (0x01, 253, 254), (0x01, 254, 254), (0x01, 255, 254),
        (0x7F, 0, 127), (0x7F, 126, 253), (0x7F, 127, 254), (0x7F, 128, 254), (0x7F, 255, 254),
        (0x57, 166, 253), (0x58, 166, 254), (0x59, 166, 254), (0x5A, 166, 254),
        (0xF6, 9, 0), (0xF6, 10, 0), (0xF6, 11, 1), (0x0A, 244, 254), (0x0A, 245, 254), (0x0A, 246, 254),
    ]
    wrong = [(offset, snr) for offset, snr, expected in cases
             if tas.apply_offset(rng.randrange(tas.HYPOTHESES), snr, offset) != expected]
    check("offset added and limited to 0 and 254", not wrong, f"wrong {wrong[:6]}")

    wrong = []
    for offset in range(-128, 128):
        for snr in range(256):
            result = tas.apply_offset(snr % tas.HYPOTHESES, snr, offset & 0xFF)
            total = snr + offset
            if result != (0 if total < 0 else 254 if total > 254 else total):
                wrong.append((offset, snr))
            if tas.apply_offset(snr % tas.HYPOTHESES, snr, offset) != result:
                wrong.append((offset, snr))
    check("every offset on every snr, as a byte and as a number", not wrong, f"{len(wrong)} wrong")

    check("no offset on the reserved index",
          all(tas.apply_offset(tas.RESERVED_HYPOTHESIS, 0, offset) == 0 for offset in range(256)))
    check("offset 0 keeps every snr up to 254", all(tas.apply_offset(h, snr, 0) == snr
                                                    for h in range(tas.HYPOTHESES) for snr in range(255)))
    check("offset 0 takes snr 255 to 254", all(tas.apply_offset(h, 255, 0) == 254 for h in range(tas.HYPOTHESES)))

    words = gen_cases.channel_words(rng, 700, 110, 6)
    definitions = gen_cases.random_definitions(rng, disabled=0.0)
    sums, hypothesis, snr = tas.evaluate(words, definitions)
    changed = [tas.evaluate(words, definitions, offset)[1:] for offset in (0x80, 0xFF, 0x01, 0x7F)]
    expected = [(hypothesis, tas.apply_offset(hypothesis, snr, offset)) for offset in (0x80, 0xFF, 0x01, 0x7F)]
    check("offset changes the snr and not the winner", changed == expected, f"snr {snr}")
    check("all disabled stays index 63 and snr 0 with an offset",
          tas.decide(sums, [0] * tas.HYPOTHESES, offset=0x7F) == (tas.RESERVED_HYPOTHESIS, 0))


# block model

def test_block(rng):
    words = gen_cases.channel_words(rng, 700, 110, 6)
    other = gen_cases.channel_words(rng, 700, 110, 6)
    definitions = gen_cases.random_definitions(rng, disabled=0.0)

    block = tas.Block()
    for tone in range(tas.TONES):
        block.estimate(2, tone, words[tone])
    for index, definition in enumerate(definitions):
        block.define(index, definition)
    expected = tas.evaluate(words, definitions)
    check("estimates before the handshake are seen", block.run(2, 7) == (expected[1], expected[2], 7))

    # a write for the slot under evaluation is held for the next request
    block.request(2, 8)
    block.start()
    block.estimate(2, 0, other[0])
    block.estimate(5, 0, other[0])
    block.request(2, 9)
    block.finish()
    first = block.decision()
    block.start()
    block.finish()
    second = block.decision()
    changed = [other[0]] + words[1:]
    expected_second = tas.evaluate(changed, definitions)
    check("held estimate is not seen by the request under evaluation", first == (expected[1], expected[2], 8))
    check("held estimate is seen by the next request", second == (expected_second[1], expected_second[2], 9))

    raised = False
    block.request(2, 10)
    try:
        block.estimate(3, 0, 0)
    except tas.ProtocolError:
        raised = True
    check("no estimate between a handshake and its first read", raised)

    # definitions are taken at the first read
    block.define(0, 0)
    block.start()
    block.define(1, 0)
    block.finish()
    definitions[0] = 0
    expected_third = tas.evaluate(changed, definitions)
    check("definitions are taken at the first read", block.decision() == (expected_third[1], expected_third[2], 10))

    # core reset
    block.request(2, 11)
    block.start()
    block.estimate(2, 1, other[1])
    block.core_reset()
    raised = False
    try:
        block.decision()
    except tas.ProtocolError:
        raised = True
    check("core reset drops the request without a decision", raised)
    check("core reset clears the definitions", all(block.read_definition(n) == 0 for n in range(tas.HYPOTHESES)))
    check("core reset keeps the sram and drops the held word", block.visible_words(2) == changed)
    check("no enabled hypothesis after a core reset", block.run(2, 12) == (63, 0, 12))

    # the offset register and the decision that takes it
    block = tas.Block()
    for tone in range(tas.TONES):
        block.estimate(1, tone, words[tone])
        block.estimate(4, tone, other[tone])
    for index, definition in enumerate(definitions):
        block.define(index, definition)
    first_expected = tas.evaluate(words, definitions)
    second_expected = tas.evaluate(other, definitions)
    block.write_offset(0xABCD_EF85)
    check("offset register keeps bits 7:0", block.read_offset() == 0x85)
    check("offset register leaves the definitions", [block.read_definition(n) for n in range(tas.HYPOTHESES)]
          == [definition & 0xFFFF for definition in definitions])

    # two in flight, the second accepted and started before either write
    block.request(1, 20)
    block.start()
    block.request(4, 21)
    block.finish()
    block.start()
    block.write_offset(0x05)
    first = block.decision()
    block.finish()
    block.write_offset(0xF0)
    second = block.decision()
    check("each decision takes the offset at its own decision",
          first == (first_expected[1], tas.apply_offset(first_expected[1], first_expected[2], 5), 20)
          and second == (second_expected[1], tas.apply_offset(second_expected[1], second_expected[2], -16), 21))

    block.core_reset()
    check("core reset clears the offset", block.read_offset() == 0)

    # a winning sum of 0, at snr 255 before the offset
    words, definitions = gen_cases.step_case(rng, [200] * tas.TONES, 12)
    block = tas.Block()
    for tone in range(tas.TONES):
        block.estimate(6, tone, words[tone])
    for index, definition in enumerate(definitions):
        block.define(index, definition)
    taken = []
    for offset in (0x00, 0xFF, 0xFE, 0x01, 0x7F, 0x80):
        block.write_offset(offset)
        taken.append(block.run(6, offset)[1])
    check("snr 255 limited once, at the decision", taken == [254, 254, 253, 254, 254, 127], f"snr {taken}")


# generated cases

def test_cases():
    with tempfile.TemporaryDirectory() as directory:
        results_built = gen_cases.write_cases(directory)
        different = [name for name in CASE_FILES
                     if not (ROOT / "tests" / "cases" / name).is_file()
                     or not filecmp.cmp(pathlib.Path(directory) / name, ROOT / "tests" / "cases" / name, shallow=False)]
    check("regenerated cases match tests/cases", not different, f"differ {different}")

    ties = {"tie_lanes": (1, 2), "tie_tiles_passes": (4, 34), "tie_same_lane": (5, 37),
            "tie_rows_east": (17, 36, 21), "tie_rows_west": (15, 16, 31)}
    broken = []
    for name, _, _, sums, hypothesis, _ in results_built:
        if name in ties:
            members = ties[name]
            if len({sums[n] for n in members}) != 1 or min(sums) != sums[members[0]] or hypothesis != members[0]:
                broken.append(name)
    check("tie cases hold equal winning sums", not broken, f"broken {broken}")

    # each tie must still meet where its name says under the lane count
    def where(hypothesis):
        pass_number, rest = divmod(hypothesis, 8 * tas.LANES)
        tile, lane = divmod(rest, tas.LANES)
        return {"row": tile // tas.TILES_PER_ROW, "tile": tile, "pass": pass_number, "lane": lane}

    def same(first, second, *fields):
        return all(where(first)[field] == where(second)[field] for field in fields)

    def differ(first, second, *fields):
        return all(where(first)[field] != where(second)[field] for field in fields)

    rules = {
        "tie_lanes": lambda a, b: same(a, b, "tile", "pass") and differ(a, b, "lane"),
        "tie_tiles_passes": lambda a, b: same(a, b, "row") and differ(a, b, "tile", "pass"),
        "tie_same_lane": lambda a, b: same(a, b, "tile", "lane") and differ(a, b, "pass"),
        "tie_rows_east": lambda a, b, c: differ(a, b, "row") and same(a, c, "row", "pass") and differ(a, c, "tile"),
        "tie_rows_west": lambda a, b, c: differ(a, b, "row") and same(b, c, "row") and differ(b, c, "tile"),
    }
    misplaced = [name for name, rule in rules.items() if not rule(*ties[name])]
    check("tie cases sit where their names say", not misplaced, f"misplaced {misplaced}")

    # the winning sum's low byte is 4 and the winner sits in the named row
    rows = {"low_byte_north": 0, "low_byte_south": 1}
    broken = []
    for name, _, _, sums, hypothesis, _ in results_built:
        if name in rows:
            total = sums[hypothesis]
            if total % 256 != 4 or (total - 4) // 256 not in tas.MAP_TABLE or where(hypothesis)["row"] != rows[name]:
                broken.append(name)
    check("low byte cases end in 4 in their row", not broken, f"broken {broken}")

    # flat probes read back their own tone index
    wrong = []
    exponents = set()
    top = set()
    sizes = set()
    noises = set()
    for name, words, definitions, sums, hypothesis, snr in results_built:
        if not name.startswith("probe_"):
            continue
        enabled = [index for index, definition in enumerate(definitions) if definition & 0xF]
        chains, noise = tas.unpack_word(words[0])
        mask, delays = tas.unpack_definition(definitions[hypothesis])
        total_i, total_q = tas.combine(chains, mask, (0, 0, 0, 0), 0)
        power = tas.power(total_i, total_q)
        index = tas.map_index(tas.tone_snr(tas.log_power(power), mask, noise))
        expected = index if tas.MAP_TABLE[index] else 254
        rotated = any(delays[chain] for chain in range(1, tas.CHAINS) if mask >> chain & 1)
        if (len(set(words)) != 1 or enabled != [hypothesis] or rotated
                or sums[hypothesis] != 256 * tas.MAP_TABLE[index] or snr != expected):
            wrong.append(name)
        if power:
            exponent = power.bit_length() - 1
            exponents.add(exponent)
            if exponent >= 22:
                top.add((where(hypothesis)["lane"], exponent))
        sizes.add(bin(mask).count("1"))
        noises.add(noise)
    check("probes read back their tone index", not wrong, f"wrong {wrong}")
    check("probes reach every exponent of the leading one", exponents == set(range(28)),
          f"missing {sorted(set(range(28)) - exponents)}")
    every_lane = {(lane, exponent) for lane in range(tas.LANES) for exponent in range(22, 28)}
    check("probes reach exponents 22 to 27 in every lane", top == every_lane, f"missing {sorted(every_lane - top)}")
    check("probes use every subset size and both noise limits", sizes == {1, 2, 3, 4} and {0, 255} <= noises,
          f"sizes {sorted(sizes)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--perturb-map", type=int, metavar="INDEX",
                        help="add 1 to one map table entry, to see the checks fail")
    parser.add_argument("--perturb-limit", type=int, metavar="SNR",
                        help="limit the offset snr at this value instead of 254, to see the checks fail")
    arguments = parser.parse_args()
    if arguments.perturb_map is not None:
        tas.MAP_TABLE[arguments.perturb_map] += 1
    if arguments.perturb_limit is not None:
        tas.SNR_LIMIT = arguments.perturb_limit

    rng = random.Random(1)
    test_rotation(rng)
    test_rotation_range()
    test_fine_identity()
    test_log(rng)
    test_tables()
    test_lane_against_float(rng)
    test_conversion(rng)
    test_ties(rng)
    test_offset(rng)
    test_block(rng)
    test_cases()

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
