Kloof-TL1 design review
=======================

Before design work started, the plan was reviewed against the requirements
by reviewers who had no part in it. They worked concrete cases through the
plan and recomputed its budgets, and reported only faults they could show
with a failing case. A second review of the corrected specification found
five more cases (S1 to S5), and the units' design found one more (S6). Every fix below is in the specification. Any
later change to the architecture gets the same review before it is built.

Severity is serious when the case hangs the block, returns wrong data or
misses a target, and minor when it costs a clock or leaves a check weaker
than intended.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Ref
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A quad waits long for a fill and holds the older epoch. Eight later
       quads hit all eight ways of one set, then a quad misses in that set.
       It was already counted in the current epoch, so that epoch can never
       drain, and the block stops with ``tex_req_ready`` low. An invalidate
       then hangs too.
     - serious
     - A group is counted in an epoch, and marks its lines, only when it
       leaves T2. A group waiting for a free way belongs to no epoch.
     - protocol model (pipeline), test=epochs
   * - R2
     - A miss allocates way 3, and its lines were marked in use only in T1.
       Three hits turn the PLRU back to way 3, and a second miss takes it
       before the first fill. Two fills land in one way and the first quad
       returns the second line.
     - serious
     - A group leaving T2 marks every way it allocated as well as every
       line it hit.
     - protocol model (pipeline), test=misses
   * - R3
     - The latency FIFO held one entry per lookup group. Linear quads that
       start at u mod 16 = 15 span six lines and take two entries, so only
       32 of them fit behind one miss, against the 64 required.
     - serious
     - One FIFO entry per quad, holding 16 texel locators, the wait mask
       and the epoch.
     - test=fifo_full
   * - R4
     - With LOOKUPS below 4 a conflict-free quad of four lines takes two
       clocks, and throughput falls to about 500 quads per 1,000 clocks.
     - serious
     - No change. The requirements allow LOOKUPS from 2 to 4 as the sizing
       parameter. A value below 4 is recorded as a listed miss beside the
       first cell count.
     - test=workload, first synthesis cell count
   * - R5
     - A tiled quad at u mod 4 = 3, v mod 4 = 3 needs word 7 of the upper
       tile and words 1 and 3 of the tile below. When the lower tile's bank
       rotation is two or three more, these words share banks.
     - minor
     - The set hash keeps the tile below at the same rotation or one more,
       and gives three consecutive linear rows different rotations. The
       specification lists the conflict-free footprints, and the reference
       model checks them.
     - test=workload, test=backpressure, model tests
   * - R6
     - A stage that holds a valid entry at power-up is stalled, so its
       clock gate stays closed and its synchronous reset is never clocked
       in. After release it waits for a fill that was never requested, or
       presents a stale response.
     - serious
     - Every stage clock gate is enabled by the stage's advance or by the
       domain's reset.
     - test=core_reset, four-state reset simulation
   * - R7
     - The core alone is reset with fills outstanding. The L2 keeps its
       credits and requests, a new miss reuses identifier 0, and the old
       fill for identifier 0 lands in the new line.
     - serious
     - The same pin resets this instance's side of the L2 port. Beats
       during reset are dropped, and beats for an idle identifier are
       dropped and set ``FILL_ERROR``.
     - test=core_reset, protocol model (messages)
   * - R8
     - An enable written to 0 was sent to the core once as a command. A
       core reset restored it to 1 while ``CTRL`` still read 0.
     - serious
     - The ``CTRL`` bits reach the core as levels through synchronizers
       sampled every clock, so the core has them again within three clocks
       of its release.
     - test=reg_reset
   * - R9
     - Each lookup group beyond the first adds a clock, so latency and FIFO
       capacity for wide quads depended on LOOKUPS.
     - serious
     - Folded into R3 and R4. Extra groups count as contention for the tag
       ports, and at LOOKUPS = 4 a 16-line quad still returns within 16
       clocks.
     - test=workload (latency), test=layouts
   * - R10
     - With ``scan_en`` set to 1 in the flow, the clock gates pass no edge
       to the timer, so shift hold is never repaired.
     - minor
     - The flow leaves ``scan_en`` free, and sign-off holds it by case
       analysis in each mode.
     - sign-off slack, shift mode at FF
   * - R11
     - At about 110 mW the block reaches 1.8 W/mm2, and the top's own drop
       adds to the block's.
     - serious
     - No change to the limit. The block is the project's only level, so
       the 3% per rail is its own budget. The analysis is fed from M9
       points spaced like the top's bumps, and the integration notes state
       that the top's drop adds.
     - sign-off ir check
   * - R12
     - A strip of 10.905 um is 40.39 rows and 227.18 M4 tracks. Rows and
       tracks count from the south-west corner, so pins and macros kept at
       their distance from the north-west corner fall off their tracks.
     - serious
     - The strip is the smallest multiple of 2.16 um that brings starting
       utilization to 48% or more. West and east pins are on M4, and the
       M8 straps are placed from the north edge.
     - pin comparison on both revisions
   * - R13
     - Every SRAM input needs 50 ps of hold plus 8 ps of uncertainty at FF,
       and a launching scan flop gives 33 to 41 ps. About 2,500 inputs need
       buffers, more than the blocked pin channels hold.
     - serious
     - The SRAM clock pins run about 40 ps early against the registers, and
       the pin channels keep room for buffers.
     - placement runs (hold-buffer count at FF)
   * - R14
     - A first crossbar level beside each bank pair needs 4,096 wires east
       plus 420 for fills and control, against about 4,000 tracks.
     - serious
     - The first level is one 16-to-1 selection per bank row along the
       channel between the rows, with 2 x 512 registered outputs.
     - first global route (congestion map)
   * - S1
     - A quad of more than four lines has counted its first group in the
       epoch that must drain, and its later group waits in T2 for a free
       way. The quad holds its own epoch open and the block hangs.
     - serious
     - The texels gathered so far are written to the FIFO as a part of the
       quad, with a texel mask and a last flag, and the east buffer merges
       the parts.
     - test=epochs, protocol model (pipeline)
   * - S2
     - Miss entries held no layout, so a miss merged with a fill of the
       same line in another layout and returned wrong texels.
     - serious
     - Miss entries store the layout and match on line and layout.
     - test=alias
   * - S3
     - The epochs swap between two groups of one quad. The quad's count is
       left stuck, or its later lines lose their protection.
     - serious
     - An entry is counted once, in the epoch current when its first group
       leaves T2, and that epoch is stored in the entry.
     - test=epochs, protocol model (pipeline)
   * - S4
     - The L2 side leaves reset after the block and misses the block's
       initial credit pulses, so the fill port starts with fewer than four
       credits.
     - serious
     - The L2 side's credit count resets to four, and the block pulses a
       credit only when a beat leaves its buffer.
     - test=core_reset
   * - S5
     - An asynchronously asserted reset drove synchronous-reset flops and
       clock-gate enables through untimed paths.
     - serious
     - Assertion is synchronized too. Each domain has a reset synchronizer
       and then two plain flops, and every synchronous reset and clock-gate
       enable comes from the second.
     - test=core_reset, test=reg_reset, sign-off timing of the reset paths
   * - S6
     - A FIFO entry whose texels conflict in one bank is read over several
       clocks. Its epoch count was released at its first bank read, so the
       older epoch could clear, and a miss could refill a way that a later
       read of the same entry still needed.
     - serious
     - The count is released with the entry's last bank read.
     - data store unit test (release on the last pass), test=backpressure

