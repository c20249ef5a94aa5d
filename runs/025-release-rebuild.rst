Rebuild of both revisions from a clean clone
============================================

Runs 025 (base) and 026 (narrow) rebuilt both revisions with ``make`` from
a fresh clone of commit c52e03e, with an empty home folder and an empty
build folder, and judged each with the whole sign-off run that ``make
signoff`` starts, followed by the project's own checks::

   make signoff REV=base SIGNOFF_OUT=build/signoff/kloof_tl1-base-025
   make gds REV=narrow
   make signoff REV=narrow SIGNOFF_OUT=build/signoff/kloof_tl1-narrow-026
   make views REV=base
   make views REV=narrow
   make compare-pins

The narrow sign-off started once the base run had passed its design rule
check, to keep both runs within the machine's memory. Neither run used
``--record``, so the record check compared each revision's figures with
its row in ``runs/signoff.csv``.

Rebuild
-------

The flow ran every stage from synthesis to GDS for both revisions. The
final DEF files are byte for byte those of run 020 (SHA-256 of the base
revision's
``388e6cfdd1bf05995ce369813b08b2bc252e3c8705247afa5be3e0ca865d7a52``, of the narrow revision's
``379563902f1e0bc4da85072f2338106f6fd6d59d034b29998dfb4332e0e9e88a``; the narrow hash was misquoted here as ending in 67a6c1 until
release 1.1). The GDS files differ only in their header's time
stamp. The tree stage printed the same lines as run 020, among them port
registers within 7.9 ps of the mean at SS before the SRAM clocks are hung
(12.9 ps for the narrow revision) and 9,194 hold buffers for the base.

``make views`` wrote the abstract, netlist, parasitics, constraints and
the SS and FF timing models for both revisions, and ``make compare-pins``
found 0 moved pins (595 north, 186 west, 514 east) with the south order and
x kept (401 pins).

Sign-off
--------

::

   SIGNOFF PASS kloof_tl1-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kloof_tl1-narrow: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 025 base
     - Run 026 narrow
   * - Whole run, twelve cores
     - 93 min
     - 77 min
   * - Setup slack, func, SS
     - +22.0 ps
     - +26.1 ps
   * - Hold slack, FF
     - +10.5 ps
     - +4.5 ps
   * - Record check
     - 17 of 17 figures equal
     - 17 of 17 figures equal
   * - Mutants caught, all modules and control logic
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - Power (typical)
     - 199.96 mW
     - 199.26 mW

Every figure of the ``figures:`` line equals that of runs/022 (base) and
runs/024 (narrow). The narrow revision's run is the first whole run that
compared its record, so it passes 29 checks where runs/024 passed 28.
Setup slack, the drop and the power rest on the SRAMs' typical-only views
and the specification's SRAM power, so they are estimates.

Project checks, after each sign-off run:

::

   scan_shift: PASS: 17 chains shift through 16242 flops
   reset_check: PASS: no control output is X or Z in or after reset
   check_vt: PASS: SLVT share 8.83% is at most 28%          (narrow: 8.66%)
   check_utilization: PASS: starting utilization 44.38% meets the base target of 45%
   check_utilization: PASS: starting utilization 48.31% meets the narrow target of 48%
   clock_report: PASS: latency and skew of both clocks

The mutant check left the same six survivors as runs/014. The two in
control logic are analysed in ``027-mutant-survivors.rst``.
