# THE GRID AGAIN BEFORE GLOBAL ROUTE
# The grid is built again with the core M6 straps at LATE_M6_PITCH, after
# placement and the clock tree, so that these keep what the grid of the
# floorplan gave them and only routing sees the denser M6. M6 lies above
# every cell pin, so no cell needs to move.
pdngen -ripup
pdngen -reset
set ::env(CORE_M6_PITCH) $::env(LATE_M6_PITCH)
source $::env(PROJECT_ROOT)/flow/pdn.tcl
pdngen
puts "pdn_late_m6: core M6 straps at a $::env(LATE_M6_PITCH) um pitch"
