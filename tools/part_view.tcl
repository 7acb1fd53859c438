# PLACEHOLDER VIEW OF THE PARTITION
# Timed from the synthesized netlist with ideal clocks, for the top's synthesis only.
# The layout writes the real views from the placed partition.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design adccal_part
read_sdc $::env(VIEW_SDC)
write_timing_model -library_name adccal_part_synth $::env(VIEW_OUT)