Release review
--------------

Before release 1.0 the signed-off block was reviewed as chip integration
receives it. Its findings V1 to V7 are faults of the verification, the
views and the documents. None changes the RTL or the layout.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Ref
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - V1
     - The testbench checked no miss identifier. A block that leaked a
       claimed miss entry, or held one for a while, would pass, and the
       mutant that places a waiting group's slots again (runs/027)
       survived.
     - minor
     - A directed phase puts 16 distinct identifiers on the L2 port behind
       a full latency FIFO with every fill held, and then requires all 16
       identifiers again. A watch bound to the tag unit, compiled only by
       ``tb/run.sh``, requires that a group keeps its ways and entries from
       its last placement until it leaves T2. The specification states when
       a slot reads the in-use bits and that an epoch may be released while
       a group waits.
     - test=fifo_full (identifier phase), ``tb/run.sh`` in CI, run 029
   * - V2
     - The views held only the functional constraints and SS and FF
       models. The top stitches and tests the chains, and reads TT for
       typical timing.
     - minor
     - ``make views`` also writes the scan shift constraints and a TT
       model, each model in a session of its own corner.
     - run 029 (views of both revisions)
   * - V3
     - ``make signoff`` judged one revision per call, so the hand-off
       (both revisions, sign-off, views, pin comparison) took six commands.
     - minor
     - ``make signoff`` rebuilds and judges both revisions and prints a
       verdict for each step.
     - run 029
   * - V4
     - The integration notes gave no slack for the two paths that the
       requirements name as risks, nor the thin margins.
     - minor
     - The notes give both paths' worst slack with excerpts, and the
       setup, hold and drop margins with where they lie.
     - ``make risk-paths``, run 029
   * - V5
     - Signal wiring in the README's picture hid the macros, channels and
       units, so the floorplan could not be read from it.
     - minor
     - The picture hides routing, labels macros and pin groups and colors
       cells by unit. The narrow revision has its own picture.
     - ``make image`` for both revisions
   * - V6
     - A run record described the lock check by a folder outside the
       repository.
     - minor
     - The record names the repository's own limits file.
     - runs/008
   * - V7
     - The specification gave no size, so the cell count had nothing to be
       set against but the requirements' estimate.
     - minor
     - The specification's "Size" section gives the first synthesis
       counts, the largest units and the reason for four lookups.
     - runs/001

