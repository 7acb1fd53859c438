source $::env(LAYOUT_DIR)/adccal_top_narrow/geometry.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails, M5 and M6 straps as in 2.x. The M7 straps are the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513

# M7 straps every 2.7 um over the macro columns and the east strip, and five pairs
# over each crossing span, so that the crossing buses keep their tracks.
set geometry [narrow_geometry]
set core_west [dict get $geometry margin]
foreach region [m7_strap_sets $geometry] {
  lassign $region start pitch count
  add_pdn_stripe -grid core -layer M7 -width $::m7_strap_width -spacing $::m7_strap_spacing \
    -pitch $pitch -offset [expr { $start - $core_west + $::m7_strap_width / 2 }] -number_of_straps $count
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# PARTITIONS
define_pdn_grid -name partitions -macro -cells $::env(PARTITION_CELL) -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# BUFFER MACROS
define_pdn_grid -name buffer_macros -macro -cells $::env(BUFFER_MACRO_CELL) -voltage_domains CORE
add_pdn_stripe -grid buffer_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.5
add_pdn_connect -grid buffer_macros -layers {M4 M5}
add_pdn_connect -grid buffer_macros -layers {M5 M6}
