# SIMULATOR COMMANDS

# simulate_four_state FILE_LIST TOP LOG: a four-state run of RTL with the behavioural macro models
simulate_four_state = $(SIM_TOOL) sim -f $(1) --top $(2) --seed 1 > $(3) 2>&1 || (grep -v warning $(3) | tail -20; false)

# simulate_unit FILE_LIST TOP LANES LOG: a unit testbench run at a lane count, on one thread
simulate_unit = $(SIM_TOOL) sim -f $(1) --top $(2) --seed 1 --threads 1 -DDPD_LANES=$(3) > $(4) 2>&1 || (grep -v warning $(4) | tail -20; false)
