# Kloof-TL1 clock-domain crossings and asynchronous resets

# Reset pins
# Bound the reset pins to one core clock and drop their hold checks, because they are asserted
# asynchronously into the reset synchronizers (and, in scan mode, the reset pipeline flops).
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# clk_reg to clk_core
# Every such path ends at the first stage of a two-flop synchronizer or at a register that loads
# handshake data only after a synchronized request, so it is bounded to one core clock and its
# hold check is dropped.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# clk_core to clk_reg
# The same holds for the acknowledge synchronizers and the snapshot words read back.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
