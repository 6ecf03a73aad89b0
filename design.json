{
  "top": "coot_hzp",
  "files": [
    "rtl/hzp_clock_gate.v",
    "rtl/hzp_sync.v",
    "rtl/hzp_reset_sync.v",
    "rtl/hzp_sram_2p.v",
    "rtl/hzp_ahb_regs.v",
    "rtl/hzp_axi_tracker.v",
    "rtl/hzp_cfg_cdc.v",
    "rtl/hzp_child_buffer.v",
    "rtl/hzp_child_sequencer.v",
    "rtl/hzp_decode_lane.v",
    "rtl/hzp_job_ctrl.v",
    "rtl/hzp_level_engine.v",
    "rtl/hzp_merge_pipe.v",
    "rtl/hzp_minmax_tree.v",
    "rtl/hzp_readback.v",
    "rtl/hzp_release_queue.v",
    "rtl/hzp_return_fifo.v",
    "rtl/hzp_scoreboard.v",
    "rtl/hzp_tile_rx.v",
    "rtl/hzp_writer.v",
    "rtl/coot_hzp.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fabric_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "coot_hzp_tb",
    "files": [
      "tb/coot_hzp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/ahb_reset.hex",
      "tests/cases/axi.hex",
      "tests/cases/both_reset.hex",
      "tests/cases/control.hex",
      "tests/cases/core_reset.hex",
      "tests/cases/formats.hex",
      "tests/cases/geometry.hex",
      "tests/cases/idle.hex",
      "tests/cases/partial.hex",
      "tests/cases/quarter.hex",
      "tests/cases/random_reset.hex",
      "tests/cases/rate.hex",
      "tests/cases/workload.hex"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=quarter",
      "+test=formats",
      "+test=geometry",
      "+test=partial",
      "+test=axi",
      "+test=control",
      "+test=core_reset +busy_at_reset_end",
      "+test=ahb_reset",
      "+test=both_reset",
      "+test=random_reset +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hzp_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/coot_hzp_func.sdc"
    ]
  },
  "goal": {
    "figure": "tile_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
