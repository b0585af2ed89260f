{
  "top": "dragontail_cdr",
  "files": [
    "rtl/cdr_sync.sv",
    "rtl/cdr_clock_gate.sv",
    "rtl/cdr_clock_mux.sv",
    "rtl/cdr_sram_256x128.sv",
    "rtl/cdr_sram_256x64.sv",
    "rtl/cdr_clkgen.sv",
    "rtl/cdr_apb_regs.sv",
    "rtl/cdr_frontend.sv",
    "rtl/cdr_compact.sv",
    "rtl/cdr_interp.sv",
    "rtl/cdr_capture.sv",
    "rtl/cdr_packer.sv",
    "rtl/cdr_edge_store.sv",
    "rtl/cdr_loop.sv",
    "rtl/cdr_tie_store.sv",
    "rtl/cdr_axis_out.sv",
    "rtl/dragontail_cdr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_in", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "pclk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "dragontail_cdr_tb",
    "files": ["tb/dragontail_cdr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=basic", "+test=workload", "+test=offset", "+test=records", "+test=config", "+test=stress", "+test=resets", "+test=apb", "+test=access_errors", "+test=backpressure"]
  },
  "spec": "doc/specification.rst",
  "model": "model/cdr_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "capture_rate_ratio", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
