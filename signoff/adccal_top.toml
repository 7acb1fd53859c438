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

[power]
workload = "test=workload"
