# LIBRARIES
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# NETLISTS AND PARASITICS
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design adccal_top

set partitions {}
foreach cell [get_cells *] {
  if { [get_property $cell ref_name] eq "adccal_part" } {
    lappend partitions [get_name $cell]
  }
}
if { [llength $partitions] != 4 } {
  error "flat session: expected four adccal_part instances, found [llength $partitions]"
}

# One flat file, in which each net that enters a partition carries the partition's wire
# behind the pin as well. Read by instance, the two halves of such a net stay apart and
# the partition's half is lost.
read_spef $::env(FLAT_SPEF)

# CONSTRAINTS
# Sign-off's func mode holds test_mode and scan_en low. With a built tree the port
# budgets count from the registers' mean arrival, as sign-off does.
set ::env(SIGNOFF_MODE) func
set propagated [expr { $::env(FLAT_CLOCKS) eq "propagated" }]
if { $propagated } {
  set ::clock_tree_built 1
}

# Each partition has its own divider gates, so its ck_div2 and ck_div4 are created
# on them, named after the instance. They must exist before the top constraints
# measure the mean ck_adc arrival, or the partitions' divided registers would count
# as ck_adc sinks, so they are made right after the top's own ck_div4.
proc partition_clocks { command code result operation } {
  global partitions
  if { [llength [get_clocks -quiet ck_div4]] == 0 || [llength [get_clocks -quiet *_u_part*]] > 0 } {
    return
  }
  foreach part $partitions {
    foreach {name edges} {ck_div2 {1 2 5} ck_div4 {1 2 9}} {
      set gate "$part/*u_divider*u_gate_[string range $name 3 end]*u_icg"
      create_generated_clock -name ${name}_$part -master_clock ck_adc -edges $edges \
        -source [get_pins $gate/CLK] [get_pins $gate/GCLK]
    }
  }
}
trace add execution create_generated_clock leave partition_clocks
source $::env(FLAT_SDC)
trace remove execution create_generated_clock leave partition_clocks

if { [llength [get_clocks -quiet *_u_part*]] != 8 } {
  error "flat session: the partitions' divided clocks were not created"
}
if { $propagated } {
  set_propagated_clock [all_clocks]
}

# The leaf gates that pass ck_adc have their enable tied high. The timer then keeps
# only the gate's conditional arc, which has no rising edge, and every register behind
# it would lose its clock. Freeing the enable restores the unconditional arc.
set leaf_enables [get_pins -quiet {*u_gate_leaf*u_icg/ENA u_part*/*u_gate_leaf*u_icg/ENA}]
if { [llength $leaf_enables] != 5 } {
  error "flat session: expected five leaf gates, found [llength $leaf_enables]"
}
set_logic_dc $leaf_enables

# The top constraints give corr_data and buf_data two ck_adc periods of setup, one
# ck_div2 period, because the partitions' timing views launch them on every ck_adc
# edge. Here they launch from the partitions' own ck_div2, so the multiplier goes back
# to one, which keeps the same budget, as the assertion corr_data_stable allows.
set corr_pins [get_pins u_part*/corr_data*]
set buf_pins [get_pins u_part*/buf_data*]
set_multicycle_path 1 -setup -start -through $corr_pins -to [get_ports dsp_data*]
set_multicycle_path 0 -hold -start -through $corr_pins -to [get_ports dsp_data*]
set_multicycle_path 1 -setup -start -through $buf_pins -to [get_clocks ck_div2]
set_multicycle_path 0 -hold -start -through $buf_pins -to [get_clocks ck_div2]

# Report text of one command. OpenSTA's with_output_to_variable misses report_checks.
proc report_text { command } {
  sta::redirect_string_begin
  uplevel 1 $command
  return [sta::redirect_string_end]
}
