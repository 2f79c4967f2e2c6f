set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set block_file $::env(RESULTS_DIR)/6_final.odb

# LIBRARIES AND DATABASE
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach lib [glob $lib_dir/asap7sc7p5t_*_{L,SL}VT_${tag}_nldm_*] { read_liberty -corner $corner $lib }
    foreach lib [glob $::env(KIT_DIR)/lib_$corner/*.lib] { read_liberty -corner $corner $lib }
}
read_db $block_file
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/flow.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}

# PARASITICS
# The extraction of the last sign-off slack run is read where it exists, so
# that the repair sees the misses which sign-off reported.
set spef_dir $::env(SPEF_DIR)
if {[file exists $spef_dir/SS.spef] && [file exists $spef_dir/FF.spef]} {
    read_spef -corner slow $spef_dir/SS.spef
    read_spef -corner fast $spef_dir/FF.spef
} else {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# CELLS BEFORE THE REPAIR
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# REPAIR
remove_fillers
global_route -start_incremental
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 0

# Unchanged cells are locked while the new and resized ones are legalised.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    if {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Every net on a new, resized or moved cell loses its wires, so that the
# router takes it up again.
set touched 0
foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr touched
        }
    }
}
puts "eco: wires of $touched nets removed"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -droute_end_iter 20

# FILL AND SUPPLIES
filler_placement {FILLER* DECAP*}
global_connect
write_db $::env(RESULTS_DIR)/7_eco.odb
write_def $::env(RESULTS_DIR)/7_eco.def
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
