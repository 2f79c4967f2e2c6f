set flow $::env(PWD)/build/flow
set variant [expr {[info exists ::env(VARIANT)] ? $::env(VARIANT) : "base"}]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "placed"}]
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 640}]
set results $flow/results/asap7/dpd_engine/$variant
set lef_dir /opt/orfs/flow/platforms/asap7/lef

# VIEWS
read_lef $::env(PWD)/build/kit/asap7_tech_7m.lef
foreach lef [glob $lef_dir/asap7sc7p5t_28_*_1x_220121a.lef] { read_lef $lef }
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} { read_lef $lef_dir/$macro.lef }
read_def $results/$stage.def

# LAYOUT
# The picture session drops the supply wires, which would cover the cells,
# because a session without a window ignores the display controls.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
}
save_image -width $width $::env(PWD)/runs/${variant}_${picture}.png
