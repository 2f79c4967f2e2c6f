set corner $::env(VIEW_CORNER)
set handoff $::env(HANDOFF)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES OF THIS CORNER
# The SRAM models have a typical view only, which every corner reads.
foreach lib [glob $lib_dir/asap7sc7p5t_*_{L,SL}VT_${corner}_nldm_*] { read_liberty $lib }
foreach lib [glob $::env(KIT_DIR)/lib/*.lib] { read_liberty $lib }
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1

# MODE CONSTRAINTS
if {[info exists ::env(VIEW_MODE)]} {
    read_sdc $::env(PROJECT_ROOT)/constraints/$::env(VIEW_MODE).sdc
    write_sdc $handoff/dpd_engine_$::env(VIEW_MODE).sdc
    exit
}

# PARASITICS AND TIMING VIEW
# The timer sees the extraction only once it is read back from the SPEF.
read_sdc $::env(RESULTS_DIR)/func_views.sdc
set spef $handoff/dpd_engine_[string tolower $corner].spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef $spef
write_timing_model -library_name dpd_engine_[string tolower $corner] $handoff/dpd_engine_[string tolower $corner].lib

# ABSTRACT
if {$corner eq "TT"} {
    write_abstract_lef -bloat_occupied_layers $handoff/dpd_engine.lef
}
