{
  "top": "htf_top",
  "files": [
    "rtl/common/htf_pkg.sv",
    "rtl/common/htf_sync.sv",
    "rtl/common/htf_reset_sync.sv",
    "rtl/common/htf_clock_gate.sv",
    "rtl/tile/htf_tile_column.sv",
    "rtl/tile/htf_tile_fifo.sv",
    "rtl/tile/htf_tile_arbiter.sv",
    "rtl/tile/htf_tile.sv",
    "rtl/top/htf_sram_stub.sv",
    "rtl/top/htf_sram_hit.sv",
    "rtl/top/htf_sram_track.sv",
    "rtl/top/htf_feeder.sv",
    "rtl/top/htf_spine.sv",
    "rtl/top/htf_hit_pipe.sv",
    "rtl/top/htf_hit_store.sv",
    "rtl/top/htf_lane.sv",
    "rtl/top/htf_record_bus.sv",
    "rtl/top/htf_refit.sv",
    "rtl/top/htf_dup_filter.sv",
    "rtl/top/htf_track_out.sv",
    "rtl/top/htf_event_control.sv",
    "rtl/top/htf_back.sv",
    "rtl/top/htf_ahb_slave.sv",
    "rtl/top/htf_config_core.sv",
    "rtl/top/htf_config.sv",
    "rtl/top/htf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.678,
      "target_ns": 0.678
    },
    {
      "port": "ahb_hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "htf_tb",
    "files": [
      "sim/macros/fakeram_256x64.v",
      "sim/macros/fakeregfile_128x64.v",
      "sim/macros/fakeregfile_64x64.v",
      "model/htf_model_pkg.sv",
      "tb/htf_tb_pkg.sv",
      "tb/htf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=bins",
      "+test=overflow",
      "+test=backpressure",
      "+test=config",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=resets",
      "+test=resets +seed=5 +verilator+rand+reset+2 +verilator+seed+5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/htf_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "htf_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/htf_top/config.mk",
    "sdc": [
      "constraints/htf_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
