include = "signoff/toa_top_rf64.limits.toml"
design = "designs/toa_top_rf64.json"

[files]
synth = "build/toa_top_rf64/1_synth.v"
def = "build/toa_top_rf64/6_final.def"
gds = "build/toa_top_rf64/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.v"]

[[macro]]
name = "toa_solver"
lef = "build/toa_solver_rf64/toa_solver.lef"
gds = "build/toa_solver_rf64/6_final.gds"
lib = { slow = "build/toa_solver_rf64/toa_solver_SS.lib", typical = "build/toa_solver_rf64/toa_solver_TT.lib", fast = "build/toa_solver_rf64/toa_solver_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/toa_top_rf64_func.sdc"]

[[mode]]
name = "off"
sdc = ["constraints/toa_top_rf64_func.sdc", "constraints/toa_top_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/toa_top_rf64_shift.sdc"]

[power]
# Power, and the IR drop at that power, over the peak window that the workload run prints: covariance
# accumulation of one measurement while the next CSI arrives.
sources.VDD = [["M9", 3.728, 6.000], ["M9", 3.728, 8.000], ["M9", 3.728, 10.000], ["M9", 3.728, 12.000], ["M9", 3.728, 14.000], ["M9", 3.728, 16.000], ["M9", 3.728, 18.000], ["M9", 3.728, 20.000], ["M9", 3.728, 22.000], ["M9", 3.728, 46.000], ["M9", 3.728, 48.000], ["M9", 3.728, 50.000], ["M9", 3.728, 52.000], ["M9", 3.728, 54.000], ["M9", 3.728, 56.000], ["M9", 3.728, 58.000], ["M9", 3.728, 60.000], ["M9", 3.728, 62.000], ["M9", 3.728, 86.000], ["M9", 3.728, 88.000], ["M9", 3.728, 90.000], ["M9", 3.728, 92.000], ["M9", 3.728, 94.000], ["M9", 3.728, 96.000], ["M9", 3.728, 98.000], ["M9", 3.728, 100.000], ["M9", 3.728, 102.000], ["M9", 3.728, 126.000], ["M9", 3.728, 128.000], ["M9", 3.728, 130.000], ["M9", 3.728, 132.000], ["M9", 3.728, 134.000], ["M9", 3.728, 136.000], ["M9", 3.728, 138.000], ["M9", 3.728, 140.000], ["M9", 3.728, 142.000], ["M9", 3.728, 166.000], ["M9", 3.728, 168.000], ["M9", 3.728, 170.000], ["M9", 3.728, 172.000], ["M9", 3.728, 174.000], ["M9", 3.728, 176.000], ["M9", 3.728, 178.000], ["M9", 3.728, 180.000], ["M9", 3.728, 182.000], ["M9", 14.528, 6.000], ["M9", 14.528, 8.000], ["M9", 14.528, 10.000], ["M9", 14.528, 12.000], ["M9", 14.528, 14.000], ["M9", 14.528, 16.000], ["M9", 14.528, 18.000], ["M9", 14.528, 20.000], ["M9", 14.528, 22.000], ["M9", 14.528, 46.000], ["M9", 14.528, 48.000], ["M9", 14.528, 50.000], ["M9", 14.528, 52.000], ["M9", 14.528, 54.000], ["M9", 14.528, 56.000], ["M9", 14.528, 58.000], ["M9", 14.528, 60.000], ["M9", 14.528, 62.000], ["M9", 14.528, 86.000], ["M9", 14.528, 88.000], ["M9", 14.528, 90.000], ["M9", 14.528, 92.000], ["M9", 14.528, 94.000], ["M9", 14.528, 96.000], ["M9", 14.528, 98.000], ["M9", 14.528, 100.000], ["M9", 14.528, 102.000], ["M9", 14.528, 126.000], ["M9", 14.528, 128.000], ["M9", 14.528, 130.000], ["M9", 14.528, 132.000], ["M9", 14.528, 134.000], ["M9", 14.528, 136.000], ["M9", 14.528, 138.000], ["M9", 14.528, 140.000], ["M9", 14.528, 142.000], ["M9", 14.528, 166.000], ["M9", 14.528, 168.000], ["M9", 14.528, 170.000], ["M9", 14.528, 172.000], ["M9", 14.528, 174.000], ["M9", 14.528, 176.000], ["M9", 14.528, 178.000], ["M9", 14.528, 180.000], ["M9", 14.528, 182.000], ["M9", 46.928, 6.000], ["M9", 46.928, 8.000], ["M9", 46.928, 10.000], ["M9", 46.928, 12.000], ["M9", 46.928, 14.000], ["M9", 46.928, 16.000], ["M9", 46.928, 18.000], ["M9", 90.128, 6.000], ["M9", 90.128, 8.000], ["M9", 90.128, 10.000], ["M9", 90.128, 12.000], ["M9", 90.128, 14.000], ["M9", 90.128, 16.000], ["M9", 90.128, 18.000]]
sources.VDD_SR = [["M9", 46.928, 46.000], ["M9", 46.928, 48.000], ["M9", 46.928, 50.000], ["M9", 46.928, 52.000], ["M9", 46.928, 54.000], ["M9", 46.928, 56.000], ["M9", 46.928, 58.000], ["M9", 46.928, 60.000], ["M9", 46.928, 62.000], ["M9", 46.928, 86.000], ["M9", 46.928, 88.000], ["M9", 46.928, 90.000], ["M9", 46.928, 92.000], ["M9", 46.928, 94.000], ["M9", 46.928, 96.000], ["M9", 46.928, 98.000], ["M9", 46.928, 100.000], ["M9", 46.928, 102.000], ["M9", 46.928, 126.000], ["M9", 46.928, 128.000], ["M9", 46.928, 130.000], ["M9", 46.928, 132.000], ["M9", 46.928, 134.000], ["M9", 46.928, 136.000], ["M9", 46.928, 138.000], ["M9", 46.928, 140.000], ["M9", 46.928, 142.000], ["M9", 46.928, 166.000], ["M9", 46.928, 168.000], ["M9", 46.928, 170.000], ["M9", 46.928, 172.000], ["M9", 46.928, 174.000], ["M9", 46.928, 176.000], ["M9", 46.928, 178.000], ["M9", 46.928, 180.000], ["M9", 46.928, 182.000], ["M9", 90.128, 46.000], ["M9", 90.128, 48.000], ["M9", 90.128, 50.000], ["M9", 90.128, 52.000], ["M9", 90.128, 54.000], ["M9", 90.128, 56.000], ["M9", 90.128, 58.000], ["M9", 90.128, 60.000], ["M9", 90.128, 62.000], ["M9", 90.128, 86.000], ["M9", 90.128, 88.000], ["M9", 90.128, 90.000], ["M9", 90.128, 92.000], ["M9", 90.128, 94.000], ["M9", 90.128, 96.000], ["M9", 90.128, 98.000], ["M9", 90.128, 100.000], ["M9", 90.128, 102.000], ["M9", 90.128, 126.000], ["M9", 90.128, 128.000], ["M9", 90.128, 130.000], ["M9", 90.128, 132.000], ["M9", 90.128, 134.000], ["M9", 90.128, 136.000], ["M9", 90.128, 138.000], ["M9", 90.128, 140.000], ["M9", 90.128, 142.000], ["M9", 90.128, 166.000], ["M9", 90.128, 168.000], ["M9", 90.128, 170.000], ["M9", 90.128, 172.000], ["M9", 90.128, 174.000], ["M9", 90.128, 176.000], ["M9", 90.128, 178.000], ["M9", 90.128, 180.000], ["M9", 90.128, 182.000]]
sources.VSS = [["M9", 17.128, 26.000], ["M9", 17.128, 28.000], ["M9", 17.128, 30.000], ["M9", 17.128, 32.000], ["M9", 17.128, 34.000], ["M9", 17.128, 36.000], ["M9", 17.128, 38.000], ["M9", 17.128, 40.000], ["M9", 17.128, 42.000], ["M9", 17.128, 66.000], ["M9", 17.128, 68.000], ["M9", 17.128, 70.000], ["M9", 17.128, 72.000], ["M9", 17.128, 74.000], ["M9", 17.128, 76.000], ["M9", 17.128, 78.000], ["M9", 17.128, 80.000], ["M9", 17.128, 82.000], ["M9", 17.128, 106.000], ["M9", 17.128, 108.000], ["M9", 17.128, 110.000], ["M9", 17.128, 112.000], ["M9", 17.128, 114.000], ["M9", 17.128, 116.000], ["M9", 17.128, 118.000], ["M9", 17.128, 120.000], ["M9", 17.128, 122.000], ["M9", 17.128, 146.000], ["M9", 17.128, 148.000], ["M9", 17.128, 150.000], ["M9", 17.128, 152.000], ["M9", 17.128, 154.000], ["M9", 17.128, 156.000], ["M9", 17.128, 158.000], ["M9", 17.128, 160.000], ["M9", 17.128, 162.000], ["M9", 17.128, 186.000], ["M9", 17.128, 188.000], ["M9", 17.128, 190.000], ["M9", 17.128, 192.000], ["M9", 17.128, 194.000], ["M9", 17.128, 196.000], ["M9", 17.128, 198.000], ["M9", 17.128, 200.000], ["M9", 17.128, 202.000], ["M9", 60.328, 26.000], ["M9", 60.328, 28.000], ["M9", 60.328, 30.000], ["M9", 60.328, 32.000], ["M9", 60.328, 34.000], ["M9", 60.328, 36.000], ["M9", 60.328, 38.000], ["M9", 60.328, 40.000], ["M9", 60.328, 42.000], ["M9", 60.328, 66.000], ["M9", 60.328, 68.000], ["M9", 60.328, 70.000], ["M9", 60.328, 72.000], ["M9", 60.328, 74.000], ["M9", 60.328, 76.000], ["M9", 60.328, 78.000], ["M9", 60.328, 80.000], ["M9", 60.328, 82.000], ["M9", 60.328, 106.000], ["M9", 60.328, 108.000], ["M9", 60.328, 110.000], ["M9", 60.328, 112.000], ["M9", 60.328, 114.000], ["M9", 60.328, 116.000], ["M9", 60.328, 118.000], ["M9", 60.328, 120.000], ["M9", 60.328, 122.000], ["M9", 60.328, 146.000], ["M9", 60.328, 148.000], ["M9", 60.328, 150.000], ["M9", 60.328, 152.000], ["M9", 60.328, 154.000], ["M9", 60.328, 156.000], ["M9", 60.328, 158.000], ["M9", 60.328, 160.000], ["M9", 60.328, 162.000], ["M9", 60.328, 186.000], ["M9", 60.328, 188.000], ["M9", 60.328, 190.000], ["M9", 60.328, 192.000], ["M9", 60.328, 194.000], ["M9", 60.328, 196.000], ["M9", 60.328, 198.000], ["M9", 60.328, 200.000], ["M9", 60.328, 202.000], ["M9", 92.728, 26.000], ["M9", 92.728, 28.000], ["M9", 92.728, 30.000], ["M9", 92.728, 32.000], ["M9", 92.728, 34.000], ["M9", 92.728, 36.000], ["M9", 92.728, 38.000], ["M9", 92.728, 40.000], ["M9", 92.728, 42.000], ["M9", 92.728, 66.000], ["M9", 92.728, 68.000], ["M9", 92.728, 70.000], ["M9", 92.728, 72.000], ["M9", 92.728, 74.000], ["M9", 92.728, 76.000], ["M9", 92.728, 78.000], ["M9", 92.728, 80.000], ["M9", 92.728, 82.000], ["M9", 92.728, 106.000], ["M9", 92.728, 108.000], ["M9", 92.728, 110.000], ["M9", 92.728, 112.000], ["M9", 92.728, 114.000], ["M9", 92.728, 116.000], ["M9", 92.728, 118.000], ["M9", 92.728, 120.000], ["M9", 92.728, 122.000], ["M9", 92.728, 146.000], ["M9", 92.728, 148.000], ["M9", 92.728, 150.000], ["M9", 92.728, 152.000], ["M9", 92.728, 154.000], ["M9", 92.728, 156.000], ["M9", 92.728, 158.000], ["M9", 92.728, 160.000], ["M9", 92.728, 162.000], ["M9", 92.728, 186.000], ["M9", 92.728, 188.000], ["M9", 92.728, 190.000], ["M9", 92.728, 192.000], ["M9", 92.728, 194.000], ["M9", 92.728, 196.000], ["M9", 92.728, 198.000], ["M9", 92.728, 200.000], ["M9", 92.728, 202.000], ["M9", 103.528, 26.000], ["M9", 103.528, 28.000], ["M9", 103.528, 30.000], ["M9", 103.528, 32.000], ["M9", 103.528, 34.000], ["M9", 103.528, 36.000], ["M9", 103.528, 38.000], ["M9", 103.528, 40.000], ["M9", 103.528, 42.000], ["M9", 103.528, 66.000], ["M9", 103.528, 68.000], ["M9", 103.528, 70.000], ["M9", 103.528, 72.000], ["M9", 103.528, 74.000], ["M9", 103.528, 76.000], ["M9", 103.528, 78.000], ["M9", 103.528, 80.000], ["M9", 103.528, 82.000], ["M9", 103.528, 106.000], ["M9", 103.528, 108.000], ["M9", 103.528, 110.000], ["M9", 103.528, 112.000], ["M9", 103.528, 114.000], ["M9", 103.528, 116.000], ["M9", 103.528, 118.000], ["M9", 103.528, 120.000], ["M9", 103.528, 122.000], ["M9", 103.528, 146.000], ["M9", 103.528, 148.000], ["M9", 103.528, 150.000], ["M9", 103.528, 152.000], ["M9", 103.528, 154.000], ["M9", 103.528, 156.000], ["M9", 103.528, 158.000], ["M9", 103.528, 160.000], ["M9", 103.528, 162.000], ["M9", 103.528, 186.000], ["M9", 103.528, 188.000], ["M9", 103.528, 190.000], ["M9", 103.528, 192.000], ["M9", 103.528, 194.000], ["M9", 103.528, 196.000], ["M9", 103.528, 198.000], ["M9", 103.528, 200.000], ["M9", 103.528, 202.000]]
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
# Each rail's bumps on a 40 um grid above its region: VDD over the west column and south band, VDD_SR over
# the solver, and VSS on a grid of the same pitch offset by 10 um across and 20 um up, so that the west
# column holds a column of each rail. Each 16 um pad is given as points
# 2 um apart along every M9 strap of its rail that runs under it. Written by scripts/bumps.py from the
# final DEF (python3 scripts/bumps.py build/toa_top_rf64/6_final.def --write signoff/toa_top.toml); a new
# outline or strap pitch needs the script run again.

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "both resets assert asynchronously and are released through a synchronizer in each clock"

