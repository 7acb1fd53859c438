foreach lib $::env(PARASITICS_LIBS) {
  read_liberty $lib
}
read_db $::env(PARASITICS_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Placement estimate only. The routed levels get extracted parasitics in its place.
estimate_parasitics -placement -spef_file $::env(PARASITICS_SPEF)