Release 1.1 review
------------------

The plan for the ``ID`` register ECO was reviewed before the ECO was
written. Its findings E1 to E4 concern the ECO's timing, its spare logic,
its targets and CI.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Ref
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - The ECO's route and refill can move 1.0 wires that no repair then
       checks. The new gates feed ``u_regs.reg_rdata``, which ends both
       clk_reg paths and the read-data crossing bounded to one clk_core
       period, and the base revision's worst hold path at FF (+10.5 ps)
       ends there.
     - serious
     - Timing after the ECO is judged on every endpoint, in both modes
       and at every corner, on the ECO layout's own extraction. The ECO
       stage reports the worst paths per corner and into ``reg_rdata``,
       and the run record sets each mode's and corner's worst slack before
       and after.
     - the ECO's sign-off of both revisions, run 031
   * - E2
     - Spare tie pairs for a later metal-only change would not survive
       synthesis, which folds constants across the hierarchy.
     - minor
     - No spare ties. The ``ID`` value is plain constant logic in gates
       that the ECO adds.
     - equivalence of each ECO netlist with the patched RTL, runs 030
       and 031
   * - E3
     - The ECO's own targets are not locked, so they could be loosened.
     - minor
     - None in the locked limits, which the ECO's configuration includes
       unchanged. The configuration gives the reason beside each bound, and
       the run record gives the figures.
     - the frozen and goals items of the ECO's sign-off, run 031
   * - E4
     - CI would check only the frozen 1.0 RTL and testbench, so a broken
       patch would be seen only by the release.
     - minor
     - CI applies the patches and runs the front-end checks (lock, design,
       bench, coverage, mutants) and the testbench watch on the patched
       design. The 1.0 testbench still runs on the 1.0 RTL.
     - CI steps ``eco-src``, ``signoff-front``, ``tb-watch`` and ``tb-1.0``
       until release 1.2 folded the patches into the design, and
       ``signoff-front`` and ``tb-watch`` on the folded design since

Release 1.2 review
------------------

