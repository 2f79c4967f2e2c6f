# MODES OF THE 1.45 GHZ PRODUCT (releases 1.1 to 1.3)
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
