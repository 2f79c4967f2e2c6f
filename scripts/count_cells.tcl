#!/usr/bin/env tclsh
# usage: count_cells.tcl NETLIST LEF...

set netlist [lindex $argv 0]
set lefs [lrange $argv 1 end]

# CELL SIZES
set area [dict create]
foreach lef $lefs {
    set handle [open $lef r]
    set master ""
    while {[gets $handle line] >= 0} {
        if {[regexp {^MACRO\s+(\S+)} $line -> master]} continue
        if {$master ne "" && [regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
            dict set area $master [expr {$width * $height}]
            set master ""
        }
    }
    close $handle
}

# INSTANCES BY UNIT
set handle [open $netlist r]
set counts [dict create]
set units {}
while {[gets $handle line] >= 0} {
    if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\\?(\S+)\s+\($} $line -> master name]} continue
    if {![dict exists $area $master]} continue
    set unit [expr {[regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> top] ? $top : "top level"}]
    lappend units $unit
    if {[string match fakeram* $master]} {
        dict incr counts $unit,macros
        continue
    }
    dict incr counts $unit,cells
    if {[regexp {^(DFF|SDF|ASYNC)} $master]} { dict incr counts $unit,flops }
    dict set counts $unit,area [expr {([dict exists $counts $unit,area] ? [dict get $counts $unit,area] : 0.0) + [dict get $area $master]}]
}
close $handle

puts [format "%-16s %8s %8s %7s %11s" unit cells flops macros "area (um2)"]
set totals {cells 0 flops 0 macros 0 area 0.0}
foreach unit [lsort -unique $units] {
    set row {}
    foreach key {cells flops macros area} {
        dict set row $key [expr {[dict exists $counts $unit,$key] ? [dict get $counts $unit,$key] : 0}]
        dict set totals $key [expr {[dict get $totals $key] + [dict get $row $key]}]
    }
    puts [format "%-16s %8d %8d %7d %11.1f" $unit {*}[dict values $row]]
}
puts [format "%-16s %8d %8d %7d %11.1f" total {*}[dict values $totals]]
