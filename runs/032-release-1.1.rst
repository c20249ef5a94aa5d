Release 1.1
===========

Run 032 is release 1.1. Commit 2c2e25e was cloned fresh, with an empty
build folder linked under ``/var/cache`` and an empty home folder, and one
command rebuilt both 1.0 layouts, applied the ``ID`` register ECO to each
and judged both ECO layouts::

   env -i PATH=$PATH FLOW_HOME=/opt/orfs/flow PDK_ROOT=/opt/pdk HOME=<empty> make signoff

The command took 3 h 13 min of wall time, with twelve cores for each
sign-off run. It built the base layout from RTL to GDS with the ECO (10
minutes) and started the base sign-off run. While that run worked, it built
the narrow layout with the ECO (12 minutes), checked both 1.0 final DEF
files against ``runs/release-1.0.sha256``, proved both ECO netlists in the
background, built both revisions' views and compared the pins. The narrow
sign-off run started when the base run had ended, 1 h 43 min in, and the
project's checks of each revision ran after its sign-off. The base sign-off
run took 93 minutes and the narrow one 89, most of it in the one-core
constraint audit.

An attempt without a result
---------------------------

The same command from a clean clone of commit 59db74d started the narrow
sign-off run once the base run had passed its design rule check, as
release 1.0 did. Eight minutes later the machine's available memory, sampled
each minute, fell from 27 GB to 0.9 GB, and the kernel stopped the base
run's sign-off process, which held 12.4 GB, 43 minutes into its run::

   make[1]: *** [Makefile:260: signoff-eco-rev] Killed
   release: 0h54m signoff-base FAIL: no verdict line

Every check of the base run that had ended by then had passed. The attempt
was stopped, and commit 2c2e25e makes the release script start the narrow
run only once the base run has ended (its message says 34 minutes in; that
was when the base run passed its design rule check, and it was stopped at
43). Release 1.0's run 029 had started its
runs the same way and passed, with 2.3 GB left at its lowest; with the ECO
configuration the two runs did not fit. The equivalence proofs had ended
27 minutes before the memory ran out, so they were not the cause.

Verdicts
--------

::

   release: verdicts after 3h13m
   release:   layout-base      PASS
   release:   signoff-base     PASS
   release:   signoff-narrow   PASS
   release:   layout-narrow    PASS
   release:   hash-1.0         PASS
   release:   views-base       PASS
   release:   views-narrow     PASS
   release:   compare-pins     PASS
   release:   checks-base      PASS
   release:   checks-narrow    PASS
   release:   equiv-base       PASS
   release:   equiv-narrow     PASS
   SIGNOFF PASS kloof_tl1_eco-base: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kloof_tl1_eco-narrow: 30 passed; not applicable: antenna, rebuilt, levels, faults
   compare_pins: 0 moved pins on the fixed edges (595 north, 186 west, 514 east), south order and x kept (401 pins)
   release: PASS, all 12 steps passed

Both sign-off runs used ``--release``, which fails any open item, and
neither used ``--record``, so the record check compared each revision's
figures with its row of run 031 in ``runs/signoff.csv``.

DEF files
~~~~~~~~~

The 1.0 final DEF files are byte for byte those of runs 020 and 029
(``hash-1.0``, ``sha256sum -c runs/release-1.0.sha256``):

- base ``388e6cfdd1bf05995ce369813b08b2bc252e3c8705247afa5be3e0ca865d7a52``
- narrow ``379563902f1e0bc4da85072f2338106f6fd6d59d034b29998dfb4332e0e9e88a``

The ECO DEF files are byte for byte those of runs 030 and 031:

- base ``eea189b6373a391ba25b32dda6cfc61ff4c3cc6c55886b083a579ab96a239e7f``
- narrow ``ddbaf2da1ff1ef6742d7a82dd8c497835909399d179b182437492778f57f0127``

Frozen and goals
----------------

``frozen`` compared each ECO layout with its revision's 1.0 final DEF:
ports, pins, pin order, outline, clock tree and placement each had 0
changes (6 of 6 items on both revisions). ``goals``:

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
   * - cells_removed
     - 0
     - 0
     - 0
   * - cells_moved
     - 0
     - 0
     - 0
   * - cells_resized
     - 0
     - 0
     - 0
   * - nets_rerouted
     - at most 100
     - 83
     - 84
   * - die_area_um2
     - at most 72,261
     - 72,261
     - 66,513
   * - bench_hit_latency_cycles
     - at most 16
     - 13
     - 13
   * - bench_hit_quads_per_kcycle
     - at least 1000
     - 1000
     - 1000

Equivalence
-----------

``make eco-equiv`` proved each ECO netlist equal to the patched RTL in two
steps, with ``scan_en`` held at 0 (steps ``equiv-base`` and
``equiv-narrow``, 3.5 minutes for both):

1. the patched RTL against its synthesis, registers free, with the
   synthesis stages as hints: ``EQUIVALENT`` (mode replace);
2. that synthesis against the ECO layout's netlist, register by register:
   ``EQUIVALENT`` (mode strict).

Both steps gave ``EQUIVALENT`` for both revisions. Sign-off's own ``equiv``
(6 of 6 items) and ``rtl`` (7 of 7) checks passed on both revisions too.

Project checks, views and pins
------------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Base
     - Narrow
   * - ``checks-*``, scan shift
     - 17 chains shift through 16,242 flops
     - as base
   * - reset of the patched RTL and of the ECO netlist
     - no control output X or Z in or after reset
     - as base
   * - SLVT share (at most 28%)
     - 8.83%
     - 8.66%
   * - starting utilization
     - 44.38% (target 45%)
     - 48.31% (target 48%)
   * - clock report of the ECO layout
     - PASS
     - PASS
   * - ``views-*``
     - nine views
     - nine views
   * - ``compare-pins``
     - 0 moved pins on the fixed edges (595 north, 186 west, 514 east),
       south order and x kept (401 pins)
     -

Timing before and after
-----------------------

The tables are written by ``scripts/slack_table.py`` from the sign-off
reports of release 1.0 (run 029, before) and of this run (after). Every
worst path of each mode and corner starts and ends where it did in release
1.0. On the base revision no slack moved by more than 0.05 ps; the worst
hold path at FF, which ends on ``u_regs.reg_rdata[10]`` (review finding
E1), reads +10.4 ps before and after. On the narrow revision two
shift-mode output paths to ``scan_out`` lost 0.1 ps (output_setup/shift at
FF and SS, with over 5.5 ns of slack), and no other slack moved by more
than 0.05 ps. The figures equal those of run 031.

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

ECO area
--------

``doc/eco_area.png`` (``make eco-image``, from the ECO DEF of run 030, which
this run rebuilt byte for byte) shows the base revision's ECO area: the 37
new cells green, the read-data registers cyan, the new and reconnected nets
yellow.

.. image:: ../doc/eco_area.png
   :width: 600

CI
--

``.ci/run`` passed 14 of 14 steps on a clean clone of commit 2c2e25e with
an empty home folder, in 18 min 54 s of wall time, while the base sign-off
run of this release worked on the same machine, and on a clean clone of
commit 4ce0d3c, which adds this record, in 17 min 45 s with the machine
otherwise idle. The same steps took 10 min 52 s on commit 731da1c; every
step ran 1.3 to 1.8 times slower this time, the early sign-off run most
(587 s against 321 s).
