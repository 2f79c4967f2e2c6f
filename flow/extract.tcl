# EXTRACTION
# The extractor takes the cut resistance from the technology, which has none,
# so the values of flow/set_rc.tcl are set on the cut layers, in ohms.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 routed
extract_parasitics -ext_model_file $::env(KIT_DIR)/asap7/rcx_patterns.rules
write_spef $spef_file
