# Release 1.2 goals of the base revision
# Setup keeps the 1.1 figure, and hold keeps 6 ps for flat timing at the top. The power and cell
# area aims of 1.2 are the project checks' (scripts/release_aims.py), where the missed power aim
# stays open without holding back the sign-off of the requirements' limits.

[[goal]]
figure = "setup_slack_ns"
min = 0.0220

[[goal]]
figure = "hold_slack_ns"
min = 0.006

# Mean clock arrival at the registers within 5 ps of the same revision's 1.0 layout, whose
# figures release 1.0's sign-off gave (runs/clock-arrival-1.0.csv)

[[goal]]
figure = "clock_arrival_clk_core_func_SS_ns"
min = 0.36033
max = 0.37033

[[goal]]
figure = "clock_arrival_clk_core_func_TT_ns"
min = 0.26623
max = 0.27623

[[goal]]
figure = "clock_arrival_clk_core_func_FF_ns"
min = 0.21316
max = 0.22316

[[goal]]
figure = "clock_arrival_clk_reg_func_SS_ns"
min = 0.07215
max = 0.08215

[[goal]]
figure = "clock_arrival_clk_reg_func_TT_ns"
min = 0.04951
max = 0.05951

[[goal]]
figure = "clock_arrival_clk_reg_func_FF_ns"
min = 0.03729
max = 0.04729
