# Kloof-TL1 constraints for synthesis and layout

source [file join [file dirname [info script]] func.sdc]

# Scan controls into clk_reg
# The flow leaves scan_en and scan_mode free, so their clk_core budget reaches the clk_reg
# registers as well. They settle long before a clk_reg edge and are held by case analysis in
# every sign-off mode, so these paths take the crossing bound here and appear in no mode.
set_max_delay 943 -ignore_clock_latency -from [get_ports {scan_en scan_mode}] -to [get_clocks clk_reg]
set_false_path -hold -from [get_ports {scan_en scan_mode}] -to [get_clocks clk_reg]
