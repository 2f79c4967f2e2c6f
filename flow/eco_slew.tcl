# Drivers of the pins over their slew limit at SS, on the parasitics that
# sign-off extracts, take the SLVT flavour of the same cell and size. A swap
# keeps the footprint and every wire, so the layout needs only its final
# report and GDS again.
source $::env(PROJECT_ROOT)/flow/cell_libs.tcl

# LIBRARIES, LAYOUT AND PARASITICS
foreach lib [cell_liberty SS] {
    if {![string match *FAKE* $lib]} { read_liberty $lib }
}
foreach lib [glob $::env(KIT_DIR)/lib_slow/*.lib] { read_liberty $lib }
read_db $::env(RESULTS_DIR)/6_1_fill.odb
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/$::env(SDC_DIR)/func.sdc
read_spef $::env(SPEF)

# SWAPS
set block [ord::get_db_block]
set swapped 0
for {set round 1} {$round <= 5} {incr round} {
    with_output_to_variable report { report_check_types -max_slew -violators }
    set pins {}
    foreach line [split $report "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
    }
    puts "eco_slew: round $round, [llength $pins] pins over their slew limit"
    if {[llength $pins] == 0} break
    set changed 0
    set drivers [dict create]
    foreach pin $pins {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} { error "eco_slew: $pin is not an instance pin" }
        set driver ""
        foreach term [[$iterm getNet] getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq ""} { error "eco_slew: $pin has no driving cell" }
        # Pins of one net share their driver, which is swapped once a round.
        if {[dict exists $drivers [$driver getName]]} continue
        dict set drivers [$driver getName] 1
        set master [[$driver getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} {
            error "eco_slew: the driver [$driver getName] of $pin is $master, which has no faster flavour"
        }
        set faster [[ord::get_db] findMaster ${stem}SL]
        $driver swapMaster $faster
        puts "eco_slew: [$driver getName] $master -> ${stem}SL for $pin"
        incr changed
        incr swapped
    }
}
if {[llength $pins] != 0} { error "eco_slew: pins still over their slew limit after five rounds" }
report_worst_slack -max -digits 2
puts "eco_slew: $swapped drivers swapped"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
