{
  "top": "sntl",
  "files": [
    "rtl/sntl_pkg.sv",
    "rtl/sntl_reset_sync.sv",
    "rtl/sntl_sync.sv",
    "rtl/sntl_clock_gate.sv",
    "rtl/sntl_sram_256x128.sv",
    "rtl/sntl_sram_256x32.sv",
    "rtl/sntl_sram_128x64.sv",
    "rtl/sntl_sram_64x256.sv",
    "rtl/sntl_freelist.sv",
    "rtl/sntl_desc_store.sv",
    "rtl/sntl_parser.sv",
    "rtl/sntl_request_fifo.sv",
    "rtl/sntl_decoder.sv",
    "rtl/sntl_dispatch.sv",
    "rtl/sntl_split.sv",
    "rtl/sntl_sq_out.sv",
    "rtl/sntl_cq_in.sv",
    "rtl/sntl_merger.sv",
    "rtl/sntl_rsp.sv",
    "rtl/sntl_ring_node.sv",
    "rtl/sntl_regs.sv",
    "rtl/sntl.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "sntl_tb", "files": ["tb/sntl_tb.sv"], "inc": [], "data": ["tb/vectors"], "seconds": 40, "plusargs": ["+test=workload", "+test=commands", "+test=cuts", "+test=errors", "+test=backpressure", "+test=ring", "+test=reset_core", "+test=reset_both +seed=1", "+test=dsr_full", "+test=cid_tag", "+test=reset_stale", "+test=random +seed=2"]},
  "spec": "doc/specification.rst",
  "model": "model/sntl_model.py",
  "macros": ["fakeram_256x128", "fakeram7_256x32", "fakeram7_128x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_cycles_per_request", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
