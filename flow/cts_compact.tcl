# CLOCK TREE LEAVES
# At 689.6 ps the tree builder keeps to the SLVT family, whose leaf buffers
# hold three quarters of the tree's leakage. They are swapped to their LVT
# twins, of the same footprint, before the SRAM taps are chosen and timing
# is repaired. The trunk stays SLVT, which keeps the insertion delay under
# its limit where an LVT tree was 15 ps over.
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    if {![regsub {_ASAP7_75t_SL$} [[$inst getMaster] getName] {_ASAP7_75t_L} twin]} continue
    set master [$db findMaster $twin]
    if {$master eq "NULL"} { error "cts_compact: no master $twin" }
    $inst swapMaster $master
    incr swapped
}
puts "cts_compact: $swapped leaf buffers of the tree swapped to LVT"

source $::env(PROJECT_ROOT)/flow/cts_repair.tcl
