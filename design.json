{
  "top": "grackle_dpd",
  "files": [
    "rtl/sync_2ff.sv", "rtl/reset_sync.sv", "rtl/clock_mux.sv", "rtl/clock_gate.sv", "rtl/async_fifo.sv",
    "rtl/sram_256x128.sv", "rtl/sram_256x64.sv", "rtl/sram_128x64.sv",
    "rtl/pipelined_multiplier.sv", "rtl/squarer.sv",
    "rtl/ctl_framer.sv", "rtl/ctl_responder.sv", "rtl/ctl_parser.sv", "rtl/ctl_regfile.sv", "rtl/ctl_link.sv",
    "rtl/ref_capture.sv", "rtl/fb_capture.sv",
    "rtl/analysis_bank.sv", "rtl/basis_term.sv", "rtl/basis_gen.sv",
    "rtl/mac_array.sv", "rtl/cg_solver.sv",
    "rtl/adapt_pass_table.sv", "rtl/adapt_seq.sv",
    "rtl/coef_port.sv",
    "rtl/grackle_dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_tx", "period_ns": 1.01725, "target_ns": 1.01725},
    {"port": "clk_orx", "period_ns": 1.01725, "target_ns": 1.01725},
    {"port": "clk_ctl", "period_ns": 2.5, "target_ns": 2.5},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_tx_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_orx_n", "active": "low", "sync": false},
    {"port": "rst_ctl_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "grackle_dpd_tb",
    "files": ["tb/grackle_dpd_tb_pkg.sv", "tb/grackle_dpd_tb_checker.sv", "tb/grackle_dpd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload", "+test=basic", "+test=average", "+test=fullscale",
      "+test=reset_tx", "+test=reset_orx", "+test=reset_ctl", "+test=resets_all",
      "+test=orx_stopped", "+test=fb_gaps", "+test=link", "+test=abort"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/adapt.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/grackle_dpd_func.sdc"]},
  "goal": {"figure": "cg_iteration_over_bound_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Trends in systolic and cellular computation", "Systolic implementation of the Faddeev algorithm"]}
}
