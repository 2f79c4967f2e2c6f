# Buffers and inverters that drive a pin over its slew limit at SS, on the
# parasitics that sign-off extracts (SPEF), take a larger size of the same
# kind and flavour, at least twice the drive. Every other cell is locked
# while the new sizes are legalised, the nets on a changed or moved cell
# lose their wires and are routed again, and the fill goes back in. The
# result replaces the routed and filled database, so the flow's final
# report and GDS follow.
source $::env(PROJECT_ROOT)/flow/cell_libs.tcl

# LIBRARIES, LAYOUT AND PARASITICS
foreach lib [cell_liberty SS] {
    if {![string match *FAKE* $lib]} { read_liberty $lib }
}
foreach lib [glob $::env(KIT_DIR)/lib_slow/*.lib] { read_liberty $lib }
read_db $::env(RESULTS_DIR)/6_1_fill.odb
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/$::env(SDC_DIR)/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(SPEF)
set block [ord::get_db_block]
set db [ord::get_db]

# DRIVERS OVER THE LIMIT
with_output_to_variable report { report_check_types -max_slew -violators }
set drivers [dict create]
set pins 0
foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} continue
    incr pins
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} { error "eco_slew_route: $pin is not an instance pin" }
    foreach term [[$iterm getNet] getITerms] {
        if {[$term isOutputSignal]} { dict set drivers [[$term getInst] getName] [$term getInst] }
    }
}
puts "eco_slew_route: $pins pins over their slew limit, [dict size $drivers] drivers"
if {$pins == 0} {
    puts "eco_slew_route: nothing to change"
    exit
}

# CELLS BEFORE THE CHANGE
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental
set sizes {BUF {2 3 4 5 6f 8 10 12 16f 24} INV {2 3 4 5 6 8 11 13}}
dict for {name inst} $drivers {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)x(\d+)(f?)_ASAP7_75t_(L|SL|R)$} $master -> kind drive f vt]} {
        error "eco_slew_route: the driver $name is $master, not a buffer or an inverter"
    }
    set new ""
    foreach size [dict get $sizes $kind] {
        regexp {^(\d+)} $size -> number
        if {$number >= 2 * $drive && [$db findMaster ${kind}x${size}_ASAP7_75t_$vt] ne "NULL"} {
            set new ${kind}x${size}_ASAP7_75t_$vt
            break
        }
    }
    if {$new eq ""} { error "eco_slew_route: no cell of twice the drive of $master" }
    $inst swapMaster [$db findMaster $new]
    puts "eco_slew_route: $name $master -> $new"
}

# Unchanged cells are locked while the resized ones are legalised.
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
check_placement

# Every net on a resized or moved cell loses its wires, so that the router
# takes it up again.
set touched 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    incr moved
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
puts "eco_slew_route: $moved cells changed or moved, wires of $touched nets removed"
global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/6_eco_slew_route_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 20
if {[file exists $drc_report] && [file size $drc_report] > 0} {
    error "eco_slew_route: the router left violations ([file tail $drc_report])"
}

# FILL AND SUPPLIES
filler_placement {FILLER* DECAP*}
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco_slew_route: written [file tail $::env(RESULTS_DIR)]/6_1_fill.odb"
