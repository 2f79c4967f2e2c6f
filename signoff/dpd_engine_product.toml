# MODES AND FAULTS OF THE 1.45 GHZ PRODUCT (releases 1.1 to 1.3)

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PROJECT FAULTS
[[fault]]
patch = "tests/faults/ring_release_early.patch"
fails = "bench:run/test=hr_valid"

[[fault]]
name = "fifo_empty_unreset"
patch = "tests/faults/fifo_empty_unreset.patch"
command = "make reset-x"
says = "RESET-X FAIL"
