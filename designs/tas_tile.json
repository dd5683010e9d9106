{
  "top": "tas_tile",
  "files": [
    "rtl/tas_log_rom.v",
    "rtl/tas_map_rom.v",
    "rtl/tas_clock_gate.v",
    "rtl/tas_rotator.v",
    "rtl/tas_lane.v",
    "rtl/tas_tile.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tas_tb",
    "files": [
      "rtl/tas.v",
      "rtl/tas_ahb_bridge.v",
      "rtl/tas_ahb_bridge_core.v",
      "rtl/tas_ahb_bridge_fabric.v",
      "rtl/tas_definitions.v",
      "rtl/tas_ingest.v",
      "rtl/tas_read_mux.v",
      "rtl/tas_reset_sync.v",
      "rtl/tas_row_merge.v",
      "rtl/tas_search_entries.v",
      "rtl/tas_search_step.v",
      "rtl/tas_sequencer.v",
      "rtl/tas_snr_convert.v",
      "rtl/tas_snr_offset.v",
      "rtl/tas_sram.v",
      "rtl/tas_sync.v",
      "rtl/tas_tag_queue.v",
      "tb/tas_reference_pkg.sv",
      "tb/tas_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=vectors",
      "+test=workload",
      "+test=collisions",
      "+test=definitions",
      "+test=lifecycle",
      "+test=ties",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=both_resets",
      "+test=ports",
      "+test=extremes",
      "+test=offset +period_ns=0.8318"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tas_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tas_tile/tile.mk",
    "sdc": [
      "constraints/tas_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
