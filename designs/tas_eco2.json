{
  "top": "tas",
  "files": [
    "build/tas_eco2/source/rtl/tas_log_rom.v",
    "build/tas_eco2/source/rtl/tas_map_rom.v",
    "build/tas_eco2/source/rtl/tas_clock_gate.v",
    "build/tas_eco2/source/rtl/tas_rotator.v",
    "build/tas_eco2/source/rtl/tas_lane.v",
    "build/tas_eco2/source/rtl/tas_tile.v",
    "build/tas_eco2/source/rtl/tas.v",
    "build/tas_eco2/source/rtl/tas_ahb_bridge.v",
    "build/tas_eco2/source/rtl/tas_ahb_bridge_core.v",
    "build/tas_eco2/source/rtl/tas_ahb_bridge_fabric.v",
    "build/tas_eco2/source/rtl/tas_definitions.v",
    "build/tas_eco2/source/rtl/tas_ingest.v",
    "build/tas_eco2/source/rtl/tas_read_mux.v",
    "build/tas_eco2/source/rtl/tas_reset_sync.v",
    "build/tas_eco2/source/rtl/tas_row_merge.v",
    "build/tas_eco2/source/rtl/tas_search_entries.v",
    "build/tas_eco2/source/rtl/tas_search_step.v",
    "build/tas_eco2/source/rtl/tas_sequencer.v",
    "build/tas_eco2/source/rtl/tas_snr_convert.v",
    "build/tas_eco2/source/rtl/tas_snr_offset.v",
    "build/tas_eco2/source/rtl/tas_sram.v",
    "build/tas_eco2/source/rtl/tas_sync.v",
    "build/tas_eco2/source/rtl/tas_tag_queue.v"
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
      "build/tas_eco2/source/tb/tas_reference_pkg.sv",
      "build/tas_eco2/source/tb/tas_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/tas_eco2/source/tests/cases"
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
  "model": "build/tas_eco2/source/model/tas_model.py",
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
