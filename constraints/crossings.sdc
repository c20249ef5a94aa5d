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
# The register side's reset also clears both stages of the request synchronizer. It is released
# while core_req is low, which core_req stays for two more clk_reg edges, so the release never
# meets a changing input, and its recovery path takes the same bound and drops its removal check.
set core_sync_first [crossing_cells {u_regs_core/u_enable_sync/meta* u_regs_core/u_count_sync/meta*
  u_regs_core/u_req_sync/meta* u_regs_core/u_req_sync/q*}]
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk_reg] -to $core_sync_first
set_false_path -hold -from [get_clocks clk_reg] -to $core_sync_first

# clk_reg to clk_core: held access
# u_regs loads core_op only on the edge that raises core_req, and starts an access only while the
# synchronized busy and acknowledge of the core are low, so core_op holds until the core has
# finished with it. u_regs_core takes op on the edge where the synchronized request, two core
# clocks later at the least, moves it out of idle.
set core_held [crossing_cells u_regs_core/op*]
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk_reg] -to $core_held
set_false_path -hold -from [get_clocks clk_reg] -to $core_held

# clk_core to clk_reg: synchronizers
set reg_sync_first [crossing_cells {u_regs/u_ack_sync/meta* u_regs/u_busy_sync/meta*}]
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk_core] -to $reg_sync_first
set_false_path -hold -from [get_clocks clk_core] -to $reg_sync_first

# clk_core to clk_reg: held read data
# u_regs_core loads core_rdata on the edge that raises core_ack and holds it until the next access,
# or until it answers the same read again after a core reset. u_regs takes reg_rdata on the edge
# that sees the synchronized acknowledge, at most two clk_reg periods after core_ack rises.
# rst_core_n must stay low for at least 16 core clocks, longer than two clk_reg periods at the
# rated clocks, so core_rdata can't change while it is taken.
set reg_held [crossing_cells u_regs/reg_rdata*]
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk_core] -to $reg_held
set_false_path -hold -from [get_clocks clk_core] -to $reg_held
