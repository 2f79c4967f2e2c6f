set corner $::env(CLOCK_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES AND DATABASE
# One corner a session, because with several loaded the arrivals mix them.
set sram_dir $::env(KIT_DIR)/[dict get {SS lib_slow TT lib FF lib_fast} $corner]
source $::env(PROJECT_ROOT)/flow/cell_libs.tcl
foreach lib [cell_liberty $corner] { read_liberty $lib }
foreach lib [glob $sram_dir/*.lib] { read_liberty $lib }
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_sdc $::env(PROJECT_ROOT)/$::env(SDC_DIR)/func.sdc

# PORT REGISTERS
# Insertion delay is taken midway between the early and late arrival of the
# rising edge at the clock pin, derates included, as the budgets' mean is.
# The budget column is that mean over all registers of the clock, and the
# farthest column the largest distance of a port register from it.
proc insertion {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

proc port_registers {inputs outputs} {
    set cells {}
    if {[llength $inputs]} { lappend cells {*}[get_fanout -from $inputs -endpoints_only -only_cells] }
    if {[llength $outputs]} { lappend cells {*}[get_fanin -to $outputs -startpoints_only -only_cells] }
    set registers {}
    foreach cell $cells {
        set name [get_full_name $cell]
        if {$name eq "" || [dict exists $registers $name] || [get_property $cell is_macro]} continue
        set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock==1"]
        if {[llength $clock_pin] == 1} { dict set registers $name $clock_pin }
    }
    return $registers
}

set report [open $::env(REPORTS_DIR)/port_clocks_$corner.txt w]
set header [format "%-8s %-6s %9s %9s %9s %9s %9s %9s" interface clock registers mean least most budget farthest]
puts $report "Clock insertion delay at the port registers, $corner, ps"
puts $report $header
puts "port_clocks: $corner"
puts "port_clocks: $header"
foreach {interface clock patterns} {
    pixel  clk  {fr_* hr_*}
    output clk  {out_*}
    apb    pclk {apb_*}
} {
    set inputs [get_ports -quiet -filter "direction == input" $patterns]
    set outputs [get_ports -quiet -filter "direction == output" $patterns]
    set times [lmap {name pin} [port_registers $inputs $outputs] { insertion $pin }]
    set mean [mean_clock_arrival $clock]
    set least [tcl::mathfunc::min {*}$times]
    set most [tcl::mathfunc::max {*}$times]
    set line [format "%-8s %-6s %9d %9.1f %9.1f %9.1f %9.1f %9.1f" $interface $clock [llength $times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $least $most $mean \
        [expr {max($most - $mean, $mean - $least)}]]
    puts $report $line
    puts "port_clocks: $line"
}

# BUDGET REFERENCES
# The helper picks its reference pin at each corner afresh, while the
# hand-off SDC keeps one pin for all corners. Both are shown against the mean.
set references {}
foreach clock {clk pclk} {
    lassign [at_mean_arrival $clock] - - - pin
    dict set references [list $clock "helper at $corner"] $pin
}
set handle [open $::env(REFERENCE_SDC) r]
foreach {- clock name} [regexp -all -inline -- {-clock (\w+) -reference_pin \[get_pins \{([^\}]+)\}\]} [read $handle]] {
    dict set references [list $clock "hand-off SDC"] [get_pins $name]
}
close $handle
dict for {key pin} $references {
    lassign $key clock source
    set mean [mean_clock_arrival $clock]
    set line [format "%-5s %-12s %7.1f ps against a mean of %7.1f ps (%+.1f), %s" $clock $source \
        [insertion $pin] $mean [expr {[insertion $pin] - $mean}] [get_full_name $pin]]
    puts $report $line
    puts "port_clocks: $line"
}
close $report
