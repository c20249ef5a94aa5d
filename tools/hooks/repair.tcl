# Repair settings of the placer

# Let setup repair trade area for slack, since the die leaves room to spare at 45% utilization.
set_opt_config -area_per_period 20
