set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set channel $::env(MACRO_CHANNEL)

# MACRO QUERY
# Each macro is found by its master and the path of its wrapper, so a renamed
# or missing instance stops the flow here.
proc find_macro {master_name path} {
    set pattern "^[string map {. {[./]}} $path][string map {. {[./]}} .u_ram]$"
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro_place: [llength $found] instances of $master_name match $path"
    }
    return [lindex $found 0]
}

proc macro_width {inst} {
    expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDefUnits])}
}

proc macro_height {inst} {
    expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDefUnits])}
}

# A column holds one macro or a stack, all facing the same way. R0 puts the
# pin edge on the west side and MY on the east side.
proc place_column {x y_base orient insts} {
    set y $y_base
    foreach inst $insts {
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
        $inst setPlacementStatus FIRM
        set y [expr {$y + [macro_height $inst]}]
    }
    set box [[lindex $insts 0] getBBox]
    return [expr {[$box xMax] / double([[ord::get_db_block] getDefUnits])}]
}

proc snap {value} {
    expr {round($value / 0.054) * 0.054}
}

# SOUTH ROW
set fr_even [find_macro fakeram_256x128 u_fine_lines.u_ram_even]
set fr_odd [find_macro fakeram_256x128 u_fine_lines.u_ram_odd]
set cd [find_macro fakeram7_256x32 u_coarse_rows.u_ram]
set pc_pairs {}
foreach path {up ul ur} {
    lappend pc_pairs [list [find_macro fakeram_256x128 u_sgm.u_pc_${path}_even] \
                          [find_macro fakeram_256x128 u_sgm.u_pc_${path}_odd]]
}
set fl_even [list [find_macro fakeram_256x64 u_filter.u_ram_even_lo] [find_macro fakeram_256x64 u_filter.u_ram_even_hi]]
set fl_odd [list [find_macro fakeram_256x64 u_filter.u_ram_odd_lo] [find_macro fakeram_256x64 u_filter.u_ram_odd_hi]]

# The fine cost area takes what the south row leaves after the macros, five
# channels and the output stage at the east edge.
set south_macros [expr {2 * [macro_width $fr_even] + [macro_width $cd] + 6 * [macro_width $fr_even] + 2 * [macro_width [lindex $fl_even 0]]}]
set fine_cost_width [snap [expr {$core_ux - $core_lx - $south_macros - 5 * $channel - $::env(OUTPUT_WIDTH)}]]
puts "macro_place: fine cost area [format %.2f $fine_cost_width] um wide"

set x [place_column $core_lx $core_ly MY [list $fr_even]]
set x [place_column [expr {$x + $channel}] $core_ly R0 [list $fr_odd]]
set x [place_column [expr {$x + $fine_cost_width}] $core_ly R0 [list $cd]]
foreach pair $pc_pairs {
    set x [place_column $x $core_ly MY [list [lindex $pair 0]]]
    set x [place_column [expr {$x + $channel}] $core_ly R0 [list [lindex $pair 1]]]
}
set x [place_column $x $core_ly MY $fl_even]
set x [place_column [expr {$x + $channel}] $core_ly R0 $fl_odd]

# NORTH ROW
set hr [list [find_macro fakeram_256x64 u_half_lines.u_ram_lo] [find_macro fakeram_256x64 u_half_lines.u_ram_hi]]
set cb_wide {}
set cb_narrow {}
foreach band {0 1 2 3} {
    lappend cb_wide [find_macro fakeram_256x128 u_coarse_box.u_band${band}_wide]
    lappend cb_narrow [find_macro fakeram7_256x32 u_coarse_box.u_band${band}_narrow]
}
set north_y [expr {$core_uy - [macro_height $fr_even]}]

set x [place_column $core_lx $north_y MY $hr]
set x [place_column [expr {$x + [snap $::env(CENSUS5_WIDTH)]}] $north_y MY [list [lindex $cb_wide 0]]]
set x [place_column [expr {$x + $channel}] $north_y R0 [list [lindex $cb_wide 1]]]
set x [place_column $x $north_y MY [lrange $cb_narrow 0 1]]
set x [place_column [expr {$x + $channel}] $north_y R0 [lrange $cb_narrow 2 3]]
set x [place_column $x $north_y MY [list [lindex $cb_wide 2]]]
set x [place_column [expr {$x + $channel}] $north_y R0 [list [lindex $cb_wide 3]]]
puts "macro_place: north row ends at [format %.2f $x] um"

# PLACEMENT CHECK
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
        error "macro_place: [$inst getName] was not placed"
    }
}
