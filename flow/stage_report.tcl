# TIMING, LEAKAGE AND SLVT SHARE OF A STAGE
# One session at SS in func, as sign-off times setup, on a saved database of
# the flow (STAGE) with the parasitics that the flow itself used there:
# PARASITICS=placement estimates them from placement, global_route reads the
# stage's guides and estimates them from the global route, and a SPEF file
# reads an extraction. Written for judging a layout before detailed routing
# (the 1.6 GHz grade's closure record), so it reports:
#   worst setup slack, total negative slack, endpoints by slack bin;
#   the failing endpoints by path class with the worst of each class;
#   the worst paths, one an endpoint;
#   standard-cell leakage at SS (the timer's default activity) and the
#   share of SLVT cells among the standard cells, by class.
# usage: STAGE, PARASITICS (placement, global_route or a SPEF path), OUT,
# CELL_VTS, SDC_DIR
source $::env(PROJECT_ROOT)/flow/cell_libs.tcl
source $::env(PROJECT_ROOT)/flow/cell_classes.tcl
source $::env(PROJECT_ROOT)/flow/path_classes.tcl
set stage $::env(STAGE)
foreach lib [cell_liberty SS] {
    if {![string match *FAKE* $lib]} { read_liberty $lib }
}
foreach lib [glob $::env(KIT_DIR)/lib_slow/*.lib] { read_liberty $lib }
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built [string match {[4567]_*} $stage]
read_sdc $::env(PROJECT_ROOT)/$::env(SDC_DIR)/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set parasitics $::env(PARASITICS)
if {$parasitics eq "placement"} {
    estimate_parasitics -placement
} elseif {$parasitics eq "global_route"} {
    set guides $::env(RESULTS_DIR)/route.guide
    if {![file exists $guides]} { error "stage_report: no guides $guides for the global-route estimate" }
    read_guides $guides
    estimate_parasitics -global_routing
} else {
    read_spef $parasitics
}
set out [open $::env(OUT) w]
proc say {text} { puts $::out $text; puts "stage_report: $text" }
say "stage $stage, parasitics $parasitics, SS, func ([file tail $::env(SDC_DIR)]/func.sdc)"

# SLACK
set period [get_property [get_clocks clk] period]
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
say [format "clk period %.1f ps; worst setup slack %.1f ps (%.1f%% of the period); worst hold at SS %.1f ps" \
    $period $worst [expr {100.0 * $worst / $period}] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 63.0]
set bins [dict create "below -31" 0 "-31 to 0" 0 "0 to 31" 0 "31 to 63" 0]
set classes [dict create]
set tns 0.0
set failing {}
foreach path $ends {
    set slack [get_property $path slack]
    if {$slack < -31.0} { dict incr bins "below -31" } elseif {$slack < 0} { dict incr bins "-31 to 0" } \
        elseif {$slack < 31.0} { dict incr bins "0 to 31" } else { dict incr bins "31 to 63" }
    if {$slack < 0} {
        set tns [expr {$tns + $slack}]
        set class [path_class [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        if {![dict exists $classes $class]} { dict set classes $class [list 0 0.0] }
        lassign [dict get $classes $class] count low
        dict set classes $class [list [incr count] [expr {min($low, $slack)}]]
        lappend failing [list $path $slack]
    }
}
say [format "total negative slack %.1f ps over %d endpoints" $tns [llength $failing]]
dict for {bin count} $bins { say [format "endpoints with setup slack %s ps: %d" $bin $count] }
foreach item [lsort -real -index 1 [lmap {class value} $classes {list $class [lindex $value 1] [lindex $value 0]}]] {
    lassign $item class low count
    say [format "failing class %-28s %5d endpoints, worst %.1f ps" $class $count $low]
}
set index 0
foreach item [lrange [lsort -real -index 1 $failing] 0 29] {
    lassign $item path slack
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    say [format "path %2d %7.1f ps %s -> %s (%s, %d points)" [incr index] $slack $start $end [path_class $start $end] \
        [llength [get_property $path points]]]
}

# The worst path of each failing class in full, with fanout, load and slew.
set seen [dict create]
foreach item [lsort -real -index 1 $failing] {
    lassign $item path slack
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set class [path_class $start $end]
    if {[dict exists $seen $class]} continue
    dict set seen $class 1
    with_output_to_variable text {
        report_checks -path_delay max -through [get_property $path endpoint] -from [get_property $path startpoint] \
            -fields {fanout cap slew} -digits 1 -format full_clock_expanded
    }
    puts $out "\nWORST PATH OF CLASS $class\n$text"
}

# LEAKAGE AND SLVT SHARE
set scene [lindex [sta::scenes] 0]
set leakage [dict create]
set flavours [dict create]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    set sta_inst [sta::db_inst_to_sta $inst]
    set class [cell_class $inst $sta_inst]
    if {$class in {physical sram}} continue
    if {![regexp {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> flavour]} continue
    dict incr flavours "$class $flavour"
    dict incr flavours "all $flavour"
    incr total
    set value [expr {[lindex [sta::instance_power $sta_inst $scene] 2] * 1e9}]
    dict set leakage $class [expr {([dict exists $leakage $class] ? [dict get $leakage $class] : 0.0) + $value}]
}
set sum [tcl::mathop::+ {*}[dict values $leakage]]
say [format "standard-cell leakage at SS %.3f mW (default activity)" [expr {$sum / 1e6}]]
dict for {class value} $leakage { say [format "leakage %-8s %.3f mW" $class [expr {$value / 1e6}]] }
set slvt [expr {[dict exists $flavours "all SL"] ? [dict get $flavours "all SL"] : 0}]
say [format "SLVT share %.1f%% (%d of %d standard cells)" [expr {100.0 * $slvt / $total}] $slvt $total]
foreach class {register logic hold clock tie} {
    set sl [expr {[dict exists $flavours "$class SL"] ? [dict get $flavours "$class SL"] : 0}]
    say "SLVT $class: $sl"
}
close $out
