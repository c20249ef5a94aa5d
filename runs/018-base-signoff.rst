Whole sign-off of run 017
=========================

The base revision of run 017 (commit cfb8cd9: M8 and M9 mesh at 10.8 um,
macro via stacks split into single cuts) was judged by a whole sign-off
run at twelve cores::

   signoff run signoff/kloof_tl1.toml -D rev=base -j 12 --out build/signoff/kloof_tl1-base

``signoff/pending`` was empty for the base revision. Excerpt:

::

   PASS  design       14 of 14 items passed, 96 s
   PASS  size         2 of 2 items passed, 133 s
   PASS  bench        16 of 16 items passed, 190 s
   PASS  structure    7 of 7 items passed, 201 s
   PASS  placement    4 of 4 items passed, 218 s
   PASS  grid         7 of 7 items passed, 278 s
   PASS  coverage     3 of 3 items passed, 305 s
   PASS  crossings    9 of 9 items passed, 416 s
   PASS  equiv        6 of 6 items passed, 460 s
   PASS  lvs          7 of 7 items passed, 1031 s
   PASS  macros       15 of 15 items passed, 1234 s
   PASS  gatesim      24 of 24 items passed, 1477 s
   PASS  rtl          7 of 7 items passed, 1481 s
   PASS  power        4 of 4 items passed, 1720 s
   PASS  parasitics   3 of 3 items passed, 1746 s
   PASS  electrical   13 of 13 items passed, 1746 s
   PASS  slack        42 of 42 items passed, 1754 s
   PASS  corners      11 of 11 items passed, 1758 s
   PASS  ir           2 of 2 items passed, 2226 s
   PASS  routing      6 of 6 items passed, 2353 s
   PASS  mutants      2 of 2 items passed, 2387 s
   PASS  drc          3 of 3 items passed, 2638 s
           note: 166500 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  exceptions   3 of 3 items passed, 5228 s
   PASS  constrained  19 of 19 items passed, 5229 s
   FAIL  clocks       14 of 16 items passed, 5229 s
           fail port_skew/func/SS/clk_core: 0.074571 ns (at most 0.04715), u_miss.in_data[99]$_DFF_P_/CLK at 0.4534, mean 0.3789; 266 of 1836 port registers over
           fail port_skew/func/TT/clk_core: 0.048308 ns (at most 0.04715), u_miss.in_data[99]$_DFF_P_/CLK at 0.3279, mean 0.2796; 32 of 1836 port registers over
   PASS  sdc          21 of 21 items passed, 5233 s
   PASS  goals        2 of 2 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for kloof_tl1-base: run once with --record, and commit it
   figures: bench_hit_latency_cycles=13 bench_hit_quads_per_kcycle=1000 synth_cells=87812 die_area_um2=72261 core_area_um2=69816 cell_area_um2=16168 wire_length_um=1.2295e+06 power_mw=199.83 period_ns=0.943 setup_slack_ns=0.048106 hold_slack_ns=0.010474 timed_endpoints=71878 exceptions=14 excepted_endpoints=192 max_delays_ns=0.943
   SIGNOFF FAIL kloof_tl1-base (not signed off): 27 passed; failed: clocks, record; not applicable: frozen, antenna, rebuilt, levels, faults

The run took 87 minutes, 58 of them in the constraint audit of each
mode at SS, which runs on one core. The lock, rebuilt and frozen lines
were lost from the saved console log; lock passed in the CI run of
commit bd8d3b4 and in a run of the lock and design checks after this one.

The two faults of run 015 are gone: the worst static drop is 2.42% on VDD
and 2.89% on VSS (limit 3%), and the design rule check finds no marker
beyond the rules that stock blocks break. The deck ran on 156 of the die's
780 windows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 018
   * - Setup slack, func, SS (worst endpoint ``u_addr.a2_line[69]``)
     - +48.1 ps
   * - Hold slack, func and shift, FF (scan input of ``u_xbar.u_obuf.slot[1880]``)
     - +10.5 ps
   * - Static drop, VDD and VSS
     - 2.42%, 2.89%
   * - Mutants caught, all modules and control logic
     - 26 of 30, 18 of 20

The slack figures are the run's own (``setup_slack_ns``,
``hold_slack_ns``), with the endpoints read from its path tables. Paths
through the SRAMs rest on their typical-only views, so they are estimates. The drop rests on the SRAM
power that the specification gives per macro and is an estimate too.

The project's own checks on the same layout (``make project-checks``) all
pass: scan shift through 17 chains and 16,242 flops, the four-state reset
check on RTL and netlist, SLVT share 11.06%, starting utilization 44.38%,
and clock latency of 148.8 to 305.5 ps on clk_core at SS.

Port skew
---------

The clock check holds the registers at the ports of each clock to a
spread of 5% of its period. The tree builder balances the 1,836 port
registers of clk_core together with the other 14,376 sinks under a skew
bound of 30 ps, and at SS the port registers arrive between about 379 ps
(mean) and 453 ps (``u_miss.in_data[99]``, an L2 fill input). The next
step is to give the port registers a branch of their own, or to bound
their latency after the tree with the same useful-skew buffers that the
SRAM clock pins use, and to judge it with ``--only clocks,slack``
before a whole run. Nothing has been changed for it yet.
