set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set report_file [file join $::env(REPORTS_DIR) floorplan_check.rpt]
set report [open $report_file w]

proc um {value} {
    expr {$value / double([[ord::get_db_block] getDefUnits])}
}

# UTILISATION
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![string match TAPCELL* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts $report [format "core area          %10.1f um2" $core_area]
puts $report [format "macro area         %10.1f um2" $macro_area]
puts $report [format "cell area          %10.1f um2" $cell_area]
puts $report [format "utilisation        %10.1f %%  (cells and macros over the core)" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "free-area density  %10.1f %%  (cells over the core less macros)" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]

# MACRO ROWS
set mid_y [expr {([$core yMin] + [$core yMax]) / 2}]
set rows {south {} north {}}
foreach inst $macros {
    set box [$inst getBBox]
    dict lappend rows [expr {[$box yMin] < $mid_y ? "south" : "north"}] $box
}

# STRAP TRACK SHARE
# A track counts as taken when a signal wire of minimum width on it would
# come closer to a strap than the spacing that the strap width asks for.
proc track_positions {layer_name} {
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set core [$block getCoreArea]
    if {[$layer getDirection] eq "VERTICAL"} {
        set positions [$grid getGridX]
        set low [$core xMin]; set high [$core xMax]
    } else {
        set positions [$grid getGridY]
        set low [$core yMin]; set high [$core yMax]
    }
    lmap position $positions { if {$position < $low || $position > $high} continue; set position }
}

proc strap_spans {layer_name} {
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set spans {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
                if {$vertical} {
                    lappend spans [list [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax]]
                } else {
                    lappend spans [list [$wire yMin] [$wire yMax] [$wire xMin] [$wire xMax]]
                }
            }
        }
    }
    return $spans
}

proc taken_tracks {layer_name tracks spans along_low along_high} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set dbu [[ord::get_db_block] getDefUnits]
    set half_signal [expr {[$layer getWidth] / 2}]
    set taken 0
    foreach track $tracks {
        foreach span $spans {
            lassign $span low high from to
            if {$to <= $along_low || $from >= $along_high} continue
            set keep_out [expr {[$layer getSpacing [expr {$high - $low}] [expr {$to - $from}]] + $half_signal}]
            if {$track > $low - $keep_out && $track < $high + $keep_out} {
                incr taken
                break
            }
        }
    }
    return $taken
}

puts $report ""
puts $report [format "%-6s %-10s %8s %8s %8s %8s" layer region tracks straps share left]
foreach layer_name {M6 M7} {
    set tracks [track_positions $layer_name]
    set spans [strap_spans $layer_name]
    set vertical [expr {[[$tech findLayer $layer_name] getDirection] eq "VERTICAL"}]
    set regions [list core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
    dict for {row boxes} $rows {
        if {![llength $boxes]} continue
        set lx [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
        set ux [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
        set ly [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
        set uy [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
        lappend regions $row [list $lx $ly $ux $uy]
    }
    foreach {region box} $regions {
        lassign $box lx ly ux uy
        if {$vertical} {
            set region_tracks [lmap track $tracks { if {$track < $lx || $track > $ux} continue; set track }]
            set taken [taken_tracks $layer_name $region_tracks $spans $ly $uy]
        } else {
            set region_tracks [lmap track $tracks { if {$track < $ly || $track > $uy} continue; set track }]
            set taken [taken_tracks $layer_name $region_tracks $spans $lx $ux]
        }
        set total [llength $region_tracks]
        puts $report [format "%-6s %-10s %8d %8d %7.1f%% %8d" $layer_name $region $total $taken [expr {100.0 * $taken / max($total, 1)}] [expr {$total - $taken}]]
        dict set left $layer_name $region [expr {$total - $taken}]
    }
}

# SIGNAL TRACK DEMAND
# Once cells are placed, a net whose pins all lie in one macro row and on
# both sides of a macro column has to cross that macro on M6. A net whose pins
# straddle the middle of a row and lie over macros alone has to cross it on M7.
set placed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
        set placed 1
        break
    }
}
if {!$placed} {
    puts $report "\nsignal demand: cells are not placed yet"
} else {
    puts $report ""
    puts $report [format "%-6s %-10s %8s %8s" layer region needed left]
    dict for {row boxes} $rows {
        if {![llength $boxes]} continue
        set ly [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
        set uy [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
        set cuts [lsort -integer -unique [lmap box $boxes {expr {([$box xMin] + [$box xMax]) / 2}}]]
        set crossing [dict create]
        set vertical 0
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND CLOCK}} continue
            set points {}
            foreach iterm [$net getITerms] {
                lassign [$iterm getAvgXY] found x y
                if {$found} { lappend points [list $x $y] }
            }
            foreach bterm [$net getBTerms] {
                foreach pin [$bterm getBPins] {
                    set pin_box [$pin getBBox]
                    lappend points [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
                }
            }
            if {[llength $points] < 2} continue
            set xs [lmap point $points {lindex $point 0}]
            set ys [lmap point $points {lindex $point 1}]
            set net_lx [tcl::mathfunc::min {*}$xs]; set net_ux [tcl::mathfunc::max {*}$xs]
            set net_ly [tcl::mathfunc::min {*}$ys]; set net_uy [tcl::mathfunc::max {*}$ys]
            if {$net_ly >= $ly && $net_uy <= $uy} {
                foreach cut $cuts {
                    if {$net_lx < $cut && $net_ux > $cut} { dict incr crossing $cut }
                }
            }
            set row_mid [expr {($ly + $uy) / 2}]
            if {$net_ly < $row_mid && $net_uy > $row_mid} {
                foreach box $boxes {
                    if {$net_lx >= [$box xMin] && $net_ux <= [$box xMax]} { incr vertical; break }
                }
            }
        }
        set needed [expr {[dict size $crossing] ? [tcl::mathfunc::max {*}[dict values $crossing]] : 0}]
        puts $report [format "%-6s %-10s %8d %8d" M6 $row $needed [dict get $left M6 $row]]
        puts $report [format "%-6s %-10s %8d %8d" M7 $row $vertical [dict get $left M7 $row]]
    }
}
close $report

set handle [open $report_file r]
puts [read $handle]
close $handle
