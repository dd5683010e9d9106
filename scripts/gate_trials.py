#!/usr/bin/env python3
"""Copies of the RTL, each with one clock gate's enable cut short by one cycle, and the table of
the clock gating testbench's results on them."""

import argparse
import os
import shutil
import sys

# The copies are simulated under the clock gating testbench only, so they may name its design
# instance and read next-state wires of other modules.
DUT = 'tas_gating_tb.dut'
NEXT_RESET = f'{DUT}.u_core_reset.pin_sync'

SRAM_NEXT = f'''
// SRAM enables of the next cycle
wire [7:0] next_read_select = !rst_n ? 8'd0 : u_sequencer.start ? (8'd1 << u_sequencer.source_slot)
    : (read_last ? 8'd0 : read_select);
wire       next_ingest_valid = rst_n & u_ingest.ingest_valid_next;
wire       next_hold_valid = rst_n & u_ingest.hold_valid_next;
wire [2:0] next_ingest_slot = u_ingest.accept ? est_slot : u_ingest.ingest_slot;
wire [2:0] next_hold_slot = u_ingest.ingest_to_hold ? u_ingest.ingest_slot : u_ingest.hold_slot;
wire       next_hold_write = next_hold_valid & ~next_read_select[next_hold_slot];
wire       next_ingest_write = next_ingest_valid & ~next_read_select[next_ingest_slot] & ~next_hold_write;
wire [2:0] next_write_slot = next_hold_write ? next_hold_slot : next_ingest_slot;
wire [7:0] next_write_select = (next_hold_write | next_ingest_write) ? (8'd1 << next_write_slot) : 8'd0;
wire [7:0] sram_enable_next = {{8{{{NEXT_RESET}}}}} & (next_read_select | next_write_select);
'''

CORE_HALF = f'{DUT}.u_bridge.u_core'


def replace(files, name, old, new):
    if files[name].count(old) != 1:
        sys.exit(f'gate_trials: {name} no longer holds the text that trial edits: {old.strip()}')
    files[name] = files[name].replace(old, new)


def sram(files):
    replace(files, 'tas.v', 'wire [8*8-1:0]   sram_address;', SRAM_NEXT + 'wire [8*8-1:0]   sram_address;')
    for slot in range(8):
        replace(files, 'tas.v', f'    .enable     (sram_enable[{slot}]),',
                f'    .enable     (sram_enable[{slot}]),\n    .enable_next (sram_enable_next[{slot}]),')
    replace(files, 'tas_sram.v', '    input  wire         enable,',
            '    input  wire         enable,\n    input  wire         enable_next,')
    replace(files, 'tas_sram.v', '    .enable      (enable),', '    .enable      (enable & enable_next),')


# The root gate's next enable depends on the neighbouring tiles, so these two drop the term that
# is high alone in the last cycle of a request and of a definition update.
def root_best(files):
    replace(files, 'tas_tile.v', '    || best_ready || east_best_valid;', '    || best_ready;')


def root_update(files):
    replace(files, 'tas_tile.v', '    || tone_valid || upd_valid ||', '    || tone_valid ||')


# The tile's reset is the top's logic reset a cycle later, so the top's reset is its next state.
def lane_copies(files):
    replace(files, 'tas_tile.v', '            .upd_valid(upd_valid),',
            '            .upd_valid(upd_valid),\n'
            f'            .definition_next(!{DUT}.rst_n || west_upd_valid || (west_tone_valid && west_tone_start)),')
    replace(files, 'tas_lane.v', '    input  wire         upd_valid,',
            '    input  wire         upd_valid,\n    input  wire         definition_next,')
    replace(files, 'tas_lane.v', '    .enable(definition_enable),', '    .enable(definition_enable && definition_next),')


def sequencer(files):
    replace(files, 'tas_sequencer.v', '    .enable      (stages_enable),',
            f'    .enable      (stages_enable & (~{NEXT_RESET} | (rst_n & (start | read_active | pair_valid '
            '| group_valid)))),')


def pair(files):
    replace(files, 'tas.v', '    .pair_valid   (pair_valid),', '    .pair_valid   (pair_valid & rst_n & (|read_select)),')


def launch(files):
    replace(files, 'tas.v', '    .group_valid  (group_valid),', '    .group_valid  (group_valid & rst_n & pair_valid),')


