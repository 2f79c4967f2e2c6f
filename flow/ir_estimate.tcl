set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set reports $::env(REPORTS_DIR)

# LIBRARIES AND DATABASE
# A swapped layout holds RVT cells, which CELL_VTS brings in.
source $::env(PROJECT_ROOT)/flow/cell_libs.tcl
foreach lib [cell_liberty SS] { read_liberty $lib }
foreach lib [glob $::env(KIT_DIR)/lib/*.lib] { read_liberty $lib }
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built [string match {[456]_*} $stage]
read_sdc $::env(PROJECT_ROOT)/$::env(SDC_DIR)/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ACTIVITY
# A toggle rate of 5% a cycle gives about 50 mW in the cells, near the
# workload power that sign-off reads (37 mW), where the default rate gives
# four times that.
set_power_activity -global -activity 0.05 -duty 0.5

# MACRO POWER
# The SRAM Liberty copies carry no power, so each macro gets the figure of
# the specification, as in sign-off: in watts, from MACRO_POWER (the grade's
# figures) or those of the 1.45 GHz product.
set macro_power [expr {[info exists ::env(MACRO_POWER)] && $::env(MACRO_POWER) ne "" ? $::env(MACRO_POWER) : \
    {fakeram_256x128 1.5e-3 fakeram_256x64 1.0e-3 fakeram7_256x32 0.6e-3}}]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_power $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
    }
}

# FEED AT THE M7 STRAP ENDS
# Each strap is fed half a micron inside the die at its north and south ends,
# the points that sign-off takes from the power sources.
set dbu [$block getDefUnits]
set m7 [[[ord::get_db] getTech] findLayer M7]
set supply 0.63
set worst 0.0
foreach {net_name volts} [list VDD $supply VSS 0.0] {
    set source_file $reports/ir_sources_$net_name.csv
    set handle [open $source_file w]
    set count 0
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $m7} continue
            set x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
            foreach y [list [expr {[$wire yMin] / double($dbu) + 0.5}] [expr {[$wire yMax] / double($dbu) - 0.5}]] {
                puts $handle [format "%.3f, %.3f, 0.5, %.3f" $x $y $volts]
                incr count
            }
        }
    }
    close $handle
    puts "ir_estimate: $count feed points on $net_name"

    set_pdnsim_net_voltage -net $net_name -voltage $volts
    analyze_power_grid -net $net_name -vsrc $source_file -voltage_file $reports/ir_$net_name.csv
}
