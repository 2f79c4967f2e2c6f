set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set macro_dir [expr {[file isdirectory $::env(KIT_DIR)/lib_fast] ? "lib_fast" : "lib"}]

# FAST CORNER ALONE
foreach lib [glob $lib_dir/asap7sc7p5t_*_{L,SL}VT_FF_nldm_*] {
    if {![string match *FAKE* $lib]} { read_liberty $lib }
}
foreach lib [glob $::env(KIT_DIR)/$macro_dir/*.lib] { read_liberty $lib }
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/flow.sdc

# PARASITICS
# Either the estimate that repair works from or an extraction read back.
source $::env(PROJECT_ROOT)/flow/set_rc.tcl
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} elseif {$::env(PARASITICS) eq "extraction"} {
    set spef_file $::env(OUT).spef
    source $::env(PROJECT_ROOT)/flow/extract.tcl
    read_spef $spef_file
} elseif {$::env(PARASITICS) eq "global_route"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# HOLD SLACK OF EVERY TIMED INPUT
set out [open $::env(OUT) w]
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction==input"] {
    if {[get_property $pin is_clock]} continue
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack > 1e20} continue
    puts $out "[get_full_name $pin] $slack"
}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins [$inst getName]/*] {
        if {[get_property $pin direction] ne "input" || [get_property $pin is_clock]} continue
        set slack [get_property $pin slack_min]
        if {$slack eq "" || $slack > 1e20} continue
        puts $out "[get_full_name $pin] $slack"
    }
}
close $out
report_worst_slack -min -digits 1
