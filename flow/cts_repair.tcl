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

# SRAM CLOCK PINS
# Each pin gets a buffer of its own beside it, driven from the tree net whose
# arrival best fits 40 ps ahead of the registers. The early edge spares hold
# buffers on the SRAM inputs (50 ps of hold). Taps further than 40 um away
# count 1 ps for each micron beyond. Flops beside most SRAMs sit behind clock
# gates, so the nearest ungated net can be far away.
estimate_parasitics -placement
set register_arrivals [lsort -real [lmap pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    get_property $pin arrival_max_rise
}]]
set target [expr {[lindex $register_arrivals [expr {[llength $register_arrivals] / 2}]] - 40.0}]
set buffer_delay 20.0
set dbu [$block getDefUnits]
set taps {}
foreach net $tree_nets {
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set pin_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    lassign [[$driver getInst] getLocation] x y
    lappend taps [list $net [tree_source $net] [get_property [get_pins $pin_name] arrival_max_rise] $x $y]
}

foreach entry $::sram_clocks {
    lassign $entry inst_name net_name
    set inst [$block findInst $inst_name]
    set source [$block findNet $net_name]
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best $source
    set best_cost -1
    foreach tap $taps {
        lassign $tap net tap_source arrival x y
        if {$tap_source ne $source} continue
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        set cost [expr {abs($arrival + $buffer_delay - $target) + max(0.0, $distance - 40.0)}]
        if {$best_cost >= 0 && $cost >= $best_cost} continue
        set best_cost $cost
        set best $net
    }
    $pin connect $best

    set box [$inst getBBox]
    set side [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? -2.0 : 2.0}]
    set location [list [expr {$pin_x / double($dbu) + $side}] [expr {$pin_y / double($dbu)}]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $inst_name/clk] -location $location \
        -buffer_name sram_clkbuf -net_name sram_clknet
    puts "cts_repair: $inst_name clock from [$best getName]"
}
estimate_parasitics -placement
foreach entry $::sram_clocks {
    set pin [get_pins [lindex $entry 0]/clk]
    puts [format "cts_repair: %-36s arrival %6.1f ps, aim %6.1f ps" [lindex $entry 0] [get_property $pin arrival_max_rise] $target]
}

# TIMING REPAIR
# Port budgets count from the mean clock arrival, which exists only once the
# tree is built, so the constraints are read again before repair.
set ::clock_tree_built 1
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
