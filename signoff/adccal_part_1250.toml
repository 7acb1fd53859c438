include = "signoff/adccal_part_1250.limits.toml"
design = "designs/adccal_part_1250.json"

[files]
synth = "build/adccal_part_1250/synth/adccal_part.v"
def = "build/adccal_part_1250/final/adccal_part.def"
gds = "build/adccal_part_1250/final/adccal_part.gds"

# RELEASE 3.0 LAYOUT
[frozen]
start = "build/frozen/src/build/adccal_part_1250/place/adccal_part.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "laid out again with the mended RTL, the partition keeps the ports, pin shapes, pin order and outline of the 2.0 partition that release 3.0 signed off at f5b80fd, rebuilt through placement from that commit; placement, tree and routing are new"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/adccal_part_1250.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/adccal_part_1250.sdc"]

# PORT BUDGETS
# Derived from the top's budgets and its wire to the partition pins.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["adc_data*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["corr_data*"]
modes = ["func"]
output_ns = [0.0, 0.970]

[[timing.port]]
name = ["buf_data*"]
modes = ["func"]
output_ns = [0.0, 0.250]

[[timing.port]]
name = ["sync_rst_n", "sync_phase"]
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["upd_*", "reg_*", "skew_*"]
modes = ["func"]
input_ns = [0.0, 1.600]
output_ns = [0.0, 1.600]

# Outside shift the top keeps 200 ps at its scan pins, and its wire takes about 250 ps more.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# In shift every data port carries only scan data.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.250]
output_ns = [0.0, 2.250]

# SCAN AND CROSSINGS
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test_mode is set before the clocks start and held through a test"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]"]
reason = "no partition register has a bit above 11"

[power]
workload = "test=workload"
