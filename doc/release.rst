Kloof-TL1 release 1.0
=====================

Release 1.0 is the first hand-off of Kloof-TL1 to chip integration. It is
built from commit 9941b6e by ``make signoff`` in a clean clone, which is
run 029 (``runs/029-release-1.0.rst``). Both revisions are signed off.

What 1.0 delivers
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Contents
   * - RTL
     - ``rtl/``, frozen at commit 0cf4081 with the two equivalent rewrites of
       the tag unit (``runs/011-rtl-read-for-mutants.rst``), and the SRAM
       models in ``rtl/models/``
   * - Testbench
     - ``tb/``, 12 runs and the tag unit watch, and the unit tests in
       ``tests/unit/``
   * - Constraints
     - ``constraints/``: the flow's constraints, and the functional and scan
       shift modes that sign-off times
   * - Flow
     - ``Makefile``, ``flow/`` and ``tools/``, from RTL to GDS for both
       revisions
   * - Base revision
     - die 380.16 x 190.08 um, GDS and views in ``build/base/``
   * - Narrow revision
     - die 380.16 x 174.96 um, the same pins on the north, west and east
       edges, GDS and views in ``build/narrow/``
   * - Views of each revision
     - abstract, routed netlist, parasitics, constraints of both modes, and
       timing models at SS, TT and FF (``doc/integration.rst``)
   * - Documents
     - specification, interface, integration notes, design review and run
       records

Both whole sign-off runs, with the release bars, end ``SIGNOFF PASS``. The
project's checks pass for both revisions, and the pin comparison finds no
moved pin. ``signoff/pending`` is empty.

Known weaknesses
----------------

- Setup slack, static drop and power rest on the SRAMs' typical-only timing
  views and on the specification's SRAM power, so they are estimates. The
  worst setup path (+22.0 ps at SS) touches no SRAM, and the worst that
  does has +125.4 ps (``doc/integration.rst``, "Margins and named risks").
- The narrow revision's hold margin at FF is +4.5 ps, on a load-return
  input. A top that brings ``ldret_in`` earlier than its budget allows
  breaks hold there.
- The static drop on VSS is 2.89% against the 3% budget, at the supply pin
  of a FIFO register file.
- The sign-off mutant check leaves survivors: four in the draw over all
  modules and two in control logic in runs 025 and 026. All were analysed
  in ``runs/014-mutants.rst`` and ``runs/027-mutant-survivors.rst``. The
  testbench run ``fifo_full`` now fails the ``place_active`` survivor on
  the RTL, through a watch bound to the tag unit that only ``tb/run.sh``
  compiles. Sign-off's bench keeps to the ports, so the survivor stays in
  the sign-off count.
- The block has 87,812 synthesized cells against the requirements'
  estimate of about 50,000 (specification, section "Size"). Layout adds
  26,282 cells, 12,268 of them hold buffers (``runs/028-layout-cells.rst``).
- The testbench checks which identifiers the block hands out only for
  distinctness and reuse. Which free identifier is picked is left to the
  block by the interface.

Not signed off
--------------

Every check of ``signoff run --release`` passed for both revisions, and no
item is waived. The checks state what they leave out, and these notes of
run 029 stand:

- ``drc`` ran the deck on 156 of the die's 780 windows. Markers in 18 rules
  that stock blocks break too are not judged.
- ``lvs`` traces metal and vias to the cells' pins. ASAP7 has no LVS deck,
  so no device is extracted, and the SRAMs are black boxes with their LEF
  pins.
- ``equiv`` and ``rtl`` compare only with ``scan_en`` and ``scan_mode`` at
  0, and leave out ``scan_out``. The ``rtl`` check's proof leaves 113 of
  52,451 compare points to 20,000 random cycles.
- ``crossings`` lists ``rst_core_n`` and ``scan_en`` with a reason and
  does not verify them, and does not search the shift mode.
- ``power`` takes activity from a run without cell delays, so glitch power
  is left out.
- No timing model of the scan shift mode is written. The shift mode is
  handed over as constraints.
