set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES AND DATABASE
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach lib [glob $lib_dir/asap7sc7p5t_*_{L,SL}VT_${tag}_nldm_*] { read_liberty -corner $corner $lib }
    foreach lib [glob $::env(KIT_DIR)/lib_$corner/*.lib] { read_liberty -corner $corner $lib }
}
read_db $::env(RESULTS_DIR)/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/flow.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# NETLIST
# Written before extraction, without taps and fill, for the equivalence proof.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $::env(RESULTS_DIR)/5_route.v

# EXTRACTION
set spef_file $::env(RESULTS_DIR)/5_route.spef
source $::env(PROJECT_ROOT)/flow/extract.tcl
read_spef -corner slow $spef_file
read_spef -corner fast $spef_file

# SLACK
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "route_slack: setup %.1f ps at SS, hold %.1f ps at FF" $setup $hold]

# PENDING MISSES
# A miss passes only while signoff/pending lists the slack check.
set listed 0
set pending $::env(PROJECT_ROOT)/signoff/pending
if {[file exists $pending]} {
    set handle [open $pending r]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^dpd_engine:slack(:|\s)} $line]} { set listed 1 }
    }
    close $handle
}
if {($setup < 0 || $hold < 0) && !$listed} {
    puts "route_slack: negative slack, and signoff/pending does not list it"
    exit 1
}
