#!/usr/bin/env tclsh
# usage: strip_liberty_power.tcl OUT_DIR LIB_FILE...

set target_dir [lindex $argv 0]
set sources [lrange $argv 1 end]
if {$target_dir eq "" || ![llength $sources]} {
    puts stderr "usage: strip_liberty_power.tcl OUT_DIR LIB_FILE..."
    exit 2
}

# The kit charges a flat 1.345 pJ on every clock edge of every fakeram,
# about 4 mW a macro at 1.45 GHz. Power groups and the leakage figure are
# dropped so that sign-off adds only the memory power of the specification.
set power_groups {internal_power power_lut_template leakage_power}
set power_attributes {cell_leakage_power}

file mkdir $target_dir
foreach source $sources {
    set handle [open $source r]
    set lines [split [read $handle] "\n"]
    close $handle

    set kept {}
    set depth 0
    set skipping 0
    set removed 0
    foreach line $lines {
        set opens [regexp -all {\{} $line]
        set closes [regexp -all {\}} $line]
        if {!$skipping} {
            if {[regexp {^\s*(\w+)\s*\(} $line -> group] && $group in $power_groups && $opens > $closes} {
                set skipping 1
                set depth [expr {$opens - $closes}]
                incr removed
                continue
            }
            if {[regexp {^\s*(\w+)\s*:} $line -> attribute] && $attribute in $power_attributes} {
                continue
            }
            lappend kept $line
            continue
        }
        incr depth [expr {$opens - $closes}]
        if {$depth <= 0} {
            set skipping 0
        }
    }
    if {$skipping} {
        puts stderr "strip_liberty_power: unbalanced braces in $source"
        exit 1
    }

    set target [file join $target_dir [file tail $source]]
    set handle [open $target.tmp w]
    puts -nonewline $handle [join $kept "\n"]
    close $handle
    file rename -force $target.tmp $target
    puts "strip_liberty_power: [file tail $source], $removed power groups removed"
}
