#!/usr/bin/env tclsh
# usage: check_slvt.tcl DEF FLOW_CONFIG

lassign $argv def_file config_file

# LIMIT
set limit ""
set handle [open $config_file r]
while {[gets $handle line] >= 0} {
    regexp {^\s*export\s+SLVT_MAX\s*=\s*(\S+)} $line -> limit
}
close $handle
if {$limit eq ""} {
    puts "FAIL no SLVT_MAX in $config_file"
    exit 1
}

# CELLS BY FLAVOUR
# Taps, fill and decap cells carry no logic and are not counted.
set counts [dict create L 0 SL 0 R 0]
set total 0
set inside 0
set handle [open $def_file r]
while {[gets $handle line] >= 0} {
    if {[string match "COMPONENTS *" $line]} { set inside 1; continue }
    if {[string match "END COMPONENTS*" $line]} break
    if {!$inside || ![regexp {^\s*- \S+ (\S+)} $line -> master]} continue
    if {![regexp {_ASAP7_75t_(L|SL|R)$} $master -> flavour]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    dict incr counts $flavour
    incr total
}
close $handle
if {$total == 0} {
    puts "FAIL no standard cells in $def_file"
    exit 1
}
dict for {flavour count} $counts {
    puts [format "%-3s %7d cells %5.1f %%" $flavour $count [expr {100.0 * $count / $total}]]
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit} {
    puts [format "FAIL SLVT share %.1f %% over %s %%" $share $limit]
    exit 1
}
puts [format "ok   SLVT share %.1f %% within %s %%" $share $limit]
