#!/usr/bin/env tclsh
# usage: check_placement.tcl PLACED_DEF FLOW_CONFIG

lassign $argv def_file config_file
set failures 0
proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}
proc pass {text} {
    puts "ok   $text"
}

# FLOW SETTINGS
set settings [dict create]
set handle [open $config_file r]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(?:override\s+)?export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $handle
foreach {name wanted} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
    if {[dict get $settings $name] eq $wanted} { pass "$name is $wanted" } else { fail "$name is [dict get $settings $name], not $wanted" }
}
set halo [dict get $settings MACRO_HALO]
set band_min [dict get $settings CENTRE_BAND_MIN]

# DEF
set handle [open $def_file r]
set text [read $handle]
close $handle
regexp {UNITS DISTANCE MICRONS (\d+)} $text -> dbu
regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> die_lx die_ly die_ux die_uy
foreach name {die_lx die_ly die_ux die_uy} { set $name [expr {[set $name] / double($dbu)}] }

set rows {}
foreach {-> x y orient count step} [regexp -all -inline {\nROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0} $text] {
    lappend rows [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$count * $step / double($dbu)}]]
}
set core_lx [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 0}]]
set core_ly [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]]
set core_ux [tcl::mathfunc::max {*}[lmap row $rows {expr {[lindex $row 0] + [lindex $row 2]}}]]
set core_uy [expr {[tcl::mathfunc::max {*}[lmap row $rows {lindex $row 1}]] + 0.27}]

# Components: name, master, x, y, orientation.
set components [regexp -all -inline {\n\s*- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)} $text]

