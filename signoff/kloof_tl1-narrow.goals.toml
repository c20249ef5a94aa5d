# Release 1.2 goals of the narrow revision
# Setup keeps the 1.1 figure, and hold rises from 4.5 ps to 6 ps for flat timing at the top. The
# power and cell area aims of 1.2 are the project checks' (scripts/release_aims.py), where the
# missed aims stay open without holding back the sign-off of the requirements' limits.

[[goal]]
figure = "setup_slack_ns"
min = 0.0261

[[goal]]
figure = "hold_slack_ns"
min = 0.006

# Mean clock arrival at the registers within 5 ps of the same revision's 1.0 layout, whose
# figures release 1.0's sign-off gave (runs/clock-arrival-1.0.csv)

[[goal]]
figure = "clock_arrival_clk_core_func_SS_ns"
min = 0.35716
max = 0.36716

[[goal]]
figure = "clock_arrival_clk_core_func_TT_ns"
min = 0.26254
max = 0.27254

[[goal]]
figure = "clock_arrival_clk_core_func_FF_ns"
min = 0.20910
max = 0.21910

[[goal]]
figure = "clock_arrival_clk_reg_func_SS_ns"
min = 0.07500
max = 0.08500

[[goal]]
figure = "clock_arrival_clk_reg_func_TT_ns"
min = 0.05164
max = 0.06164

[[goal]]
figure = "clock_arrival_clk_reg_func_FF_ns"
min = 0.03897
max = 0.04897
