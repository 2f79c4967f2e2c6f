# PORT BUFFERS
# Every switching port needs a buffer of its own, but placement left a few
# inputs without one and timing repair later rebuilt logic through others
# (fr_sos, fr_valid). Inputs without a buffer get one here, and every port
# buffer is then kept as it is.
set block [ord::get_db_block]
set added 0
set kept 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$bterm getName] in {clk pclk scan_mode}} continue
    set iterms [$net getITerms]
    if {![llength $iterms]} continue
    set inst [[lindex $iterms 0] getInst]
    set buffered [expr {[llength $iterms] == 1 && [string match BUF* [[$inst getMaster] getName]]}]
    if {!$buffered && [$bterm getIoType] eq "INPUT"} {
        set inst [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] \
            -buffer_name port_buffer -net_name port_net]
        set inst [$block findInst [get_full_name $inst]]
        incr added
        set buffered 1
    }
    if {!$buffered} continue
    $inst setDoNotTouch 1
    incr kept
}
puts "port_buffers: $added input buffers added, $kept port buffers kept"
