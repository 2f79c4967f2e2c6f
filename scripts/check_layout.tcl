#!/usr/bin/env tclsh
# usage: check_layout.tcl ROUTED_DEF FLOW_CONFIG STACK_LEF

lassign $argv def_file config_file lef_file
set failures 0
proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}
proc pass {text} {
    puts "ok   $text"
}

# LIMITS
set settings [dict create]
set handle [open $config_file r]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(?:override\s+)?export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $handle

# LAYER RULES
# A strap wider than the minimum keeps the wide-metal spacing, the last entry
# of the layer's spacing table.
set rules [dict create]
set handle [open $lef_file r]
set layer ""
while {[gets $handle line] >= 0} {
    if {[regexp {^LAYER (\S+)} $line -> layer]} continue
    if {[regexp {^END (\S+)} $line]} { set layer ""; continue }
    if {$layer eq ""} continue
    if {[regexp {^\s*WIDTH (\S+) ;} $line -> width]} { dict set rules $layer width $width }
    if {[regexp {^\s*WIDTH [0-9.]+ ([0-9.]+)} $line -> spacing]} { dict set rules $layer wide_spacing $spacing }
}
close $handle

# DEF
set dbu 1000
set tracks [dict create]
set straps [dict create]
set top_layer_lines 0
set section ""
set handle [open $def_file r]
while {[gets $handle line] >= 0} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu
    if {[regexp {^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)} $line -> axis start count step layer]} {
        for {set index 0} {$index < $count} {incr index} {
            dict lappend tracks $layer,$axis [expr {$start + $index * $step}]
        }
    }
    if {[regexp {^(VIAS|SPECIALNETS|NETS|PINS) } $line -> section]} continue
    if {[regexp {^END (VIAS|SPECIALNETS|NETS|PINS)} $line]} { set section ""; continue }
    if {$section eq ""} continue
    if {[regexp {(^|[^A-Za-z0-9])(M8|M9|V7|V8|V9)([^0-9]|$)} $line]} { incr top_layer_lines }
    if {$section eq "SPECIALNETS" && [regexp {(M6|M7) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)} $line -> layer width x1 y1 x2 y2]} {
        if {$x2 eq "*"} { set x2 $x1 }
        if {$y2 eq "*"} { set y2 $y1 }
        dict lappend straps $layer [list $width [expr {min($x1, $x2)}] [expr {max($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($y1, $y2)}]]
    }
}
close $handle

# TOP OF THE STACK
if {$top_layer_lines} { fail "$top_layer_lines lines of the layout name M8, M9 or their vias" } else { pass "nothing on M8, M9 or their vias" }

# STRAP TRACK SHARE
# A signal track counts as taken when a minimum-width wire on it would come
# closer to a strap than the wide-metal spacing.
foreach {layer axis limit_name} {M6 Y STRAP_SHARE_M6_MAX M7 X STRAP_SHARE_M7_MAX} {
    set limit [dict get $settings $limit_name]
    if {![dict exists $straps $layer] || ![dict exists $tracks $layer,$axis]} {
        fail "no straps or no tracks on $layer"
        continue
    }
    set half_signal [expr {[dict get $rules $layer width] * $dbu / 2.0}]
    set spacing [expr {[dict get $rules $layer wide_spacing] * $dbu}]
    set taken 0
    set positions [lsort -integer -unique [dict get $tracks $layer,$axis]]
    set bands {}
    foreach strap [dict get $straps $layer] {
        lassign $strap width lx ux ly uy
        set centre [expr {$axis eq "Y" ? $ly : $lx}]
        set reach [expr {$width / 2.0 + $spacing + $half_signal}]
        lappend bands [list [expr {$centre - $reach}] [expr {$centre + $reach}]]
    }
    set bands [lsort -real -index 0 $bands]
    foreach position $positions {
        foreach band $bands {
            lassign $band low high
            if {$low > $position} break
            if {$position < $high} { incr taken; break }
        }
    }
    set share [expr {100.0 * $taken / [llength $positions]}]
    set text [format "%s straps take %d of %d tracks (%.1f %%, at most %s %%)" $layer $taken [llength $positions] $share $limit]
    if {$share <= $limit} { pass $text } else { fail $text }
}

puts [expr {$failures ? "layout check: $failures failures" : "layout check: passed"}]
exit [expr {$failures > 0}]
