# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M7 straps are the supply pins of the block. The chip top reaches them
# only at the north and south die edges, so they run out to the boundary.
# The current of the whole height flows north and south to those ends, so
# dense M5 straps carry it beside M7, which is at its widest width already.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(CORE_M5_WIDTH) -spacing 0.072 -pitch $::env(CORE_M5_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(CORE_M6_PITCH) -offset 0.513
set m7_spacing [expr {$::env(CORE_M7_PITCH) / 2.0 - 0.544}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing $m7_spacing -pitch $::env(CORE_M7_PITCH) -offset 1.6 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 arrays stand 34 nm apart and the deck asks for 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# MACRO GRID
# Wide M5 straps cover every macro and land on its M4 supply pins. Signals
# cross the macro rows on M6 and M7, so M5 over them is left to power. Most
# of the south half is macros, so these straps carry much of the current
# from the centre band to the south feed.
define_pdn_grid -name macros -macro -cells {fakeram.*} -voltage_domains CORE -halo $::env(MACRO_HALO)
add_pdn_stripe -grid macros -layer M5 -width $::env(MACRO_M5_WIDTH) -pitch 2.4 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
