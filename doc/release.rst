Kloof-TL1 releases
==================

Release 1.2
-----------

Release 1.2 is a new layout of both revisions. Its RTL is that of release
1.1, folded into ``rtl/`` and ``tb/``, with the register port mended
(below), so ``ID`` reads 0x4B54_0102. The outline, pins, pin layers and pin
order of each revision are those of its 1.0 layout, and the mean clock
arrival of both clocks stays within 5 ps of 1.0 at SS, TT and FF, so that a
top built for the 1.0 views takes 1.2 unchanged. The layout changes are
these:

- The clk_core scan chains are stitched again after the clock tree, leaf by
  leaf, so that a hop seldom crosses between leaves of the tree.
- Hold repair uses the kit's hold cells (``HB1xp67`` to ``HB4xp67``) and
  keeps 30 ps of setup slack, to 4 ps on estimated wires and 7 ps on the
  extracted wires.
- The tree stage moves far ``clk_reg`` registers beside the rest, tries 16
  tree settings and keeps the one whose mean arrival comes nearest 1.0's,
  then trims it by the root buffer's size, and the route stage by the
  flavour of the root and its first buffers.
- 40 clusters of spare cells (the specification's "Spare cells" section)
  allow a later change in the metal layers alone. Their sites are below.

In releases 1.0 and 1.1 a reset of the register side while ``clk_core`` was
stopped could make the core take the next access for the one that the reset
dropped, so that a read after a dropped ``INVALIDATE`` returned a stale
value and a ``CLEAR_COUNTERS`` write was acknowledged without effect, or
carry out a command that nobody wrote. The core could miss the fall of the
request while its clock stood, and the register side reloaded the access
while idle. In 1.2 the register side's reset clears the core's request
synchronizer, the register side loads the access only on the clock that
raises the request and raises it only once the core's busy flag and
acknowledge are low, and an access after a dropped ``INVALIDATE`` waits
until that invalidate has finished (``doc/interface.rst``, "Register
port"). ``rst_core_n`` must now stay low for at least 16 ``clk_core``
cycles, so that a read that the core answers again after a short core
reset can't change the read data while the register side takes it.

Run 035 (``runs/035-register-port-mend.rst``) builds both layouts from the
mended RTL and judges each with whole ``signoff run --release`` runs.
Run 033 (``runs/033-release-1.2-analysis.rst``) gives the analysis of the
1.1 layouts that led to the layout changes, and run 034 the first 1.2
layouts, before the mend. The figures of run 035 are these (power is an
estimate, because the SRAM models are typical only):

.. list-table::
   :header-rows: 1

   * - Figure
     - Base 1.1
     - Base 1.2
     - Narrow 1.1
     - Narrow 1.2
   * - sign-off
     - PASS (run 032)
     - PASS (run 036)
     - PASS (run 032)
     - PASS (run 036)
   * - typical power, mW
     - 199.96
     - 199.01
     - 199.26
     - 198.74
   * - cell area, um2
     - 16,145.6
     - 15,375
     - 15,832.4
     - 15,204
   * - hold buffers
     - 12,268
     - 4,573
     - 9,720
     - 3,159
   * - setup at SS, ps
     - +22.0
     - +37.7
     - +26.1
     - +33.4
   * - hold at FF, ps
     - +10.4
     - +9.4
     - +4.5
     - +11.7
   * - clock arrival, worst against 1.0, ps
     - 0
     - 4.83
     - 0
     - 2.73

These 1.2 aims are not met and stand in ``tb/pending`` as project checks:

- Typical power, at most 189.96 mW (base) and 189.29 mW (narrow). The
  SRAMs take 160 mW and the registers about 17.3 mW, and both are set by
  the RTL and the workload.
- Cell area, at most 15,338 um2 (base, 15,375) and 15,040 um2 (narrow,
  15,204).
- The base revision's hold buffers, at most 4,000 (4,573). The first
  build's tree gave 3,529 but missed the clock-arrival goal, and the tree
  that meets it was not analysed further. The narrow revision meets the
  aim (3,159).

The base revision's worst setup path, ``ldret_in[162]`` to
``u_ldret.north[162]`` (+37.7 ps at SS), runs through the port's input
buffer, which hold repair resized to ``HB1xp67`` (126 ps with a 243 ps
slew). Hold repair may still size existing cells into hold cells, which the
plan means for the buffers that it adds alone. The path meets its goal
(+22.0 ps), and the flow has not been changed for it.

The three parts of the register port's mend cover for each other, so the
register unit bench catches the loss of one part only in a few sequences
(the busy gate in 6 of 27,224, the clear in 31) or not at all (loading the
access on every idle clock, on either side). These single faults are not
caught by any test.

The power and area aims were sign-off goals in run 034. They are checked by
``scripts/release_aims.py`` among the project's checks since run 035, so
that sign-off judges the requirements' limits and the 1.2 goals that are
met, and the missed aims stay open where the project can see them.

Release 1.2 is released from commit f5e9440 by run 036
(``runs/036-release-1.2.rst``): one ``make signoff`` in a clean checkout
ended ``SIGNOFF PASS`` on both revisions with the release bars, on the same
final DEF files and figures as run 035.

.. include:: spare_sites.rst

Release 1.1
-----------

Release 1.1 adds a read-only ``ID`` register at 0x14 (0x4B54_0101: block
code 0x4B54, major 1, minor 1), so that software can tell the block and
its release apart. A 1.0 block reads zero there. Nothing else changes at
the ports or registers (``doc/interface.rst``).

The register is brought into both signed-off 1.0 layouts as a functional
ECO, so that their placement, clock tree, scan chains and routing stay as
they are:

- The 1.0 RTL, testbench, constraints and flow scripts are unchanged, and
  ``make`` still rebuilds the 1.0 final DEF files with the SHA-256 of
  ``runs/release-1.0.sha256``.
- The RTL and testbench changes are the patches in ``eco/id_register/``,
  which ``make eco-src`` applies to a copy under ``build/eco/``.
- ``make eco`` runs ``flow/eco.tcl`` with the netlist edit
  ``eco/id_register/edit.tcl`` on each revision's routed 1.0 database. It
  adds 37 gates in front of the 32 read-data registers (no flops), places
  them in sites freed of fill and decap cells beside those registers,
  routes the new and changed nets, refills and writes DEF, GDS and the
  netlist (``runs/030-id-register-eco.rst``).
- ``make eco-equiv`` proves each ECO netlist equal to the patched RTL, in
  two steps through the patched RTL's synthesis, the second register by
  register.
- ``signoff/kloof_tl1_eco.toml`` signs off the ECO layouts with the same
  locked limits, a ``[frozen]`` table against each revision's 1.0 final
  DEF and the ECO's own goals: no 1.0 cell moved, removed or resized, at
  most 37 cells added and 100 nets rerouted.

Since release 1.2 folded the patches into ``rtl/`` and ``tb/``, the
``eco/id_register/`` folder, the ECO's sign-off configuration and the
``eco-*`` targets named here are found in commit 2c2e25e, and ``make
old-releases`` rebuilds the 1.1 layouts from that commit.

Release 1.0 has no spare cells, so this is not a metal-only change: the new
cells stand where fill and decap cells stood, and the base layers change
there. Figure ``doc/eco_area.png`` shows the ECO area of the base revision,
with the new cells green, the read-data registers cyan and the new and
reconnected nets yellow.

.. image:: eco_area.png
   :width: 600

Release 1.1 is built from commit 2c2e25e by ``make signoff`` in a clean
clone, which is run 032 (``runs/032-release-1.1.rst``). Both revisions are
signed off: each ECO layout has ``SIGNOFF PASS`` from a whole run of
``signoff/kloof_tl1_eco.toml`` with the release bars (30 checks, with the
record of run 031 and the goals). In both, ``frozen`` finds no 1.0 cell
moved, removed or resized, 37 cells added and 83 (base) or 84 (narrow) nets
rerouted; the equivalence checker proves both ECO netlists equal to the
patched RTL; the project's checks pass; the narrow revision's pins have not
moved; and every worst path of each mode and corner starts and ends where
it did in release 1.0, within 0.1 ps. The same run rebuilt both 1.0
final DEF files byte for byte.

The narrow revision's sign-off run starts once the base run has ended,
because the first release attempt, which started it after the base run's
design rule check as release 1.0 did, ran the machine out of memory (run
032).

Known weaknesses of 1.1
~~~~~~~~~~~~~~~~~~~~~~~

- The weaknesses of release 1.0 below stand unchanged, with the same six
  mutant survivors, since the ECO touches none of those paths.
- A reset of the register side while ``clk_core`` is stopped can corrupt
  the next access that needs the core, or carry out a command that nobody
  wrote, as in 1.0. Release 1.2 mends it (above).
- The testbench does not stop ``clk_core`` while it reads ``ID``, which
  the interface allows. It reads ``ID`` while ``rst_core_n`` is held low.
- The ECO's goals are the project's own and are not locked (review finding
  E3).
- The patched RTL's synthesis, which sign-off's ``equiv`` and ``size``
  read, has 86,773 cells; the ECO layouts keep the 1.0 netlist, synthesized
  with 87,812 cells, and add 37.

Release 1.0
-----------

Release 1.0 is the first hand-off of Kloof-TL1 to chip integration. It is
built from commit 9941b6e by ``make signoff`` in a clean clone, which is
run 029 (``runs/029-release-1.0.rst``). Both revisions are signed off.

What 1.0 delivers
~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~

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
- A reset of the register side while ``clk_core`` is stopped can corrupt
  the next access that needs the core, or carry out a command that nobody
  wrote. Release 1.2 mends it.
- The testbench checks which identifiers the block hands out only for
  distinctness and reuse. Which free identifier is picked is left to the
  block by the interface.

Not signed off
~~~~~~~~~~~~~~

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
