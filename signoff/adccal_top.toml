include = "signoff/adccal_top.limits.toml"
design = "designs/adccal_top.json"

# Another set of partition views can be timed with -D part_views=FOLDER.
[vars]
part_views = "build/adccal_part/abstract"

[files]
synth = "build/adccal_top/synth/adccal_top.v"
def = "build/adccal_top/final/adccal_top.def"
gds = "build/adccal_top/final/adccal_top.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/adccal_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/adccal_top.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "adccal_part"
lef = "build/adccal_part/abstract/adccal_part.lef"
gds = "build/adccal_part/final/adccal_part.gds"
lib = { slow = "$part_views/adccal_part_slow.lib", typical = "$part_views/adccal_part_typical.lib", fast = "$part_views/adccal_part_fast.lib" }

# FORWARDED CLOCKS
[[timing.clock]]
name = ["trim_clk", "cfg_clk"]
modes = ["func"]
period_ns = 3.5556
uncertainty_ns = [0.008, 0.030]

# PORTS
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Outside shift no partner samples the chains, so the scan ports get a short budget.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]

# In shift every data port carries only scan data.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.000]
output_ns = [0.0, 2.000]

# SCAN AND CROSSINGS
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "outside pin, synchronized to ck_adc at the top"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test_mode is set before the clocks start and held through a test"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["cfg_in_data[28]", "cfg_in_data[29]"]
reason = "the request format ignores bits 29 and 28"

# The chip's M8 straps cross the top's M7 straps every 21.6 um, VDD and VSS in turn,
# and feed the top at every second strap of each net.
[power]
workload = "test=workload"
sources.VDD = [
  ["M7", 2.976, 10.8], ["M7", 24.576, 10.8], ["M7", 46.176, 10.8], ["M7", 67.776, 10.8],
  ["M7", 89.376, 10.8], ["M7", 110.976, 10.8], ["M7", 132.576, 10.8], ["M7", 154.176, 10.8],
  ["M7", 175.776, 10.8], ["M7", 197.376, 10.8], ["M7", 218.976, 10.8], ["M7", 240.576, 10.8],
  ["M7", 262.176, 10.8], ["M7", 2.976, 32.4], ["M7", 24.576, 32.4], ["M7", 46.176, 32.4],
  ["M7", 67.776, 32.4], ["M7", 89.376, 32.4], ["M7", 110.976, 32.4], ["M7", 132.576, 32.4],
  ["M7", 154.176, 32.4], ["M7", 175.776, 32.4], ["M7", 197.376, 32.4], ["M7", 218.976, 32.4],
  ["M7", 240.576, 32.4], ["M7", 262.176, 32.4], ["M7", 2.976, 54.0], ["M7", 24.576, 54.0],
  ["M7", 46.176, 54.0], ["M7", 67.776, 54.0], ["M7", 89.376, 54.0], ["M7", 110.976, 54.0],
  ["M7", 132.576, 54.0], ["M7", 154.176, 54.0], ["M7", 175.776, 54.0], ["M7", 197.376, 54.0],
  ["M7", 218.976, 54.0], ["M7", 240.576, 54.0], ["M7", 262.176, 54.0], ["M7", 2.976, 75.6],
  ["M7", 24.576, 75.6], ["M7", 46.176, 75.6], ["M7", 67.776, 75.6], ["M7", 89.376, 75.6],
  ["M7", 110.976, 75.6], ["M7", 132.576, 75.6], ["M7", 154.176, 75.6], ["M7", 175.776, 75.6],
  ["M7", 197.376, 75.6], ["M7", 218.976, 75.6], ["M7", 240.576, 75.6], ["M7", 262.176, 75.6],
]
sources.VSS = [
  ["M7", 12.88, 21.6], ["M7", 34.48, 21.6], ["M7", 56.08, 21.6], ["M7", 77.68, 21.6],
  ["M7", 99.28, 21.6], ["M7", 120.88, 21.6], ["M7", 142.48, 21.6], ["M7", 164.08, 21.6],
  ["M7", 185.68, 21.6], ["M7", 207.28, 21.6], ["M7", 228.88, 21.6], ["M7", 250.48, 21.6],
  ["M7", 272.08, 21.6], ["M7", 12.88, 43.2], ["M7", 34.48, 43.2], ["M7", 56.08, 43.2],
  ["M7", 77.68, 43.2], ["M7", 99.28, 43.2], ["M7", 120.88, 43.2], ["M7", 142.48, 43.2],
  ["M7", 164.08, 43.2], ["M7", 185.68, 43.2], ["M7", 207.28, 43.2], ["M7", 228.88, 43.2],
  ["M7", 250.48, 43.2], ["M7", 272.08, 43.2], ["M7", 12.88, 64.8], ["M7", 34.48, 64.8],
  ["M7", 56.08, 64.8], ["M7", 77.68, 64.8], ["M7", 99.28, 64.8], ["M7", 120.88, 64.8],
  ["M7", 142.48, 64.8], ["M7", 164.08, 64.8], ["M7", 185.68, 64.8], ["M7", 207.28, 64.8],
  ["M7", 228.88, 64.8], ["M7", 250.48, 64.8], ["M7", 272.08, 64.8], ["M7", 12.88, 86.4],
  ["M7", 34.48, 86.4], ["M7", 56.08, 86.4], ["M7", 77.68, 86.4], ["M7", 99.28, 86.4],
  ["M7", 120.88, 86.4], ["M7", 142.48, 86.4], ["M7", 164.08, 86.4], ["M7", 185.68, 86.4],
  ["M7", 207.28, 86.4], ["M7", 228.88, 86.4], ["M7", 250.48, 86.4], ["M7", 272.08, 86.4],
]
