set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE NET
set scan_en_net [[$block findBTerm scan_en] getNet]

# FLOP SWAP
# Every plain edge flop takes the scan flop of the same edge, drive and
# flavour. SE joins scan_en, and SI reads the flop's own QN until the chains
# are stitched by location after the first global placement.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF(H|L)QNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> edge drive flavour]} {
        if {[regexp {DFF} $master_name]} { lappend kept $master_name }
        continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
        error "scan_swap: no scan twin for $master_name"
    }
    # The scan flop has two more pins, so it is a new instance under the old
    # name rather than a master swap.
    set name [$inst getName]
    set clock_net [[$inst findITerm CLK] getNet]
    set data_net [[$inst findITerm D] getNet]
    set output_net [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    [$scan_flop findITerm CLK] connect $clock_net
    [$scan_flop findITerm D] connect $data_net
    [$scan_flop findITerm SE] connect $scan_en_net
    if {$output_net ne "NULL"} {
        [$scan_flop findITerm QN] connect $output_net
        [$scan_flop findITerm SI] connect $output_net
    } else {
        [$scan_flop findITerm SI] connect $data_net
    }
    incr swapped
}
puts "scan_swap: $swapped flops swapped"
foreach master_name [lsort -unique $kept] {
    puts "scan_swap: left without scan twin: $master_name"
}
