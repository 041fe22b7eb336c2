{
  "top": "pdvc",
  "files": [
    "build/pdvc22/src/rtl/pdvc_sync.sv",
    "build/pdvc22/src/rtl/pdvc_reset_sync.sv",
    "build/pdvc22/src/rtl/pdvc_icg.sv",
    "build/pdvc22/src/rtl/pdvc_sram.sv",
    "build/pdvc22/src/rtl/pdvc_cordic.sv",
    "build/pdvc22/src/rtl/pdvc_sincos.sv",
    "build/pdvc22/src/rtl/pdvc_interp.sv",
    "build/pdvc22/src/rtl/pdvc_derot.sv",
    "build/pdvc22/src/rtl/pdvc_combiner.sv",
    "build/pdvc22/src/rtl/pdvc_intake.sv",
    "build/pdvc22/src/rtl/pdvc_frame.sv",
    "build/pdvc22/src/rtl/pdvc_pilot_est.sv",
    "build/pdvc22/src/rtl/pdvc_regs.sv",
    "build/pdvc22/src/rtl/pdvc_ring_node.sv",
    "build/pdvc22/src/rtl/pdvc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_sym", "period_ns": 11.904, "target_ns": 11.904},
    {"port": "clk_ring", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_sym_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_ring_n", "active": "low", "sync": false}],
  "bench": {
    "top": "pdvc_tb",
    "files": ["tb/pdvc_tb.sv"],
    "inc": [],
    "data": ["tests/cases", "tests/cases_22"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": ["+case=workload +cpe_kick=1288 +lms_kick=2633", "+case=reset_sym", "+case=reset_ring", "+case=branch_events +cases=tests/cases_22 +then=single_join",
                 "+case=loops", "+case=recovery", "+case=rejoin_weak +then=rejoin_good", "+case=no_branch +then=reenable",
                 "+case=ring_deadlock", "+case=ring_reset_write +then=coef_table", "+case=restart_low +then=double_join", "+case=ring_slow"]
  },
  "spec": "doc/specification.rst",
  "model": "model/pdvc_model.py",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/setup.tcl", "sdc": ["flow/pdvc_func.sdc"]},
  "goal": {"figure": "bench_throughput_mbd", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
