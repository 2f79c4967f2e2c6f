set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES AND DATABASE
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach lib [glob $lib_dir/asap7sc7p5t_*_{L,SL}VT_${tag}_nldm_*] { read_liberty -corner $corner $lib }
    foreach lib [glob $::env(KIT_DIR)/lib_$corner/*.lib] { read_liberty -corner $corner $lib }
}
read_db $::env(START_DB)
set ::clock_tree_built 1
read_sdc $::env(START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# CELLS BEFORE THE CHANGE
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# THE FLAG
# The head register has only an inverted output. The inverter on it already
# gives the last-of-stripe bit in true polarity, so the port joins that net.
set head [$block findInst {u_output.head[26]$_DFFE_PP_}]
if {$head eq "NULL"} { error "eco1: the FIFO head register u_output.head\[26\] is missing" }
set head_net [[$head findITerm QN] getNet]
set inverters {}
foreach iterm [$head_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[string match INV* [[[$iterm getInst] getMaster] getName]]} { lappend inverters [$iterm getInst] }
}
if {[llength $inverters] != 1} {
    error "eco1: [llength $inverters] inverters on [$head_net getName], so the flag needs a new driver"
}
set flag_driver [lindex $inverters 0]
set flag_net [[$flag_driver findITerm Y] getNet]
puts "eco1: flag [$flag_net getName] from [$flag_driver getName] at [$flag_driver getLocation]"

# PORT OFF ITS TIE
set port [$block findBTerm {out_data[26]}]
set port_net [$port getNet]
set ties {}
foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {![string match TIELO* [[$inst getMaster] getName]]} {
        error "eco1: [$inst getName] on [$port_net getName] is no tie cell"
    }
    lappend ties $iterm
}
if {[llength $ties] != 1} { error "eco1: [llength $ties] cells hold [$port_net getName]" }

global_route -start_incremental

# The tie stays in its place without a load, so that the base layers keep
# every cell. The flag's pins move onto the port's net.
set tie [lindex $ties 0]
puts "eco1: [[$tie getInst] getName] left without load"
$tie disconnect
foreach iterm [$flag_net getITerms] {
    $iterm disconnect
    $iterm connect $port_net
}
foreach net [list $port_net $flag_net] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
odb::dbNet_destroy $flag_net

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco1_drc.rpt -droute_end_iter 30 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/6_eco1_antenna.log

# SUPPLIES
global_connect

# CELLS AFTER THE CHANGE
# The change is metal-only: any added, removed, resized or moved cell stops the run.
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name]} {
        puts "eco1: added $name $now"
        incr changed
    } elseif {[dict get $before $name] ne $now} {
        puts "eco1: changed $name [dict get $before $name] -> $now"
        incr changed
    }
    dict unset before $name
}
foreach name [dict keys $before] {
    puts "eco1: removed $name"
    incr changed
}
if {$changed > 0} { error "eco1: $changed cells added, removed or changed" }
puts "eco1: no cell added, removed, resized or moved"

write_db $::env(RESULTS_DIR)/6_1_fill.odb

# THE NEW PATH
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_checks -path_delay max -corner slow -to [get_ports {out_data[26]}] -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -to [get_ports {out_data[26]}] -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
