# usage: STAGE=NAME FLOW_CONFIG=FILE [SPEF=FILE] with the layout tool, on RESULTS_DIR/NAME.odb

read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
source $::env(PROJECT_ROOT)/flow/cell_libs.tcl
foreach lib [cell_liberty SS] { read_liberty $lib }
foreach lib [glob $::env(KIT_DIR)/lib_slow/*.lib] { read_liberty $lib }
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/flow.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

# LIMIT
set handle [open $::env(FLOW_CONFIG) r]
regexp {\n\s*export\s+INSERTION_DELAY_MAX\s*=\s*(\S+)} [read $handle] -> limit
close $handle

# CLOCK PINS
# Latency is the late arrival of the rising edge at SS, derates included.
set sinks [concat [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] [get_pins */clk]]
set arrivals [dict create]
foreach pin $sinks {
    set clock [lindex [get_property [get_property $pin clocks] full_name] 0]
    if {$clock eq ""} continue
    dict lappend arrivals $clock [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
}

# LATENCY AND SKEW
set failures 0
dict for {clock entries} $arrivals {
    set entries [lsort -real -index 0 $entries]
    lassign [lindex $entries 0] early early_pin
    lassign [lindex $entries end] late late_pin
    set over [llength [lmap entry $entries { if {[lindex $entry 0] <= $limit} continue; set entry }]]
    puts [format "%-5s %6d pins  latency %6.1f to %6.1f ps  skew %6.1f ps  over %s ps: %d" \
        $clock [llength $entries] $early $late [expr {$late - $early}] $limit $over]
    puts "      earliest $early_pin"
    puts "      latest   $late_pin"
    incr failures $over
}
if {$failures} {
    puts "insertion check: $failures clock pins over $limit ps"
    exit 1
}
puts "insertion check: passed"
