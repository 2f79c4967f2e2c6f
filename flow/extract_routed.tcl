# PARASITICS OF A ROUTED LAYOUT, AS SIGN-OFF TAKES THEM
# The routed DEF is read afresh with the seven-layer stack and the cell LEFs
# (L, SL and R, and the SRAMs), the cuts get the resistance of
# flow/set_rc.tcl, and the kit's extraction rules give one SPEF, which the
# sessions that change no wire read at every corner. Read from the flow's
# database instead, the same layout extracts about 12% more capacitance.
# usage: DEF, SPEF
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $::env(KIT_DIR)/asap7_tech_7m.lef
foreach vt {L SL R} { read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} { read_lef $lef_dir/$macro.lef }
read_def $::env(DEF)
set spef_file $::env(SPEF)
source $::env(PROJECT_ROOT)/flow/extract.tcl
