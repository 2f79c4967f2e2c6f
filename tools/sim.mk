# SIMULATOR COMMANDS

# simulate_four_state FILE_LIST TOP LOG: a four-state run of RTL with the behavioural macro models
simulate_four_state = $(SIM_TOOL) sim -f $(1) --top $(2) --seed 1 > $(3) 2>&1 || (grep -v warning $(3) | tail -20; false)
