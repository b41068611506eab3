{
  "top": "xrc",
  "files": ["rtl/*.v"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "rx_clk[0]", "period_ns": 19.996, "target_ns": 19.996},
    {"port": "rx_clk[1]", "period_ns": 19.996, "target_ns": 19.996},
    {"port": "rx_clk[2]", "period_ns": 19.996, "target_ns": 19.996},
    {"port": "rx_clk[3]", "period_ns": 19.996, "target_ns": 19.996},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "scan_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": false},
    {"port": "rx_rst_n[0]", "active": "low", "sync": false},
    {"port": "rx_rst_n[1]", "active": "low", "sync": false},
    {"port": "rx_rst_n[2]", "active": "low", "sync": false},
    {"port": "rx_rst_n[3]", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "xrc_tb",
    "files": ["tb/xrc_tb_model.sv", "tb/xrc_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload", "+test=xdensity,skipburst", "+test=latency,expectrace,downfast", "+test=firstlist,lateahb,coreburst,emptyset",
      "+test=lanelag,lag14,rejoin,leadreset", "+test=resets,configfirst", "+test=backpressure,latestart", "+test=slips,stoppedclk,downslow",
      "+test=latejoin,registers,testmode,downstart,leadstart", "+test=faillog", "+test=errors", "+test=heldout,closerace,alldown,downcore,leadcore"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/xrc_model.py",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/xrc_func.sdc"]},
  "goal": {"figure": "bench_slice_rate", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": ["Mapping of deterministic patterns to reduce the inversions of pseudo-random patterns in the BAST architecture (X mask block, section 3.2)"]
  }
}
