# EXTRA M6 STRAPS IN THE EAST OF THE CENTRE BAND
# A strap of a rail halfway between the core M6 pairs, from EAST_M6_X0 to
# the core's east edge, wherever its centre lies in that rail's range
# (EAST_M6_VDD_Y and EAST_M6_VSS_Y: low and high y in um; empty for none),
# with the grid's own vias to the M5 and M7 straps of its rail that it
# crosses. It runs after placement and the clock tree, just before global
# route, so those keep what the floorplan's grid gave them. M6 lies above
# every cell pin, so no cell needs to move.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set x0 [expr {round($::env(EAST_M6_X0) * $dbu)}]
set x1 [$core xMax]
set shift [expr {round($::env(CORE_M6_PITCH) * $dbu / 2.0)}]

proc shapes {net layer} {
    set found {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer} { lappend found $wire }
        }
    }
    return $found
}
proc via_between {net lower} {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} continue
            set via [$wire getBlockVia]
            if {$via ne "NULL" && [string match "via${lower}_[expr {$lower + 1}]_*" [$via getName]]} { return $via }
        }
    }
    error "pdn_east_m6: no via${lower}_[expr {$lower + 1}] on [$net getName]"
}

set report {}
foreach name {VDD VSS} {
    set range $::env(EAST_M6_${name}_Y)
    if {[llength $range] == 0} continue
    if {[llength $range] != 2} { error "pdn_east_m6: EAST_M6_${name}_Y is not a low and a high y: $range" }
    lassign $range low high
    set y0 [expr {round($low * $dbu)}]
    set y1 [expr {round($high * $dbu)}]
    set added 0
    set net [$block findNet $name]
    set swire [lindex [$net getSWires] 0]
    set m6 [[[ord::get_db] getTech] findLayer M6]
    set via56 [via_between $net 5]
    set via67 [via_between $net 6]
    set m5 [shapes $net M5]
    set m7 [shapes $net M7]
    foreach strap [shapes $net M6] {
        set yc [expr {([$strap yMin] + [$strap yMax]) / 2 + $shift}]
        if {$yc < $y0 || $yc > $y1} continue
        set half [expr {([$strap yMax] - [$strap yMin]) / 2}]
        odb::dbSBox_create $swire $m6 $x0 [expr {$yc - $half}] $x1 [expr {$yc + $half}] STRIPE
        incr added
        foreach {shapes_list via} [list $m5 $via56 $m7 $via67] {
            foreach wire $shapes_list {
                set xc [expr {([$wire xMin] + [$wire xMax]) / 2}]
                if {$xc - 400 < $x0 || $xc + 400 > $x1} continue
                if {[$wire yMin] > $yc - $half || [$wire yMax] < $yc + $half} continue
                odb::dbSBox_create $swire $via $xc $yc STRIPE
            }
        }
    }
    if {$added == 0} { error "pdn_east_m6: no $name strap has its centre from $low to $high um" }
    lappend report "$added on $name (y $low to $high um)"
}
puts "pdn_east_m6: M6 straps added from x [format %.2f [expr {$x0 / double($dbu)}]] um: [join $report {, }]"
