Sign-off of the ID register ECO
===============================

Run 031 signed off both revisions' ECO layouts of run 030 with the ECO
configuration, ``signoff/kloof_tl1_eco.toml``, which includes the locked
limits unchanged. The runs were made in the working checkout on the build
of commit 053a055, whose ECO DEF files are byte for byte those that a clean
clone of commit 5fefa59 built (SHA-256 ``eea189b6...a239e7f`` for the base
revision, ``ddbaf2da...f57f0127`` for the narrow one).

A first release attempt
-----------------------

``make signoff`` in a clean clone of commit 5fefa59, with an empty build
folder and an empty home folder, was meant to be release 1.1. Both sign-off
runs stopped at once::

   release: 0h32m signoff-base FAIL: SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The ECO configuration had no rows in ``runs/signoff.csv`` yet, and sign-off
refuses to write them in a release run. Every other step of that attempt
ran and passed, which tests the release's steps from a clean clone:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``layout-base``, ``layout-narrow``
     - 1.0 flow from RTL to GDS, then the ECO stage and its GDS, 15 and
       14 minutes
   * - ``hash-1.0``
     - both 1.0 final DEF files equal ``runs/release-1.0.sha256``
   * - ``views-base``, ``views-narrow``
     - the nine views of each ECO layout
   * - ``compare-pins``
     - ``0 moved pins on the fixed edges (595 north, 186 west, 514 east),
       south order and x kept (401 pins)``
   * - ``checks-base``, ``checks-narrow``
     - 6 of 6 each: 17 chains shift through 16,242 flops, reset of the
       patched RTL and of the ECO netlist, SLVT 8.83% / 8.66%, starting
       utilization 44.38% / 48.31%, clock report of the ECO stage

Its equivalence step was the direct proof of run 030 and was stopped.

Runs that record the figures
----------------------------

Each revision then had a whole run of its own with ``--record``::

   signoff run signoff/kloof_tl1_eco.toml -D rev=base --record -j 6 --out build/signoff/kloof_tl1_eco-base

Two runs side by side at six cores each brought the machine's available
memory down to 1.7 GB, and a guard that stops a run under 1.8 GB stopped
the narrow run twice, 10 and 49 minutes in. The narrow run was started a
third time once the base run had passed its heavy checks. Each sign-off
process held 11 GB by itself near its end.

::

   SIGNOFF PASS kloof_tl1_eco-base: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kloof_tl1_eco-narrow: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The base run took 95 minutes and the narrow run 99, most of it in the
one-core constraint audit (``sdc`` ended after 5,648 s and 5,541 s).
Both runs wrote their 15 figures into ``runs/signoff.csv``.

Frozen and goals
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Base
     - Narrow
   * - cells_added
     - at most 37
     - 37
     - 37
   * - cells_removed, cells_moved, cells_resized
     - 0 each
     - 0, 0, 0
     - 0, 0, 0
   * - nets_rerouted
     - at most 100
     - 83
     - 84

``frozen`` compared each ECO layout with its revision's 1.0 final DEF and
kept ports, pins, pin order, outline, clock tree and placement (6 of 6
items). The ECO's own targets are not locked (review finding E3), and the
configuration gives the reason for each bound.

Other checks
~~~~~~~~~~~~

- ``equiv`` compares the final netlist register by register with the
  synthesis of the patched RTL, and ``rtl`` with the patched RTL (114 and
  112 of 52,451 points rest on random cycles, against 113 in release 1.0).
  Both pass, with ``scan_en`` and ``scan_mode`` held at 0.
- ``bench``, ``coverage`` and ``gatesim`` run the patched testbench, with
  its ``ID`` phases, on the patched RTL and on the ECO netlist.
- ``mutants`` drew from the patched RTL and kept the six survivors of
  release 1.0 (0, 4, 26, 28, 96 and 97), at 86.7% over all modules and 90%
  in control logic.
- ``size`` counts the synthesis of the patched RTL, 86,773 cells, against
  87,812 for the 1.0 RTL. Synthesis is not repeated for the layouts: the
  ECO layout is the 1.0 netlist with 37 cells more.
- ``drc`` ran the deck on 156 of the die's 780 windows. By the extent of
  the shapes in the window files that it wrote, two of them (``window104``
  and ``window112``) overlap the ECO area of the base revision, which
  passed with the rest. The router's own check found no violation in the
  ECO area (run 030).

Timing before and after
-----------------------

