# The functional constraints of the grade being built (SDC_DIR).
source $::env(PROJECT_ROOT)/$::env(SDC_DIR)/func.sdc

# SCAN ENABLE
# The layout flow leaves scan_en free, so that the shift paths through SI get
# hold repair and the enable net gets a buffer tree. Sign-off holds it in
# each mode by case analysis.
unset_case_analysis [get_ports scan_en]

# RESETS IN SHIFT
# In shift the reset ports are timed against the clocks, and the reset
# synchronisers need removal time on them. The flow times that check too, so
# that hold repair pads the short paths from rst_n and presetn.
unset_path_exceptions -hold -from [get_ports {rst_n presetn}]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_input_delay {*}$apb_outside -min 0 [get_ports presetn]
