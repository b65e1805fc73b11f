include = "signoff/toa_solver_rf64.limits.toml"
design = "designs/toa_solver_rf64.json"

[files]
synth = "build/toa_solver_rf64/1_synth.v"
def = "build/toa_solver_rf64/6_final.def"
gds = "build/toa_solver_rf64/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.v"]

[power]
# Power, and the IR drop at that power, over the peak window that the workload run prints: covariance
# accumulation of one measurement while the next CSI arrives.
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

# The locked bench reaches the wrappers only through the ports, where a cut clocked without an access, a
# read enable on both cuts or a bin-store address bit that only the unread words use cannot be seen. The
# wrappers' own bench compares them with the base's single macros, clock edge by clock edge, and the locked
# bench's workload runs again with watchers bound into every wrapper that hold each cut's pins and clock to
# the wrapper's ports.
[[extra_bench]]
top = "toa_rf64_memory_tb"
files = [
  "rtl/rf64/toa_capture_memory.sv", "rtl/macros/fakeregfile_128x64.v", "rtl/macros/fakeram_256x64.v",
  "tests/unit/toa_rf64_memory_tb.sv",
]
plusargs = [""]

[[extra_bench]]
top = "toa_tb"
files = [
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
  "tb/toa_tb.sv",
  "tests/bench/rf64_cut_watch.sv"
]
plusargs = ["+test=workload"]

[[mode]]
name = "func"
sdc = ["constraints/toa_solver_rf64_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/toa_solver_rf64_shift.sdc"]

[[timing.port]]
name = "csi_rd_*"
input_ns = [-0.06, 0.02]
output_ns = [0.0, 0.46]

[[timing.port]]
name = "det_*"
input_ns = [-0.16, 0.01]
output_ns = [0.0, 0.43]

[[timing.port]]
name = "phase*"
output_ns = [0.0, 0.43]

[[timing.port]]
name = "cfg_*"
input_ns = [-0.16, 0.01]

[[timing.port]]
name = "job_*"
input_ns = [-0.16, 0.01]

[[timing.port]]
name = "rst_n"
input_ns = [-0.16, 0.01]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 2.75]
output_ns = [0.0, 3.15]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into chains after global placement, and the test enables of the clock gates that synthesis infers join test_mode after the floorplan; the function is compared with both held at their functional value"

[[allow]]
what = "unread_input"
names = [
  "csi_rd_data[48]", "csi_rd_data[49]", "csi_rd_data[50]", "csi_rd_data[51]", "csi_rd_data[52]", "csi_rd_data[53]", "csi_rd_data[54]", "csi_rd_data[55]",
  "csi_rd_data[56]", "csi_rd_data[57]", "csi_rd_data[58]", "csi_rd_data[59]", "csi_rd_data[60]", "csi_rd_data[61]", "csi_rd_data[62]", "csi_rd_data[63]",
  "csi_rd_data[112]", "csi_rd_data[113]", "csi_rd_data[114]", "csi_rd_data[115]", "csi_rd_data[116]", "csi_rd_data[117]", "csi_rd_data[118]", "csi_rd_data[119]",
  "csi_rd_data[120]", "csi_rd_data[121]", "csi_rd_data[122]", "csi_rd_data[123]", "csi_rd_data[124]", "csi_rd_data[125]", "csi_rd_data[126]", "csi_rd_data[127]",
  "csi_rd_data[176]", "csi_rd_data[177]", "csi_rd_data[178]", "csi_rd_data[179]", "csi_rd_data[180]", "csi_rd_data[181]", "csi_rd_data[182]", "csi_rd_data[183]",
  "csi_rd_data[184]", "csi_rd_data[185]", "csi_rd_data[186]", "csi_rd_data[187]", "csi_rd_data[188]", "csi_rd_data[189]", "csi_rd_data[190]", "csi_rd_data[191]",
  "csi_rd_data[240]", "csi_rd_data[241]", "csi_rd_data[242]", "csi_rd_data[243]", "csi_rd_data[244]", "csi_rd_data[245]", "csi_rd_data[246]", "csi_rd_data[247]",
  "csi_rd_data[248]", "csi_rd_data[249]", "csi_rd_data[250]", "csi_rd_data[251]", "csi_rd_data[252]", "csi_rd_data[253]", "csi_rd_data[254]", "csi_rd_data[255]",
]
reason = "bits 63:48 of each chain's capture SRAM word are zero by the word format, so the solver never reads them"

# Die outline of the memory derivative: 104.976 x 209.520 um, from 53% starting utilization of its own
# synthesis with its ten cuts at 1.6:1, long side west (flow/outline.tcl).
[[goal]]
figure = "die_area_um2"
max = 21994.58

# Targets of release 1.2: the solver at most 62,000 cells at synthesis, 20% under release 1.1's 77,767, and
# the latency at most 27,000 cycles, 10% under the specification's bound.
[[goal]]
figure = "synth_cells"
max = 62000

[[goal]]
figure = "bench_max_latency_cycles"
max = 27000

# Speed grade of release 1.3, held on the derivative: clk at 1.000 ns. The figure is the period of
# the first clock that the functional SDC creates, clk.
[[goal]]
figure = "period_ns"
max = 1.000
