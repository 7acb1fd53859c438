# SCRATCH SESSION
# Every net but the changed ones is special wiring here, so the router draws only
# the changed nets, on M2 to M4 with M1 for the pins. A changed net keeps its 2.0
# wires as routed wiring, which the router leaves where they pass its checks.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_SCRATCH)
set_thread_count $::env(NUM_CORES)

set_routing_layers -signal M2-M4
global_route -allow_congestion -verbose
detailed_route -output_drc $::env(ECO_SCRATCH_DRC) -verbose 1
write_def $::env(ECO_ROUTED)
