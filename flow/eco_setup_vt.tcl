# Path ends under a setup target at SS in func, on the parasitics that
# sign-off extracts, take faster flavours of the same cell and size on their
# worst path: RVT to LVT, LVT to SLVT. A swap keeps the footprint and every
# wire, so the layout needs only its final report and GDS again.
#
# PHASE=swap, at SS in func: in each round, every path end under the target
# has the cell with the largest delay on its worst path swapped one step,
# among the logic cells and hold buffers (flow/cell_classes.tcl) that are not
# SLVT and that the flow does not hold. Registers keep their flavour, so that
# no clock pin changes and the port budgets keep their reference register;
# clock-tree cells, ties and the port buffers stay as they are. The swaps are
# listed in SWAPS.
# PHASE=check, at CORNER in MODE: every path through a swapped cell keeps
# hold at or above the floor, and setup meets. A swap table without rows
# (no path end was under the target) leaves nothing to check. One corner and one mode a
# session, as sign-off times them.
#
# usage: PHASE, CORNER, MODE, SDC_DIR, SPEF, DB, OUT_DB (swap), SWAPS,
# ECO_TARGET (ps, swap), HOLD_FLOOR (ps, check), CELL_VTS="L SL R"
source $::env(PROJECT_ROOT)/flow/cell_libs.tcl
source $::env(PROJECT_ROOT)/flow/cell_classes.tcl

set phase $::env(PHASE)
set corner $::env(CORNER)
set mode $::env(MODE)
proc say {text} { puts "eco_setup_vt: $::phase $::mode $::corner: $text" }

# LIBRARIES, LAYOUT AND PARASITICS
set sram_dir [dict get {SS lib_slow TT lib FF lib_fast} $corner]
foreach lib [cell_liberty $corner] {
    if {![string match *FAKE* $lib]} { read_liberty $lib }
}
foreach lib [glob $::env(KIT_DIR)/$sram_dir/*.lib] { read_liberty $lib }
read_db $::env(DB)
read_rvt_lef
set ::clock_tree_built 1
cd $::env(PROJECT_ROOT)
read_sdc [expr {$mode eq "func" ? "$::env(SDC_DIR)/func.sdc" : "constraints/$mode.sdc"}]
read_spef $::env(SPEF)
set block [ord::get_db_block]
set db [ord::get_db]

proc timing_state {label} {
    say [format "%s: worst setup %.2f ps, worst hold %.2f ps" $label [sta::worst_slack -max] [sta::worst_slack -min]]
}
timing_state [expr {$phase eq "swap" ? "before" : "timing"}]

if {$phase eq "swap"} {
    if {$corner ne "SS" || $mode ne "func"} { error "eco_setup_vt: the swap runs at SS in func" }
    set target $::env(ECO_TARGET)
    set faster {R L L SL}
    set swaps {}
    for {set round 1} {$round <= 20} {incr round} {
        set paths [find_timing_paths -path_delay max -slack_max $target -group_path_count 10000 -endpoint_path_count 1]
        say [format "round %d, %d path ends under %.1f ps" $round [llength $paths] $target]
        if {[llength $paths] == 0} break
        set chosen [dict create]
        foreach path $paths {
            set best ""
            set best_delay -1
            set previous ""
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                set arrival [get_property $point arrival]
                if {$previous ne "" && [get_property $pin direction] eq "output"} {
                    set sta_inst [get_cells -of_objects $pin]
                    set inst [$block findInst [get_full_name $sta_inst]]
                    set master [[$inst getMaster] getName]
                    set class [cell_class $inst $sta_inst]
                    if {($class eq "logic" || $class eq "hold") && ![$inst isDoNotTouch]
                            && [regexp {_ASAP7_75t_(L|R)$} $master]} {
                        set delay [expr {$arrival - $previous}]
                        if {$delay > $best_delay} {
                            set best $inst
                            set best_delay $delay
                        }
                    }
                }
                set previous $arrival
            }
            if {$best eq ""} {
                error "eco_setup_vt: no cell left to swap on the path to [get_full_name [get_property $path endpoint]] at [format %.2f [get_property $path slack]] ps"
            }
            dict set chosen [$best getName] $best
        }
        foreach name [lsort [dict keys $chosen]] {
            set inst [dict get $chosen $name]
            set master [[$inst getMaster] getName]
            regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem vt
            set new ${stem}[dict get $faster $vt]
            $inst swapMaster [$db findMaster $new]
            say "$name $master -> $new"
            lappend swaps [list $name $master $new]
        }
    }
    set left [find_timing_paths -path_delay max -slack_max $target -group_path_count 10 -endpoint_path_count 1]
    if {[llength $left] != 0} { error "eco_setup_vt: [llength $left] or more path ends still under $target ps after 20 rounds" }
    set handle [open $::env(SWAPS) w]
    foreach swap $swaps { puts $handle [join $swap "\t"] }
    close $handle
    say "[llength $swaps] cells swapped"
    timing_state "after"
    write_db $::env(OUT_DB)
} elseif {$phase eq "check"} {
    set floor $::env(HOLD_FLOOR)
    set handle [open $::env(SWAPS) r]
    set lines [split [string trim [read $handle]] "\n"]
    close $handle
    set low 0
    set checked 0
    foreach line $lines {
        if {$line eq ""} continue
        lassign [split $line "\t"] name old new
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $new} {
            error "eco_setup_vt: $name is not $new in [file tail $::env(DB)]"
        }
        set worst ""
        foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
            foreach path [find_timing_paths -path_delay min -through $pin -group_path_count 1 -endpoint_path_count 1] {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} { set worst $slack }
            }
        }
        if {$worst eq ""} { error "eco_setup_vt: no hold path through $name" }
        incr checked
        if {$worst < $floor} {
            say [format "%s: hold %.2f ps, under the %.1f ps floor" $name $worst $floor]
            incr low
        }
    }
    if {$low != 0} { error "eco_setup_vt: $low swapped cells carry hold paths under $floor ps" }
    if {[sta::worst_slack -max] < 0} { error "eco_setup_vt: setup missed at $corner in $mode" }
    if {$checked == 0} {
        say "the swap made no change, so no path runs through a swapped cell"
    } else {
        say [format "%d swapped cells, every hold path through them at or above %.1f ps" $checked $floor]
    }
} else {
    error "eco_setup_vt: PHASE is swap or check"
}
