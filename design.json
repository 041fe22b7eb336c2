{
  "top": "pdvc",
  "files": [
    "rtl/pdvc_sync.sv",
    "rtl/pdvc_reset_sync.sv",
    "rtl/pdvc_icg.sv",
    "rtl/pdvc_sram.sv",
    "rtl/pdvc_cordic.sv",
    "rtl/pdvc_sincos.sv",
    "rtl/pdvc_interp.sv",
    "rtl/pdvc_derot.sv",
    "rtl/pdvc_combiner.sv",
    "rtl/pdvc_intake.sv",
    "rtl/pdvc_frame.sv",
    "rtl/pdvc_pilot_est.sv",
    "rtl/pdvc_regs.sv",
    "rtl/pdvc_ring_node.sv",
    "rtl/pdvc.sv"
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
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": ["+case=workload +cpe_kick=1288 +lms_kick=2633", "+case=reset_sym", "+case=reset_ring", "+case=branch_events",
                 "+case=loops +then=reset_sym", "+case=recovery +then=frame_shorten", "+case=rejoin_weak +then=rejoin_good",
                 "+case=no_branch +then=frame_stretch",
                 "+case=ring_deadlock", "+case=coef_table", "+case=restart_low", "+case=ring_slow"]
  },
  "spec": "doc/specification.rst",
  "model": "model/pdvc_model.py",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/setup.tcl", "sdc": ["flow/pdvc_func.sdc"]},
  "goal": {"figure": "bench_throughput_mbd", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
