set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set channel $::env(MACRO_CHANNEL)
set halo $::env(MACRO_HALO)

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
# pin edge on the west side and MY on the east side. A south column starts at
# the core bottom and a north one ends at the core top. Stacked macros stand
# two rows apart, because abutting ones put their M4 pin shapes closer than
# the M4 spacing.
proc place_column {x row orient insts} {
    set core [[ord::get_db_block] getCoreArea]
    set dbu [[ord::get_db_block] getDefUnits]
    set gap 0.54
    set height [expr {([llength $insts] - 1) * $gap}]
    foreach inst $insts { set height [expr {$height + [macro_height $inst]}] }
    set y [expr {$row eq "south" ? [$core yMin] / double($dbu) : [$core yMax] / double($dbu) - $height}]
    foreach inst $insts {
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
        $inst setPlacementStatus FIRM
        set y [expr {$y + [macro_height $inst] + $gap}]
    }
    set box [[lindex $insts 0] getBBox]
    return [expr {[$box xMax] / double($dbu)}]
}

proc snap {value} {
    expr {round($value / 0.054) * 0.054}
}

# SOUTH ROW
# The fine lines stay at the west end beside the pixel inputs, followed by
# the fine cost area, the three path-cost pairs and the filter stacks, which
# end at the east core edge. The coarse disparity rows (CD) and the output
# stage leave this row for the north one.
set fr_even [find_macro fakeram_256x128 u_fine_lines.u_ram_even]
set fr_odd [find_macro fakeram_256x128 u_fine_lines.u_ram_odd]
set pc_pairs {}
foreach path {up ul ur} {
    lappend pc_pairs [list [find_macro fakeram_256x128 u_sgm.u_pc_${path}_even] \
                          [find_macro fakeram_256x128 u_sgm.u_pc_${path}_odd]]
}
set fl_even [list [find_macro fakeram_256x64 u_filter.u_ram_even_lo] [find_macro fakeram_256x64 u_filter.u_ram_even_hi]]
set fl_odd [list [find_macro fakeram_256x64 u_filter.u_ram_odd_lo] [find_macro fakeram_256x64 u_filter.u_ram_odd_hi]]

set south_macros [expr {8 * [macro_width $fr_even] + 2 * [macro_width [lindex $fl_even 0]]}]
set fine_cost_width [expr {floor(($core_ux - $core_lx - $south_macros - 5 * $channel) / 0.054) * 0.054}]
puts "macro_place: fine cost area [format %.2f $fine_cost_width] um wide"

set x [place_column $core_lx south MY [list $fr_even]]
set x [place_column [expr {$x + $channel}] south R0 [list $fr_odd]]
set x [expr {$x + $fine_cost_width}]
foreach pair $pc_pairs {
    set x [place_column $x south MY [list [lindex $pair 0]]]
    set x [place_column [expr {$x + $channel}] south R0 [list [lindex $pair 1]]]
}
set x [place_column $x south MY $fl_even]
set x [place_column [expr {$x + $channel}] south R0 $fl_odd]
puts "macro_place: south row ends at [format %.2f $x] um"

# NORTH ROW
# As in the product up to the fourth wide coarse box, then CD with its pin
# edge east, towards the area that holds the coarse pass, the lanes, select,
# registers and APB bridge. The output stage takes the last OUTPUT_WIDTH of
# the row, beside its pins on the east edge.
set hr [list [find_macro fakeram_256x64 u_half_lines.u_ram_lo] [find_macro fakeram_256x64 u_half_lines.u_ram_hi]]
set cb_wide {}
set cb_narrow {}
foreach band {0 1 2 3} {
    lappend cb_wide [find_macro fakeram_256x128 u_coarse_box.u_band${band}_wide]
    lappend cb_narrow [find_macro fakeram7_256x32 u_coarse_box.u_band${band}_narrow]
}
set cd [find_macro fakeram7_256x32 u_coarse_rows.u_ram]

set x [place_column $core_lx north MY $hr]
set x [place_column [expr {$x + [snap $::env(CENSUS5_WIDTH)]}] north MY [list [lindex $cb_wide 0]]]
set x [place_column [expr {$x + $channel}] north R0 [list [lindex $cb_wide 1]]]
set x [place_column $x north MY [lrange $cb_narrow 0 1]]
set x [place_column [expr {$x + $channel}] north R0 [lrange $cb_narrow 2 3]]
set x [place_column $x north MY [list [lindex $cb_wide 2]]]
set x [place_column [expr {$x + $channel}] north R0 [list [lindex $cb_wide 3]]]
set x [place_column $x north MY [list $cd]]
set free_north [expr {$core_ux - $x - $halo - $::env(OUTPUT_WIDTH)}]
puts "macro_place: north row ends at [format %.2f $x] um, [format %.2f $free_north] um free before the output stage"

# PLACEMENT CHECK
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
        error "macro_place: [$inst getName] was not placed"
    }
}
