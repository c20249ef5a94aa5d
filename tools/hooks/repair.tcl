# Repair settings of the placer

# Price slack at the default near the target, since cell area and power now count; the setup
# margin of the flow keeps the paths above the sign-off floor.
set_opt_config -area_per_period 3