def definitions(files):
    replace(files, 'tas_definitions.v', '    .enable      (registers_enable),',
            f'    .enable      (registers_enable & (~{NEXT_RESET}\n'
            f'        | ({CORE_HALF}.handshake_rst_n & {CORE_HALF}.request_sync & ~cfg_valid & ~{CORE_HALF}.read_wait\n'
            f'            & ~{CORE_HALF}.acknowledge)\n'
            '        | (rst_n & ((cfg_valid & cfg_write & ~offset_select)\n'
            '            | ((delayed_moves | ~delayed_valid) ? written_valid : delayed_valid)\n'
            '            | (delayed_valid & delayed_moves))))),')


def tag_queue(files):
    replace(files, 'tas_tag_queue.v', '    .enable      (queue_enable),',
            f'    .enable      (queue_enable & (~{NEXT_RESET} | (rst_n & ((|{{push_stage[1:0], push}})\n'
            f'        | ({DUT}.east_best_valid[3] & {DUT}.east_best_valid[7]))))),')


def row_merge(files):
    replace(files, 'tas_row_merge.v', '    .enable      (north_valid),',
            f'    .enable      (north_valid & {DUT}.u_tile3.east_load),')


def convert_b(files):
    replace(files, 'tas_snr_convert.v', '    .enable      (in_valid),',
            f'    .enable      (in_valid & rst_n & {DUT}.u_row_merge.north_valid & {DUT}.u_row_merge.south_valid),')


def convert_c(files):
    replace(files, 'tas_snr_convert.v', '    .enable      (valid_b),', '    .enable      (valid_b & rst_n & in_valid),')


def result(files):
    replace(files, 'tas_snr_convert.v', '    .enable      (result_enable),',
            f'    .enable      (result_enable & (~{NEXT_RESET} | (rst_n & (valid_b | valid_c)))),')


def decision(files):
    replace(files, 'tas_snr_offset.v', '    .enable      (decision_enable),',
            f'    .enable      (decision_enable & (~{NEXT_RESET} | (rst_n & ({DUT}.u_snr_convert.valid_c | in_valid)))),')


TRIALS = {
    'sram': sram,
    'root_best': root_best,
    'root_update': root_update,
    'lane_copies': lane_copies,
    'sequencer': sequencer,
    'pair': pair,
    'launch': launch,
    'definitions': definitions,
    'tag_queue': tag_queue,
    'row_merge': row_merge,
    'convert_b': convert_b,
    'convert_c': convert_c,
    'result': result,
    'decision': decision,
}


def write_copies(rtl, out):
    for name, change in TRIALS.items():
        files = {}
        for file in os.listdir(rtl):
            with open(os.path.join(rtl, file)) as source:
                files[file] = source.read()
        change(files)
        target = os.path.join(out, name, 'rtl')
        shutil.rmtree(target, ignore_errors=True)
        os.makedirs(target)
        for file, text in files.items():
            with open(os.path.join(target, file), 'w') as copy:
                copy.write(text)


def passed(log):
    try:
        with open(log) as text:
            lines = text.read().splitlines()
        with open(log[:-len('.log')] + '.exit') as status:
            code = status.read().strip()
    except OSError:
        return False
    return code == '0' and bool(lines) and lines[-1] == 'BENCH PASS' and not any(
        line.startswith('ERROR') or 'BENCH FAIL' in line for line in lines)


def summary(out, tests):
    print(f'{"trial":12} ' + ' '.join(tests) + '  result')
    missed = []
    caught_by = {test: 0 for test in tests}
    for name in TRIALS:
        row = []
        for test in tests:
            failed = not passed(os.path.join(out, name, f'{test}.log'))
            caught_by[test] += failed
            row.append(f'{"fail" if failed else "pass":>{len(test)}}')
        caught = any(cell.strip() == 'fail' for cell in row)
        if not caught:
            missed.append(name)
        print(f'{name:12} ' + ' '.join(row) + ('  caught' if caught else '  MISSED'))
    never = [test for test in tests if caught_by[test] == 0]
    if missed or never:
        print(f'gate_trials: FAIL, trials that no test failed: {" ".join(missed) or "none"}, '
              f'tests that failed no trial: {" ".join(never) or "none"}')
        return 1
    print(f'gate_trials: PASS, each of {len(TRIALS)} trials failed at least one test, and each test failed '
          'at least one trial')
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--rtl', default='rtl')
    parser.add_argument('--out', required=True)
    parser.add_argument('--list', action='store_true', help='print the trial names')
    parser.add_argument('--summary', nargs='+', metavar='TEST', help='summarize the logs of these tests')
    arguments = parser.parse_args()
    if arguments.list:
        print(' '.join(TRIALS))
        return 0
    if arguments.summary:
        return summary(arguments.out, arguments.summary)
    write_copies(arguments.rtl, arguments.out)
    return 0


if __name__ == '__main__':
    sys.exit(main())
