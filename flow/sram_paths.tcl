set corner $::env(VIEW_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set macro_dir [dict get {SS lib_slow TT lib FF lib_fast} $corner]
if {[info exists ::env(MACRO_VIEW)]} { set macro_dir $::env(MACRO_VIEW) }

# LIBRARIES AND LAYOUT
source $::env(PROJECT_ROOT)/flow/cell_libs.tcl
foreach lib [cell_liberty $corner] {
    if {![string match *FAKE* $lib]} { read_liberty $lib }
}
foreach lib [glob $::env(KIT_DIR)/$macro_dir/*.lib] { read_liberty $lib }
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    source $::env(PROJECT_ROOT)/flow/set_rc.tcl
    estimate_parasitics -global_routing
}

# SRAM GROUPS
set groups {
    FR u_fine_lines.*
    HR u_half_lines.*
    CB u_coarse_box.*
    CD u_coarse_rows.*
    PC u_sgm.u_pc_*
    FL u_filter.*
}

proc worst {values} {
    if {![llength $values]} { return "" }
    lindex [lsort -real $values] 0
}

# READ AND WRITE PATHS
# A read path starts at the SRAM clock and a write path ends at an SRAM input.
puts [format "sram_paths: %s %-3s %8s %14s %14s %14s %14s" $corner group macros "read setup" "read hold" "write setup" "write hold"]
foreach {group pattern} $groups {
    set read_setup {}
    set read_hold {}
    set write_setup {}
    set write_hold {}
    set macros 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} continue
        incr macros
        set clock_pin [get_pins [$inst getName]/clk]
        foreach path [find_timing_paths -from $clock_pin -path_delay max -group_path_count 1] {
            lappend read_setup [get_property $path slack]
        }
        foreach path [find_timing_paths -from $clock_pin -path_delay min -group_path_count 1] {
            lappend read_hold [get_property $path slack]
        }
        foreach pin [get_pins [$inst getName]/*] {
            if {[get_property $pin direction] ne "input" || [get_property $pin is_clock]} continue
            set slack [get_property $pin slack_max]
            if {$slack ne "" && $slack < 1e20} { lappend write_setup $slack }
            set slack [get_property $pin slack_min]
            if {$slack ne "" && $slack < 1e20} { lappend write_hold $slack }
        }
    }
    puts [format "sram_paths: %s %-3s %8d %14s %14s %14s %14s" $corner $group $macros \
        [worst $read_setup] [worst $read_hold] [worst $write_setup] [worst $write_hold]]
}
