{
  "top": "sync_bank",
  "files": [
    "rtl/bin_delay_line.v",
    "rtl/bin_slicer.v",
    "rtl/clock_gate.v",
    "rtl/clock_reset_control.v",
    "rtl/core_commands.v",
    "rtl/core_events.v",
    "rtl/correlator.v",
    "rtl/correlator_bin.v",
    "rtl/history_controller.v",
    "rtl/history_ram.v",
    "rtl/input_station.v",
    "rtl/island_handover.v",
    "rtl/island_queue.v",
    "rtl/island_resampler.v",
    "rtl/local_best.v",
    "rtl/register_axi_slave.v",
    "rtl/register_block.v",
    "rtl/resampler_island.v",
    "rtl/reset_synchronizer.v",
    "rtl/rewind_engine.v",
    "rtl/sync_bank.v",
    "rtl/sync_correlation.v",
    "rtl/winner_select.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "reg_clk",
      "period_ns": 26.666,
      "target_ns": 26.666
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sync_bank_tb",
    "files": [
      "tb/sync_bank_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=live",
      "+test=replay",
      "+test=rewind",
      "+test=reset",
      "+test=overrun",
      "+test=window",
      "+test=axi"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/sync_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "correlator"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/sync_bank/setup.tcl",
    "sdc": [
      "constraints/sync_bank_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_lock_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
