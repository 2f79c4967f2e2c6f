# PINS OF THE COMPACT SLOT
# Release 1.2's pins (RELEASE_PINS, the place_pin commands that the pin
# placer wrote for release 1.1, whose pins release 1.2 keeps) on the
# shorter die. West pins stay where they are and east pins keep their
# heights on the new east edge. North pins keep their order and layers and
# are spread over the free part of the north edge, east of the last north
# macro, at no less than their old pitch.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]
set halo $::env(MACRO_HALO)

set north_macro_end 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMax] / double($dbu) > $die_uy / 2.0} {
        set north_macro_end [expr {max($north_macro_end, [$box xMax] / double($dbu) + $halo)}]
    }
}

# RELEASE 1.2 PINS
set old_die_ux 291.6
set old_north_macro_end 161.9
set handle [open $::env(RELEASE_PINS) r]
set west {}
set east {}
set north {}
while {[gets $handle line] >= 0} {
    if {![regexp {^place_pin -pin_name (\S+) -layer (\S+) -location \{(\S+) (\S+)\}} $line -> name layer x y]} continue
    if {$y > $die_uy - 0.1} {
        lappend north [list $name $layer $x]
    } elseif {$x < 0.1} {
        lappend west [list $name $layer $x $y]
    } elseif {$x > $old_die_ux - 0.1} {
        lappend east [list $name $layer $x $y]
    } else {
        error "pins_compact: $name at $x $y lies on no west, east or north edge"
    }
}
close $handle

foreach pin $west {
    lassign $pin name layer x y
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

foreach pin $east {
    lassign $pin name layer x y
    place_pin -pin_name $name -layer $layer -location [list [expr {$die_ux - ($old_die_ux - $x)}] $y] -force_to_die_boundary
}

# NORTH EDGE
# The old span, from the first pin to the last, goes into the new free part
# with the same distances to the macros and to the corner. Neighbours keep
# at least two M5 tracks (96 nm) between them, and only the part of each
# gap above that shrinks, by one factor for the whole edge. M5 tracks stand
# 48 nm apart from 12 nm.
set north [lsort -real -index 2 $north]
set first [expr {$north_macro_end + ([lindex $north 0 2] - $old_north_macro_end)}]
set last [expr {$die_ux - ($old_die_ux - [lindex $north end 2])}]
set track 0.048
set track_offset 0.012
set spacing [expr {2 * $track}]
set excess 0.0
for {set index 1} {$index < [llength $north]} {incr index} {
    set gap [expr {[lindex $north $index 2] - [lindex $north [expr {$index - 1}] 2]}]
    set excess [expr {$excess + max(0.0, $gap - $spacing)}]
}
set budget [expr {$last - $first - 2 * $track - ([llength $north] - 1) * $spacing}]
set scale [expr {$budget / $excess}]
set position $first
set previous -1.0
set index 0
foreach pin $north {
    lassign $pin name layer x
    if {$index > 0} {
        set gap [expr {$x - [lindex $north [expr {$index - 1}] 2]}]
        set position [expr {$position + $spacing + max(0.0, $gap - $spacing) * $scale}]
    }
    set new_x [expr {$track_offset + round(($position - $track_offset) / $track) * $track}]
    if {$new_x < $previous + $spacing - 1e-6} { set new_x [expr {$previous + $spacing}] }
    if {$new_x > $last + 1e-6} { error "pins_compact: the north pins do not fit between [format %.3f $first] and [format %.3f $last] um" }
    place_pin -pin_name $name -layer $layer -location [list [format %.3f $new_x] $die_uy] -force_to_die_boundary
    set previous $new_x
    incr index
}
puts "pins_compact: [llength $west] west, [llength $east] east and [llength $north] north pins, north from [format %.3f $first] to [format %.3f $previous] um (gaps above two tracks scaled by [format %.3f $scale])"
