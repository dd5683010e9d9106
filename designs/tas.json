{
  "top": "tas",
  "files": [
    "rtl/tas_log_rom.v",
    "rtl/tas_map_rom.v",
    "rtl/tas_clock_gate.v",
    "rtl/tas_rotator.v",
    "rtl/tas_lane.v",
    "rtl/tas_tile.v",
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
    "rtl/tas_tag_queue.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tas_tb",
    "files": [
      "tb/tas_reference_pkg.sv",
      "tb/tas_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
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
  "macros": [
    "fakeram_256x128",
    "tas_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tas/tas.mk",
    "sdc": [
      "constraints/tas_func.sdc"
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
