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
report = "build/signoff/toa_solver_rf64/report.json"
lib = { slow = "build/toa_solver_rf64/toa_solver_SS.lib", typical = "build/toa_solver_rf64/toa_solver_TT.lib", fast = "build/toa_solver_rf64/toa_solver_FF.lib" }

# The locked bench reaches the wrappers only through the ports, where a cut clocked without an access, a
# read enable on both cuts or a bin-store address bit that only the unread words use cannot be seen. The
# wrappers' own bench compares them with the base's single macros, clock edge by clock edge, and the locked
# bench's workload runs again with watchers bound into every wrapper that hold each cut's pins and clock to
# the wrapper's ports.
[[extra_bench]]
top = "toa_rf64_memory_tb"
files = ["rtl/macros/fakeregfile_128x64.v", "rtl/macros/fakeram_256x64.v", "tests/unit/toa_rf64_memory_tb.sv"]
plusargs = [""]

[[extra_bench]]
top = "toa_tb"
files = [
  "tb/toa_tb_pmic.sv",
  "tb/toa_tb.sv",
  "tests/bench/rf64_cut_watch.sv"
]
plusargs = ["+test=workload"]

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
sources.VDD = [["M9", 6.752, 6.000], ["M9", 6.752, 8.000], ["M9", 6.752, 10.000], ["M9", 6.752, 12.000], ["M9", 6.752, 14.000], ["M9", 6.752, 16.000], ["M9", 6.752, 18.000], ["M9", 6.752, 20.000], ["M9", 6.752, 22.000], ["M9", 6.752, 46.000], ["M9", 6.752, 48.000], ["M9", 6.752, 50.000], ["M9", 6.752, 52.000], ["M9", 6.752, 54.000], ["M9", 6.752, 56.000], ["M9", 6.752, 58.000], ["M9", 6.752, 60.000], ["M9", 6.752, 62.000], ["M9", 6.752, 86.000], ["M9", 6.752, 88.000], ["M9", 6.752, 90.000], ["M9", 6.752, 92.000], ["M9", 6.752, 94.000], ["M9", 6.752, 96.000], ["M9", 6.752, 98.000], ["M9", 6.752, 100.000], ["M9", 6.752, 102.000], ["M9", 6.752, 126.000], ["M9", 6.752, 128.000], ["M9", 6.752, 130.000], ["M9", 6.752, 132.000], ["M9", 6.752, 134.000], ["M9", 6.752, 136.000], ["M9", 6.752, 138.000], ["M9", 6.752, 140.000], ["M9", 6.752, 142.000], ["M9", 6.752, 166.000], ["M9", 6.752, 168.000], ["M9", 6.752, 170.000], ["M9", 6.752, 172.000], ["M9", 6.752, 174.000], ["M9", 6.752, 176.000], ["M9", 6.752, 178.000], ["M9", 6.752, 180.000], ["M9", 6.752, 182.000], ["M9", 6.752, 206.000], ["M9", 6.752, 208.000], ["M9", 6.752, 210.000], ["M9", 6.752, 212.000], ["M9", 6.752, 214.000], ["M9", 6.752, 216.000], ["M9", 6.752, 218.000], ["M9", 6.752, 220.000], ["M9", 6.752, 222.000], ["M9", 49.952, 6.000], ["M9", 49.952, 8.000], ["M9", 49.952, 10.000], ["M9", 49.952, 12.000], ["M9", 49.952, 14.000], ["M9", 49.952, 16.000], ["M9", 49.952, 18.000], ["M9", 82.352, 6.000], ["M9", 82.352, 8.000], ["M9", 82.352, 10.000], ["M9", 82.352, 12.000], ["M9", 82.352, 14.000], ["M9", 82.352, 16.000], ["M9", 82.352, 18.000], ["M9", 93.152, 6.000], ["M9", 93.152, 8.000], ["M9", 93.152, 10.000], ["M9", 93.152, 12.000], ["M9", 93.152, 14.000], ["M9", 93.152, 16.000], ["M9", 93.152, 18.000], ["M9", 125.552, 6.000], ["M9", 125.552, 8.000], ["M9", 125.552, 10.000], ["M9", 125.552, 12.000], ["M9", 125.552, 14.000], ["M9", 125.552, 16.000], ["M9", 125.552, 18.000]]
sources.VDD_SR = [["M9", 44.552, 46.000], ["M9", 44.552, 48.000], ["M9", 44.552, 50.000], ["M9", 44.552, 52.000], ["M9", 44.552, 54.000], ["M9", 44.552, 56.000], ["M9", 44.552, 58.000], ["M9", 44.552, 60.000], ["M9", 44.552, 62.000], ["M9", 44.552, 86.000], ["M9", 44.552, 88.000], ["M9", 44.552, 90.000], ["M9", 44.552, 92.000], ["M9", 44.552, 94.000], ["M9", 44.552, 96.000], ["M9", 44.552, 98.000], ["M9", 44.552, 100.000], ["M9", 44.552, 102.000], ["M9", 44.552, 126.000], ["M9", 44.552, 128.000], ["M9", 44.552, 130.000], ["M9", 44.552, 132.000], ["M9", 44.552, 134.000], ["M9", 44.552, 136.000], ["M9", 44.552, 138.000], ["M9", 44.552, 140.000], ["M9", 44.552, 142.000], ["M9", 44.552, 166.000], ["M9", 44.552, 168.000], ["M9", 44.552, 170.000], ["M9", 44.552, 172.000], ["M9", 44.552, 174.000], ["M9", 44.552, 176.000], ["M9", 44.552, 178.000], ["M9", 44.552, 180.000], ["M9", 44.552, 182.000], ["M9", 44.552, 206.000], ["M9", 44.552, 208.000], ["M9", 44.552, 210.000], ["M9", 44.552, 212.000], ["M9", 44.552, 214.000], ["M9", 44.552, 216.000], ["M9", 44.552, 218.000], ["M9", 44.552, 220.000], ["M9", 44.552, 222.000], ["M9", 49.952, 46.000], ["M9", 49.952, 48.000], ["M9", 49.952, 50.000], ["M9", 49.952, 52.000], ["M9", 49.952, 54.000], ["M9", 49.952, 56.000], ["M9", 49.952, 58.000], ["M9", 49.952, 60.000], ["M9", 49.952, 62.000], ["M9", 49.952, 86.000], ["M9", 49.952, 88.000], ["M9", 49.952, 90.000], ["M9", 49.952, 92.000], ["M9", 49.952, 94.000], ["M9", 49.952, 96.000], ["M9", 49.952, 98.000], ["M9", 49.952, 100.000], ["M9", 49.952, 102.000], ["M9", 49.952, 126.000], ["M9", 49.952, 128.000], ["M9", 49.952, 130.000], ["M9", 49.952, 132.000], ["M9", 49.952, 134.000], ["M9", 49.952, 136.000], ["M9", 49.952, 138.000], ["M9", 49.952, 140.000], ["M9", 49.952, 142.000], ["M9", 49.952, 166.000], ["M9", 49.952, 168.000], ["M9", 49.952, 170.000], ["M9", 49.952, 172.000], ["M9", 49.952, 174.000], ["M9", 49.952, 176.000], ["M9", 49.952, 178.000], ["M9", 49.952, 180.000], ["M9", 49.952, 182.000], ["M9", 49.952, 206.000], ["M9", 49.952, 208.000], ["M9", 49.952, 210.000], ["M9", 49.952, 212.000], ["M9", 49.952, 214.000], ["M9", 49.952, 216.000], ["M9", 49.952, 218.000], ["M9", 49.952, 220.000], ["M9", 49.952, 222.000], ["M9", 55.352, 46.000], ["M9", 55.352, 48.000], ["M9", 55.352, 50.000], ["M9", 55.352, 52.000], ["M9", 55.352, 54.000], ["M9", 55.352, 56.000], ["M9", 55.352, 58.000], ["M9", 55.352, 60.000], ["M9", 55.352, 62.000], ["M9", 55.352, 86.000], ["M9", 55.352, 88.000], ["M9", 55.352, 90.000], ["M9", 55.352, 92.000], ["M9", 55.352, 94.000], ["M9", 55.352, 96.000], ["M9", 55.352, 98.000], ["M9", 55.352, 100.000], ["M9", 55.352, 102.000], ["M9", 55.352, 126.000], ["M9", 55.352, 128.000], ["M9", 55.352, 130.000], ["M9", 55.352, 132.000], ["M9", 55.352, 134.000], ["M9", 55.352, 136.000], ["M9", 55.352, 138.000], ["M9", 55.352, 140.000], ["M9", 55.352, 142.000], ["M9", 55.352, 166.000], ["M9", 55.352, 168.000], ["M9", 55.352, 170.000], ["M9", 55.352, 172.000], ["M9", 55.352, 174.000], ["M9", 55.352, 176.000], ["M9", 55.352, 178.000], ["M9", 55.352, 180.000], ["M9", 55.352, 182.000], ["M9", 55.352, 206.000], ["M9", 55.352, 208.000], ["M9", 55.352, 210.000], ["M9", 55.352, 212.000], ["M9", 55.352, 214.000], ["M9", 55.352, 216.000], ["M9", 55.352, 218.000], ["M9", 55.352, 220.000], ["M9", 55.352, 222.000], ["M9", 82.352, 46.000], ["M9", 82.352, 48.000], ["M9", 82.352, 50.000], ["M9", 82.352, 52.000], ["M9", 82.352, 54.000], ["M9", 82.352, 56.000], ["M9", 82.352, 58.000], ["M9", 82.352, 60.000], ["M9", 82.352, 62.000], ["M9", 82.352, 86.000], ["M9", 82.352, 88.000], ["M9", 82.352, 90.000], ["M9", 82.352, 92.000], ["M9", 82.352, 94.000], ["M9", 82.352, 96.000], ["M9", 82.352, 98.000], ["M9", 82.352, 100.000], ["M9", 82.352, 102.000], ["M9", 82.352, 126.000], ["M9", 82.352, 128.000], ["M9", 82.352, 130.000], ["M9", 82.352, 132.000], ["M9", 82.352, 134.000], ["M9", 82.352, 136.000], ["M9", 82.352, 138.000], ["M9", 82.352, 140.000], ["M9", 82.352, 142.000], ["M9", 82.352, 166.000], ["M9", 82.352, 168.000], ["M9", 82.352, 170.000], ["M9", 82.352, 172.000], ["M9", 82.352, 174.000], ["M9", 82.352, 176.000], ["M9", 82.352, 178.000], ["M9", 82.352, 180.000], ["M9", 82.352, 182.000], ["M9", 82.352, 206.000], ["M9", 82.352, 208.000], ["M9", 82.352, 210.000], ["M9", 82.352, 212.000], ["M9", 82.352, 214.000], ["M9", 82.352, 216.000], ["M9", 82.352, 218.000], ["M9", 82.352, 220.000], ["M9", 82.352, 222.000], ["M9", 87.752, 46.000], ["M9", 87.752, 48.000], ["M9", 87.752, 50.000], ["M9", 87.752, 52.000], ["M9", 87.752, 54.000], ["M9", 87.752, 56.000], ["M9", 87.752, 58.000], ["M9", 87.752, 60.000], ["M9", 87.752, 62.000], ["M9", 87.752, 86.000], ["M9", 87.752, 88.000], ["M9", 87.752, 90.000], ["M9", 87.752, 92.000], ["M9", 87.752, 94.000], ["M9", 87.752, 96.000], ["M9", 87.752, 98.000], ["M9", 87.752, 100.000], ["M9", 87.752, 102.000], ["M9", 87.752, 126.000], ["M9", 87.752, 128.000], ["M9", 87.752, 130.000], ["M9", 87.752, 132.000], ["M9", 87.752, 134.000], ["M9", 87.752, 136.000], ["M9", 87.752, 138.000], ["M9", 87.752, 140.000], ["M9", 87.752, 142.000], ["M9", 87.752, 166.000], ["M9", 87.752, 168.000], ["M9", 87.752, 170.000], ["M9", 87.752, 172.000], ["M9", 87.752, 174.000], ["M9", 87.752, 176.000], ["M9", 87.752, 178.000], ["M9", 87.752, 180.000], ["M9", 87.752, 182.000], ["M9", 87.752, 206.000], ["M9", 87.752, 208.000], ["M9", 87.752, 210.000], ["M9", 87.752, 212.000], ["M9", 87.752, 214.000], ["M9", 87.752, 216.000], ["M9", 87.752, 218.000], ["M9", 87.752, 220.000], ["M9", 87.752, 222.000], ["M9", 93.152, 46.000], ["M9", 93.152, 48.000], ["M9", 93.152, 50.000], ["M9", 93.152, 52.000], ["M9", 93.152, 54.000], ["M9", 93.152, 56.000], ["M9", 93.152, 58.000], ["M9", 93.152, 60.000], ["M9", 93.152, 62.000], ["M9", 93.152, 86.000], ["M9", 93.152, 88.000], ["M9", 93.152, 90.000], ["M9", 93.152, 92.000], ["M9", 93.152, 94.000], ["M9", 93.152, 96.000], ["M9", 93.152, 98.000], ["M9", 93.152, 100.000], ["M9", 93.152, 102.000], ["M9", 93.152, 126.000], ["M9", 93.152, 128.000], ["M9", 93.152, 130.000], ["M9", 93.152, 132.000], ["M9", 93.152, 134.000], ["M9", 93.152, 136.000], ["M9", 93.152, 138.000], ["M9", 93.152, 140.000], ["M9", 93.152, 142.000], ["M9", 93.152, 166.000], ["M9", 93.152, 168.000], ["M9", 93.152, 170.000], ["M9", 93.152, 172.000], ["M9", 93.152, 174.000], ["M9", 93.152, 176.000], ["M9", 93.152, 178.000], ["M9", 93.152, 180.000], ["M9", 93.152, 182.000], ["M9", 93.152, 206.000], ["M9", 93.152, 208.000], ["M9", 93.152, 210.000], ["M9", 93.152, 212.000], ["M9", 93.152, 214.000], ["M9", 93.152, 216.000], ["M9", 93.152, 218.000], ["M9", 93.152, 220.000], ["M9", 93.152, 222.000], ["M9", 120.152, 46.000], ["M9", 120.152, 48.000], ["M9", 120.152, 50.000], ["M9", 120.152, 52.000], ["M9", 120.152, 54.000], ["M9", 120.152, 56.000], ["M9", 120.152, 58.000], ["M9", 120.152, 60.000], ["M9", 120.152, 62.000], ["M9", 120.152, 86.000], ["M9", 120.152, 88.000], ["M9", 120.152, 90.000], ["M9", 120.152, 92.000], ["M9", 120.152, 94.000], ["M9", 120.152, 96.000], ["M9", 120.152, 98.000], ["M9", 120.152, 100.000], ["M9", 120.152, 102.000], ["M9", 120.152, 126.000], ["M9", 120.152, 128.000], ["M9", 120.152, 130.000], ["M9", 120.152, 132.000], ["M9", 120.152, 134.000], ["M9", 120.152, 136.000], ["M9", 120.152, 138.000], ["M9", 120.152, 140.000], ["M9", 120.152, 142.000], ["M9", 120.152, 166.000], ["M9", 120.152, 168.000], ["M9", 120.152, 170.000], ["M9", 120.152, 172.000], ["M9", 120.152, 174.000], ["M9", 120.152, 176.000], ["M9", 120.152, 178.000], ["M9", 120.152, 180.000], ["M9", 120.152, 182.000], ["M9", 120.152, 206.000], ["M9", 120.152, 208.000], ["M9", 120.152, 210.000], ["M9", 120.152, 212.000], ["M9", 120.152, 214.000], ["M9", 120.152, 216.000], ["M9", 120.152, 218.000], ["M9", 120.152, 220.000], ["M9", 120.152, 222.000], ["M9", 125.552, 46.000], ["M9", 125.552, 48.000], ["M9", 125.552, 50.000], ["M9", 125.552, 52.000], ["M9", 125.552, 54.000], ["M9", 125.552, 56.000], ["M9", 125.552, 58.000], ["M9", 125.552, 60.000], ["M9", 125.552, 62.000], ["M9", 125.552, 86.000], ["M9", 125.552, 88.000], ["M9", 125.552, 90.000], ["M9", 125.552, 92.000], ["M9", 125.552, 94.000], ["M9", 125.552, 96.000], ["M9", 125.552, 98.000], ["M9", 125.552, 100.000], ["M9", 125.552, 102.000], ["M9", 125.552, 126.000], ["M9", 125.552, 128.000], ["M9", 125.552, 130.000], ["M9", 125.552, 132.000], ["M9", 125.552, 134.000], ["M9", 125.552, 136.000], ["M9", 125.552, 138.000], ["M9", 125.552, 140.000], ["M9", 125.552, 142.000], ["M9", 125.552, 166.000], ["M9", 125.552, 168.000], ["M9", 125.552, 170.000], ["M9", 125.552, 172.000], ["M9", 125.552, 174.000], ["M9", 125.552, 176.000], ["M9", 125.552, 178.000], ["M9", 125.552, 180.000], ["M9", 125.552, 182.000], ["M9", 125.552, 206.000], ["M9", 125.552, 208.000], ["M9", 125.552, 210.000], ["M9", 125.552, 212.000], ["M9", 125.552, 214.000], ["M9", 125.552, 216.000], ["M9", 125.552, 218.000], ["M9", 125.552, 220.000], ["M9", 125.552, 222.000], ["M9", 130.952, 46.000], ["M9", 130.952, 48.000], ["M9", 130.952, 50.000], ["M9", 130.952, 52.000], ["M9", 130.952, 54.000], ["M9", 130.952, 56.000], ["M9", 130.952, 58.000], ["M9", 130.952, 60.000], ["M9", 130.952, 62.000], ["M9", 130.952, 86.000], ["M9", 130.952, 88.000], ["M9", 130.952, 90.000], ["M9", 130.952, 92.000], ["M9", 130.952, 94.000], ["M9", 130.952, 96.000], ["M9", 130.952, 98.000], ["M9", 130.952, 100.000], ["M9", 130.952, 102.000], ["M9", 130.952, 126.000], ["M9", 130.952, 128.000], ["M9", 130.952, 130.000], ["M9", 130.952, 132.000], ["M9", 130.952, 134.000], ["M9", 130.952, 136.000], ["M9", 130.952, 138.000], ["M9", 130.952, 140.000], ["M9", 130.952, 142.000], ["M9", 130.952, 166.000], ["M9", 130.952, 168.000], ["M9", 130.952, 170.000], ["M9", 130.952, 172.000], ["M9", 130.952, 174.000], ["M9", 130.952, 176.000], ["M9", 130.952, 178.000], ["M9", 130.952, 180.000], ["M9", 130.952, 182.000], ["M9", 130.952, 206.000], ["M9", 130.952, 208.000], ["M9", 130.952, 210.000], ["M9", 130.952, 212.000], ["M9", 130.952, 214.000], ["M9", 130.952, 216.000], ["M9", 130.952, 218.000], ["M9", 130.952, 220.000], ["M9", 130.952, 222.000]]
sources.VSS = [["M9", 9.352, 26.000], ["M9", 9.352, 28.000], ["M9", 9.352, 30.000], ["M9", 9.352, 32.000], ["M9", 9.352, 34.000], ["M9", 9.352, 36.000], ["M9", 9.352, 38.000], ["M9", 9.352, 40.000], ["M9", 9.352, 42.000], ["M9", 9.352, 66.000], ["M9", 9.352, 68.000], ["M9", 9.352, 70.000], ["M9", 9.352, 72.000], ["M9", 9.352, 74.000], ["M9", 9.352, 76.000], ["M9", 9.352, 78.000], ["M9", 9.352, 80.000], ["M9", 9.352, 82.000], ["M9", 9.352, 106.000], ["M9", 9.352, 108.000], ["M9", 9.352, 110.000], ["M9", 9.352, 112.000], ["M9", 9.352, 114.000], ["M9", 9.352, 116.000], ["M9", 9.352, 118.000], ["M9", 9.352, 120.000], ["M9", 9.352, 122.000], ["M9", 9.352, 146.000], ["M9", 9.352, 148.000], ["M9", 9.352, 150.000], ["M9", 9.352, 152.000], ["M9", 9.352, 154.000], ["M9", 9.352, 156.000], ["M9", 9.352, 158.000], ["M9", 9.352, 160.000], ["M9", 9.352, 162.000], ["M9", 9.352, 186.000], ["M9", 9.352, 188.000], ["M9", 9.352, 190.000], ["M9", 9.352, 192.000], ["M9", 9.352, 194.000], ["M9", 9.352, 196.000], ["M9", 9.352, 198.000], ["M9", 9.352, 200.000], ["M9", 9.352, 202.000], ["M9", 20.152, 26.000], ["M9", 20.152, 28.000], ["M9", 20.152, 30.000], ["M9", 20.152, 32.000], ["M9", 20.152, 34.000], ["M9", 20.152, 36.000], ["M9", 20.152, 38.000], ["M9", 20.152, 40.000], ["M9", 20.152, 42.000], ["M9", 20.152, 66.000], ["M9", 20.152, 68.000], ["M9", 20.152, 70.000], ["M9", 20.152, 72.000], ["M9", 20.152, 74.000], ["M9", 20.152, 76.000], ["M9", 20.152, 78.000], ["M9", 20.152, 80.000], ["M9", 20.152, 82.000], ["M9", 20.152, 106.000], ["M9", 20.152, 108.000], ["M9", 20.152, 110.000], ["M9", 20.152, 112.000], ["M9", 20.152, 114.000], ["M9", 20.152, 116.000], ["M9", 20.152, 118.000], ["M9", 20.152, 120.000], ["M9", 20.152, 122.000], ["M9", 20.152, 146.000], ["M9", 20.152, 148.000], ["M9", 20.152, 150.000], ["M9", 20.152, 152.000], ["M9", 20.152, 154.000], ["M9", 20.152, 156.000], ["M9", 20.152, 158.000], ["M9", 20.152, 160.000], ["M9", 20.152, 162.000], ["M9", 20.152, 186.000], ["M9", 20.152, 188.000], ["M9", 20.152, 190.000], ["M9", 20.152, 192.000], ["M9", 20.152, 194.000], ["M9", 20.152, 196.000], ["M9", 20.152, 198.000], ["M9", 20.152, 200.000], ["M9", 20.152, 202.000], ["M9", 52.552, 26.000], ["M9", 52.552, 28.000], ["M9", 52.552, 30.000], ["M9", 52.552, 32.000], ["M9", 52.552, 34.000], ["M9", 52.552, 36.000], ["M9", 52.552, 38.000], ["M9", 52.552, 40.000], ["M9", 52.552, 42.000], ["M9", 52.552, 66.000], ["M9", 52.552, 68.000], ["M9", 52.552, 70.000], ["M9", 52.552, 72.000], ["M9", 52.552, 74.000], ["M9", 52.552, 76.000], ["M9", 52.552, 78.000], ["M9", 52.552, 80.000], ["M9", 52.552, 82.000], ["M9", 52.552, 106.000], ["M9", 52.552, 108.000], ["M9", 52.552, 110.000], ["M9", 52.552, 112.000], ["M9", 52.552, 114.000], ["M9", 52.552, 116.000], ["M9", 52.552, 118.000], ["M9", 52.552, 120.000], ["M9", 52.552, 122.000], ["M9", 52.552, 146.000], ["M9", 52.552, 148.000], ["M9", 52.552, 150.000], ["M9", 52.552, 152.000], ["M9", 52.552, 154.000], ["M9", 52.552, 156.000], ["M9", 52.552, 158.000], ["M9", 52.552, 160.000], ["M9", 52.552, 162.000], ["M9", 52.552, 186.000], ["M9", 52.552, 188.000], ["M9", 52.552, 190.000], ["M9", 52.552, 192.000], ["M9", 52.552, 194.000], ["M9", 52.552, 196.000], ["M9", 52.552, 198.000], ["M9", 52.552, 200.000], ["M9", 52.552, 202.000], ["M9", 57.952, 26.000], ["M9", 57.952, 28.000], ["M9", 57.952, 30.000], ["M9", 57.952, 32.000], ["M9", 57.952, 34.000], ["M9", 57.952, 36.000], ["M9", 57.952, 38.000], ["M9", 57.952, 40.000], ["M9", 57.952, 42.000], ["M9", 57.952, 66.000], ["M9", 57.952, 68.000], ["M9", 57.952, 70.000], ["M9", 57.952, 72.000], ["M9", 57.952, 74.000], ["M9", 57.952, 76.000], ["M9", 57.952, 78.000], ["M9", 57.952, 80.000], ["M9", 57.952, 82.000], ["M9", 57.952, 106.000], ["M9", 57.952, 108.000], ["M9", 57.952, 110.000], ["M9", 57.952, 112.000], ["M9", 57.952, 114.000], ["M9", 57.952, 116.000], ["M9", 57.952, 118.000], ["M9", 57.952, 120.000], ["M9", 57.952, 122.000], ["M9", 57.952, 146.000], ["M9", 57.952, 148.000], ["M9", 57.952, 150.000], ["M9", 57.952, 152.000], ["M9", 57.952, 154.000], ["M9", 57.952, 156.000], ["M9", 57.952, 158.000], ["M9", 57.952, 160.000], ["M9", 57.952, 162.000], ["M9", 57.952, 186.000], ["M9", 57.952, 188.000], ["M9", 57.952, 190.000], ["M9", 57.952, 192.000], ["M9", 57.952, 194.000], ["M9", 57.952, 196.000], ["M9", 57.952, 198.000], ["M9", 57.952, 200.000], ["M9", 57.952, 202.000], ["M9", 63.352, 26.000], ["M9", 63.352, 28.000], ["M9", 63.352, 30.000], ["M9", 63.352, 32.000], ["M9", 63.352, 34.000], ["M9", 63.352, 36.000], ["M9", 63.352, 38.000], ["M9", 63.352, 40.000], ["M9", 63.352, 42.000], ["M9", 63.352, 66.000], ["M9", 63.352, 68.000], ["M9", 63.352, 70.000], ["M9", 63.352, 72.000], ["M9", 63.352, 74.000], ["M9", 63.352, 76.000], ["M9", 63.352, 78.000], ["M9", 63.352, 80.000], ["M9", 63.352, 82.000], ["M9", 63.352, 106.000], ["M9", 63.352, 108.000], ["M9", 63.352, 110.000], ["M9", 63.352, 112.000], ["M9", 63.352, 114.000], ["M9", 63.352, 116.000], ["M9", 63.352, 118.000], ["M9", 63.352, 120.000], ["M9", 63.352, 122.000], ["M9", 63.352, 146.000], ["M9", 63.352, 148.000], ["M9", 63.352, 150.000], ["M9", 63.352, 152.000], ["M9", 63.352, 154.000], ["M9", 63.352, 156.000], ["M9", 63.352, 158.000], ["M9", 63.352, 160.000], ["M9", 63.352, 162.000], ["M9", 63.352, 186.000], ["M9", 63.352, 188.000], ["M9", 63.352, 190.000], ["M9", 63.352, 192.000], ["M9", 63.352, 194.000], ["M9", 63.352, 196.000], ["M9", 63.352, 198.000], ["M9", 63.352, 200.000], ["M9", 63.352, 202.000], ["M9", 90.352, 26.000], ["M9", 90.352, 28.000], ["M9", 90.352, 30.000], ["M9", 90.352, 32.000], ["M9", 90.352, 34.000], ["M9", 90.352, 36.000], ["M9", 90.352, 38.000], ["M9", 90.352, 40.000], ["M9", 90.352, 42.000], ["M9", 90.352, 66.000], ["M9", 90.352, 68.000], ["M9", 90.352, 70.000], ["M9", 90.352, 72.000], ["M9", 90.352, 74.000], ["M9", 90.352, 76.000], ["M9", 90.352, 78.000], ["M9", 90.352, 80.000], ["M9", 90.352, 82.000], ["M9", 90.352, 106.000], ["M9", 90.352, 108.000], ["M9", 90.352, 110.000], ["M9", 90.352, 112.000], ["M9", 90.352, 114.000], ["M9", 90.352, 116.000], ["M9", 90.352, 118.000], ["M9", 90.352, 120.000], ["M9", 90.352, 122.000], ["M9", 90.352, 146.000], ["M9", 90.352, 148.000], ["M9", 90.352, 150.000], ["M9", 90.352, 152.000], ["M9", 90.352, 154.000], ["M9", 90.352, 156.000], ["M9", 90.352, 158.000], ["M9", 90.352, 160.000], ["M9", 90.352, 162.000], ["M9", 90.352, 186.000], ["M9", 90.352, 188.000], ["M9", 90.352, 190.000], ["M9", 90.352, 192.000], ["M9", 90.352, 194.000], ["M9", 90.352, 196.000], ["M9", 90.352, 198.000], ["M9", 90.352, 200.000], ["M9", 90.352, 202.000], ["M9", 95.752, 26.000], ["M9", 95.752, 28.000], ["M9", 95.752, 30.000], ["M9", 95.752, 32.000], ["M9", 95.752, 34.000], ["M9", 95.752, 36.000], ["M9", 95.752, 38.000], ["M9", 95.752, 40.000], ["M9", 95.752, 42.000], ["M9", 95.752, 66.000], ["M9", 95.752, 68.000], ["M9", 95.752, 70.000], ["M9", 95.752, 72.000], ["M9", 95.752, 74.000], ["M9", 95.752, 76.000], ["M9", 95.752, 78.000], ["M9", 95.752, 80.000], ["M9", 95.752, 82.000], ["M9", 95.752, 106.000], ["M9", 95.752, 108.000], ["M9", 95.752, 110.000], ["M9", 95.752, 112.000], ["M9", 95.752, 114.000], ["M9", 95.752, 116.000], ["M9", 95.752, 118.000], ["M9", 95.752, 120.000], ["M9", 95.752, 122.000], ["M9", 95.752, 146.000], ["M9", 95.752, 148.000], ["M9", 95.752, 150.000], ["M9", 95.752, 152.000], ["M9", 95.752, 154.000], ["M9", 95.752, 156.000], ["M9", 95.752, 158.000], ["M9", 95.752, 160.000], ["M9", 95.752, 162.000], ["M9", 95.752, 186.000], ["M9", 95.752, 188.000], ["M9", 95.752, 190.000], ["M9", 95.752, 192.000], ["M9", 95.752, 194.000], ["M9", 95.752, 196.000], ["M9", 95.752, 198.000], ["M9", 95.752, 200.000], ["M9", 95.752, 202.000], ["M9", 101.152, 26.000], ["M9", 101.152, 28.000], ["M9", 101.152, 30.000], ["M9", 101.152, 32.000], ["M9", 101.152, 34.000], ["M9", 101.152, 36.000], ["M9", 101.152, 38.000], ["M9", 101.152, 40.000], ["M9", 101.152, 42.000], ["M9", 101.152, 66.000], ["M9", 101.152, 68.000], ["M9", 101.152, 70.000], ["M9", 101.152, 72.000], ["M9", 101.152, 74.000], ["M9", 101.152, 76.000], ["M9", 101.152, 78.000], ["M9", 101.152, 80.000], ["M9", 101.152, 82.000], ["M9", 101.152, 106.000], ["M9", 101.152, 108.000], ["M9", 101.152, 110.000], ["M9", 101.152, 112.000], ["M9", 101.152, 114.000], ["M9", 101.152, 116.000], ["M9", 101.152, 118.000], ["M9", 101.152, 120.000], ["M9", 101.152, 122.000], ["M9", 101.152, 146.000], ["M9", 101.152, 148.000], ["M9", 101.152, 150.000], ["M9", 101.152, 152.000], ["M9", 101.152, 154.000], ["M9", 101.152, 156.000], ["M9", 101.152, 158.000], ["M9", 101.152, 160.000], ["M9", 101.152, 162.000], ["M9", 101.152, 186.000], ["M9", 101.152, 188.000], ["M9", 101.152, 190.000], ["M9", 101.152, 192.000], ["M9", 101.152, 194.000], ["M9", 101.152, 196.000], ["M9", 101.152, 198.000], ["M9", 101.152, 200.000], ["M9", 101.152, 202.000], ["M9", 128.152, 26.000], ["M9", 128.152, 28.000], ["M9", 128.152, 30.000], ["M9", 128.152, 32.000], ["M9", 128.152, 34.000], ["M9", 128.152, 36.000], ["M9", 128.152, 38.000], ["M9", 128.152, 40.000], ["M9", 128.152, 42.000], ["M9", 128.152, 66.000], ["M9", 128.152, 68.000], ["M9", 128.152, 70.000], ["M9", 128.152, 72.000], ["M9", 128.152, 74.000], ["M9", 128.152, 76.000], ["M9", 128.152, 78.000], ["M9", 128.152, 80.000], ["M9", 128.152, 82.000], ["M9", 128.152, 106.000], ["M9", 128.152, 108.000], ["M9", 128.152, 110.000], ["M9", 128.152, 112.000], ["M9", 128.152, 114.000], ["M9", 128.152, 116.000], ["M9", 128.152, 118.000], ["M9", 128.152, 120.000], ["M9", 128.152, 122.000], ["M9", 128.152, 146.000], ["M9", 128.152, 148.000], ["M9", 128.152, 150.000], ["M9", 128.152, 152.000], ["M9", 128.152, 154.000], ["M9", 128.152, 156.000], ["M9", 128.152, 158.000], ["M9", 128.152, 160.000], ["M9", 128.152, 162.000], ["M9", 128.152, 186.000], ["M9", 128.152, 188.000], ["M9", 128.152, 190.000], ["M9", 128.152, 192.000], ["M9", 128.152, 194.000], ["M9", 128.152, 196.000], ["M9", 128.152, 198.000], ["M9", 128.152, 200.000], ["M9", 128.152, 202.000], ["M9", 133.552, 26.000], ["M9", 133.552, 28.000], ["M9", 133.552, 30.000], ["M9", 133.552, 32.000], ["M9", 133.552, 34.000], ["M9", 133.552, 36.000], ["M9", 133.552, 38.000], ["M9", 133.552, 40.000], ["M9", 133.552, 42.000], ["M9", 133.552, 66.000], ["M9", 133.552, 68.000], ["M9", 133.552, 70.000], ["M9", 133.552, 72.000], ["M9", 133.552, 74.000], ["M9", 133.552, 76.000], ["M9", 133.552, 78.000], ["M9", 133.552, 80.000], ["M9", 133.552, 82.000], ["M9", 133.552, 106.000], ["M9", 133.552, 108.000], ["M9", 133.552, 110.000], ["M9", 133.552, 112.000], ["M9", 133.552, 114.000], ["M9", 133.552, 116.000], ["M9", 133.552, 118.000], ["M9", 133.552, 120.000], ["M9", 133.552, 122.000], ["M9", 133.552, 146.000], ["M9", 133.552, 148.000], ["M9", 133.552, 150.000], ["M9", 133.552, 152.000], ["M9", 133.552, 154.000], ["M9", 133.552, 156.000], ["M9", 133.552, 158.000], ["M9", 133.552, 160.000], ["M9", 133.552, 162.000], ["M9", 133.552, 186.000], ["M9", 133.552, 188.000], ["M9", 133.552, 190.000], ["M9", 133.552, 192.000], ["M9", 133.552, 194.000], ["M9", 133.552, 196.000], ["M9", 133.552, 198.000], ["M9", 133.552, 200.000], ["M9", 133.552, 202.000], ["M9", 138.952, 26.000], ["M9", 138.952, 28.000], ["M9", 138.952, 30.000], ["M9", 138.952, 32.000], ["M9", 138.952, 34.000], ["M9", 138.952, 36.000], ["M9", 138.952, 38.000], ["M9", 138.952, 40.000], ["M9", 138.952, 42.000], ["M9", 138.952, 66.000], ["M9", 138.952, 68.000], ["M9", 138.952, 70.000], ["M9", 138.952, 72.000], ["M9", 138.952, 74.000], ["M9", 138.952, 76.000], ["M9", 138.952, 78.000], ["M9", 138.952, 80.000], ["M9", 138.952, 82.000], ["M9", 138.952, 106.000], ["M9", 138.952, 108.000], ["M9", 138.952, 110.000], ["M9", 138.952, 112.000], ["M9", 138.952, 114.000], ["M9", 138.952, 116.000], ["M9", 138.952, 118.000], ["M9", 138.952, 120.000], ["M9", 138.952, 122.000], ["M9", 138.952, 146.000], ["M9", 138.952, 148.000], ["M9", 138.952, 150.000], ["M9", 138.952, 152.000], ["M9", 138.952, 154.000], ["M9", 138.952, 156.000], ["M9", 138.952, 158.000], ["M9", 138.952, 160.000], ["M9", 138.952, 162.000], ["M9", 138.952, 186.000], ["M9", 138.952, 188.000], ["M9", 138.952, 190.000], ["M9", 138.952, 192.000], ["M9", 138.952, 194.000], ["M9", 138.952, 196.000], ["M9", 138.952, 198.000], ["M9", 138.952, 200.000], ["M9", 138.952, 202.000]]
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
# Each rail's bumps on a 40 um grid above its region: VDD over the west column and south band, VDD_SR over
# the solver, and VSS on a grid of the same pitch offset by 7.4 um across and 20 um up, so that the west
# column holds a column of each rail and the last ground column, at 135.4 um, lies over the solver's regfile
# cuts with its pad on the die. Each 16 um pad is given as points 2 um apart along every
# M9 strap of its rail that runs under it. Written by scripts/bumps.py from the final DEF (python3
# scripts/bumps.py build/toa_top_rf64/6_final.def --variant rf64 --write signoff/toa_top_rf64.toml); a new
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

# Die outline of the memory derivative: 143.424 x 231.120 um, the smallest 1.6:1 rectangle that holds its
# solver with the 33 um capture column and the south band (flow/outline.tcl).
[[goal]]
figure = "die_area_um2"
max = 33148.16

# Target of release 1.2: the latency at most 27,000 cycles, 10% under the specification's bound.
[[goal]]
figure = "bench_max_latency_cycles"
max = 27000

# Speed grade of release 1.3, held on the derivative: clk at 1.000 ns. The figure is the period of
# the first clock that the functional SDC creates, clk.
[[goal]]
figure = "period_ns"
max = 1.000
