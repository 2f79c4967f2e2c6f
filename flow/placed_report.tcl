source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set reports $::env(REPORTS_DIR)
write_def $::env(RESULTS_DIR)/3_place.def

# PLACED TIMING AT SS
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/3_placed_timing.rpt
report_tns -digits 1 >> $reports/3_placed_timing.rpt
report_worst_slack -min -digits 1 >> $reports/3_placed_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout >> $reports/3_placed_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/3_placed_paths.rpt
report_checks -path_delay max -corner slow -group_path_count 400 -endpoint_path_count 1 -format end -digits 1 > $reports/3_placed_endpoints.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/3_placed_hold.rpt

# SLVT SHARE
set counts [dict create L 0 SL 0 R 0]
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> flavour]} { dict incr counts $flavour }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set handle [open $reports/3_placed_timing.rpt a]
dict for {flavour count} $counts {
    puts $handle [format "flavour %-3s %7d cells %5.1f %%" $flavour $count [expr {100.0 * $count / $total}]]
}
close $handle

# FLOORPLAN FIGURES AFTER PLACEMENT
source $::env(PROJECT_ROOT)/flow/floorplan_report.tcl
file rename -force $reports/floorplan_check.rpt $reports/3_placed_floorplan.rpt

# GLOBAL ROUTE
# A trial route on the placed cells without a clock tree, to read congestion
# on M6 and M7 before the layout is built further.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -congestion_report_file $reports/3_placed_congestion.rpt -allow_congestion -verbose
write_guides $::env(RESULTS_DIR)/3_placed.guide
