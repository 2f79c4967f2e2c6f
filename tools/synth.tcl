# gatesyn tools/synth.tcl OUT_DIR SDC SOURCES...
lassign $argv out_dir sdc_file
set sources [lrange $argv 2 end]
file mkdir $out_dir

# LIBRARIES
# The first library sets the units, and LVT leads so that flops and clock
# cells come from it. SLVT is offered for the paths that need it. RVT is left
# out, because its lower leakage price made it the flavour of most cells.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L SL} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    read_liberty $::env(KIT_DIR)/lib/$macro.lib
}

# DONT USE
# DFFHQx4 has no scan twin, and flops stay LVT. Scan flops and clock gates
# are never inferred, but the clock gates that the RTL instantiates stay.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *DFF*_ASAP7_75t_SL}

# DESIGN
set_thread_count 8
set defines {}
if {[info exists ::env(DPD_LANES)]} {
    lappend defines -define DPD_LANES=$::env(DPD_LANES)
}
read_rtl -top dpd_engine {*}$defines {*}$sources
set_keep_hierarchy -all -across
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file

# SYNTHESIS
synthesize -stages $out_dir/stages
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells_by_module.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist -flat -paths $out_dir/dpd_engine.v
