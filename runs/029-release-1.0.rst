Release 1.0
===========

Run 029 is release 1.0. Commit 9941b6e was cloned fresh, with an empty
build folder linked under ``/var/cache`` and an empty home folder, and one
command rebuilt and judged both revisions::

   env -i PATH=$PATH FLOW_HOME=/opt/orfs/flow PDK_ROOT=/opt/pdk HOME=<empty> make signoff

The command took 2 h 19 min of wall time (8,339 s), with twelve cores for
each sign-off run. It built the base layout from RTL to GDS and started the
base sign-off run. While that run read its layout, it built the narrow
layout and both revisions' views and compared the pins. It started the
narrow sign-off run once the base run had passed its design rule check, to
stay within the machine's 47 GB: sampled every 30 s while both runs were
busy, the available memory fell to 2.3 GB. The project's checks ran on
each revision after its sign-off.

An earlier attempt from commit 80ddb02 was stopped 40 minutes in, because
the base run's ``design`` check failed: sign-off's bench allows at most 12
runs, and it must not reach inside the design, while the identifier test
had been added as a thirteenth run with a checker bound to the tag unit.
The test became a phase of ``fifo_full`` and the watch a file that only
``tb/run.sh`` compiles (``runs/027-mutant-survivors.rst``).

Verdicts
--------

::

   release: verdicts after 2h18m
   release:   layout-base      PASS
   release:   signoff-base     PASS
   release:   signoff-narrow   PASS
   release:   layout-narrow    PASS
   release:   views-base       PASS
   release:   views-narrow     PASS
   release:   compare-pins     PASS
   release:   checks-base      PASS
   release:   checks-narrow    PASS
   SIGNOFF PASS kloof_tl1-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kloof_tl1-narrow: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   compare_pins: 0 moved pins on the fixed edges (595 north, 186 west, 514 east), south order and x kept (401 pins)
   release: PASS, all 9 steps passed

Both runs used ``--release``, which fails any open item, and neither used
``--record``, so the record check compared each revision's figures with its
row in ``runs/signoff.csv``. The goals check now holds the outline goal
(``die_area_um2`` at most 72,261 um2) for both revisions.

The final DEF files are byte for byte those of run 020 (SHA-256 of the base
revision's
``388e6cfdd1bf05995ce369813b08b2bc252e3c8705247afa5be3e0ca865d7a52``, of the narrow revision's
``379563902f1e0bc4da85072f2338106f6fd6d59d034b29998dfb4332e0e9e88a``; the narrow hash was misquoted here as ending in 67a6c1 until
release 1.1), so every layout figure of runs 020 to 026 stands.

Figures against the record
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, record
     - Base, run 029
     - Narrow, record
     - Narrow, run 029
   * - Setup slack, SS (ns)
     - 0.021959
     - 0.021959
     - 0.026134
     - 0.026134
   * - Hold slack, FF (ns)
     - 0.01045
     - 0.01045
     - 0.004545
     - 0.004545
   * - Die area (um2)
     - 72,260.8
     - 72,260.8
     - 66,512.8
     - 66,512.8
   * - Core area (um2)
     - 69,816
     - 69,816.0
     - 64,133.3
     - 64,133.3
   * - Cell area (um2)
     - 16,142.2
     - 16,142.2
     - 15,829.0
     - 15,829.0
   * - Synthesized cells
     - 87,812
     - 87,812
     - 87,812
     - 87,812
   * - Timed endpoints
     - 71,878
     - 71,878
     - 71,878
     - 71,878
   * - Exceptions, excepted endpoints
     - 14, 192
     - 14, 192
     - 14, 192
     - 14, 192
   * - Wire length (um)
     - 1,225,260
     - 1,225,261
     - 1,232,060
     - 1,232,057
   * - Power, typical (mW)
     - 199.963
     - 199.963
     - 199.26
     - 199.260
   * - Hit latency (cycles)
     - 13
     - 13
     - 13
     - 13
   * - Hit quads per 1,000 clocks
     - 1,000
     - 1,000
     - 1,000
     - 1,000
   * - Period, max delays (ns)
     - 0.943
     - 0.943
     - 0.943
     - 0.943

The record check passed 17 of 17 figures for each revision, all within 2%
of ``runs/signoff.csv`` (the record column), and the goals check 3 of 3.

Other figures of the runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Narrow
   * - Whole run, twelve cores
     - 84 min
     - 88 min
   * - clk_core port skew, SS / TT / FF
     - 22.6 / 18.4 / 16.1 ps
     - 14.8 / 15.3 / 14.5 ps
   * - Static drop, VDD / VSS
     - 2.42% / 2.89%
     - 2.42% / 2.89%
   * - Mutants caught, all modules / control logic
     - 26 of 30 / 18 of 20
     - 26 of 30 / 18 of 20
   * - Bench items
     - 16 of 16
     - 16 of 16

Setup slack, drop and power rest on the SRAMs' typical-only views and the
specification's SRAM power, so they are estimates. The mutant check left
the six survivors of runs 014 and 027, among them ``place_active`` (survivor
97), which the tag unit watch of ``tb/run.sh`` now kills on the RTL but
sign-off's port-only bench cannot see.

Project checks
--------------

::

   scan_shift: PASS: 17 chains shift through 16242 flops
   reset_check: PASS: no control output is X or Z in or after reset
   check_vt: PASS: SLVT share 8.83% is at most 28%          (narrow: 8.66%)
   check_utilization: PASS: starting utilization 44.38% meets the base target of 45%
   check_utilization: PASS: starting utilization 48.31% meets the narrow target of 48%
   clock_report: PASS: latency and skew of both clocks

Views
-----

Each revision's views were built from its final layout in this run, each
timing model in a session with only its own corner's libraries loaded:

.. list-table::
   :header-rows: 1

   * - View
     - Base, bytes
     - Narrow, bytes
   * - ``kloof_tl1.lef``
     - 276,141
     - 275,971
   * - ``kloof_tl1.v``
     - 18,852,733
     - 18,648,844
   * - ``kloof_tl1.spef``
     - 194,400,982
     - 195,282,045
   * - ``kloof_tl1_func.sdc``
     - 755,225
     - 796,137
   * - ``kloof_tl1_shift.sdc``
     - 756,843
     - 797,755
   * - ``kloof_tl1_ss.lib``
     - 4,434,826
     - 4,226,448
   * - ``kloof_tl1_tt.lib``
     - 4,453,684
     - 4,243,746
   * - ``kloof_tl1_ff.lib``
     - 4,455,038
     - 4,252,959

The clock-tree delays that the models give, and the risk paths that ``make
risk-paths`` reads from each run's parasitics, are in the integration notes.
They equal those read from runs 022 and 024 on the same layouts.

CI
--

``.ci/run`` on a clean clone of commit 9941b6e with an empty home folder,
run while the narrow sign-off finished: 12 passed, 0 failed in 21 min 12 s.
The one later change to CI installs ``bc`` where it is missing, which this
machine has.

Not checked
-----------

- The GDS files were not compared with those of run 025, because their
  headers carry a time stamp. Their DEF files are identical.
- The release was run once. Its wall time includes the memory-bound wait
  for the base run's design rule check.
