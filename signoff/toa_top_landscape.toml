include = "signoff/toa_top_landscape.limits.toml"
design = "design.json"

[files]
synth = "build/toa_top_landscape/1_synth.v"
def = "build/toa_top_landscape/6_final.def"
gds = "build/toa_top_landscape/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "toa_solver"
lef = "build/toa_solver_landscape/toa_solver.lef"
gds = "build/toa_solver_landscape/6_final.gds"
report = "build/signoff/toa_solver_landscape/report.json"
lib = { slow = "build/toa_solver_landscape/toa_solver_SS.lib", typical = "build/toa_solver_landscape/toa_solver_TT.lib", fast = "build/toa_solver_landscape/toa_solver_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/toa_top_func.sdc"]

[[mode]]
name = "off"
sdc = ["constraints/toa_top_func.sdc", "constraints/toa_top_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/toa_top_shift.sdc"]

[power]
# Power, and the IR drop at that power, over the peak window that the workload run prints: covariance
# accumulation of one measurement while the next CSI arrives.
sources.VDD = [["M9", 24.896, 2.800], ["M9", 24.896, 4.800], ["M9", 24.896, 6.800], ["M9", 24.896, 8.800], ["M9", 24.896, 10.800], ["M9", 24.896, 12.800], ["M9", 24.896, 14.800], ["M9", 24.896, 16.800], ["M9", 24.896, 18.800], ["M9", 35.696, 2.800], ["M9", 35.696, 4.800], ["M9", 35.696, 6.800], ["M9", 35.696, 8.800], ["M9", 35.696, 10.800], ["M9", 35.696, 12.800], ["M9", 35.696, 14.800], ["M9", 35.696, 16.800], ["M9", 35.696, 18.800], ["M9", 68.096, 2.800], ["M9", 68.096, 4.800], ["M9", 68.096, 6.800], ["M9", 68.096, 8.800], ["M9", 68.096, 10.800], ["M9", 68.096, 12.800], ["M9", 68.096, 14.800], ["M9", 68.096, 16.800], ["M9", 68.096, 18.800], ["M9", 100.496, 2.800], ["M9", 100.496, 4.800], ["M9", 100.496, 6.800], ["M9", 100.496, 8.800], ["M9", 100.496, 10.800], ["M9", 100.496, 12.800], ["M9", 100.496, 14.800], ["M9", 100.496, 16.800], ["M9", 100.496, 18.800], ["M9", 111.296, 2.800], ["M9", 111.296, 4.800], ["M9", 111.296, 6.800], ["M9", 111.296, 8.800], ["M9", 111.296, 10.800], ["M9", 111.296, 12.800], ["M9", 111.296, 14.800], ["M9", 111.296, 16.800], ["M9", 111.296, 18.800], ["M9", 143.696, 2.800], ["M9", 143.696, 4.800], ["M9", 143.696, 6.800], ["M9", 143.696, 8.800], ["M9", 143.696, 10.800], ["M9", 143.696, 12.800], ["M9", 143.696, 14.800], ["M9", 143.696, 16.800], ["M9", 143.696, 18.800], ["M9", 154.496, 2.800], ["M9", 154.496, 4.800], ["M9", 154.496, 6.800], ["M9", 154.496, 8.800], ["M9", 154.496, 10.800], ["M9", 154.496, 12.800], ["M9", 154.496, 14.800], ["M9", 154.496, 16.800], ["M9", 154.496, 18.800], ["M9", 186.896, 2.800], ["M9", 186.896, 4.800], ["M9", 186.896, 6.800], ["M9", 186.896, 8.800], ["M9", 186.896, 10.800], ["M9", 186.896, 12.800], ["M9", 186.896, 14.800], ["M9", 186.896, 16.800], ["M9", 186.896, 18.800], ["M9", 230.096, 2.800], ["M9", 230.096, 4.800], ["M9", 230.096, 6.800], ["M9", 230.096, 8.800], ["M9", 230.096, 10.800], ["M9", 230.096, 12.800], ["M9", 230.096, 14.800], ["M9", 230.096, 16.800], ["M9", 230.096, 18.800], ["M9", 230.096, 42.800], ["M9", 230.096, 44.800], ["M9", 230.096, 46.800], ["M9", 230.096, 48.800], ["M9", 230.096, 50.800], ["M9", 230.096, 52.800], ["M9", 230.096, 54.800], ["M9", 230.096, 56.800], ["M9", 230.096, 58.800], ["M9", 230.096, 82.800], ["M9", 230.096, 84.800], ["M9", 230.096, 86.800], ["M9", 230.096, 88.800], ["M9", 230.096, 90.800], ["M9", 230.096, 92.800], ["M9", 230.096, 94.800], ["M9", 230.096, 96.800], ["M9", 230.096, 98.800]]
sources.VDD_SR = [["M9", 24.896, 42.800], ["M9", 24.896, 44.800], ["M9", 24.896, 46.800], ["M9", 24.896, 48.800], ["M9", 24.896, 50.800], ["M9", 24.896, 52.800], ["M9", 24.896, 54.800], ["M9", 24.896, 56.800], ["M9", 24.896, 58.800], ["M9", 24.896, 82.800], ["M9", 24.896, 84.800], ["M9", 24.896, 86.800], ["M9", 24.896, 88.800], ["M9", 24.896, 90.800], ["M9", 24.896, 92.800], ["M9", 24.896, 94.800], ["M9", 24.896, 96.800], ["M9", 24.896, 98.800], ["M9", 35.696, 42.800], ["M9", 35.696, 44.800], ["M9", 35.696, 46.800], ["M9", 35.696, 48.800], ["M9", 35.696, 50.800], ["M9", 35.696, 52.800], ["M9", 35.696, 54.800], ["M9", 35.696, 56.800], ["M9", 35.696, 58.800], ["M9", 35.696, 82.800], ["M9", 35.696, 84.800], ["M9", 35.696, 86.800], ["M9", 35.696, 88.800], ["M9", 35.696, 90.800], ["M9", 35.696, 92.800], ["M9", 35.696, 94.800], ["M9", 35.696, 96.800], ["M9", 35.696, 98.800], ["M9", 68.096, 42.800], ["M9", 68.096, 44.800], ["M9", 68.096, 46.800], ["M9", 68.096, 48.800], ["M9", 68.096, 50.800], ["M9", 68.096, 52.800], ["M9", 68.096, 54.800], ["M9", 68.096, 56.800], ["M9", 68.096, 58.800], ["M9", 68.096, 82.800], ["M9", 68.096, 84.800], ["M9", 68.096, 86.800], ["M9", 68.096, 88.800], ["M9", 68.096, 90.800], ["M9", 68.096, 92.800], ["M9", 68.096, 94.800], ["M9", 68.096, 96.800], ["M9", 68.096, 98.800], ["M9", 100.496, 42.800], ["M9", 100.496, 44.800], ["M9", 100.496, 46.800], ["M9", 100.496, 48.800], ["M9", 100.496, 50.800], ["M9", 100.496, 52.800], ["M9", 100.496, 54.800], ["M9", 100.496, 56.800], ["M9", 100.496, 58.800], ["M9", 100.496, 82.800], ["M9", 100.496, 84.800], ["M9", 100.496, 86.800], ["M9", 100.496, 88.800], ["M9", 100.496, 90.800], ["M9", 100.496, 92.800], ["M9", 100.496, 94.800], ["M9", 100.496, 96.800], ["M9", 100.496, 98.800], ["M9", 111.296, 42.800], ["M9", 111.296, 44.800], ["M9", 111.296, 46.800], ["M9", 111.296, 48.800], ["M9", 111.296, 50.800], ["M9", 111.296, 52.800], ["M9", 111.296, 54.800], ["M9", 111.296, 56.800], ["M9", 111.296, 58.800], ["M9", 111.296, 82.800], ["M9", 111.296, 84.800], ["M9", 111.296, 86.800], ["M9", 111.296, 88.800], ["M9", 111.296, 90.800], ["M9", 111.296, 92.800], ["M9", 111.296, 94.800], ["M9", 111.296, 96.800], ["M9", 111.296, 98.800], ["M9", 143.696, 42.800], ["M9", 143.696, 44.800], ["M9", 143.696, 46.800], ["M9", 143.696, 48.800], ["M9", 143.696, 50.800], ["M9", 143.696, 52.800], ["M9", 143.696, 54.800], ["M9", 143.696, 56.800], ["M9", 143.696, 58.800], ["M9", 143.696, 82.800], ["M9", 143.696, 84.800], ["M9", 143.696, 86.800], ["M9", 143.696, 88.800], ["M9", 143.696, 90.800], ["M9", 143.696, 92.800], ["M9", 143.696, 94.800], ["M9", 143.696, 96.800], ["M9", 143.696, 98.800], ["M9", 154.496, 42.800], ["M9", 154.496, 44.800], ["M9", 154.496, 46.800], ["M9", 154.496, 48.800], ["M9", 154.496, 50.800], ["M9", 154.496, 52.800], ["M9", 154.496, 54.800], ["M9", 154.496, 56.800], ["M9", 154.496, 58.800], ["M9", 154.496, 82.800], ["M9", 154.496, 84.800], ["M9", 154.496, 86.800], ["M9", 154.496, 88.800], ["M9", 154.496, 90.800], ["M9", 154.496, 92.800], ["M9", 154.496, 94.800], ["M9", 154.496, 96.800], ["M9", 154.496, 98.800], ["M9", 186.896, 42.800], ["M9", 186.896, 44.800], ["M9", 186.896, 46.800], ["M9", 186.896, 48.800], ["M9", 186.896, 50.800], ["M9", 186.896, 52.800], ["M9", 186.896, 54.800], ["M9", 186.896, 56.800], ["M9", 186.896, 58.800], ["M9", 186.896, 82.800], ["M9", 186.896, 84.800], ["M9", 186.896, 86.800], ["M9", 186.896, 88.800], ["M9", 186.896, 90.800], ["M9", 186.896, 92.800], ["M9", 186.896, 94.800], ["M9", 186.896, 96.800], ["M9", 186.896, 98.800]]
sources.VSS = [["M9", 27.496, 22.800], ["M9", 27.496, 24.800], ["M9", 27.496, 26.800], ["M9", 27.496, 28.800], ["M9", 27.496, 30.800], ["M9", 27.496, 32.800], ["M9", 27.496, 34.800], ["M9", 27.496, 36.800], ["M9", 27.496, 38.800], ["M9", 27.496, 62.800], ["M9", 27.496, 64.800], ["M9", 27.496, 66.800], ["M9", 27.496, 68.800], ["M9", 27.496, 70.800], ["M9", 27.496, 72.800], ["M9", 27.496, 74.800], ["M9", 27.496, 76.800], ["M9", 27.496, 78.800], ["M9", 27.496, 102.800], ["M9", 27.496, 104.800], ["M9", 27.496, 106.800], ["M9", 27.496, 108.800], ["M9", 27.496, 110.800], ["M9", 27.496, 112.800], ["M9", 59.896, 22.800], ["M9", 59.896, 24.800], ["M9", 59.896, 26.800], ["M9", 59.896, 28.800], ["M9", 59.896, 30.800], ["M9", 59.896, 32.800], ["M9", 59.896, 34.800], ["M9", 59.896, 36.800], ["M9", 59.896, 38.800], ["M9", 59.896, 62.800], ["M9", 59.896, 64.800], ["M9", 59.896, 66.800], ["M9", 59.896, 68.800], ["M9", 59.896, 70.800], ["M9", 59.896, 72.800], ["M9", 59.896, 74.800], ["M9", 59.896, 76.800], ["M9", 59.896, 78.800], ["M9", 59.896, 102.800], ["M9", 59.896, 104.800], ["M9", 59.896, 106.800], ["M9", 59.896, 108.800], ["M9", 59.896, 110.800], ["M9", 59.896, 112.800], ["M9", 70.696, 22.800], ["M9", 70.696, 24.800], ["M9", 70.696, 26.800], ["M9", 70.696, 28.800], ["M9", 70.696, 30.800], ["M9", 70.696, 32.800], ["M9", 70.696, 34.800], ["M9", 70.696, 36.800], ["M9", 70.696, 38.800], ["M9", 70.696, 62.800], ["M9", 70.696, 64.800], ["M9", 70.696, 66.800], ["M9", 70.696, 68.800], ["M9", 70.696, 70.800], ["M9", 70.696, 72.800], ["M9", 70.696, 74.800], ["M9", 70.696, 76.800], ["M9", 70.696, 78.800], ["M9", 70.696, 102.800], ["M9", 70.696, 104.800], ["M9", 70.696, 106.800], ["M9", 70.696, 108.800], ["M9", 70.696, 110.800], ["M9", 70.696, 112.800], ["M9", 103.096, 22.800], ["M9", 103.096, 24.800], ["M9", 103.096, 26.800], ["M9", 103.096, 28.800], ["M9", 103.096, 30.800], ["M9", 103.096, 32.800], ["M9", 103.096, 34.800], ["M9", 103.096, 36.800], ["M9", 103.096, 38.800], ["M9", 103.096, 62.800], ["M9", 103.096, 64.800], ["M9", 103.096, 66.800], ["M9", 103.096, 68.800], ["M9", 103.096, 70.800], ["M9", 103.096, 72.800], ["M9", 103.096, 74.800], ["M9", 103.096, 76.800], ["M9", 103.096, 78.800], ["M9", 103.096, 102.800], ["M9", 103.096, 104.800], ["M9", 103.096, 106.800], ["M9", 103.096, 108.800], ["M9", 103.096, 110.800], ["M9", 103.096, 112.800], ["M9", 146.296, 22.800], ["M9", 146.296, 24.800], ["M9", 146.296, 26.800], ["M9", 146.296, 28.800], ["M9", 146.296, 30.800], ["M9", 146.296, 32.800], ["M9", 146.296, 34.800], ["M9", 146.296, 36.800], ["M9", 146.296, 38.800], ["M9", 146.296, 62.800], ["M9", 146.296, 64.800], ["M9", 146.296, 66.800], ["M9", 146.296, 68.800], ["M9", 146.296, 70.800], ["M9", 146.296, 72.800], ["M9", 146.296, 74.800], ["M9", 146.296, 76.800], ["M9", 146.296, 78.800], ["M9", 146.296, 102.800], ["M9", 146.296, 104.800], ["M9", 146.296, 106.800], ["M9", 146.296, 108.800], ["M9", 146.296, 110.800], ["M9", 146.296, 112.800], ["M9", 178.696, 22.800], ["M9", 178.696, 24.800], ["M9", 178.696, 26.800], ["M9", 178.696, 28.800], ["M9", 178.696, 30.800], ["M9", 178.696, 32.800], ["M9", 178.696, 34.800], ["M9", 178.696, 36.800], ["M9", 178.696, 38.800], ["M9", 178.696, 62.800], ["M9", 178.696, 64.800], ["M9", 178.696, 66.800], ["M9", 178.696, 68.800], ["M9", 178.696, 70.800], ["M9", 178.696, 72.800], ["M9", 178.696, 74.800], ["M9", 178.696, 76.800], ["M9", 178.696, 78.800], ["M9", 178.696, 102.800], ["M9", 178.696, 104.800], ["M9", 178.696, 106.800], ["M9", 178.696, 108.800], ["M9", 178.696, 110.800], ["M9", 178.696, 112.800], ["M9", 189.496, 22.800], ["M9", 189.496, 24.800], ["M9", 189.496, 26.800], ["M9", 189.496, 28.800], ["M9", 189.496, 30.800], ["M9", 189.496, 32.800], ["M9", 189.496, 34.800], ["M9", 189.496, 36.800], ["M9", 189.496, 38.800], ["M9", 189.496, 62.800], ["M9", 189.496, 64.800], ["M9", 189.496, 66.800], ["M9", 189.496, 68.800], ["M9", 189.496, 70.800], ["M9", 189.496, 72.800], ["M9", 189.496, 74.800], ["M9", 189.496, 76.800], ["M9", 189.496, 78.800], ["M9", 189.496, 102.800], ["M9", 189.496, 104.800], ["M9", 189.496, 106.800], ["M9", 189.496, 108.800], ["M9", 189.496, 110.800], ["M9", 189.496, 112.800], ["M9", 221.896, 22.800], ["M9", 221.896, 24.800], ["M9", 221.896, 26.800], ["M9", 221.896, 28.800], ["M9", 221.896, 30.800], ["M9", 221.896, 32.800], ["M9", 221.896, 34.800], ["M9", 221.896, 36.800], ["M9", 232.696, 22.800], ["M9", 232.696, 24.800], ["M9", 232.696, 26.800], ["M9", 232.696, 28.800], ["M9", 232.696, 30.800], ["M9", 232.696, 32.800], ["M9", 232.696, 34.800], ["M9", 232.696, 36.800], ["M9", 232.696, 38.800], ["M9", 232.696, 62.800], ["M9", 232.696, 64.800], ["M9", 232.696, 66.800], ["M9", 232.696, 68.800], ["M9", 232.696, 70.800], ["M9", 232.696, 72.800], ["M9", 232.696, 74.800], ["M9", 232.696, 76.800], ["M9", 232.696, 78.800], ["M9", 232.696, 102.800], ["M9", 232.696, 104.800], ["M9", 232.696, 106.800], ["M9", 232.696, 108.800], ["M9", 232.696, 110.800], ["M9", 232.696, 112.800], ["M9", 232.696, 114.800], ["M9", 232.696, 116.800]]
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
# Each rail's bumps on a 40 um grid above its region: VDD in a row over the south band and a column over the
# east column, VDD_SR over the solver, and VSS on a grid of the same pitch offset by 2 um back and 20 um up,
# so that the south band, the east column and the solver each hold bumps of their supply and of VSS.
# Each 16 um pad is given as points 2 um apart along every M9 strap of its rail that runs under it. Written
# by scripts/bumps.py (python3 scripts/bumps.py build/toa_top_landscape/6_final.def --variant landscape
# --write signoff/toa_top_landscape.toml); a new outline or strap pitch needs the script run again.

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


# Target of release 1.2: the latency at most 27,000 cycles, 10% under the specification's bound.
[[goal]]
figure = "bench_max_latency_cycles"
max = 27000

# Speed grade of release 1.3, held on the derivative: clk at 1.000 ns. The figure is the period of
# the first clock that the functional SDC creates, clk.
[[goal]]
figure = "period_ns"
max = 1.000
