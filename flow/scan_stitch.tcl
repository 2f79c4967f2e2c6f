set block [ord::get_db_block]
set core_chains 15

# CLOCK OF EACH FLOP
# A flop clock net is traced back through clock gates and buffers to its port.
proc clock_port {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; break }
        }
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set next NULL
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} { set next [$input getNet]; break }
        }
        set net $next
    }
    return ""
}

set flops {clk {} pclk {}}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $port]} {
        error "scan_stitch: [$inst getName] is clocked from '$port'"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $port [list $inst $x $y]
}

# CHAIN ORDER
# Each chain takes a vertical stripe with an equal share of the flops. It runs
# south through the west half of its stripe and back north through the east
# half, so both ends lie near the scan pins on the north edge. Within a half
# it snakes through bands of 20 rows.
proc serpentine {members southward} {
    set band [expr {round(20 * 0.27 * [[ord::get_db_block] getDefUnits])}]
    set bands [dict create]
    foreach member $members {
        dict lappend bands [expr {[lindex $member 2] / $band}] $member
    }
    set order [lsort -integer [dict keys $bands]]
    if {$southward} { set order [lreverse $order] }
    set result {}
    set eastward 1
    foreach key $order {
        set row [lsort -integer -index 1 [dict get $bands $key]]
        if {!$eastward} { set row [lreverse $row] }
        lappend result {*}$row
        set eastward [expr {!$eastward}]
    }
    return $result
}

proc stripe_chain {members} {
    set members [lsort -integer -index 1 $members]
    set half [expr {[llength $members] / 2}]
    concat [serpentine [lrange $members 0 $half-1] 1] [serpentine [lrange $members $half end] 0]
}

set chains {}
set core_flops [lsort -integer -index 1 [dict get $flops clk]]
set count [llength $core_flops]
for {set index 0} {$index < $core_chains} {incr index} {
    set first [expr {$index * $count / $core_chains}]
    set last [expr {($index + 1) * $count / $core_chains - 1}]
    lappend chains [stripe_chain [lrange $core_flops $first $last]]
}
lappend chains [stripe_chain [dict get $flops pclk]]

# SYNCHRONISERS
# A synchroniser first stage may feed its second stage and nothing else, so
# the second stage follows it in the chain, wherever that stage was, and no
# chain ends on a first stage.
set ordered [lmap chain $chains { lmap member $chain {lindex $member 0} }]
foreach chain $ordered {
    foreach inst $chain {
        if {![regexp {\.stage1\M} [$inst getName]]} continue
        set second [$block findInst [regsub {\.stage1\M} [$inst getName] .stage2]]
        if {$second eq "NULL" || ![string match SDF* [[$second getMaster] getName]]} continue
        set ordered [lmap other $ordered {
            set at [lsearch -exact $other $second]
            expr {$at < 0 ? $other : [lreplace $other $at $at]}
        }]
        set ordered [lmap other $ordered {
            set at [lsearch -exact $other $inst]
            expr {$at < 0 ? $other : [linsert $other $at+1 $second]}
        }]
    }
}
set ordered [lmap insts $ordered {
    set last [llength $insts]
    while {$last > 1 && [regexp {\.stage1\M} [[lindex $insts $last-1] getName]]} {
        set insts [lreplace $insts $last-2 $last-1 [lindex $insts $last-1] [lindex $insts $last-2]]
        incr last -1
    }
    set insts
}]

# STITCHING
# SDFHx1 has only QN, so every stage inverts what it passes on.
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $ordered {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$index"]
        $scan_in connect $previous
    }
    foreach inst $chain {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [output_net $inst]
    }

    # The RTL ties each scan output low through a port buffer, which now takes
    # the chain end instead.
    set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set driver NULL
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    set driver_inst [$driver getInst]
    if {[string match BUF* [[$driver_inst getMaster] getName]]} {
        set input [$driver_inst findITerm A]
        $input disconnect
        $input connect $previous
    } else {
        set scan_out [$block findBTerm "scan_out\[$index\]"]
        $scan_out disconnect
        $scan_out connect $previous
    }

    set clock [expr {$index < $core_chains ? "clk" : "pclk"}]
    puts $report "chain $index $clock [llength $chain]"
    foreach inst $chain { puts $report "  [$inst getName]" }
    puts "scan_stitch: chain $index on $clock, [llength $chain] flops, ends on [[lindex $chain end] getName]"
    incr index
}
close $report

# TIE CLEAN-UP
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
    }
    if {$loads == 0} { odb::dbInst_destroy $inst }
}
