# PATH CLASSES
proc path_class {start end} {
    set names "$start $end"
    if {[string match *u_ram* $start]} { return "SRAM read" }
    if {[string match *u_ram* $end]} { return "SRAM write" }
    if {[string match */SI $end]} { return "scan shift" }
    if {![string match *.* $start] || ![string match *.* $end]} { return port }
    if {[regexp {^u_apb_bridge\.req.*u_regs\.|^u_regs\.(ack|core_active).*u_apb_bridge\.} $names]} { return crossing }
    if {[regexp {_tree\.} $names]} { return "minimum tree" }
    if {[regexp {u_lane\[} $names]} { return "aggregation loop" }
    return "register, [lindex [split $end .] 0]"
}
