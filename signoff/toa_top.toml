include = "signoff/toa_top.limits.toml"
design = "design.json"

[files]
synth = "build/toa_top/1_synth.v"
def = "build/toa_top/6_final.def"
gds = "build/toa_top/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "toa_solver"
lef = "build/toa_solver/toa_solver.lef"
gds = "build/toa_solver/6_final.gds"
lib = { slow = "build/toa_solver/toa_solver_SS.lib", typical = "build/toa_solver/toa_solver_TT.lib", fast = "build/toa_solver/toa_solver_FF.lib" }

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
# Bumps on a 40 um grid, VDD over the west column and south band, VDD_SR over the solver, and VSS on the
# same pitch offset by half, each taken on its nearest M9 strap of the rail. They follow the die and the
# M9 pitch of the current floorplan, so a new outline moves them.
sources.VDD = [["M9", 14.96, 10], ["M9", 14.96, 50], ["M9", 14.96, 90], ["M9", 14.96, 130], ["M9", 14.96, 170], ["M9", 14.96, 210], ["M9", 58.16, 10], ["M9", 101.36, 10], ["M9", 144.56, 10]]
sources.VDD_SR = [["M9", 58.16, 50], ["M9", 58.16, 90], ["M9", 58.16, 130], ["M9", 58.16, 170], ["M9", 58.16, 210], ["M9", 101.36, 50], ["M9", 101.36, 90], ["M9", 101.36, 130], ["M9", 101.36, 170], ["M9", 101.36, 210], ["M9", 144.56, 50], ["M9", 144.56, 90], ["M9", 144.56, 130], ["M9", 144.56, 170], ["M9", 144.56, 210]]
sources.VSS = [["M9", 39.16, 30], ["M9", 39.16, 70], ["M9", 39.16, 110], ["M9", 39.16, 150], ["M9", 39.16, 190], ["M9", 82.36, 30], ["M9", 82.36, 70], ["M9", 82.36, 110], ["M9", 82.36, 150], ["M9", 82.36, 190], ["M9", 114.76, 30], ["M9", 114.76, 70], ["M9", 114.76, 110], ["M9", 114.76, 150], ["M9", 114.76, 190]]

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