Every worst path of each mode and corner starts and ends where it did in
release 1.0. Two shift-mode output paths of the narrow revision lost 0.1
ps, and no other slack moved by more than 0.05 ps. The base revision's worst
hold path at FF, which ends on ``u_regs.reg_rdata[10]`` (review finding
E1), went from +10.45 to +10.42 ps. The new gates lie on the data paths
into ``reg_rdata``, which have 712 ps of setup slack at SS and 50 ps of
hold slack at FF on the flow's extraction (run 030), and the scan path to
that flop is unchanged.

The table is written by ``scripts/slack_table.py`` from the reports of run
029 (before) and of this run (after).

Base revision:

.. list-table::
   :header-rows: 1

   * - Check
     - Before (ps)
     - After (ps)
     - Change
     - Worst path after
   * - setup/func/FF
     - +252.4
     - +252.4
     - +0.0
     - ldret_in[218] to u_ldret.north[218]$_DFF_P_/D
   * - hold/func/FF
     - +10.4
     - +10.4
     - -0.0
     - scan_in[16] to u_regs.reg_rdata[10]$_SDFFE_PP0P_/SI
   * - output_setup/func/FF
     - +303.4
     - +303.4
     - +0.0
     - u_miss.u_req.l2_req_valid$_SDFF_PP0_/QN to l2_req_valid
   * - output_hold/func/FF
     - +42.6
     - +42.6
     - +0.0
     - u_xbar.u_obuf.tex_rsp_data[225]$_DFF_P_/QN to tex_rsp_data[225]
   * - recovery/func/FF
     - +739.8
     - +739.8
     - +0.0
     - rst_core_n to u_reset.u_core_sync.rst_sync_n$_DFF_PN0_/RESETN
   * - setup/func/SS
     - +22.0
     - +22.0
     - +0.0
     - ldret_in[262] to u_ldret.north[262]$_DFF_P_/D
   * - hold/func/SS
     - +23.8
     - +23.8
     - +0.0
     - u_ldret.north[268]$_DFF_P_/QN to u_xbar.u_obuf.tex_rsp_data[6]$_DFF_P_/SI
   * - output_setup/func/SS
     - +176.3
     - +176.3
     - +0.0
     - u_miss.u_req.l2_req_line[17]$_DFF_P_/QN to l2_req_line[17]
   * - output_hold/func/SS
     - +92.0
     - +92.0
     - +0.0
     - u_xbar.u_obuf.tex_rsp_data[322]$_DFF_P_/QN to tex_rsp_data[322]
   * - recovery/func/SS
     - +535.8
     - +535.8
     - +0.0
     - rst_core_n to u_reset.u_core_sync.rst_sync_n$_DFF_PN0_/RESETN
   * - setup/func/TT
     - +172.8
     - +172.8
     - +0.0
     - ldret_in[262] to u_ldret.north[262]$_DFF_P_/D
   * - hold/func/TT
     - +16.7
     - +16.7
     - +0.0
     - u_tags.queue[293]$_DFFE_PP_/QN to u_tags.queue[255]$_DFFE_PP_/SI
   * - output_setup/func/TT
     - +258.9
     - +258.9
     - +0.0
     - u_miss.u_req.l2_req_line[17]$_DFF_P_/QN to l2_req_line[17]
   * - output_hold/func/TT
     - +62.7
     - +62.7
     - +0.0
     - u_xbar.u_obuf.tex_rsp_data[322]$_DFF_P_/QN to tex_rsp_data[322]
   * - recovery/func/TT
     - +668.0
     - +668.0
     - +0.0
     - rst_core_n to u_reset.u_core_sync.rst_sync_n$_DFF_PN0_/RESETN
   * - setup/shift/FF
     - +638.8
     - +638.8
     - +0.0
     - rst_core_n to u_reset.core_stage$_DFF_P_/D
   * - hold/shift/FF
     - +10.4
     - +10.4
     - -0.0
     - scan_in[16] to u_regs.reg_rdata[10]$_SDFFE_PP0P_/SI
   * - output_setup/shift/FF
     - +5750.3
     - +5750.3
     - +0.0
     - u_xbar.u_obuf.tex_rsp_data[503]$_DFF_P_/QN to scan_out[15]
   * - output_hold/shift/FF
     - +42.6
     - +42.6
     - +0.0
     - u_xbar.u_obuf.tex_rsp_data[225]$_DFF_P_/QN to tex_rsp_data[225]
   * - recovery/shift/FF
     - +739.8
     - +739.8
     - +0.0
     - rst_core_n to u_reset.u_core_sync.rst_sync_n$_DFF_PN0_/RESETN
   * - setup/shift/SS
     - +321.6
     - +321.6
     - +0.0
     - rst_core_n to u_reset.core_stage$_DFF_P_/D
   * - hold/shift/SS
     - +23.8
     - +23.8
     - +0.0
     - u_ldret.north[268]$_DFF_P_/QN to u_xbar.u_obuf.tex_rsp_data[6]$_DFF_P_/SI
   * - output_setup/shift/SS
     - +5566.2
     - +5566.2
     - +0.0
     - u_xbar.u_obuf.tex_rsp_data[503]$_DFF_P_/QN to scan_out[15]
   * - output_hold/shift/SS
     - +92.0
     - +92.0
     - +0.0
     - u_xbar.u_obuf.tex_rsp_data[322]$_DFF_P_/QN to tex_rsp_data[322]
   * - recovery/shift/SS
     - +535.8
     - +535.8
     - +0.0
     - rst_core_n to u_reset.u_core_sync.rst_sync_n$_DFF_PN0_/RESETN
   * - setup/shift/TT
     - +526.3
     - +526.3
     - +0.0
     - rst_core_n to u_reset.core_stage$_DFF_P_/D
   * - hold/shift/TT
     - +16.7
     - +16.7
     - +0.0
     - u_tags.queue[293]$_DFFE_PP_/QN to u_tags.queue[255]$_DFFE_PP_/SI
   * - output_setup/shift/TT
     - +5682.9
     - +5682.9
     - +0.0
     - u_xbar.u_obuf.tex_rsp_data[503]$_DFF_P_/QN to scan_out[15]
   * - output_hold/shift/TT
     - +62.7
     - +62.7
     - +0.0
     - u_xbar.u_obuf.tex_rsp_data[322]$_DFF_P_/QN to tex_rsp_data[322]
   * - recovery/shift/TT
     - +668.0
     - +668.0
     - +0.0
     - rst_core_n to u_reset.u_core_sync.rst_sync_n$_DFF_PN0_/RESETN

