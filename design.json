{
  "top": "dorab_lsd",
  "files": [
    "rtl/lsd_pkg.sv",
    "rtl/dorab_lsd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": null,
  "spec": "doc/spec.rst",
  "model": "model/lsd_model.py",
  "macros": ["fakeram_256x128", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/dorab_lsd.func.sdc"]},
  "goal": {"figure": "bench_throughput_mpixel_s", "claimed": null},
  "lineage": {"kind": "own", "documents": ["A Low-Latency ASIC Architecture for Real-Time Line Segment Detection"]}
}
