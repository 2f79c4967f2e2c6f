# CELL CLASSES
# The classes of the leakage recovery and its record: SRAMs; taps, fill and
# decap; ties; clock-tree cells (clock gates, and any cell that drives a
# clock net: the tree's buffers and inverters); registers; hold buffers (the
# flow's hold repair names them hold*); and other logic. Needs the timer
# with the layout and its constraints read.
proc drives_clock {sta_inst} {
    foreach pin [get_pins -quiet -of_objects $sta_inst -filter "direction == output"] {
        if {[sta::is_clock $pin]} { return 1 }
    }
    return 0
}
proc cell_class {inst sta_inst} {
    set master [[$inst getMaster] getName]
    if {[$inst getMaster] ne "NULL" && [[$inst getMaster] isBlock]} { return sram }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} { return physical }
    if {[regexp {^TIE} $master]} { return tie }
    if {[regexp {^ICG} $master] || [drives_clock $sta_inst]} { return clock }
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} { return register }
    if {[string match hold* [$inst getName]]} { return hold }
    return logic
}

