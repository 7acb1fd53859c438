# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6 between the partitions and M7 straps
# over everything. The M7 straps are the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# M6 straps every 2.7 um carry the macro columns' current across from the M7 straps,
# which are at their widest.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
# The current of the macro columns runs along M7 from feed points 21.6 um apart, so
# M7 straps stand every 2.7 um at 0.64 um, the widest that the kit's rules allow.
# Straps of 0.544 um every 10.8 um dropped over 3% at the macros.
add_pdn_stripe -grid core -layer M7 -width 0.64 -spacing 0.352 -pitch 2.7 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via array between M6 and M7 puts cuts closer than the V6 spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# PARTITIONS
# A partition's M6 straps are its supply pins, reached from the M7 straps above.
define_pdn_grid -name partitions -macro -cells $::env(PARTITION_CELL) -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# BUFFER MACROS
# The macros' supply pins are M4 bars across their width. Each macro gets M5
# straps of its own at a fifth of the core pitch, joined to the bars and to the
# M6 straps above. With only the one core strap of each net that crosses a macro,
# the drop at the macros reached 3.4%.
define_pdn_grid -name buffer_macros -macro -cells $::env(BUFFER_MACRO_CELL) -voltage_domains CORE
add_pdn_stripe -grid buffer_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.5
add_pdn_connect -grid buffer_macros -layers {M4 M5}
add_pdn_connect -grid buffer_macros -layers {M5 M6}
