foreach lib $::env(PARASITICS_LIBS) {
  read_liberty $lib
}
read_db $::env(PARASITICS_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# A placed database gets the placement estimate, a routed one is extracted.
if { $::env(PARASITICS_STAGE) eq "place" } {
  estimate_parasitics -placement -spef_file $::env(PARASITICS_SPEF)
} else {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $::env(PARASITICS_SPEF)
}
