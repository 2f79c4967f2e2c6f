# Clock buffers on the way to the clock pins whose insertion delay at SS is
# over the limit less a margin take the SLVT flavour of the same cell and
# size. A swap keeps the footprint and every wire, so the layout needs only
# its final report and GDS again. In each round only the LVT or RVT buffer
# nearest the root on each late pin's path is swapped, so that a shared
# branch is swapped once and the tree is changed no lower than it must be.
# The insertion delay is read as scripts/check_insertion.tcl reads it, on
# the flow's extraction of the same wires (CLOCK_SPEF); timing before and
# after is reported on the parasitics that sign-off extracts (SPEF).
source $::env(PROJECT_ROOT)/flow/cell_libs.tcl

# LIBRARIES, LAYOUT AND PARASITICS
foreach lib [cell_liberty SS] {
    if {![string match *FAKE* $lib]} { read_liberty $lib }
}
foreach lib [glob $::env(KIT_DIR)/lib_slow/*.lib] { read_liberty $lib }
read_db $::env(RESULTS_DIR)/6_1_fill.odb
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/$::env(SDC_DIR)/func.sdc

set handle [open $::env(PROJECT_ROOT)/$::env(FLOW_CONFIG) r]
if {![regexp {\n\s*export\s+INSERTION_DELAY_MAX\s*=\s*(\S+)} [read $handle] -> limit]} {
    error "eco_clock_vt: no INSERTION_DELAY_MAX in $::env(FLOW_CONFIG)"
}
close $handle
set target [expr {$limit - $::env(ECO_MARGIN)}]

# CLOCK PINS OF clk
# Latency is the late arrival of the rising edge at SS, derates included.
# The constraints are in ps.
set sinks {}
foreach pin [concat [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] [get_pins */clk]] {
    if {[lindex [get_property [get_property $pin clocks] full_name] 0] eq "clk"} { lappend sinks $pin }
}
proc late_pins {sinks target} {
    set late {}
    set worst 0
    foreach pin $sinks {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival > $worst} { set worst $arrival }
        if {$arrival > $target} { lappend late $pin }
    }
    return [list $late $worst]
}
proc report_timing_state {label} {
    puts [format "eco_clock_vt: %s: worst setup %.2f ps, worst hold %.2f ps at SS" $label \
        [sta::worst_slack -max] [sta::worst_slack -min]]
}

read_spef $::env(SPEF)
report_timing_state "before, sign-off's parasitics"
read_spef $::env(CLOCK_SPEF)
set block [ord::get_db_block]
set db [ord::get_db]

# SWAPS
# The path from a pin back to the port runs through each buffer's A pin and
# each clock gate's CLK pin; clock gates keep their flavour.
set swapped 0
for {set round 1} {$round <= 10} {incr round} {
    lassign [late_pins $sinks $target] late worst
    puts [format "eco_clock_vt: round %d, %d clk pins over %.1f ps, latest %.1f ps" $round [llength $late] $target $worst]
    if {[llength $late] == 0} break
    set chosen [dict create]
    foreach pin $late {
        set iterm [$block findITerm [get_full_name $pin]]
        set nearest ""
        while {1} {
            set driver ""
            foreach term [[$iterm getNet] getITerms] {
                if {[$term isOutputSignal]} { set driver [$term getInst] }
            }
            if {$driver eq ""} break
            set master [[$driver getMaster] getName]
            if {[regexp {^ICG} $master]} {
                set iterm [$driver findITerm CLK]
                continue
            }
            if {![regexp {^BUF} $master]} {
                error "eco_clock_vt: [$driver getName] ($master) on the clock path of [get_full_name $pin] is neither a buffer nor a clock gate"
            }
            if {[regexp {_ASAP7_75t_(L|R)$} $master]} { set nearest $driver }
            set iterm [$driver findITerm A]
        }
        if {$nearest ne ""} { dict set chosen [$nearest getName] $nearest }
    }
    if {[dict size $chosen] == 0} {
        error "eco_clock_vt: no LVT or RVT buffer left on the paths of [llength $late] late pins"
    }
    foreach name [lsort [dict keys $chosen]] {
        set inst [dict get $chosen $name]
        set master [[$inst getMaster] getName]
        regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem
        $inst swapMaster [$db findMaster ${stem}SL]
        puts "eco_clock_vt: $name $master -> ${stem}SL"
        incr swapped
    }
}
lassign [late_pins $sinks $target] late worst
if {[llength $late] != 0} { error "eco_clock_vt: [llength $late] clk pins still over $target ps after ten rounds" }
puts [format "eco_clock_vt: %d buffers swapped; latest clk pin %.1f ps on the flow's extraction" $swapped $worst]

read_spef $::env(SPEF)
lassign [late_pins $sinks $target] late worst
puts [format "eco_clock_vt: latest clk pin %.1f ps on sign-off's parasitics" $worst]
report_timing_state "after, sign-off's parasitics"
write_db $::env(OUT_DB)
