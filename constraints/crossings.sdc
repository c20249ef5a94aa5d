# Kloof-TL1 clock-domain crossings and asynchronous resets

# Find registers by path
# Synthesis keeps the units as modules (u_regs/core_req), while the flat netlist joins the
# levels with a dot (u_regs.core_req), so try the flat name first.
proc crossing_cells {patterns} {
  set found [get_cells -quiet [string map {/ .} $patterns]]
  if {[llength $found]} { return $found }
  return [get_cells -quiet $patterns]
}

# Reset pins
# Bound the reset pins to one core clock and drop their hold checks, because they are asserted
# asynchronously into the reset synchronizers (and, in scan mode, the reset pipeline flops).
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# clk_reg to clk_core: synchronizers
# CTRL and the access request are levels into the first stage of two-flop synchronizers,
# so their paths are bounded to one core clock and their hold checks are dropped.
set core_sync_first [crossing_cells {u_regs_core/u_enable_sync/meta* u_regs_core/u_count_sync/meta*
  u_regs_core/u_req_sync/meta*}]
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk_reg] -to $core_sync_first
set_false_path -hold -from [get_clocks clk_reg] -to $core_sync_first

# clk_reg to clk_core: held access
# u_regs loads core_op on the edge that raises core_req and holds it until the acknowledge has
# returned. u_regs_core takes op last on the edge where the synchronized request, two core
# clocks later at the least, moves it out of idle.
set core_held [crossing_cells u_regs_core/op*]
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk_reg] -to $core_held
set_false_path -hold -from [get_clocks clk_reg] -to $core_held

# clk_core to clk_reg: synchronizer
set reg_sync_first [crossing_cells u_regs/u_ack_sync/meta*]
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk_core] -to $reg_sync_first
set_false_path -hold -from [get_clocks clk_core] -to $reg_sync_first

# clk_core to clk_reg: held read data
# u_regs_core loads core_rdata on the edge that raises core_ack and holds it until the next access,
# and u_regs takes reg_rdata from it only after the synchronized acknowledge.
set reg_held [crossing_cells u_regs/reg_rdata*]
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk_core] -to $reg_held
set_false_path -hold -from [get_clocks clk_core] -to $reg_held
