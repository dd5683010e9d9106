`timescale 1ns/1ps

// A gate must be open at exactly the core edges before which its enable was high, and its clock
// may rise only with core_clk. While it is shut no register behind it may change.
module tas_gate_check #(
  parameter int WIDTH = 1024
) (
  input wire clk,
  input wire gated_clk,
  input wire enable,
  input wire [WIDTH-1:0] held
);
  real edge_time = -1.0;
  real rise_time = -2.0;
  logic enable_at_edge;
  logic [WIDTH-1:0] held_at_edge;
  bit seen_open = 1'b0;
  bit seen_shut = 1'b0;
  string name;

  initial begin
    name = $sformatf("%m");
    tas_gating_tb.gates_watched++;
  end

  always @(posedge clk) begin
    edge_time = $realtime;
    enable_at_edge = enable;
    held_at_edge = held;
  end

  always @(posedge gated_clk) begin
    rise_time = $realtime;
    if (tas_gating_tb.gate_watch_on && clk !== 1'b1) tas_gating_tb.fail({name, ": clock rose while core_clk was low"});
  end

  always @(negedge clk) begin
    bit opened;
    if (tas_gating_tb.gate_watch_on && edge_time >= 0.0) begin
      opened = rise_time == edge_time;
      if (rise_time > edge_time) tas_gating_tb.fail({name, ": clock rose after the core edge"});
      if (enable_at_edge !== opened)
        tas_gating_tb.fail($sformatf("%s %s at the core edge, with its enable %b before it", name,
                                     opened ? "open" : "shut", enable_at_edge));
      if (!opened && held !== held_at_edge) tas_gating_tb.fail({name, ": a register behind the shut gate changed"});
      if (opened && !seen_open) begin
        seen_open = 1'b1;
        tas_gating_tb.gates_opened++;
      end
      if (!opened && !seen_shut) begin
        seen_shut = 1'b1;
        tas_gating_tb.gates_shut++;
      end
    end
  end

  always @(posedge tas_gating_tb.gate_watch_done) begin
    if (!seen_open) tas_gating_tb.fail({name, ": never opened"});
    if (!seen_shut) tas_gating_tb.fail({name, ": never shut"});
  end
endmodule

`define GATE_CHECK(LABEL, GATE, ENABLE, HELD) \
  tas_gate_check LABEL (.clk(core_clk), .gated_clk(GATE.gated_clk), .enable(ENABLE), .held(HELD));