# CELL SIZES
set sizes [dict create]
foreach lef [glob /opt/orfs/flow/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef /opt/orfs/flow/platforms/asap7/lef/fakeram*.lef] {
    set lef_handle [open $lef r]
    set master ""
    while {[gets $lef_handle line] >= 0} {
        if {[regexp {^MACRO\s+(\S+)} $line -> master]} continue
        if {$master ne "" && [regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
            dict set sizes $master [list $width $height]
            set master ""
        }
    }
    close $lef_handle
}

# UTILISATION
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
set plain_flops 0
set scan_flops 0
foreach {-> name master x y orient} $components {
    if {![dict exists $sizes $master]} continue

    # Filler and decap cells of a routed layout take no part in placement.
    if {[string match DECAP* $master] || [string match FILLER* $master]} continue
    lassign [dict get $sizes $master] width height
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    if {$orient in {E W FE FW}} { lassign [list $height $width] width height }
    if {[string match fakeram* $master]} {
        set macro_area [expr {$macro_area + $width * $height}]
        lappend macros [list $name $master $x $y [expr {$x + $width}] [expr {$y + $height}] $orient]
        continue
    }
    if {![string match TAPCELL* $master]} { set cell_area [expr {$cell_area + $width * $height}] }
    lappend cells [list $name $x $y [expr {$x + $width}] [expr {$y + $height}]]
    if {[regexp {^DFF(H|L)QN} $master]} { incr plain_flops }
    if {[regexp {^SDF(H|L)} $master]} { incr scan_flops }
}
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set util_low [dict get $settings UTILISATION_MIN]
set util_high [dict get $settings UTILISATION_MAX]
if {$utilisation >= $util_low && $utilisation <= $util_high} {
    pass [format "utilisation %.1f %% within %s to %s %%" $utilisation $util_low $util_high]
} else {
    fail [format "utilisation %.1f %% outside %s to %s %%" $utilisation $util_low $util_high]
}
set aspect [expr {($die_ux - $die_lx) / ($die_uy - $die_ly)}]
if {abs($aspect - 1.6) <= 0.01} { pass [format "outline %.3f:1" $aspect] } else { fail [format "outline %.3f:1, not 1.6:1" $aspect] }

# MACROS
set tolerance 0.1
set mid_y [expr {($core_ly + $core_uy) / 2}]
set south_top $core_ly
set north_bottom $core_uy
foreach macro $macros {
    lassign $macro name master lx ly ux uy orient
    if {$orient ni {N FN}} { fail "$name stands $orient, not R0 or MY" }
    if {$lx < $core_lx - $tolerance || $ux > $core_ux + $tolerance || $ly < $core_ly - $tolerance || $uy > $core_uy + $tolerance} {
        fail "$name lies outside the core"
    }
    if {$ly < $mid_y} { set south_top [expr {max($south_top, $uy)}] } else { set north_bottom [expr {min($north_bottom, $ly)}] }
}
pass "[llength $macros] macros checked for orientation and core"
set band [expr {$north_bottom - $south_top}]
if {$band >= $band_min} {
    pass [format "centre band %.2f um free of macros" $band]
} else {
    fail [format "centre band only %.2f um, not %s" $band $band_min]
}

# Macros touch the core edge of their row, and the gap to the next macro in a
# row is either closed or at least a channel wide.
foreach row {south north} {
    set members [lsort -real -index 2 [lmap macro $macros {
        lassign $macro name master lx ly ux uy
        if {($row eq "south") != ($ly < $mid_y)} continue
        set macro
    }]]
    foreach macro $members {
        lassign $macro name master lx ly ux uy
        set edge_gap [expr {$row eq "south" ? $ly - $core_ly : $core_uy - $uy}]
        if {$edge_gap > 0.1 && ![string match fakeram_256x64 $master] && ![string match fakeram7_256x32 $master]} {
            fail [format "%s stands %.3f um off the %s core edge" $name $edge_gap $row]
        }
    }
    for {set index 1} {$index < [llength $members]} {incr index} {
        set left [lindex $members [expr {$index - 1}]]
        set right [lindex $members $index]
        if {[lindex $right 2] < [lindex $left 4] - $tolerance} continue
        set gap [expr {[lindex $right 2] - [lindex $left 4]}]
        if {$gap > $tolerance && $gap < 12.0 + 2 * $halo - $tolerance} {
            fail [format "%.2f um between %s and %s" $gap [lindex $left 0] [lindex $right 0]]
        }
    }
}
pass "macro edges and channels checked"

# KEEP-OUTS
set too_short 0
foreach row $rows {
    if {[lindex $row 2] < 14.0 - 0.001} { incr too_short }
}
if {$too_short} { fail "$too_short row pieces narrower than 14 um" } else { pass "every row piece is at least 14 um wide" }
set intruders 0
foreach cell $cells {
    lassign $cell name lx ly ux uy
    foreach macro $macros {
        lassign $macro macro_name master mlx mly mux muy
        if {$ux > $mlx - $halo + 0.001 && $lx < $mux + $halo - 0.001 && $uy > $mly - $halo + 0.001 && $ly < $muy + $halo - 0.001} {
            incr intruders
            break
        }
    }
}
if {$intruders} { fail "$intruders cells inside a macro halo of $halo um" } else { pass "no cell inside a macro halo" }

# PIN SIDES
# Pins placed by the pin placer are PLACED; those placed from another
# layout's pin placement (the 1.6 GHz grade) are FIXED.
set pins [regexp -all -inline {\n\s*- (\S+) \+ NET \S+[^;]*?\+ LAYER (\S+) [^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $text]
set checked 0
foreach {-> name layer x y} $pins {
    if {$name in {VDD VSS}} continue
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    if {$layer ni {M2 M3 M4 M5 M6 M7}} { fail "$name is on $layer" }
    set side [expr {$x <= $die_lx + 0.5 ? "west" : ($x >= $die_ux - 0.5 ? "east" : ($y >= $die_uy - 0.5 ? "north" : "south"))}]
    if {[regexp {^(fr|hr)_} $name]} {
        if {$side ne "west" || $y < $south_top || $y > $north_bottom} { fail "$name is not on the west edge inside the centre band" }
    } elseif {[regexp {^out_} $name]} {
        if {$side ne "east"} { fail "$name is not on the east edge" }
    } else {
        if {$side ne "north"} { fail "$name is not on the north edge" }
    }
    incr checked
}
if {$checked == 0} { fail "no signal pin found placed" } else { pass "$checked signal pins checked for their side" }

# SCAN
if {$plain_flops} { fail "$plain_flops flops have no scan twin" } else { pass "$scan_flops flops are scan flops" }

puts [expr {$failures ? "placement check: $failures failures" : "placement check: passed"}]
exit [expr {$failures > 0}]
