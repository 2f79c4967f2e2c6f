set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SCAN PATHS
# Placement repair put buffers and inverter pairs on some QN nets, so an SI
# pin is traced back through them to the flop or port that drives it.
proc scan_source {net} {
    set inverted 0
    while 1 {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; break }
        }
        if {$driver eq "NULL"} { return [list NULL $net $inverted] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|HB|INV|CKINV)} $master]} { return [list $inst $net $inverted] }
        if {[string match *INV* $master]} { set inverted [expr {!$inverted}] }
        set net [[$inst findITerm A] getNet]
    }
}

# CHAINS AS STITCHED
# The chains are read back from the netlist, from scan_out to scan_in,
# because a rerun of this stage finds the chain file already reordered. Each
# flop keeps the net that its stitched successor read, so the buffers of
# placement repair stay in use and no functional net gains an SI load.
set chains {}
set scan_nets {}
set inst_count [llength [$block getInsts]]
for {set index 0} {[$block findBTerm "scan_out\[$index\]"] ne "NULL"} {incr index} {
    set members {}
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    while 1 {
        lassign [scan_source $net] inst net inverted
        if {$inverted} { error "scan_reorder: chain $index inverts between flops at [$net getName]" }
        if {$inst eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} break
        if {[llength $members] > $inst_count} { error "scan_reorder: chain $index does not reach scan_in\[$index\]" }
        if {[llength $members]} { dict set scan_nets $inst $successor_net }
        lappend members $inst
        set successor_net [[$inst findITerm SI] getNet]
        set net $successor_net
    }
    if {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] "scan_in\[$index\]"] < 0} {
        error "scan_reorder: chain $index does not reach scan_in\[$index\]"
    }
    lappend chains [lreverse $members]
}

# CLOCK TREE ANCESTRY
proc clock_ancestry {net} {
    set nets [list [$net getName]]
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; break }
        }
        if {$driver eq "NULL"} break
        set input NULL
        foreach pin {CLK A} {
            set input [[$driver getInst] findITerm $pin]
            if {$input ne "NULL"} break
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set net [$input getNet]
        lappend nets [$net getName]
    }
    return $nets
}

# Levels up to the nearest shared tree net, counted from the deeper side
proc tree_levels {first second} {
    set level 0
    foreach net $first {
        set other [lsearch -exact $second $net]
        if {$other >= 0} { return [expr {max($level, $other)}] }
        incr level
    }
    return 32
}

proc flop_xy {inst} {
    lassign [$inst getLocation] x y
    list $x $y
}

