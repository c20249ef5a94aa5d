Whole sign-off of run 020
=========================

The base revision of run 020 (commit 3d7cef4: SRAM clock feed buffers and
the port-register step) was judged by a whole sign-off run at twelve cores
that also wrote ``runs/signoff.csv``::

   signoff run signoff/kloof_tl1.toml -D rev=base -j 12 --record --out build/signoff/kloof_tl1-base

It ran with the two base rows of the pending list still in place (port
skew and record), which the run reads when it starts. Both items passed,
and each check then failed only on its stale row. Excerpt:

::

   PASS  slack        42 of 42 items passed, 1034 s
   PASS  gatesim      24 of 24 items passed, 1477 s
   PASS  mutants      2 of 2 items passed, 2478 s
   PASS  ir           2 of 2 items passed, 2499 s
   PASS  drc          3 of 3 items passed, 2711 s
   PASS  constrained  19 of 19 items passed, 5322 s
   FAIL  clocks       16 of 17 items passed, 5323 s
           fail pending/port_skew/*: nothing fails under the pending row kloof_tl1-base:clocks:port_skew/*: remove the row
   PASS  sdc          21 of 21 items passed, 5326 s
   PASS  goals        2 of 2 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row kloof_tl1-base:record: remove the row
   SIGNOFF FAIL kloof_tl1-base (not signed off): 27 passed; failed: clocks, record; not applicable: frozen, antenna, rebuilt, levels, faults

The port skew items, which failed in runs/018, now pass at every corner:

::

   port_skew/func/SS/clk_core  0.022559 ns (at most 0.04715), u_miss.in_data[99]$_DFF_P_/CLK at 0.3879, mean 0.3653; 0 of 1836 port registers over
   port_skew/func/TT/clk_core  0.018357 ns (at most 0.04715), u_miss.in_data[99]$_DFF_P_/CLK at 0.2896, mean 0.2712; 0 of 1836 port registers over
   port_skew/func/FF/clk_core  0.016051 ns (at most 0.04715), u_miss.u_req.l2_req_valid$_SDFF_PP0_/CLK at 0.2342, mean 0.2182; 0 of 1836 port registers over

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 021
   * - Setup slack, func, SS (``ldret_in[262]`` to ``u_ldret.north[262]``)
     - +22.0 ps
   * - Hold slack, func and shift, FF (``scan_in[16]`` to ``u_regs.reg_rdata[10]``)
     - +10.5 ps
   * - Port skew of clk_core, SS, TT, FF
     - 22.6, 18.4, 16.1 ps (limit 47.15)
   * - Static drop, VDD and VSS
     - 2.42%, 2.89%
   * - Mutants caught, all modules and control logic
     - 26 of 30, 18 of 20
   * - Power (typical)
     - 199.96 mW

Paths through the SRAMs rest on their typical-only views, and the drop and
power on the SRAM figures of the specification, so those are estimates.
The pending list was emptied after this run; the run that judges the
layout with it empty is runs/022.
