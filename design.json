{
  "top": "limmat_cmb",
  "files": [
    "rtl/sync_bits.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/reset_control.sv",
    "rtl/register_stage.sv",
    "rtl/apb_bridge.sv",
    "rtl/global_regs.sv",
    "rtl/channel_regs.sv",
    "rtl/tagger_time.sv",
    "rtl/ingest_capture.sv",
    "rtl/flop_fifo.sv",
    "rtl/ingest_mapping.sv",
    "rtl/deskew_fifo.sv",
    "rtl/delay_tracker.sv",
    "rtl/estimator.sv",
    "rtl/edge_source.sv",
    "rtl/edge_sink.sv",
    "rtl/merge_node.sv",
    "rtl/symbol_accumulator.sv",
    "rtl/symbol_decision.sv",
    "rtl/output_buffer.sv",
    "rtl/channel.sv",
    "rtl/merge_region.sv",
    "rtl/limmat_cmb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.434,
      "target_ns": 9.434
    },
    {
      "port": "tag_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "apb_pclk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tag_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_limmat_cmb",
    "files": [
      "tb/tb_limmat_cmb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 4,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=sparse",
      "+test=burst",
      "+test=reset_core",
      "+test=reset_tag",
      "+test=reset_apb",
      "+test=reset_all",
      "+test=disable",
      "+test=link",
      "+test=wraps",
      "+test=adapt",
      "+test=overflow"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/limmat_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_events_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}