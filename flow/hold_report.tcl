read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
set block [ord::get_db_block]

# SRAM GROUPS
set sram_groups {
    u_fine_lines.* FR
    u_half_lines.* HR
    u_coarse_box.* CB
    u_coarse_rows.* CD
    u_sgm.u_pc_* PC
    u_filter.* FL
}

proc is_hold_buffer {inst} {
    string match hold* [$inst getName]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# SINKS OF A HOLD CHAIN
# Hold buffers come in chains, so each buffer is followed downstream through
# the chain to the pins that it pads.
proc chain_sinks {inst} {
    set sinks {}
    set pending [list $inst]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        set net [[output_iterm $current] getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            if {[is_hold_buffer $load]} {
                lappend pending $load
            } else {
                lappend sinks $iterm
            }
        }
        foreach bterm [$net getBTerms] { lappend sinks $bterm }
    }
    return $sinks
}

# SOURCE OF A HOLD CHAIN
proc chain_source {inst} {
    while {[is_hold_buffer $inst]} {
        set net [[$inst findITerm A] getNet]
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} {
            if {[llength [$net getBTerms]]} { return port }
            return none
        }
        set inst [$driver getInst]
    }
    set name [$inst getName]
    if {[string match input* $name]} { return port }
    return $name
}

proc unit_of {name} {
    if {[regexp {^(u_[a-z0-9_]+)\.} $name -> unit]} { return $unit }
    return top
}

# CLASSES
set counts [dict create]
set total 0
foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} continue
    incr total
    set sinks [chain_sinks $inst]
    set source [chain_source $inst]
    set class ""
    foreach sink $sinks {
        if {[catch {$sink getInst} load]} {
            set class "output port"
            break
        }
        set pin [[$sink getMTerm] getName]
        if {[[$load getMaster] isBlock]} {
            foreach {pattern group} $sram_groups {
                if {[string match $pattern [$load getName]]} { set class "SRAM input $group" }
            }
            break
        }
        if {$pin eq "SI"} {
            set class "scan SI"
            break
        }
    }
    if {$class eq "" && $source eq "port"} { set class "port input" }
    if {$class eq "" && [llength $sinks]} {
        set class "register, [unit_of [[[lindex $sinks 0] getInst] getName]]"
    }
    if {$class eq ""} { set class unknown }
    dict incr counts $class
}

puts [format "hold_report: %d hold buffers in %s" $total $::env(STAGE)]
foreach class [lsort [dict keys $counts]] {
    puts [format "hold_report: %-32s %6d" $class [dict get $counts $class]]
}
