set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_ux [expr {[$die xMax] / double($dbu)}]

# MACRO ROWS
# The band between the rows and the free part of the north edge are read
# from the placed macros.
set die_mid_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set band_bottom 0.0
set band_top [expr {[$die yMax] / double($dbu)}]
set north_macro_end 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo $::env(MACRO_HALO)
    if {[$box yMin] / double($dbu) < $die_mid_y} {
        set band_bottom [expr {max($band_bottom, [$box yMax] / double($dbu) + $halo)}]
    } else {
        set band_top [expr {min($band_top, [$box yMin] / double($dbu) - $halo)}]
        set north_macro_end [expr {max($north_macro_end, [$box xMax] / double($dbu) + $halo)}]
    }
}
puts "pins: centre band [format %.2f $band_bottom] to [format %.2f $band_top] um, north edge free from [format %.2f $north_macro_end] um"

# PIXEL INPUTS
set stream_pins {}
foreach bterm [$block getBTerms] {
    if {[regexp {^(fr|hr)_} [$bterm getName]]} { lappend stream_pins [$bterm getName] }
}
set_io_pin_constraint -pin_names $stream_pins -region left:[format %.3f $band_bottom]-[format %.3f $band_top]

# OUTPUT STREAM
set output_pins {}
foreach bterm [$block getBTerms] {
    if {[regexp {^out_} [$bterm getName]]} { lappend output_pins [$bterm getName] }
}
set_io_pin_constraint -pin_names $output_pins -region right:*

# CLOCK
# The clock enters at the die middle or, where the north macros reach past
# it, at the first free track east of them.
set clock_x [expr {max($die_ux / 2.0, $north_macro_end)}]
set_io_pin_constraint -pin_names clk -region top:[format %.3f $clock_x]-[format %.3f [expr {$clock_x + $::env(CLOCK_PIN_WINDOW)}]]

# CONTROL, APB AND SCAN
set north_pins {}
foreach bterm [$block getBTerms] {
    if {[regexp {^(rst_n|pclk|presetn|apb_|scan_)} [$bterm getName]]} { lappend north_pins [$bterm getName] }
}
set_io_pin_constraint -pin_names $north_pins -region top:[format %.3f $north_macro_end]-[format %.3f $die_ux]

# PINS OF ANOTHER LAYOUT'S SLOT
# Every pin at the place, on the layer, that PIN_PLACEMENT gives it: the
# place_pin commands that the pin placer wrote for the layout whose slot
# this one takes. Placed so, the pins are fixed.
if {[info exists ::env(PIN_PLACEMENT)] && $::env(PIN_PLACEMENT) ne ""} {
    source $::env(PIN_PLACEMENT)
    set placed 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[$bterm getFirstPinPlacementStatus] in {FIXED LOCKED FIRM PLACED}} { incr placed }
    }
    puts "pins: $placed signal pins placed from $::env(PIN_PLACEMENT)"
}
