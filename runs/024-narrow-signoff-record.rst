Sign-off of the narrow revision with --record
=============================================

The same narrow layout as runs/023 (run 020, commit 3d7cef4) was judged
again by a whole sign-off run at fourteen cores that wrote the narrow
revision's row to ``runs/signoff.csv``; the pending list was empty when it
started::

   signoff run signoff/kloof_tl1.toml -D rev=narrow -j 14 --record --out build/signoff/kloof_tl1-narrow-024

It took 78 minutes. Excerpt:

::

   PASS  drc          3 of 3 items passed, 1997 s
   PASS  ir           2 of 2 items passed, 2006 s
   PASS  routing      6 of 6 items passed, 2099 s
   PASS  sdc          21 of 21 items passed, 4683 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_hit_latency_cycles=13 bench_hit_quads_per_kcycle=1000 synth_cells=87812 die_area_um2=66513 core_area_um2=64133 cell_area_um2=15829 wire_length_um=1.2321e+06 power_mw=199.26 period_ns=0.943 setup_slack_ns=0.026134 hold_slack_ns=0.004545 timed_endpoints=71878 exceptions=14 excepted_endpoints=192 max_delays_ns=0.943
   SIGNOFF PASS kloof_tl1-narrow: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures equal those of runs/023. The record check was not compared in
this run, since the run wrote the row; the next whole run of the narrow
revision compares with it. Setup slack, drop and power are estimates
(typical-only SRAM views and the specification's SRAM power).
