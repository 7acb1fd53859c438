source $::env(LAYOUT_DIR)/scripts/pin_helpers.tcl

# CROSSING NETS
# A crossing wire runs on M7 over a whole partition, where no cell can stand, so
# a buffer put on it later would pull the wire off its track into a channel. Each
# crossing port gets its one port buffer here, a sample's by its pin on the south
# edge and a DSP bit's by its partition pin in the middle channel, and the nets
# and buffers are kept as they are from then on. The M7 wire is about 100 um,
# well inside both budgets.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set added 0
set kept 0
foreach { bus near_groups } { adc_data {0 1} dsp_data {2 3} } {
  foreach port [bus_bits $bus] {
    lassign [partition_pin $port] inst x
    regexp {(\d+)$} $inst -> group
    if { $group in $near_groups } {
      continue
    }
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set buffered 0
    foreach iterm [$net getITerms] {
      if { [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
        set buffered 1
      }
    }
    if { !$buffered } {
      if { $bus eq "adc_data" } {
        set box [$bterm getBBox]
        set y [expr { double([$box yCenter]) / $dbu }]
      } else {
        set y [expr { double([[[$block findInst $inst] getBBox] yMax]) / $dbu + 1.5 }]
      }
      insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER_CELL) -location [list $x $y] \
        -buffer_name crossing_buffer -net_name crossing_net
      incr added
    }
    foreach iterm [$net getITerms] {
      set buffer [$iterm getInst]
      set_dont_touch [get_cells [$buffer getName]]
      foreach other [$buffer getITerms] {
        if { [$other getNet] ne "NULL" && [[$other getMTerm] getSigType] eq "SIGNAL" } {
          set_dont_touch [get_nets [[$other getNet] getName]]
          incr kept
        }
      }
    }
  }
}
utl::info FLW 970 "$added crossing port buffers added, $kept crossing nets kept from buffering."