Narrow revision:

.. list-table::
   :header-rows: 1

   * - Check
     - Before (ps)
     - After (ps)
     - Change
     - Worst path after
   * - setup/func/FF
     - +263.5
     - +263.5
     - +0.0
     - tex_rsp_ready to u_xbar.u_obuf.u_east_icg.u_icg/ENA
   * - hold/func/FF
     - +4.5
     - +4.5
     - +0.0
     - ldret_in[97] to u_ldret.north[97]$_DFF_P_/D
   * - output_setup/func/FF
     - +330.2
     - +330.2
     - +0.0
     - u_miss.u_req.l2_req_id[1]$_DFF_P_/QN to l2_req_id[1]
   * - output_hold/func/FF
     - +45.2
     - +45.2
     - +0.0
     - u_xbar.u_obuf.tex_rsp_data[323]$_DFF_P_/QN to tex_rsp_data[323]
   * - recovery/func/FF
     - +792.9
     - +792.9
     - +0.0
     - rst_core_n to u_reset.u_core_sync.rst_sync_n$_DFF_PN0_/RESETN
   * - setup/func/SS
     - +26.1
     - +26.1
     - +0.0
     - u_addr.a1_product_low[66]$_DFF_P_/QN to u_addr.a2_line[538]$_DFF_P_/D
   * - hold/func/SS
     - +22.6
     - +22.6
     - +0.0
     - u_tags.u_plru.state[305]$_SDFFE_PP0P_/QN to u_tags.plru_q[4]$_DFFE_PP_/SI
   * - output_setup/func/SS
     - +195.3
     - +195.3
     - +0.0
     - u_xbar.u_obuf.tex_rsp_data[70]$_DFF_P_/QN to tex_rsp_data[70]
   * - output_hold/func/SS
     - +101.7
     - +101.7
     - +0.0
     - u_xbar.u_obuf.tex_rsp_data[323]$_DFF_P_/QN to tex_rsp_data[323]
   * - recovery/func/SS
     - +660.8
     - +660.8
     - +0.0
     - rst_core_n to u_reset.u_core_sync.rst_sync_n$_DFF_PN0_/RESETN
   * - setup/func/TT
     - +195.4
     - +195.4
     - +0.0
     - ldret_in[160] to u_ldret.north[160]$_DFF_P_/D
   * - hold/func/TT
     - +11.8
     - +11.8
     - +0.0
     - ldret_in[97] to u_ldret.north[97]$_DFF_P_/D
   * - output_setup/func/TT
     - +285.8
     - +285.8
     - +0.0
     - u_miss.u_req.l2_req_id[1]$_DFF_P_/QN to l2_req_id[1]
   * - output_hold/func/TT
     - +66.3
     - +66.3
     - +0.0
     - u_xbar.u_obuf.tex_rsp_data[323]$_DFF_P_/QN to tex_rsp_data[323]
   * - recovery/func/TT
     - +745.6
     - +745.6
     - +0.0
     - rst_core_n to u_reset.u_core_sync.rst_sync_n$_DFF_PN0_/RESETN
   * - setup/shift/FF
     - +704.8
     - +704.8
     - +0.0
     - rst_core_n to u_reset.core_stage$_DFF_P_/D
   * - hold/shift/FF
     - +4.5
     - +4.5
     - +0.0
     - ldret_in[97] to u_ldret.north[97]$_DFF_P_/D
   * - output_setup/shift/FF
     - +5752.9
     - +5752.8
     - -0.1
     - u_xbar.u_obuf.tex_rsp_data[511]$_DFF_P_/QN to scan_out[15]
   * - output_hold/shift/FF
     - +45.2
     - +45.2
     - +0.0
     - u_xbar.u_obuf.tex_rsp_data[323]$_DFF_P_/QN to tex_rsp_data[323]
   * - recovery/shift/FF
     - +792.9
     - +792.9
     - +0.0
     - rst_core_n to u_reset.u_core_sync.rst_sync_n$_DFF_PN0_/RESETN
   * - setup/shift/SS
     - +474.4
     - +474.4
     - +0.0
     - rst_core_n to u_reset.core_stage$_DFF_P_/D
   * - hold/shift/SS
     - +22.6
     - +22.6
     - +0.0
     - u_tags.u_plru.state[305]$_SDFFE_PP0P_/QN to u_tags.plru_q[4]$_DFFE_PP_/SI
   * - output_setup/shift/SS
     - +5545.5
     - +5545.4
     - -0.1
     - u_tags.u_epoch.in_use[89]$_SDFFE_PP0P_/QN to scan_out[11]
   * - output_hold/shift/SS
     - +101.7
     - +101.7
     - +0.0
     - u_xbar.u_obuf.tex_rsp_data[323]$_DFF_P_/QN to tex_rsp_data[323]
   * - recovery/shift/SS
     - +660.8
     - +660.8
     - +0.0
     - rst_core_n to u_reset.u_core_sync.rst_sync_n$_DFF_PN0_/RESETN
   * - setup/shift/TT
     - +623.1
     - +623.1
     - +0.0
     - rst_core_n to u_reset.core_stage$_DFF_P_/D
   * - hold/shift/TT
     - +11.8
     - +11.8
     - +0.0
     - ldret_in[97] to u_ldret.north[97]$_DFF_P_/D
   * - output_setup/shift/TT
     - +5683.0
     - +5683.0
     - +0.0
     - u_tags.u_epoch.in_use[89]$_SDFFE_PP0P_/QN to scan_out[11]
   * - output_hold/shift/TT
     - +66.3
     - +66.3
     - +0.0
     - u_xbar.u_obuf.tex_rsp_data[323]$_DFF_P_/QN to tex_rsp_data[323]
   * - recovery/shift/TT
     - +745.6
     - +745.6
     - +0.0
     - rst_core_n to u_reset.u_core_sync.rst_sync_n$_DFF_PN0_/RESETN

Release-bar runs
----------------

Once the record held the ECO's figures, each revision's ECO layout had a
whole run with the release bars in the working checkout::

   signoff run signoff/kloof_tl1_eco.toml -D rev=base --release -j 5 --out build/signoff/kloof_tl1_eco-base-release

::

   PASS  frozen       6 of 6 items passed, 627 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kloof_tl1_eco-base: 30 passed; not applicable: antenna, rebuilt, levels, faults

The run took 109 minutes beside the narrow runs, and every figure equals
the base record run's.

The first base run with the release bars, started while CI ran on a clean
clone, was stopped by the memory guard after 12 minutes. The narrow run with
the release bars was started after its record run and stopped 36 minutes
in, because it could not end within the session; it is still to be run.

Release 1.1 itself, ``make signoff`` in a clean clone of a commit that
holds both revisions' records, has not been run. Until it has, release 1.1
stands on these runs, on the first attempt's steps above and on CI.

Run 032 is release 1.1, with both release-bar runs
(``runs/032-release-1.1.rst``).
