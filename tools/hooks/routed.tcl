# Repair on extracted routes

# Read the extraction into the timer and the constraints again, so that the port budgets take
# the register nearest the routed tree's mean arrival, then repair, route and extract in rounds.
# The kit's hold cells are allowed for these rounds, and the first round gives slack above the
# setup margin back for area and power.
extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
read_sdc $::sdc
unset_dont_use $::hold_cells
repair_routed_timing -hold_margin $::routed_hold_margin -setup_margin $::setup_margin -recover \
  -hold_args [list -setup_margin $::hold_setup_margin] \
  -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] \
  -route_args [list -bottom_routing_layer [lindex [split $::signal_layers -] 0] \
    -top_routing_layer [lindex [split $::signal_layers -] 1]]
set_dont_use $::hold_cells