`define TILE_GATES(T) \
  wire [3:0] tile``T``_busy; \
  wire tile``T``_root = !u_tile``T.rst_n || u_tile``T.west_tone_valid || u_tile``T.west_upd_valid \
    || u_tile``T.west_best_valid || u_tile``T.tone_valid || u_tile``T.upd_valid || (|u_tile``T.first_stage) \
    || (|u_tile``T.last_stage) || (|tile``T``_busy) || u_tile``T.best_ready || u_tile``T.east_best_valid; \
  wire [4*128-1:0] tile``T``_lane_regs; \
  for (genvar l = 0; l < 4; l++) begin : tile``T``_lane \
    assign tile``T``_busy[l] = u_tile``T.lane[l].u_lane.live || (|u_tile``T.lane[l].u_lane.live_stage); \
    assign tile``T``_lane_regs[128 * l +: 128] = {u_tile``T.lane[l].sum_hyp, u_tile``T.lane[l].u_lane.staging_pass0, \
      u_tile``T.lane[l].u_lane.staging_pass1, u_tile``T.lane[l].u_lane.active_pass0, \
      u_tile``T.lane[l].u_lane.active_pass1, u_tile``T.lane[l].u_lane.live_stage, u_tile``T.lane[l].u_lane.sum}; \
    `GATE_CHECK(lane_gate, u_tile``T.lane[l].u_lane.u_gate, tile``T``_root && (u_tile``T.lane[l].u_lane.live \
      || (|u_tile``T.lane[l].u_lane.live_stage[6:1])), {u_tile``T.lane[l].u_lane.chain0_i1, \
      u_tile``T.lane[l].u_lane.chain0_q1, u_tile``T.lane[l].u_lane.chain0_i2, u_tile``T.lane[l].u_lane.chain0_q2, \
      u_tile``T.lane[l].u_lane.offset_stage1, u_tile``T.lane[l].u_lane.offset_stage2, \
      u_tile``T.lane[l].u_lane.offset_stage3, u_tile``T.lane[l].u_lane.offset_stage4, \
      u_tile``T.lane[l].u_lane.offset_stage5, u_tile``T.lane[l].u_lane.combined_i, u_tile``T.lane[l].u_lane.combined_q, \
      u_tile``T.lane[l].u_lane.power, u_tile``T.lane[l].u_lane.log_exponent_stage5, \
      u_tile``T.lane[l].u_lane.fraction_stage5, u_tile``T.lane[l].u_lane.index, u_tile``T.lane[l].u_lane.entry, \
      u_tile``T.lane[l].u_lane.u_rotator1.stage1_i, u_tile``T.lane[l].u_lane.u_rotator1.stage1_q, \
      u_tile``T.lane[l].u_lane.u_rotator1.stage1_fine, u_tile``T.lane[l].u_lane.u_rotator1.out_i, \
      u_tile``T.lane[l].u_lane.u_rotator1.out_q, u_tile``T.lane[l].u_lane.u_rotator2.stage1_i, \
      u_tile``T.lane[l].u_lane.u_rotator2.stage1_q, u_tile``T.lane[l].u_lane.u_rotator2.stage1_fine, \
      u_tile``T.lane[l].u_lane.u_rotator2.out_i, u_tile``T.lane[l].u_lane.u_rotator2.out_q, \
      u_tile``T.lane[l].u_lane.u_rotator3.stage1_i, u_tile``T.lane[l].u_lane.u_rotator3.stage1_q, \
      u_tile``T.lane[l].u_lane.u_rotator3.stage1_fine, u_tile``T.lane[l].u_lane.u_rotator3.out_i, \
      u_tile``T.lane[l].u_lane.u_rotator3.out_q}) \
    `GATE_CHECK(definition_gate, u_tile``T.lane[l].u_lane.u_definition_gate, tile``T``_root && (!u_tile``T.rst_n \
      || u_tile``T.upd_valid || (u_tile``T.tone_valid && u_tile``T.tone_start)), \
      {u_tile``T.lane[l].u_lane.staging_pass0, u_tile``T.lane[l].u_lane.staging_pass1, \
      u_tile``T.lane[l].u_lane.active_pass0, u_tile``T.lane[l].u_lane.active_pass1}) \
  end \
  `GATE_CHECK(tile``T``_root_gate, u_tile``T.u_root_gate, tile``T``_root, {u_tile``T.tone_valid, u_tile``T.upd_valid, \
    u_tile``T.first_stage, u_tile``T.last_stage, u_tile``T.pass_stage, u_tile``T.best_ready, u_tile``T.best_found, \
    u_tile``T.best_sum, u_tile``T.best_hyp, u_tile``T.east_best_valid, u_tile``T.east_best_found, \
    u_tile``T.east_best_sum, u_tile``T.east_best_hyp, tile``T``_lane_regs}) \
  `GATE_CHECK(tile``T``_tone_gate, u_tile``T.u_tone_gate, tile``T``_root && (u_tile``T.west_tone_valid \
    || !u_tile``T.rst_n), {u_tile``T.tone_start, u_tile``T.tone_first, u_tile``T.tone_last, u_tile``T.tone_pass, \
    u_tile``T.tone_phase, u_tile``T.tone_data}) \
  `GATE_CHECK(tile``T``_update_gate, u_tile``T.u_update_gate, tile``T``_root && u_tile``T.west_upd_valid, \
    {u_tile``T.upd_addr, u_tile``T.upd_def})

`define SRAM_GATE(S) \
  `GATE_CHECK(sram``S``_gate, u_sram``S.u_gate, rst_n && (u_sequencer.read_select[S] || write_select[S]), \
    u_sram``S.u_macro.rd_out)

