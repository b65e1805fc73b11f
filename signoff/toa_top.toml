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
# Power, and the IR drop at that power, over the peak window that the workload run prints: covariance
# accumulation of one measurement while the next CSI arrives.
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
# Each rail's bumps on a 40 um grid above its region: VDD over the west column and south band, VDD_SR over
# the solver, and VSS on a grid of the same pitch offset by 10 um across and 20 um up, so that the west
# column holds a column of each rail. Each 16 um pad is given as points
# 2 um apart along every M9 strap of its rail that runs under it. Written by scripts/bumps.py from the
# final DEF (python3 scripts/bumps.py build/toa_top/6_final.def --write signoff/toa_top.toml); a new
# outline or strap pitch needs the script run again.
sources.VDD = [["M9", 4.160, 6.000], ["M9", 4.160, 8.000], ["M9", 4.160, 10.000], ["M9", 4.160, 12.000], ["M9", 4.160, 14.000], ["M9", 4.160, 16.000], ["M9", 4.160, 18.000], ["M9", 4.160, 20.000], ["M9", 4.160, 22.000], ["M9", 4.160, 46.000], ["M9", 4.160, 48.000], ["M9", 4.160, 50.000], ["M9", 4.160, 52.000], ["M9", 4.160, 54.000], ["M9", 4.160, 56.000], ["M9", 4.160, 58.000], ["M9", 4.160, 60.000], ["M9", 4.160, 62.000], ["M9", 4.160, 86.000], ["M9", 4.160, 88.000], ["M9", 4.160, 90.000], ["M9", 4.160, 92.000], ["M9", 4.160, 94.000], ["M9", 4.160, 96.000], ["M9", 4.160, 98.000], ["M9", 4.160, 100.000], ["M9", 4.160, 102.000], ["M9", 4.160, 126.000], ["M9", 4.160, 128.000], ["M9", 4.160, 130.000], ["M9", 4.160, 132.000], ["M9", 4.160, 134.000], ["M9", 4.160, 136.000], ["M9", 4.160, 138.000], ["M9", 4.160, 140.000], ["M9", 4.160, 142.000], ["M9", 4.160, 166.000], ["M9", 4.160, 168.000], ["M9", 4.160, 170.000], ["M9", 4.160, 172.000], ["M9", 4.160, 174.000], ["M9", 4.160, 176.000], ["M9", 4.160, 178.000], ["M9", 4.160, 180.000], ["M9", 4.160, 182.000], ["M9", 4.160, 206.000], ["M9", 4.160, 208.000], ["M9", 4.160, 210.000], ["M9", 4.160, 212.000], ["M9", 4.160, 214.000], ["M9", 4.160, 216.000], ["M9", 4.160, 218.000], ["M9", 4.160, 220.000], ["M9", 4.160, 222.000], ["M9", 14.960, 6.000], ["M9", 14.960, 8.000], ["M9", 14.960, 10.000], ["M9", 14.960, 12.000], ["M9", 14.960, 14.000], ["M9", 14.960, 16.000], ["M9", 14.960, 18.000], ["M9", 14.960, 20.000], ["M9", 14.960, 22.000], ["M9", 14.960, 46.000], ["M9", 14.960, 48.000], ["M9", 14.960, 50.000], ["M9", 14.960, 52.000], ["M9", 14.960, 54.000], ["M9", 14.960, 56.000], ["M9", 14.960, 58.000], ["M9", 14.960, 60.000], ["M9", 14.960, 62.000], ["M9", 14.960, 86.000], ["M9", 14.960, 88.000], ["M9", 14.960, 90.000], ["M9", 14.960, 92.000], ["M9", 14.960, 94.000], ["M9", 14.960, 96.000], ["M9", 14.960, 98.000], ["M9", 14.960, 100.000], ["M9", 14.960, 102.000], ["M9", 14.960, 126.000], ["M9", 14.960, 128.000], ["M9", 14.960, 130.000], ["M9", 14.960, 132.000], ["M9", 14.960, 134.000], ["M9", 14.960, 136.000], ["M9", 14.960, 138.000], ["M9", 14.960, 140.000], ["M9", 14.960, 142.000], ["M9", 14.960, 166.000], ["M9", 14.960, 168.000], ["M9", 14.960, 170.000], ["M9", 14.960, 172.000], ["M9", 14.960, 174.000], ["M9", 14.960, 176.000], ["M9", 14.960, 178.000], ["M9", 14.960, 180.000], ["M9", 14.960, 182.000], ["M9", 14.960, 206.000], ["M9", 14.960, 208.000], ["M9", 14.960, 210.000], ["M9", 14.960, 212.000], ["M9", 14.960, 214.000], ["M9", 14.960, 216.000], ["M9", 14.960, 218.000], ["M9", 14.960, 220.000], ["M9", 14.960, 222.000], ["M9", 47.360, 6.000], ["M9", 47.360, 8.000], ["M9", 47.360, 10.000], ["M9", 47.360, 12.000], ["M9", 47.360, 14.000], ["M9", 47.360, 16.000], ["M9", 47.360, 18.000], ["M9", 90.560, 6.000], ["M9", 90.560, 8.000], ["M9", 90.560, 10.000], ["M9", 90.560, 12.000], ["M9", 90.560, 14.000], ["M9", 90.560, 16.000], ["M9", 90.560, 18.000], ["M9", 122.960, 6.000], ["M9", 122.960, 8.000], ["M9", 122.960, 10.000], ["M9", 122.960, 12.000], ["M9", 122.960, 14.000], ["M9", 122.960, 16.000], ["M9", 122.960, 18.000], ["M9", 133.760, 6.000], ["M9", 133.760, 8.000], ["M9", 133.760, 10.000], ["M9", 133.760, 12.000], ["M9", 133.760, 14.000], ["M9", 133.760, 16.000], ["M9", 133.760, 18.000]]
sources.VDD_SR = [["M9", 47.360, 46.000], ["M9", 47.360, 48.000], ["M9", 47.360, 50.000], ["M9", 47.360, 52.000], ["M9", 47.360, 54.000], ["M9", 47.360, 56.000], ["M9", 47.360, 58.000], ["M9", 47.360, 60.000], ["M9", 47.360, 62.000], ["M9", 47.360, 86.000], ["M9", 47.360, 88.000], ["M9", 47.360, 90.000], ["M9", 47.360, 92.000], ["M9", 47.360, 94.000], ["M9", 47.360, 96.000], ["M9", 47.360, 98.000], ["M9", 47.360, 100.000], ["M9", 47.360, 102.000], ["M9", 47.360, 126.000], ["M9", 47.360, 128.000], ["M9", 47.360, 130.000], ["M9", 47.360, 132.000], ["M9", 47.360, 134.000], ["M9", 47.360, 136.000], ["M9", 47.360, 138.000], ["M9", 47.360, 140.000], ["M9", 47.360, 142.000], ["M9", 47.360, 166.000], ["M9", 47.360, 168.000], ["M9", 47.360, 170.000], ["M9", 47.360, 172.000], ["M9", 47.360, 174.000], ["M9", 47.360, 176.000], ["M9", 47.360, 178.000], ["M9", 47.360, 180.000], ["M9", 47.360, 182.000], ["M9", 47.360, 206.000], ["M9", 47.360, 208.000], ["M9", 47.360, 210.000], ["M9", 47.360, 212.000], ["M9", 47.360, 214.000], ["M9", 47.360, 216.000], ["M9", 47.360, 218.000], ["M9", 47.360, 220.000], ["M9", 47.360, 222.000], ["M9", 90.560, 46.000], ["M9", 90.560, 48.000], ["M9", 90.560, 50.000], ["M9", 90.560, 52.000], ["M9", 90.560, 54.000], ["M9", 90.560, 56.000], ["M9", 90.560, 58.000], ["M9", 90.560, 60.000], ["M9", 90.560, 62.000], ["M9", 90.560, 86.000], ["M9", 90.560, 88.000], ["M9", 90.560, 90.000], ["M9", 90.560, 92.000], ["M9", 90.560, 94.000], ["M9", 90.560, 96.000], ["M9", 90.560, 98.000], ["M9", 90.560, 100.000], ["M9", 90.560, 102.000], ["M9", 90.560, 126.000], ["M9", 90.560, 128.000], ["M9", 90.560, 130.000], ["M9", 90.560, 132.000], ["M9", 90.560, 134.000], ["M9", 90.560, 136.000], ["M9", 90.560, 138.000], ["M9", 90.560, 140.000], ["M9", 90.560, 142.000], ["M9", 90.560, 166.000], ["M9", 90.560, 168.000], ["M9", 90.560, 170.000], ["M9", 90.560, 172.000], ["M9", 90.560, 174.000], ["M9", 90.560, 176.000], ["M9", 90.560, 178.000], ["M9", 90.560, 180.000], ["M9", 90.560, 182.000], ["M9", 90.560, 206.000], ["M9", 90.560, 208.000], ["M9", 90.560, 210.000], ["M9", 90.560, 212.000], ["M9", 90.560, 214.000], ["M9", 90.560, 216.000], ["M9", 90.560, 218.000], ["M9", 90.560, 220.000], ["M9", 90.560, 222.000], ["M9", 122.960, 46.000], ["M9", 122.960, 48.000], ["M9", 122.960, 50.000], ["M9", 122.960, 52.000], ["M9", 122.960, 54.000], ["M9", 122.960, 56.000], ["M9", 122.960, 58.000], ["M9", 122.960, 60.000], ["M9", 122.960, 62.000], ["M9", 122.960, 86.000], ["M9", 122.960, 88.000], ["M9", 122.960, 90.000], ["M9", 122.960, 92.000], ["M9", 122.960, 94.000], ["M9", 122.960, 96.000], ["M9", 122.960, 98.000], ["M9", 122.960, 100.000], ["M9", 122.960, 102.000], ["M9", 122.960, 126.000], ["M9", 122.960, 128.000], ["M9", 122.960, 130.000], ["M9", 122.960, 132.000], ["M9", 122.960, 134.000], ["M9", 122.960, 136.000], ["M9", 122.960, 138.000], ["M9", 122.960, 140.000], ["M9", 122.960, 142.000], ["M9", 122.960, 166.000], ["M9", 122.960, 168.000], ["M9", 122.960, 170.000], ["M9", 122.960, 172.000], ["M9", 122.960, 174.000], ["M9", 122.960, 176.000], ["M9", 122.960, 178.000], ["M9", 122.960, 180.000], ["M9", 122.960, 182.000], ["M9", 122.960, 206.000], ["M9", 122.960, 208.000], ["M9", 122.960, 210.000], ["M9", 122.960, 212.000], ["M9", 122.960, 214.000], ["M9", 122.960, 216.000], ["M9", 122.960, 218.000], ["M9", 122.960, 220.000], ["M9", 122.960, 222.000], ["M9", 133.760, 46.000], ["M9", 133.760, 48.000], ["M9", 133.760, 50.000], ["M9", 133.760, 52.000], ["M9", 133.760, 54.000], ["M9", 133.760, 56.000], ["M9", 133.760, 58.000], ["M9", 133.760, 60.000], ["M9", 133.760, 62.000], ["M9", 133.760, 86.000], ["M9", 133.760, 88.000], ["M9", 133.760, 90.000], ["M9", 133.760, 92.000], ["M9", 133.760, 94.000], ["M9", 133.760, 96.000], ["M9", 133.760, 98.000], ["M9", 133.760, 100.000], ["M9", 133.760, 102.000], ["M9", 133.760, 126.000], ["M9", 133.760, 128.000], ["M9", 133.760, 130.000], ["M9", 133.760, 132.000], ["M9", 133.760, 134.000], ["M9", 133.760, 136.000], ["M9", 133.760, 138.000], ["M9", 133.760, 140.000], ["M9", 133.760, 142.000], ["M9", 133.760, 166.000], ["M9", 133.760, 168.000], ["M9", 133.760, 170.000], ["M9", 133.760, 172.000], ["M9", 133.760, 174.000], ["M9", 133.760, 176.000], ["M9", 133.760, 178.000], ["M9", 133.760, 180.000], ["M9", 133.760, 182.000], ["M9", 133.760, 206.000], ["M9", 133.760, 208.000], ["M9", 133.760, 210.000], ["M9", 133.760, 212.000], ["M9", 133.760, 214.000], ["M9", 133.760, 216.000], ["M9", 133.760, 218.000], ["M9", 133.760, 220.000], ["M9", 133.760, 222.000]]
sources.VSS = [["M9", 17.560, 26.000], ["M9", 17.560, 28.000], ["M9", 17.560, 30.000], ["M9", 17.560, 32.000], ["M9", 17.560, 34.000], ["M9", 17.560, 36.000], ["M9", 17.560, 38.000], ["M9", 17.560, 40.000], ["M9", 17.560, 42.000], ["M9", 17.560, 66.000], ["M9", 17.560, 68.000], ["M9", 17.560, 70.000], ["M9", 17.560, 72.000], ["M9", 17.560, 74.000], ["M9", 17.560, 76.000], ["M9", 17.560, 78.000], ["M9", 17.560, 80.000], ["M9", 17.560, 82.000], ["M9", 17.560, 106.000], ["M9", 17.560, 108.000], ["M9", 17.560, 110.000], ["M9", 17.560, 112.000], ["M9", 17.560, 114.000], ["M9", 17.560, 116.000], ["M9", 17.560, 118.000], ["M9", 17.560, 120.000], ["M9", 17.560, 122.000], ["M9", 17.560, 146.000], ["M9", 17.560, 148.000], ["M9", 17.560, 150.000], ["M9", 17.560, 152.000], ["M9", 17.560, 154.000], ["M9", 17.560, 156.000], ["M9", 17.560, 158.000], ["M9", 17.560, 160.000], ["M9", 17.560, 162.000], ["M9", 17.560, 186.000], ["M9", 17.560, 188.000], ["M9", 17.560, 190.000], ["M9", 17.560, 192.000], ["M9", 17.560, 194.000], ["M9", 17.560, 196.000], ["M9", 17.560, 198.000], ["M9", 17.560, 200.000], ["M9", 17.560, 202.000], ["M9", 60.760, 26.000], ["M9", 60.760, 28.000], ["M9", 60.760, 30.000], ["M9", 60.760, 32.000], ["M9", 60.760, 34.000], ["M9", 60.760, 36.000], ["M9", 60.760, 38.000], ["M9", 60.760, 40.000], ["M9", 60.760, 42.000], ["M9", 60.760, 66.000], ["M9", 60.760, 68.000], ["M9", 60.760, 70.000], ["M9", 60.760, 72.000], ["M9", 60.760, 74.000], ["M9", 60.760, 76.000], ["M9", 60.760, 78.000], ["M9", 60.760, 80.000], ["M9", 60.760, 82.000], ["M9", 60.760, 106.000], ["M9", 60.760, 108.000], ["M9", 60.760, 110.000], ["M9", 60.760, 112.000], ["M9", 60.760, 114.000], ["M9", 60.760, 116.000], ["M9", 60.760, 118.000], ["M9", 60.760, 120.000], ["M9", 60.760, 122.000], ["M9", 60.760, 146.000], ["M9", 60.760, 148.000], ["M9", 60.760, 150.000], ["M9", 60.760, 152.000], ["M9", 60.760, 154.000], ["M9", 60.760, 156.000], ["M9", 60.760, 158.000], ["M9", 60.760, 160.000], ["M9", 60.760, 162.000], ["M9", 60.760, 186.000], ["M9", 60.760, 188.000], ["M9", 60.760, 190.000], ["M9", 60.760, 192.000], ["M9", 60.760, 194.000], ["M9", 60.760, 196.000], ["M9", 60.760, 198.000], ["M9", 60.760, 200.000], ["M9", 60.760, 202.000], ["M9", 93.160, 26.000], ["M9", 93.160, 28.000], ["M9", 93.160, 30.000], ["M9", 93.160, 32.000], ["M9", 93.160, 34.000], ["M9", 93.160, 36.000], ["M9", 93.160, 38.000], ["M9", 93.160, 40.000], ["M9", 93.160, 42.000], ["M9", 93.160, 66.000], ["M9", 93.160, 68.000], ["M9", 93.160, 70.000], ["M9", 93.160, 72.000], ["M9", 93.160, 74.000], ["M9", 93.160, 76.000], ["M9", 93.160, 78.000], ["M9", 93.160, 80.000], ["M9", 93.160, 82.000], ["M9", 93.160, 106.000], ["M9", 93.160, 108.000], ["M9", 93.160, 110.000], ["M9", 93.160, 112.000], ["M9", 93.160, 114.000], ["M9", 93.160, 116.000], ["M9", 93.160, 118.000], ["M9", 93.160, 120.000], ["M9", 93.160, 122.000], ["M9", 93.160, 146.000], ["M9", 93.160, 148.000], ["M9", 93.160, 150.000], ["M9", 93.160, 152.000], ["M9", 93.160, 154.000], ["M9", 93.160, 156.000], ["M9", 93.160, 158.000], ["M9", 93.160, 160.000], ["M9", 93.160, 162.000], ["M9", 93.160, 186.000], ["M9", 93.160, 188.000], ["M9", 93.160, 190.000], ["M9", 93.160, 192.000], ["M9", 93.160, 194.000], ["M9", 93.160, 196.000], ["M9", 93.160, 198.000], ["M9", 93.160, 200.000], ["M9", 93.160, 202.000], ["M9", 103.960, 26.000], ["M9", 103.960, 28.000], ["M9", 103.960, 30.000], ["M9", 103.960, 32.000], ["M9", 103.960, 34.000], ["M9", 103.960, 36.000], ["M9", 103.960, 38.000], ["M9", 103.960, 40.000], ["M9", 103.960, 42.000], ["M9", 103.960, 66.000], ["M9", 103.960, 68.000], ["M9", 103.960, 70.000], ["M9", 103.960, 72.000], ["M9", 103.960, 74.000], ["M9", 103.960, 76.000], ["M9", 103.960, 78.000], ["M9", 103.960, 80.000], ["M9", 103.960, 82.000], ["M9", 103.960, 106.000], ["M9", 103.960, 108.000], ["M9", 103.960, 110.000], ["M9", 103.960, 112.000], ["M9", 103.960, 114.000], ["M9", 103.960, 116.000], ["M9", 103.960, 118.000], ["M9", 103.960, 120.000], ["M9", 103.960, 122.000], ["M9", 103.960, 146.000], ["M9", 103.960, 148.000], ["M9", 103.960, 150.000], ["M9", 103.960, 152.000], ["M9", 103.960, 154.000], ["M9", 103.960, 156.000], ["M9", 103.960, 158.000], ["M9", 103.960, 160.000], ["M9", 103.960, 162.000], ["M9", 103.960, 186.000], ["M9", 103.960, 188.000], ["M9", 103.960, 190.000], ["M9", 103.960, 192.000], ["M9", 103.960, 194.000], ["M9", 103.960, 196.000], ["M9", 103.960, 198.000], ["M9", 103.960, 200.000], ["M9", 103.960, 202.000], ["M9", 136.360, 26.000], ["M9", 136.360, 28.000], ["M9", 136.360, 30.000], ["M9", 136.360, 32.000], ["M9", 136.360, 34.000], ["M9", 136.360, 36.000], ["M9", 136.360, 38.000], ["M9", 136.360, 40.000], ["M9", 136.360, 42.000], ["M9", 136.360, 66.000], ["M9", 136.360, 68.000], ["M9", 136.360, 70.000], ["M9", 136.360, 72.000], ["M9", 136.360, 74.000], ["M9", 136.360, 76.000], ["M9", 136.360, 78.000], ["M9", 136.360, 80.000], ["M9", 136.360, 82.000], ["M9", 136.360, 106.000], ["M9", 136.360, 108.000], ["M9", 136.360, 110.000], ["M9", 136.360, 112.000], ["M9", 136.360, 114.000], ["M9", 136.360, 116.000], ["M9", 136.360, 118.000], ["M9", 136.360, 120.000], ["M9", 136.360, 122.000], ["M9", 136.360, 146.000], ["M9", 136.360, 148.000], ["M9", 136.360, 150.000], ["M9", 136.360, 152.000], ["M9", 136.360, 154.000], ["M9", 136.360, 156.000], ["M9", 136.360, 158.000], ["M9", 136.360, 160.000], ["M9", 136.360, 162.000], ["M9", 136.360, 186.000], ["M9", 136.360, 188.000], ["M9", 136.360, 190.000], ["M9", 136.360, 192.000], ["M9", 136.360, 194.000], ["M9", 136.360, 196.000], ["M9", 136.360, 198.000], ["M9", 136.360, 200.000], ["M9", 136.360, 202.000]]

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
