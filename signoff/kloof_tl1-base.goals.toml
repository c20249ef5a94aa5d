# Release 1.2 targets of the base revision
# Power and area lie 5% under the 1.1 rows of runs/signoff.csv (kloof_tl1_eco-base: 199.963 mW,
# 16,145.6 um2). Setup keeps the 1.1 figure, and hold keeps 6 ps for flat timing at the top.

[[goal]]
figure = "power_mw"
max = 189.96

[[goal]]
figure = "cell_area_um2"
max = 15338

[[goal]]
figure = "setup_slack_ns"
min = 0.0220

[[goal]]
figure = "hold_slack_ns"
min = 0.006