The plan for the new layout of release 1.2 was reviewed before the flow was
changed. Its findings P1 to P7 concern the drop-in at the top, the hold
repair and its margins, the spare cells and the targets.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Ref
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - The drop-in rule held only the LEF, while release 1.2 builds a new
       clock tree. The top balances its tree to the block's insertion delay
       and every port budget counts from the block's mean arrival, so a
       shift of that mean moves every interface arc where the block's own
       sign-off can't see it. A tree 5 ps later at FF would fail hold on
       ``ldret_in`` at a top balanced to the 1.0 views.
     - serious
     - The mean arrival of ``clk_core`` and ``clk_reg`` stays within 5 ps
       of each revision's 1.0 figure at SS, TT and FF. The tree stage tries
       several tree settings from the placed design and trims the root
       buffer, and the route stage sets the flavour of the root and its
       first buffers on the extracted wires. New views are written one
       corner per session.
     - clock-arrival goals of the sign-off configuration and the project
       check ``clock_arrival`` (run 034: base within 3 ps, narrow within
       4.3 ps)
   * - P2
     - The base revision's worst setup path at SS (``ldret_in[262]`` to
       ``u_ldret.north[262]``, +22.0 ps) carries a ten-buffer hold chain.
       Buying its hold with ``HB4xp67``, which is twice as slow at SS as
       at FF, would take the path to about 0 ps.
     - serious
     - The kit's hold cells are allowed for hold repair only, and hold
       repair keeps a setup margin of 30 ps. The path is recorded before
       and after.
     - setup goals of the sign-off configuration; the path's table in
       run 033. Run 034 found hold repair on extracted wires resizing the
       input buffer of ``ldret_in[39]`` to ``HB1xp67`` (+25.2 ps), which is
       still open
   * - P3
     - An early clock on input-port registers moves their hold problem to
       the flops that they feed. ``u_miss.in_data`` feeds 1,024 fill-buffer
       flops directly, so up to 1,024 buffers are added for about 770 saved.
     - serious
     - A register is clocked early only where every path that it launches
       keeps the FF skew plus margin, and only once a trial counts the net
       saving. Run 033 found that the north stage's launched paths sit at
       12 ps already, so an early clock there saves nothing, and that the
       scan paths that ``in_data`` launches allow only 3.6 ps. Release 1.2
       clocks no register early.
     - cause analysis of run 033; hold-buffer count in the project checks
   * - P4
     - A protected spare flop stops the tree builder, one kept off the
       chains fails the scan target, and one with a tied clock is an
       unclocked register. The kit has no MUX2.
     - serious
     - Spares are made after the tree. Only the gates and tie cells are
       protected. Each spare flop is a scan flop with D tied, clocked from
       the nearest ungated ``clk_core`` leaf net or from a buffer of its
       own beside that net's driver, and stitched into a chain. AO22 takes
       the place of MUX2.
     - tree stage report ``cts/spares.txt``; scan shift check; sign-off
       ``equiv``, ``constrained`` and ``clocks`` (run 034)
   * - P5
     - The plan's floors (setup +20 ps, hold +4 ps) would give back margin,
       and hold at a top has read 4 to 6 ps worse than in the block.
     - serious
     - Setup floors at the 1.1 figures (+22.0 ps base, +26.1 ps narrow)
       and a hold floor of +6 ps on both revisions.
     - goals of ``signoff/kloof_tl1-base.goals.toml`` and
       ``signoff/kloof_tl1-narrow.goals.toml``
   * - P6
     - A hold margin taken from the 1.0 layouts would not carry over to
       the new tree.
     - serious
     - The drift from global-route estimates to extraction was measured
       per endpoint class on a 1.2 trial layout. At endpoints within 25 ps
       of a miss its worst 1% was 1.9 ps for scan inputs and 3.6 to 4.5 ps
       for data, SRAM and port paths, so the tree stage and the global
       routes repair to 4 ps and the last repair on extracted wires to
       7 ps.
     - ``scripts/hold_drift.py`` on the route stage's reports; run 033
   * - P7
     - Targets were rounded or taken from 1.0, the layout-cell count stops
       on a cell of no class, a release run refuses ``--record``, and
       neither old release had hash files of its ECO layouts.
     - minor
     - Targets of 189.96 and 189.29 mW and 15,338 and 15,040 um2 from the
       1.1 rows. A spare class before the first 1.2 run. A record run of
       each 1.2 layout before the release. ``make old-releases`` rebuilds
       both old releases in one worktree of 2c2e25e and checks them
       against hash files in this tree.
     - ``make project-checks-faults`` (unknown cell); ``make old-releases``
       in run 033
