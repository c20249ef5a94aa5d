# Release 1.2 targets of the narrow revision
# Power and area lie 5% under the 1.1 rows of runs/signoff.csv (kloof_tl1_eco-narrow: 199.26 mW,
# 15,832.4 um2). Setup keeps the 1.1 figure, and hold rises from 4.5 ps to 6 ps for flat timing
# at the top.

[[goal]]
figure = "power_mw"
max = 189.29

[[goal]]
figure = "cell_area_um2"
max = 15040

[[goal]]
figure = "setup_slack_ns"
min = 0.0261

[[goal]]
figure = "hold_slack_ns"
min = 0.006
