{
  "top": "toa_solver",
  "files": [
    "rtl/toa_pkg.sv",
    "rtl/toa_lane.sv",
    "rtl/toa_array.sv",
    "rtl/toa_clock_gate.sv",
    "rtl/toa_cov.sv",
    "rtl/toa_detect.sv",
    "rtl/toa_pivot.sv",
    "rtl/toa_jacobi.sv",
    "rtl/rf64/toa_ram256.sv",
    "rtl/rf64/toa_regfile.sv",
    "rtl/toa_steer.sv",
    "rtl/toa_scan.sv",
    "rtl/toa_select.sv",
    "rtl/toa_seq.sv",
    "rtl/toa_solver.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "toa_tb",
    "files": [
      "rtl/toa_capture.sv",
      "rtl/rf64/toa_capture_memory.sv",
      "rtl/toa_clamp.sv",
      "rtl/toa_sync.sv",
      "rtl/toa_power_core.sv",
      "rtl/toa_power.sv",
      "rtl/toa_regs_core.sv",
      "rtl/toa_regs.sv",
      "rtl/toa_reset_sync.sv",
      "rtl/toa_result.sv",
      "rtl/toa_stats.sv",
      "rtl/toa_top.sv",
      "tb/toa_tb_pmic.sv",
      "tb/toa_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "instance": "dut.u_solver",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=crossings",
      "+test=power",
      "+test=forced",
      "+test=pmic",
      "+test=protocol",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=hold_power",
      "+test=hold_result"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/toa_model.py",
  "macros": [
    {"name": "fakeregfile_64x64", "model": "rtl/macros/fakeregfile_64x64.v"},
    {"name": "fakeram7_256x32", "model": "rtl/macros/fakeram7_256x32.v"}
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": ["constraints/toa_solver_rf64_func.sdc"]
  },
  "goal": {"figure": "bench_max_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
