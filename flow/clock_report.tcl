set corner $::env(VIEW_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set macro_dir [dict get {SS lib_slow TT lib FF lib_fast} $corner]
if {![file isdirectory $::env(KIT_DIR)/$macro_dir]} { set macro_dir lib }

# LIBRARIES AND LAYOUT
source $::env(PROJECT_ROOT)/flow/cell_libs.tcl
foreach lib [cell_liberty $corner] {
    if {![string match *FAKE* $lib]} { read_liberty $lib }
}
foreach lib [glob $::env(KIT_DIR)/$macro_dir/*.lib] { read_liberty $lib }
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/$::env(SDC_DIR)/func.sdc
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    source $::env(PROJECT_ROOT)/flow/set_rc.tcl
    if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "global_route"} {
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
}

# CLOCK PATH OF EACH REGISTER
# A register counts as gated when its clock passes a clock gate.
proc clock_path {pin} {
    set gated 0
    set net [[sta::sta_to_db_pin $pin] getNet]
    set depth 0
    while {$net ne "NULL" && $depth < 40} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { set gated 1 }
        set input [$inst findITerm A]
        if {$input eq "NULL"} { set input [$inst findITerm CLK] }
        if {$input eq "NULL"} break
        set net [$input getNet]
        incr depth
    }
    return [list $gated $depth]
}

proc unit_of {name} {
    if {[regexp {^(u_[a-z0-9_]+)\.} $name -> unit]} { return $unit }
    return top
}

# ARRIVALS
set groups [dict create]
set all {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock clk] -filter "is_clock==1"] {
    set arrival [get_property $pin arrival_max_rise]
    set name [get_full_name $pin]
    lassign [clock_path $pin] gated depth
    lappend all [list $arrival $name $gated $depth]
    dict lappend groups "[unit_of $name] [expr {$gated ? {gated} : {free}}]" $arrival
    dict lappend groups "all [expr {$gated ? {gated} : {free}}]" $arrival
    dict lappend groups "levels $depth" $arrival
}

proc summary {values} {
    set sorted [lsort -real $values]
    set sum 0.0
    foreach value $sorted { set sum [expr {$sum + $value}] }
    format "%6d  mean %6.1f  least %6.1f  most %6.1f" [llength $sorted] [expr {$sum / [llength $sorted]}] \
        [lindex $sorted 0] [lindex $sorted end]
}

puts "clock_report: $corner, registers on clk"
foreach key [lsort [dict keys $groups]] {
    puts [format "clock_report: %-28s %s" $key [summary [dict get $groups $key]]]
}

# LATEST SINKS
puts "clock_report: latest 20 registers"
foreach entry [lrange [lsort -real -decreasing -index 0 $all] 0 19] {
    lassign $entry arrival name gated depth
    lassign [[[sta::sta_to_db_pin [get_pins $name]] getInst] getLocation] x y
    puts [format "clock_report: %6.1f ps  %-60s gated %d  levels %2d  at %.1f %.1f" $arrival $name $gated $depth \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# MACRO CLOCK PINS
foreach pin [get_pins -hierarchical */clk] {
    if {![string match *u_ram/clk [get_full_name $pin]]} continue
    puts [format "clock_report: SRAM %-44s %6.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}

report_clock_skew -digits 1
