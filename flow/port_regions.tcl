set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# CENTRE BAND
set mid_y [expr {([$core yMin] + [$core yMax]) / 2}]
set band_bottom [$core yMin]
set band_top [$core yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] < $mid_y} {
        set band_bottom [expr {max($band_bottom, [$box yMax])}]
    } else {
        set band_top [expr {min($band_top, [$box yMin])}]
    }
}
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]

# PIXEL INPUT REGISTERS
# The first registers of both pixel streams are held to the west end of the
# band, beside their pins. The placer otherwise put some of them next to the
# intake logic that reads them, 250 um away, and the wire took the 280 ps
# input budget.
set region [odb::dbRegion_create $block pixel_inputs]
odb::dbBox_create $region [$core xMin] [expr {$band_bottom + $halo}] \
    [expr {[$core xMin] + round($::env(INPUT_REGION_WIDTH) * $dbu)}] [expr {$band_top - $halo}]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region pixel_inputs]
set count 0
foreach inst [$block getInsts] {
    if {![regexp {^u_intake\.u_(fine|coarse)\.ibuf_} [$inst getName]]} continue
    $group addInst $inst
    incr count
}
puts "port_regions: $count pixel input registers in the west [format %.1f $::env(INPUT_REGION_WIDTH)] um of the band"
