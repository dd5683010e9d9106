#!/usr/bin/env python3
import argparse
import pathlib
import re
import shutil
import subprocess
import sys

# gates whose registers hold by load enables of their own: module, gate instance, enable wire, files
CASES = [
    ("tas_tile", "u_root_gate", "tile_enable",
     ["tas_log_rom.v", "tas_map_rom.v", "tas_clock_gate.v", "tas_rotator.v", "tas_lane.v", "tas_tile.v"]),
    ("tas_lane", "u_definition_gate", "definition_enable",
     ["tas_log_rom.v", "tas_map_rom.v", "tas_clock_gate.v", "tas_rotator.v", "tas_lane.v"]),
    ("tas_sequencer", "u_gate", "stages_enable", ["tas_clock_gate.v", "tas_sequencer.v"]),
    ("tas_definitions", "u_gate", "registers_enable", ["tas_clock_gate.v", "tas_definitions.v"]),
    ("tas_tag_queue", "u_gate", "queue_enable", ["tas_clock_gate.v", "tas_tag_queue.v"]),
    ("tas_snr_convert", "u_gate_result", "result_enable",
     ["tas_clock_gate.v", "tas_map_rom.v", "tas_search_entries.v", "tas_search_step.v", "tas_snr_convert.v"]),
    ("tas_snr_offset", "u_gate", "decision_enable", ["tas_clock_gate.v", "tas_snr_offset.v"]),
]

FRONT = """read_verilog -sv {gold}
read_verilog -sv {gate}
read_verilog -sv {cell}
hierarchy -check
memory -nomap
proc
memory_map
flatten {top}_gold {top}_gate
clk2fflogic {top}_gold {top}_gate
setundef -undriven -zero {top}_gold {top}_gate
opt -fast {top}_gold {top}_gate
rename {top}_gold gold
rename {top}_gate gate
equiv_make {blacklist} gold gate equiv
"""

PROOF = """hierarchy -top equiv
opt_clean
equiv_simple -seq 2
equiv_induct -seq 1
equiv_status
"""


def copy_design(rtl, files, folder, suffix, enable=None):
    folder.mkdir(parents=True)
    names = set()
    for name in files:
        names.update(re.findall(r"^\s*module\s+(\w+)", (rtl / name).read_text(), re.M))
    pattern = re.compile(r"\b(" + "|".join(sorted(names)) + r")\b")
    paths = []
    forced = 0
    for name in files:
        text = pattern.sub(lambda m: m.group(1) + "_" + suffix, (rtl / name).read_text())
        if enable:
            text, count = re.subn(r"wire\s+" + enable + r"\s*=[^;]*;", "wire " + enable + " = 1'b1;", text, flags=re.S)
            forced += count
        paths.append(folder / name)
        paths[-1].write_text(text)
    return " ".join(str(p) for p in paths), forced


def run_yosys(script, log):
    result = subprocess.run(["yosys", "-q", "-l", str(log), str(script)], stdout=subprocess.DEVNULL,
                            stderr=subprocess.DEVNULL)
    return result.returncode == 0


# Every alias of the forced enable, of the gated clock and of the gate's latch is left out of the
# pairing, and so are the latches of the gates clocked by it, which the open gate lets sample at
# other times. Everything else has to pair up: every register and every output.
def blacklist_names(log, gate):
    aliases = {}
    for line in log.read_text().splitlines():
        m = re.match(r"Presumably equivalent wires: (\S+)_gold \((\S+?)\)", line)
        if m:
            aliases[m.group(1)] = m.group(2)
    roots = {aliases.get(gate + ".u_cell." + pin) for pin in ("ENA", "GCLK", "enable")} - {None}
    clock = aliases.get(gate + ".u_cell.GCLK")
    for name, root in aliases.items():
        if name.endswith(".u_cell.CLK") and root == clock and clock is not None:
            roots.add(aliases.get(name[:-len("CLK")] + "enable"))
    return sorted(name for name, root in aliases.items() if root in roots)


def check(case, rtl, cell, work):
    top, gate, enable, files = case
    folder = work / top
    shutil.rmtree(folder, ignore_errors=True)
    gold, _ = copy_design(rtl, files, folder / "gold", "gold")
    forced, count = copy_design(rtl, files, folder / "gate", "gate", enable)
    if count != 1:
        return False, f"{count} definitions of the enable {enable} found, where one is forced high"

    pairing = folder / "pairing.ys"
    pairing.write_text(FRONT.format(gold=gold, gate=forced, cell=cell, top=top, blacklist=""))
    if not run_yosys(pairing, folder / "pairing.log"):
        return False, f"yosys stopped, see {folder / 'pairing.log'}"
    names = blacklist_names(folder / "pairing.log", gate)
    if enable not in names:
        return False, f"the enable {enable} was not found among the paired wires"
    (folder / "blacklist.txt").write_text("\n".join(names) + "\n")

    proof = folder / "proof.ys"
    proof.write_text(FRONT.format(gold=gold, gate=forced, cell=cell, top=top,
                                  blacklist="-blacklist " + str(folder / "blacklist.txt")) + PROOF)
    log = folder / "proof.log"
    if not run_yosys(proof, log):
        return False, f"yosys stopped, see {log}"
    text = log.read_text()
    status = re.findall(r"Of those cells (\d+) are proven and (\d+) are unproven", text)
    if not status:
        return False, f"no result in {log}"
    proven, unproven = (int(n) for n in status[-1])
    if unproven or "Equivalence successfully proven!" not in text:
        points = sorted(set(re.findall(r"Unproven \$equiv \S+ \\(\S+)_gold", text)))
        return False, f"{unproven} points unproven, such as {', '.join(points[:6])}; see {log}"
    return True, f"{proven} points proven, {len(names)} wires of the gate left out"


def main():
    parser = argparse.ArgumentParser(description="proves that each gate held open changes no register or port")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--cell", default="tb/tas_clock_gate_cell.v")
    parser.add_argument("--out", default="build/checks/gate_hold")
    args = parser.parse_args()

    work = pathlib.Path(args.out).resolve()
    work.mkdir(parents=True, exist_ok=True)
    failed = 0
    for case in CASES:
        passed, text = check(case, pathlib.Path(args.rtl).resolve(), pathlib.Path(args.cell).resolve(), work)
        print(f"{case[0]}.{case[1]}: {'PASS' if passed else 'FAIL'}, {text}")
        failed += not passed
    print("gate_hold: PASS" if not failed else f"gate_hold: FAIL, {failed} of {len(CASES)} gates")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
