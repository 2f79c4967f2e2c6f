set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set macro_dir [dict get {SS lib_slow TT lib FF lib_fast} $corner]

# ONE CORNER, SIGN-OFF PARASITICS
source $::env(PROJECT_ROOT)/flow/cell_libs.tcl
foreach lib [cell_liberty $corner] {
    if {![string match *FAKE* $lib]} { read_liberty $lib }
}
foreach lib [glob $::env(KIT_DIR)/$macro_dir/*.lib] { read_liberty $lib }
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/[expr {$mode eq "func" ? "$::env(SDC_DIR)/func.sdc" : "constraints/$mode.sdc"}]
read_spef $::env(SPEF)

# PATH CLASSES
source $::env(PROJECT_ROOT)/flow/path_classes.tcl

# DELAY PARTS
# Each arc of the data path counts as an SRAM access, a hold buffer, a wire or a
# cell. Times are in ps, as the constraints set them.
proc delay_parts {path} {
    set parts [dict create cell 0.0 wire 0.0 "hold buffers" 0.0 "SRAM access" 0.0]
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
            set delta [expr {$arrival - $previous}]
            set name [get_full_name $pin]
            set inst [get_full_name [get_property $pin instance]]
            if {[get_property $pin direction] eq "input"} {
                dict set parts wire [expr {[dict get $parts wire] + $delta}]
            } elseif {[string match *u_ram* $inst]} {
                dict set parts "SRAM access" [expr {[dict get $parts "SRAM access"] + $delta}]
            } elseif {[string match hold* $inst]} {
                dict set parts "hold buffers" [expr {[dict get $parts "hold buffers"] + $delta}]
            } else {
                dict set parts cell [expr {[dict get $parts cell] + $delta}]
            }
        }
        set previous $arrival
    }
    return $parts
}

proc report_paths {kind count} {
    set check [expr {$kind eq "max" ? "setup" : "hold"}]
    set paths [find_timing_paths -path_delay $kind -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    set index 0
    foreach path [lrange [lsort -real -index 1 [lmap path $paths {list $path [get_property $path slack]}]] 0 $count-1] {
        lassign $path path slack
        incr index
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        set parts [delay_parts $path]
        set capture_pin [get_property $path endpoint_clock_pin]
        set launch_pin [get_pins -quiet [get_full_name [get_property [get_property $path startpoint] instance]]/CLK]
        set skew 0.0
        if {$capture_pin ne "" && [llength $launch_pin]} {
            set edge [expr {$kind eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]
            set launch [get_property $launch_pin $edge]
            set skew [expr {[get_property $capture_pin $edge] - $launch}]
            set first [get_property [lindex [get_property $path points] 0] arrival]
            set part [expr {[string match *u_ram* $start] ? "SRAM access" : "cell"}]
            dict set parts $part [expr {[dict get $parts $part] + $first - $launch}]
        }
        set largest ""
        set value -1
        dict for {part delay} $parts {
            if {$delay > $value} { set largest $part; set value $delay }
        }
        puts [format "worst_paths: %s %2d | %8.1f | %s | %s | %s | %s %.0f ps | skew %.1f ps" $check $index \
            $slack $start $end [path_class $start $end] $largest $value $skew]
    }
}

report_paths [expr {$::env(CHECK) eq "setup" ? "max" : "min"}] 10
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
