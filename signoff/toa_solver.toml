include = "signoff/toa_solver.limits.toml"
design = "designs/toa_solver.json"

[files]
synth = "build/toa_solver/1_synth.v"
def = "build/toa_solver/6_final.def"
gds = "build/toa_solver/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/toa_solver_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/toa_solver_shift.sdc"]

[[timing.port]]
name = "csi_rd_*"
input_ns = [-0.14, 0.02]
output_ns = [0.0, 0.46]

[[timing.port]]
name = "det_*"
input_ns = [-0.3, 0.12]
output_ns = [0.0, 0.43]

[[timing.port]]
name = "phase*"
output_ns = [0.0, 0.43]

[[timing.port]]
name = "cfg_*"
input_ns = [-0.3, 0.12]

[[timing.port]]
name = "job_*"
input_ns = [-0.3, 0.12]

[[timing.port]]
name = "rst_n"
input_ns = [-0.3, 0.12]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 2.75]
output_ns = [0.0, 3.15]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into chains after global placement"
