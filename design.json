{
  "top": "larches_bfe",
  "files": [
    "rtl/bfe_async_fifo.sv",
    "rtl/bfe_clock_gate.sv",
    "rtl/bfe_codebook.sv",
    "rtl/bfe_control.sv",
    "rtl/bfe_ctl_decoder.sv",
    "rtl/bfe_ctl_framer.sv",
    "rtl/bfe_lane.sv",
    "rtl/bfe_lane_array.sv",
    "rtl/bfe_registers.sv",
    "rtl/bfe_reset_sync.sv",
    "rtl/bfe_resets.sv",
    "rtl/bfe_revision.sv",
    "rtl/bfe_rx_port.sv",
    "rtl/bfe_scheduler.sv",
    "rtl/bfe_sequencer.sv",
    "rtl/bfe_shift_table.sv",
    "rtl/bfe_sram_256x128.sv",
    "rtl/bfe_sram_64x21.sv",
    "rtl/bfe_sram_64x28.sv",
    "rtl/bfe_ssb.sv",
    "rtl/bfe_ssb_average.sv",
    "rtl/bfe_ssb_correlator.sv",
    "rtl/bfe_ssb_front.sv",
    "rtl/bfe_ssb_replica.sv",
    "rtl/bfe_ssb_sine.sv",
    "rtl/bfe_status.sv",
    "rtl/bfe_sync.sv",
    "rtl/bfe_timebase.sv",
    "rtl/bfe_tx_port.sv",
    "rtl/larches_bfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.904224,
      "target_ns": 0.904224
    },
    {
      "port": "fabric_clk",
      "period_ns": 4.06901,
      "target_ns": 4.06901
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "larches_bfe_tb",
    "files": [
      "tb/bfe_tb_pkg.sv",
      "tb/larches_bfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rounding",
      "+test=rewrite",
      "+test=ssb",
      "+test=pattern",
      "+test=lock",
      "+test=control",
      "+test=resets",
      "+test=abort",
      "+test=codebook",
      "+test=boundary",
      "+test=saturation"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/larches_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28",
    "fakeram7_64x21"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/larches_bfe_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