proc scan_wire {insts} {
    set total 0
    set previous ""
    foreach inst $insts {
        lassign [flop_xy $inst] x y
        if {$previous ne ""} {
            lassign $previous previous_x previous_y
            incr total [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
        }
        set previous [list $x $y]
    }
    expr {$total / double([[ord::get_db_block] getDefUnits])}
}

proc leaf_changes {insts} {
    set changes 0
    set previous ""
    foreach inst $insts {
        set leaf [[$inst findITerm CLK] getNet]
        if {$previous ne "" && $leaf ne $previous} { incr changes }
        set previous $leaf
    }
    return $changes
}

# GROUP SEQUENCE
# The first and last groups stay in place. A group is walked forward (way 0)
# or backward (way 1).
proc link_cost {costs from from_way to to_way} {
    dict get $costs "$from $from_way $to $to_way"
}

proc improve_sequence {costs order ways} {
    set last [expr {[llength $order] - 1}]
    for {set pass 0} {$pass < 50} {incr pass} {
        set improved 0

        # Reverse the run from i to j, which also turns each group round.
        for {set i 1} {$i < $last} {incr i} {
            for {set j $i} {$j < $last} {incr j} {
                set before [lindex $order $i-1]
                set before_way [lindex $ways $i-1]
                set after [lindex $order $j+1]
                set after_way [lindex $ways $j+1]
                set first [lindex $order $i]
                set first_way [lindex $ways $i]
                set second [lindex $order $j]
                set second_way [lindex $ways $j]
                set old [expr {[link_cost $costs $before $before_way $first $first_way] + [link_cost $costs $second $second_way $after $after_way]}]
                set new [expr {[link_cost $costs $before $before_way $second [expr {!$second_way}]] + [link_cost $costs $first [expr {!$first_way}] $after $after_way]}]
                if {$new < $old - 1e-6} {
                    set order [concat [lrange $order 0 $i-1] [lreverse [lrange $order $i $j]] [lrange $order $j+1 end]]
                    set turned [lmap way [lreverse [lrange $ways $i $j]] { expr {!$way} }]
                    set ways [concat [lrange $ways 0 $i-1] $turned [lrange $ways $j+1 end]]
                    set improved 1
                }
            }
        }

        # Move one group elsewhere, either way round.
        for {set i 1} {$i < $last} {incr i} {
            set group [lindex $order $i]
            set way [lindex $ways $i]
            set rest_order [lreplace $order $i $i]
            set rest_ways [lreplace $ways $i $i]
            set removed [expr {[link_cost $costs [lindex $order $i-1] [lindex $ways $i-1] $group $way]
                + [link_cost $costs $group $way [lindex $order $i+1] [lindex $ways $i+1]]
                - [link_cost $costs [lindex $order $i-1] [lindex $ways $i-1] [lindex $order $i+1] [lindex $ways $i+1]]}]
            set best_gain 1e-6
            set best ""
            for {set k 1} {$k < [llength $rest_order]} {incr k} {
                set before [lindex $rest_order $k-1]
                set before_way [lindex $rest_ways $k-1]
                set after [lindex $rest_order $k]
                set after_way [lindex $rest_ways $k]
                foreach new_way {0 1} {
                    set added [expr {[link_cost $costs $before $before_way $group $new_way]
                        + [link_cost $costs $group $new_way $after $after_way]
                        - [link_cost $costs $before $before_way $after $after_way]}]
                    set gain [expr {$removed - $added}]
                    if {$gain > $best_gain} {
                        set best_gain $gain
                        set best [list $k $new_way]
                    }
                }
            }
            if {$best eq ""} continue
            lassign $best k new_way
            set order [linsert $rest_order $k $group]
            set ways [linsert $rest_ways $k $new_way]
            set improved 1
        }
        if {!$improved} break
    }
    list $order $ways
}

# CHAIN ORDER
# A chain keeps its flops and both ends, so its port connections stay as
# stitched. Its flops are grouped by clock leaf net and each group is walked
# in stitched order. A link between groups costs its length in microns plus
# level_cost for each tree level between the two leaf nets, so that a change
# of leaf net falls between leaf nets of one tree buffer or clock gate where
# the wire allows. At 8 um a level the SI wire stays shorter than stitched.
set level_cost 8.0
set orders {}
set clocks {}
set changes_before 0
set changes_after 0
set wire_before 0.0
set wire_after 0.0
foreach members $chains {
    set index [llength $orders]
    set count [llength $members]
    # A synchroniser pair moves as one.
    set units {}
    for {set i 0} {$i < $count} {incr i} {
        set inst [lindex $members $i]
        set next [lindex $members $i+1]
        if {$next ne "" && [regexp {\.stage1\M} [$inst getName]]
            && [$next getName] eq [regsub {\.stage1\M} [$inst getName] .stage2]} {
            lappend units [list $inst $next]
            incr i
        } else {
            lappend units [list $inst]
        }
    }

    # The chain starts and ends near the north edge, in the west and east
    # halves of the stripe. Where both ends hang on one leaf net, the flops of
    # the east half form a group of their own.
    set head_leaf [[[lindex $units 0 0] findITerm CLK] getNet]
    set tail_leaf [[[lindex $units end end] findITerm CLK] getNet]
    set groups {}
    set leaves {}
    set position 0
    foreach unit $units {
        set leaf [[[lindex $unit 0] findITerm CLK] getNet]
        set key $leaf
        if {$leaf eq $tail_leaf && $leaf eq $head_leaf && $position >= $count / 2} {
            set key "$leaf tail"
        }
        dict lappend groups $key [list $unit $position]
        dict set leaves $key $leaf
        incr position [llength $unit]
    }
    set head $head_leaf
    set tail [expr {$head_leaf eq $tail_leaf ? "$tail_leaf tail" : $tail_leaf}]

    set ancestry {}
    set ends {}
    set middle {}
    dict for {key entries} $groups {
        dict set ancestry $key [clock_ancestry [dict get $leaves $key]]
        set entry [flop_xy [lindex $entries 0 0 0]]
        set exit [flop_xy [lindex $entries end 0 end]]
        set reverse_entry [flop_xy [lindex $entries end 0 0]]
        set reverse_exit [flop_xy [lindex $entries 0 0 end]]
        dict set ends $key [list [list $entry $exit] [list $reverse_entry $reverse_exit]]
        if {$key eq $head || $key eq $tail} continue
        set positions [lmap entry $entries { lindex $entry 1 }]
        lappend middle [list $key [lindex $positions [expr {[llength $positions] / 2}]]]
    }

    set costs {}
    dict for {from from_ends} $ends {
        dict for {to to_ends} $ends {
            if {$from eq $to} continue
            set levels [tree_levels [dict get $ancestry $from] [dict get $ancestry $to]]
            foreach from_way {0 1} {
                lassign [lindex $from_ends $from_way 1] x y
                foreach to_way {0 1} {
                    lassign [lindex $to_ends $to_way 0] to_x to_y
                    dict set costs "$from $from_way $to $to_way" \
                        [expr {(abs($x - $to_x) + abs($y - $to_y)) / double($dbu) + $level_cost * $levels}]
                }
            }
        }
    }

    # The groups start in the order of the stitched serpentine.
    set order [concat [list $head] [lmap entry [lsort -integer -index 1 $middle] { lindex $entry 0 }] [list $tail]]
    set ways [lrepeat [llength $order] 0]
    lassign [improve_sequence $costs $order $ways] order ways

    set insts {}
    foreach key $order way $ways {
        set entries [dict get $groups $key]
        if {$way} { set entries [lreverse $entries] }
        foreach entry $entries { lappend insts {*}[lindex $entry 0] }
    }
    if {[llength $insts] != $count || [lindex $insts 0] ne [lindex $members 0]
        || [lindex $insts end] ne [lindex $members end]} {
        error "scan_reorder: chain $index lost its ends or flops in reordering"
    }
    lappend orders $insts
    set root [$block findNet [lindex [dict get $ancestry $head] end]]
    lappend clocks [[lindex [$root getBTerms] 0] getName]

    set changes [list [leaf_changes $members] [leaf_changes $insts]]
    set wire [list [scan_wire $members] [scan_wire $insts]]
    incr changes_before [lindex $changes 0]
    incr changes_after [lindex $changes 1]
    set wire_before [expr {$wire_before + [lindex $wire 0]}]
    set wire_after [expr {$wire_after + [lindex $wire 1]}]
    puts [format "scan_reorder: chain %d on %s, leaf changes %d -> %d, SI wire %.0f -> %.0f um" \
        $index [lindex $clocks end] {*}$changes {*}$wire]
}
puts [format "scan_reorder: all chains, leaf changes %d -> %d, SI wire %.0f -> %.0f um" \
    $changes_before $changes_after $wire_before $wire_after]

# RESTITCHING
# Placement repair buffered only the stitched links, so a new link whose
# driver lies far from the SI pin gets a buffer half way to keep its slew
# within the limit.
set max_link 50.0
set moved 0
set buffered 0
foreach insts $orders {
    for {set i 1} {$i < [llength $insts]} {incr i} {
        set flop [lindex $insts $i]
        set si [$flop findITerm SI]
        set net [dict get $scan_nets [lindex $insts $i-1]]
        if {[$si getNet] eq $net} continue
        $si disconnect
        $si connect $net
        incr moved

        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lassign [$iterm getAvgXY] found driver_x driver_y }
        }
        lassign [$si getAvgXY] found x y
        if {abs($x - $driver_x) + abs($y - $driver_y) < $max_link * $dbu} continue
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins "[$flop getName]/SI"] \
            -location [list [expr {($x + $driver_x) / 2.0 / $dbu}] [expr {($y + $driver_y) / 2.0 / $dbu}]] \
            -buffer_name scan_buffer -net_name scan_net
        incr buffered
    }
}
puts "scan_reorder: $moved SI pins moved, $buffered long links buffered"

# CHAIN LIST
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set index 0
foreach insts $orders clock $clocks {
    puts $report "chain $index $clock [llength $insts]"
    foreach inst $insts { puts $report "  [$inst getName]" }
    incr index
}
close $report