[[crossing]]
scheme = "synchroniser"
from = ["pmic_ack"]
reason = "the PMIC answers in its own time, and pmic_ack passes two flops in pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_power.power_request", "u_power.u_core.power_acknowledge", "u_regs.config_request", "u_regs.u_core.config_acknowledge",
        "u_regs.snapshot_request", "u_regs.u_core.snapshot_acknowledge", "u_regs.irq_line"]
reason = "request and acknowledge flags of the four-phase handshakes, and the interrupt level, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_regs.config_d", "u_regs.config_threshold"]
reason = "the configuration holds while config_request crosses, and clk loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.held_*"]
reason = "the statistics and events hold while snapshot_acknowledge crosses, and pclk takes them on the synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func", "off"]
reason = "in functional use the scan inputs reach only SI pins, which scan_en held low leaves unselected"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into chains after global placement"

# Die outline of release 1.2: 131.328 x 211.680 um, from 53% starting utilization of its netlists at
# 1.6:1, long side west (flow/outline.tcl).
[[goal]]
figure = "die_area_um2"
max = 27799.52

# Target of release 1.2: the latency at most 27,000 cycles, 10% under the specification's bound.
[[goal]]
figure = "bench_max_latency_cycles"
max = 27000

# Speed grade of release 1.3: clk at 1.000 ns on release 1.2's outline and pins. The figure is the period of
# the first clock that the functional SDC creates, clk.
[[goal]]
figure = "period_ns"
max = 1.000
