include = "signoff/adccal_top_1250.limits.toml"
name = "adccal_top_1250-eco1"
design = "designs/adccal_top_1250_eco1.json"

# Another set of partition views can be timed with -D part_views=FOLDER.
[vars]
part_views = "build/adccal_part_1250/abstract"

# The reference is the 2.1 RTL synthesized with the 2.0 settings.
[files]
synth = "build/rel21/synth/adccal_top.v"
def = "build/rel21/final/adccal_top.def"
gds = "build/rel21/final/adccal_top.gds"

# RELEASE 2.0 LAYOUT
[frozen]
start = "build/adccal_top_1250/final/adccal_top.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 2.1 is a metal-only change on the routed 2.0 top: every cell, filler included, keeps its place, the spares are rewired on M1 to M4, and the wires, vias and fill from V4 up are those of 2.0"

# SIZE OF THE CHANGE
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The ECO stage's wiring report derives the changed nets from the patch: 9 new nets,
# 8 nets that gain a branch, 3 that lose a pin (2 of them also gain one) and the tie
# nets of the 5 spare groups used, 25 in all.
[[goal]]
figure = "nets_rerouted"
max = 25

# MODES
[[mode]]
name = "func"
sdc = ["constraints/adccal_top_1250.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/adccal_top_1250.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "adccal_part"
lef = "build/adccal_part_1250/abstract/adccal_part.lef"
gds = "build/adccal_part_1250/final/adccal_part.gds"
report = "build/signoff/adccal_part_1250/report.json"
lib = { slow = "$part_views/adccal_part_slow.lib", typical = "$part_views/adccal_part_typical.lib", fast = "$part_views/adccal_part_fast.lib" }

# FORWARDED CLOCKS
[[timing.clock]]
name = ["trim_clk", "cfg_clk"]
modes = ["func"]
period_ns = 3.2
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

# The chip's M8 straps run east and west every 21.6 um, VDD and VSS in turn, and feed
# the top where they cross its M7 straps of the same net, every 21.6 um along each M8
# strap and 10.8 um further east on the next, so that no two points are closer than
# 20 um.
[power]
workload = "test=workload"
sources.VDD = [
  ["M7", 3.072, 10.8], ["M7", 24.672, 10.8], ["M7", 46.272, 10.8], ["M7", 67.872, 10.8],
  ["M7", 89.472, 10.8], ["M7", 111.072, 10.8], ["M7", 132.672, 10.8], ["M7", 154.272, 10.8],
  ["M7", 175.872, 10.8], ["M7", 197.472, 10.8], ["M7", 219.072, 10.8], ["M7", 240.672, 10.8],
  ["M7", 262.272, 10.8], ["M7", 13.872, 32.4], ["M7", 35.472, 32.4], ["M7", 57.072, 32.4],
  ["M7", 78.672, 32.4], ["M7", 100.272, 32.4], ["M7", 121.872, 32.4], ["M7", 143.472, 32.4],
  ["M7", 165.072, 32.4], ["M7", 186.672, 32.4], ["M7", 208.272, 32.4], ["M7", 229.872, 32.4],
  ["M7", 251.472, 32.4], ["M7", 273.072, 32.4], ["M7", 3.072, 54.0], ["M7", 24.672, 54.0],
  ["M7", 46.272, 54.0], ["M7", 67.872, 54.0], ["M7", 89.472, 54.0], ["M7", 111.072, 54.0],
  ["M7", 132.672, 54.0], ["M7", 154.272, 54.0], ["M7", 175.872, 54.0], ["M7", 197.472, 54.0],
  ["M7", 219.072, 54.0], ["M7", 240.672, 54.0], ["M7", 262.272, 54.0], ["M7", 13.872, 75.6],
  ["M7", 35.472, 75.6], ["M7", 57.072, 75.6], ["M7", 78.672, 75.6], ["M7", 100.272, 75.6],
  ["M7", 121.872, 75.6], ["M7", 143.472, 75.6], ["M7", 165.072, 75.6], ["M7", 186.672, 75.6],
  ["M7", 208.272, 75.6], ["M7", 229.872, 75.6], ["M7", 251.472, 75.6], ["M7", 273.072, 75.6],
]
sources.VSS = [
  ["M7", 2.08, 21.6], ["M7", 23.68, 21.6], ["M7", 45.28, 21.6], ["M7", 66.88, 21.6],
  ["M7", 88.48, 21.6], ["M7", 110.08, 21.6], ["M7", 131.68, 21.6], ["M7", 153.28, 21.6],
  ["M7", 174.88, 21.6], ["M7", 196.48, 21.6], ["M7", 218.08, 21.6], ["M7", 239.68, 21.6],
  ["M7", 261.28, 21.6], ["M7", 12.88, 43.2], ["M7", 34.48, 43.2], ["M7", 56.08, 43.2],
  ["M7", 77.68, 43.2], ["M7", 99.28, 43.2], ["M7", 120.88, 43.2], ["M7", 142.48, 43.2],
  ["M7", 164.08, 43.2], ["M7", 185.68, 43.2], ["M7", 207.28, 43.2], ["M7", 228.88, 43.2],
  ["M7", 250.48, 43.2], ["M7", 272.08, 43.2], ["M7", 2.08, 64.8], ["M7", 23.68, 64.8],
  ["M7", 45.28, 64.8], ["M7", 66.88, 64.8], ["M7", 88.48, 64.8], ["M7", 110.08, 64.8],
  ["M7", 131.68, 64.8], ["M7", 153.28, 64.8], ["M7", 174.88, 64.8], ["M7", 196.48, 64.8],
  ["M7", 218.08, 64.8], ["M7", 239.68, 64.8], ["M7", 261.28, 64.8], ["M7", 12.88, 86.4],
  ["M7", 34.48, 86.4], ["M7", 56.08, 86.4], ["M7", 77.68, 86.4], ["M7", 99.28, 86.4],
  ["M7", 120.88, 86.4], ["M7", 142.48, 86.4], ["M7", 164.08, 86.4], ["M7", 185.68, 86.4],
  ["M7", 207.28, 86.4], ["M7", 228.88, 86.4], ["M7", 250.48, 86.4], ["M7", 272.08, 86.4],
]
