Whole sign-off of the narrow revision of run 020
================================================

The narrow revision of run 020 (commit 3d7cef4; die 380.16 x 174.96 um,
15.12 um strip taken off the south edge, starting utilization 48.31%) was
judged by a whole sign-off run at ten cores, with the pending list empty::

   signoff run signoff/kloof_tl1.toml -D rev=narrow -j 10 --out build/signoff/kloof_tl1-narrow

A first attempt, started beside the base revision's runs/022, was stopped
after 29 minutes when free memory fell under 2.5 GB; this run started once
runs/022 had passed its design rule check. It took 75 minutes. Every check
passed except record, which has nothing to compare with until a run with
``--record`` writes the narrow revision's row. Excerpt:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 196 s
   PASS  equiv        6 of 6 items passed, 386 s
   PASS  slack        42 of 42 items passed, 827 s
   PASS  lvs          7 of 7 items passed, 883 s
   PASS  gatesim      24 of 24 items passed, 1492 s
   PASS  ir           2 of 2 items passed, 2215 s
   PASS  mutants      2 of 2 items passed, 2514 s
   PASS  drc          3 of 3 items passed, 2648 s
   PASS  clocks       16 of 16 items passed, 4515 s
   PASS  sdc          21 of 21 items passed, 4518 s
   PASS  goals        2 of 2 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for kloof_tl1-narrow: run once with --record, and commit it
   figures: bench_hit_latency_cycles=13 bench_hit_quads_per_kcycle=1000 synth_cells=87812 die_area_um2=66513 core_area_um2=64133 cell_area_um2=15829 wire_length_um=1.2321e+06 power_mw=199.26 period_ns=0.943 setup_slack_ns=0.026134 hold_slack_ns=0.004545 timed_endpoints=71878 exceptions=14 excepted_endpoints=192 max_delays_ns=0.943
   SIGNOFF FAIL kloof_tl1-narrow (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 023
   * - Setup slack, func, SS (``u_addr.a1_product_low[66]`` to ``u_addr.a2_line[538]``)
     - +26.1 ps
   * - Hold slack, func and shift, FF (``ldret_in[97]`` to ``u_ldret.north[97]``)
     - +4.5 ps
   * - Port skew of clk_core, SS, TT, FF
     - 14.8, 15.3, 14.5 ps (limit 47.15)
   * - Static drop, VDD and VSS
     - 2.42%, 2.89%
   * - Mutants caught, all modules and control logic
     - 26 of 30, 18 of 20
   * - Power (typical)
     - 199.26 mW

Setup slack, the drop and the power rest on the SRAMs' typical-only views
and the specification's SRAM power, so they are estimates. The run with
``--record`` is runs/024.
