# CELL LIBERTY BY CORNER
# Releases 1.1 and 1.2 read the LVT and SLVT cells only. The leakage recovery
# of release 1.3 puts RVT cells in, so its steps set CELL_VTS to "L SL R" and
# read the kit's RVT views beside the others. Without CELL_VTS the list is the
# one that rebuilds releases 1.1 and 1.2.
proc cell_vts {} {
    if {[info exists ::env(CELL_VTS)] && [string trim $::env(CELL_VTS)] ne ""} { return $::env(CELL_VTS) }
    return {L SL}
}

proc cell_liberty {corner} {
    set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set files [glob $lib_dir/asap7sc7p5t_*_{L,SL}VT_${corner}_nldm_*]
    if {"R" in [cell_vts]} {
        # The kit holds two SIMPLE RVT files at FF; the flow's platform takes the
        # one of the same date as the other groups.
        lappend files {*}[lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_${corner}_nldm_{211120,220122,220123}.lib*]]
    }
    return $files
}

# The RVT cells' LEF, read into a database that was built with L and SL only.
proc read_rvt_lef {} {
    if {"R" ni [cell_vts]} return
    if {[[ord::get_db] findMaster INVx1_ASAP7_75t_R] ne "NULL"} return
    read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
}
