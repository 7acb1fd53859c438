set level $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)

# ONE CORNER
# Only the view's own corner is loaded. With several in one session, every view
# takes the slow clock-to-output, which would hide hold at the top.
set library_key [dict get { slow WC typical TC fast BC } $corner]
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
if { [info exists ::env(ADDITIONAL_LEFS)] } {
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}
set libraries $::env(${library_key}_NLDM_LIB_FILES)

# A hardened block's slow view among the extra libraries gives way to its view of
# this corner.
if { [info exists ::env(ADDITIONAL_LIBS)] } {
  foreach lib $::env(ADDITIONAL_LIBS) {
    regsub {_slow\.lib$} $lib "_$corner.lib" corner_lib
    if { $corner_lib ne $lib && ![file exists $corner_lib] } {
      utl::error FLW 960 "No $corner view $corner_lib."
    }
    lappend libraries $corner_lib
  }
}
foreach lib $libraries {
  read_liberty $lib
}
read_db $::env(FINAL_DIR)/$level.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# VIEW CONSTRAINTS
# The driving cell of the inputs is left out, because the view would count it into
# every arc from the clock port. A level whose flow reads constraints of its own
# names the sign-off constraints in VIEW_SDC.
set view_source $::env(LEVEL_SDC)
if { [info exists ::env(VIEW_SDC)] && $::env(VIEW_SDC) ne "" } {
  set view_source $::env(VIEW_SDC)
}
set source [open $view_source]
set view_sdc $view_dir/$level.view.sdc
set sink [open $view_sdc w]
while { [gets $source line] >= 0 } {
  if { ![string match set_driving_cell* [string trim $line]] } {
    puts $sink $line
  }
}
close $source
close $sink
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# VIEWS
write_timing_model -library_name ${level}_$corner -cell_name $level $view_dir/${level}_$corner.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}
