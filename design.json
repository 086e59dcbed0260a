{
  "top": "dorab_lsd",
  "files": [
    "rtl/lsd_pkg.sv",
    "rtl/dorab_lsd.sv",
    "rtl/lsd_chain_entry.sv",
    "rtl/lsd_chain_order.sv",
    "rtl/lsd_chain_table.sv",
    "rtl/lsd_clock_gate.sv",
    "rtl/lsd_config_cdc.sv",
    "rtl/lsd_find_first.sv",
    "rtl/lsd_front_end.sv",
    "rtl/lsd_hysteresis.sv",
    "rtl/lsd_line_buffer.sv",
    "rtl/lsd_mag_class.sv",
    "rtl/lsd_nms.sv",
    "rtl/lsd_pixel_in.sv",
    "rtl/lsd_ring_node.sv",
    "rtl/lsd_run_extract.sv",
    "rtl/lsd_run_fifo.sv",
    "rtl/lsd_segment_merge.sv",
    "rtl/lsd_segment_out.sv",
    "rtl/lsd_smooth.sv",
    "rtl/lsd_sobel.sv",
    "rtl/lsd_sram_256x128.sv",
    "rtl/lsd_sram_256x32.sv",
    "rtl/lsd_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dorab_lsd_tb",
    "files": [
      "tb/dorab_lsd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 25,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=full_width +seed=2",
      "+test=overflow +seed=3",
      "+test=backpressure +seed=4",
      "+test=malformed +seed=5",
      "+test=main_reset +seed=6",
      "+test=ring_reset +seed=7",
      "+test=settings +seed=8",
      "+test=back_to_back_opens +seed=9",
      "+test=ramp +seed=10",
      "+test=last_line +seed=11",
      "+test=ring_registers +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lsd_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dorab_lsd.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_mpixel_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Low-Latency ASIC Architecture for Real-Time Line Segment Detection"
    ]
  }
}
