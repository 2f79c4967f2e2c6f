set block [ord::get_db_block]

# CLOCK TREE NETS
# Every net of the tree is traced back through the tree buffers to the net
# that the SRAM clock pin was taken from.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc tree_source {net} {
    while 1 {
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return $net }
        set master [[$driver getInst] getMaster]
        if {![regexp {^(BUF|INV|HB)} [$master getName]]} { return $net }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

set tree_nets {}
foreach net [$block getNets] {
    if {[string match clknet* [$net getName]]} { lappend tree_nets $net }
}

# PROPAGATED CLOCKS
# Port budgets count from the mean clock arrival, which exists only once the
# tree is built, so the constraints are read again here. The SRAM taps are
# chosen from the same propagated arrivals that timing repair sees.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/flow.sdc

# SRAM CLOCK PINS
# Each pin gets a buffer of its own beside it, driven from the tree net whose
# arrival best fits 40 ps ahead of the registers. The early edge spares hold
# buffers on the SRAM inputs. Flops beside most SRAMs sit behind clock gates,
# so the nearest ungated net can be far away. Each pin's own delay from its
# tap is therefore measured after a first choice, and the tap is chosen again
# with that delay, for a few rounds.
set dbu [$block getDefUnits]

# The SRAM buffers and their wires load the tree nets that they tap, which
# delays every register below, so the aim is taken again in each round.
proc sram_clock_aim {} {
    set arrivals [lsort -real [lmap pin [get_pins -of_objects [all_registers -edge_triggered -clock clk] -filter "is_clock==1"] {
        get_property $pin arrival_max_rise
    }]]
    expr {[lindex $arrivals [expr {[llength $arrivals] / 2}]] - 40.0}
}

proc tap_arrival {net} {
    set driver [net_driver $net]
    get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise
}

set taps {}
foreach net $tree_nets {
    if {[net_driver $net] eq "NULL"} continue
    set points {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} { lappend points $x $y }
    }
    lappend taps [list $net [tree_source $net] $points]
}

# The distance to a tap is the distance to its nearest pin, because the wire
# of a trunk net runs past all of them.
proc tap_distance {points x y} {
    set best -1
    foreach {pin_x pin_y} $points {
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$best < 0 || $distance < $best} { set best $distance }
    }
    expr {$best / double([[ord::get_db_block] getDefUnits])}
}

set buffers {}
set delays {}
foreach entry $::sram_clocks {
    lassign $entry inst_name net_name
    set inst [$block findInst $inst_name]
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    $pin connect [$block findNet $net_name]
    set box [$inst getBBox]
    set side [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? -2.0 : 2.0}]
    set location [list [expr {$pin_x / double($dbu) + $side}] [expr {$pin_y / double($dbu)}]]
    set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins $inst_name/clk] -location $location \
        -buffer_name sram_clkbuf -net_name sram_clknet]
    dict set buffers $inst_name [$block findInst [get_full_name $buffer]]
    dict set delays $inst_name 40.0  ;# first guess from tap to pin
}

# Pins that face a channel without rows get their buffer at the nearest row,
# up to 60 um away, so the buffers are legalised before any delay is measured.
detailed_placement

foreach round {1 2 3 4 5 6} {
    estimate_parasitics -placement
    set target [sram_clock_aim]
    set tap_times [dict create]
    foreach tap $taps {
        dict set tap_times [[lindex $tap 0] getName] [tap_arrival [lindex $tap 0]]
    }
    set moved 0
    foreach entry $::sram_clocks {
        lassign $entry inst_name net_name
        set source [$block findNet $net_name]
        set buffer_input [[dict get $buffers $inst_name] findITerm A]
        set current [$buffer_input getNet]
        set arrival [get_property [get_pins $inst_name/clk] arrival_max_rise]
        if {$round > 1} {
            dict set delays $inst_name [expr {$arrival - [tap_arrival $current]}]
        }
        if {abs($arrival - $target) < 10.0 && $round > 1} continue

        # Taps beyond 60 um of the buffer count 0.5 ps a micron, for the wire
        # they add.
        lassign [[dict get $buffers $inst_name] getLocation] buffer_x buffer_y
        set best $current
        set best_cost -1
        foreach tap $taps {
            lassign $tap net tap_source points
            if {$tap_source ne $source} continue
            set distance [tap_distance $points $buffer_x $buffer_y]
            set guess [expr {[dict get $tap_times [$net getName]] + [dict get $delays $inst_name]}]
            set cost [expr {abs($guess - $target) + 0.5 * max(0.0, $distance - 60.0)}]
            if {$best_cost >= 0 && $cost >= $best_cost} continue
            set best_cost $cost
            set best $net
        }
        if {$best eq $current} continue
        $buffer_input disconnect
        $buffer_input connect $best
        incr moved
    }
    puts "cts_repair: round $round, $moved SRAM clock taps changed"
    if {$round > 1 && !$moved} break
}

estimate_parasitics -placement
set target [sram_clock_aim]
foreach entry $::sram_clocks {
    set inst_name [lindex $entry 0]
    set tap [[[dict get $buffers $inst_name] findITerm A] getNet]
    puts [format "cts_repair: %-36s arrival %6.1f ps, aim %6.1f ps, from %s" $inst_name \
        [get_property [get_pins $inst_name/clk] arrival_max_rise] $target [$tap getName]]
}

# SCAN ORDER
# The chains were stitched by location before the tree existed, and are
# ordered again now by clock leaf.
source $::env(PROJECT_ROOT)/flow/scan_reorder.tcl

# TIMING REPAIR
# The mean clock arrival moved with the SRAM clocks, so the port budgets are
# placed again.
read_sdc $::env(PROJECT_ROOT)/constraints/flow.sdc
estimate_parasitics -placement
report_clock_latency -digits 1
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