module tas_gate_watch (
  input wire core_clk,
  input wire rst_n,
  input wire [7:0] write_select,
  input wire cfg_valid
);
  wire [16*48-1:0] definition_regs;

  for (genvar n = 0; n < 48; n++) begin : definition
    assign definition_regs[16 * n +: 16] = u_definitions.entry[n].value;
  end

  // tiles
  `TILE_GATES(0)
  `TILE_GATES(1)
  `TILE_GATES(2)
  `TILE_GATES(3)
  `TILE_GATES(4)
  `TILE_GATES(5)
  `TILE_GATES(6)
  `TILE_GATES(7)

  // slot memories
  `SRAM_GATE(0)
  `SRAM_GATE(1)
  `SRAM_GATE(2)
  `SRAM_GATE(3)
  `SRAM_GATE(4)
  `SRAM_GATE(5)
  `SRAM_GATE(6)
  `SRAM_GATE(7)

  // sequencer and read mux
  `GATE_CHECK(sequencer_gate, u_sequencer.u_gate, !rst_n || (|u_sequencer.read_select) || u_sequencer.pair_valid
    || u_sequencer.group_valid || u_sequencer.launch_valid || u_sequencer.launch_start || u_sequencer.launch_first
    || u_sequencer.launch_last, {u_sequencer.read_count, u_sequencer.pair_valid, u_sequencer.group_valid,
    u_sequencer.pair_slot, u_sequencer.pair_count, u_sequencer.group_select, u_sequencer.group_count,
    u_sequencer.launch_valid, u_sequencer.launch_start, u_sequencer.launch_first, u_sequencer.launch_last,
    u_sequencer.launch_pass, u_sequencer.launch_phase})
  `GATE_CHECK(pair_gate, u_read_mux.u_pair_gate, u_sequencer.pair_valid, u_read_mux.pair_data)
  `GATE_CHECK(launch_gate, u_read_mux.u_launch_gate, u_sequencer.group_valid, u_read_mux.launch_data)

  // definitions and tags
  `GATE_CHECK(definitions_gate, u_definitions.u_gate, !rst_n || cfg_valid || u_definitions.written_valid
    || u_definitions.delayed_valid || u_definitions.update_valid, {definition_regs, u_definitions.snr_offset,
    u_definitions.written_valid, u_definitions.written_addr, u_definitions.written_def, u_definitions.delayed_valid,
    u_definitions.delayed_addr, u_definitions.delayed_def, u_definitions.update_valid, u_definitions.update_addr,
    u_definitions.update_def})
  `GATE_CHECK(tag_queue_gate, u_tag_queue.u_gate, !rst_n || (|u_tag_queue.push_stage) || u_tag_queue.pop,
    {u_tag_queue.tag_stage1, u_tag_queue.tag_stage2, u_tag_queue.count, u_tag_queue.entry0, u_tag_queue.entry1})

  // row merge, conversion and offset
  `GATE_CHECK(row_merge_gate, u_row_merge.u_gate, u_row_merge.north_valid, {u_row_merge.merged_found,
    u_row_merge.south_selected, u_row_merge.north_sum_held, u_row_merge.north_hyp_held, u_row_merge.north_prefix_held,
    u_row_merge.south_sum_held, u_row_merge.south_hyp_held, u_row_merge.south_prefix_held})
  `GATE_CHECK(convert_b_gate, u_snr_convert.u_gate_b, u_snr_convert.in_valid, {u_snr_convert.found_b,
    u_snr_convert.coarse_b, u_snr_convert.hyp_b, u_snr_convert.tag_b, u_snr_convert.prefix_b})
  `GATE_CHECK(convert_c_gate, u_snr_convert.u_gate_c, u_snr_convert.valid_b, {u_snr_convert.found_c,
    u_snr_convert.coarse_c, u_snr_convert.hyp_c, u_snr_convert.tag_c, u_snr_convert.prefix_c})
  `GATE_CHECK(result_gate, u_snr_convert.u_gate_result, !rst_n || u_snr_convert.valid_c || u_snr_convert.out_valid,
    {u_snr_convert.out_valid, u_snr_convert.out_hyp, u_snr_convert.out_snr, u_snr_convert.out_tag})
  `GATE_CHECK(decision_gate, u_snr_offset.u_gate, !rst_n || u_snr_offset.in_valid || u_snr_offset.out_valid,
    {u_snr_offset.out_valid, u_snr_offset.out_hyp, u_snr_offset.out_snr, u_snr_offset.out_tag})
endmodule

bind tas tas_gate_watch gate_watch (
  .core_clk(core_clk),
  .rst_n(rst_n),
  .write_select(write_select),
  .cfg_valid(cfg_valid)
);
