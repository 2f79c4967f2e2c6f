#!/usr/bin/env tclsh
# usage: power_sources.tcl ROUTED_DEF OUT_TOML

lassign $argv def_file toml_file

# M7 STRAP ENDS
# The chip top reaches the M7 straps only where they meet the north and south
# die edges, so each strap is fed at both ends, half a micron inside the die.
set dbu 1000
set net ""
set inside 0
set ends [dict create]
set handle [open $def_file r]
while {[gets $handle line] >= 0} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu
    if {[string match "SPECIALNETS *" $line]} { set inside 1; continue }
    if {[string match "END SPECIALNETS*" $line]} break
    if {!$inside} continue
    regexp {^\s*- (\S+)} $line -> net
    if {![regexp {(?:ROUTED|NEW) M7 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)} $line -> x1 y1 x2 y2]} continue
    if {$y2 eq "*"} { set y2 $y1 }
    set low [expr {min($y1, $y2) / double($dbu) + 0.5}]
    set high [expr {max($y1, $y2) / double($dbu) - 0.5}]
    set x [expr {$x1 / double($dbu)}]
    dict lappend ends $net [format {["M7", %.3f, %.3f]} $x $low] [format {["M7", %.3f, %.3f]} $x $high]
}
close $handle
if {![dict exists $ends VDD] || ![dict exists $ends VSS]} {
    puts stderr "power_sources: no M7 straps of VDD and VSS in $def_file"
    exit 1
}

set handle [open $toml_file w]
foreach net {VDD VSS} {
    puts $handle "sources.$net = \["
    puts $handle "    [join [dict get $ends $net] ",\n    "],"
    puts $handle "\]"
}
close $handle
puts "power_sources: [llength [dict get $ends VDD]] feed points on VDD, [llength [dict get $ends VSS]] on VSS"
