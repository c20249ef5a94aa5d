Sign-off of run 020 with an empty pending list
==============================================

The same layout as runs/021 (run 020, commit 3d7cef4, base revision) was
judged again by a whole sign-off run at twelve cores, with the pending list
empty and ``runs/signoff.csv`` as written by runs/021::

   signoff run signoff/kloof_tl1.toml -D rev=base -j 12 --out build/signoff/kloof_tl1-base-022

It took 81 minutes; the constraint audit, which runs on one core, ended
38 minutes after the design rule check. Excerpt:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 148 s
   PASS  bench        16 of 16 items passed, 205 s
   PASS  equiv        6 of 6 items passed, 386 s
   PASS  slack        42 of 42 items passed, 1111 s
   PASS  lvs          7 of 7 items passed, 1168 s
   PASS  gatesim      24 of 24 items passed, 1332 s
   PASS  ir           2 of 2 items passed, 2135 s
   PASS  mutants      2 of 2 items passed, 2486 s
   PASS  drc          3 of 3 items passed, 2551 s
   PASS  clocks       16 of 16 items passed, 4857 s
   PASS  constrained  19 of 19 items passed, 4857 s
   PASS  sdc          21 of 21 items passed, 4861 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_hit_latency_cycles=13 bench_hit_quads_per_kcycle=1000 synth_cells=87812 die_area_um2=72261 core_area_um2=69816 cell_area_um2=16142 wire_length_um=1.2253e+06 power_mw=199.96 period_ns=0.943 setup_slack_ns=0.021959 hold_slack_ns=0.01045 timed_endpoints=71878 exceptions=14 excepted_endpoints=192 max_delays_ns=0.943
   SIGNOFF PASS kloof_tl1-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal those of runs/021. Setup slack (+22.0 ps), the drop and
the power rest on the SRAMs' typical-only views and the specification's
SRAM power, so they are estimates. Not applicable: frozen (nothing is
frozen), antenna (the kit has no antenna rules), rebuilt (no rebuilt view),
levels (no hardened block inside), faults (no project fault listed).
