First full pass of the base revision
====================================

The committed RTL (LOOKUPS=4) went through every stage of the flow, from
synthesis to the merged GDS (``make gds``), and the whole sign-off ran on the
final files. Synthesis gave 86,562 cells (16,246 flops, 30,508 um2 with the
macros). The outline that the floorplan derived from it:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 380.16 x 190.08 um (72,261 um2)
   * - Core
     - 375.84 x 185.76 um (69,816 um2)
   * - Standard cells and macros
     - 12,513.7 + 18,396.6 um2
   * - Starting utilization
     - 44.27%
   * - Narrow strip
     - 15.12 um, 48.20% after removal

Clock trees
-----------

``make cts`` builds both trees with a skew bound of 30 ps and clock wires
estimated on M5. At the slow corner, clk_core (16,184 sinks, 819 buffers)
has a latency of 424.7 to 438.5 ps, 13.8 ps of skew and at most 45.3 ps of
slew at a register, and clk_reg a latency of 93.5 to 94.3 ps.
The 28 SRAM clock pins are taken off clk_core before the tree is built. Each
is then driven by a buffer of its own beside the pin, fed from the nearest
ungated net of the register tree, and moved one level up the tree a round
until it arrives no later than 40 ps ahead of the registers' mean (422.9 ps
at SS, 261.0 ps at FF). Nets behind clock gates are never used. The leads
that resulted range from 4.5 to 101 ps at SS (0.4 to 52 ps at FF) for 27
pins. Bank 3 stays 34.9 ps late at SS (4.9 ps at FF), because no tree net
near it is early enough and the step to the next level overshoots.

Setup and hold are repaired with both corners loaded, after the constraints
are read again on the tree, so that the port budgets follow its mean
arrival. Hold repair keeps a margin of 12 ps at every stage before detailed
routing and 5 ps on the extracted routes.

.. list-table::
   :header-rows: 1

   * - Hold buffers
     - Count
   * - after the tree
     - 11,162
   * - at global route
     - 2,287
   * - in the final netlist, chains ending on scan inputs
     - 7,398
   * - in the final netlist, chains ending on data inputs
     - 5,313
   * - in the final netlist, chains ending on SRAM inputs
     - 860

Most hold buffers sit on the scan chains, where each flop's output drives
the next flop's scan input directly. Only 860 serve the 2,500 SRAM inputs,
so the early SRAM clocks did their part.

Global route and congestion
---------------------------

The first global route, with the floorplan of run 007 and a capacity
adjustment of 0.5 on M2 to M7, left 61,611 tracks over the adjusted
capacity on 48,479 gcell edges, with the tightest spot at 117% of what the
router can fill. The congestion map showed two crowded places: the
crossbar channel between the bank rows, where it crosses the pin channels of
the bank pairs, and the centre of the tag block, where the compare logic
meets the west to east traffic. The floorplan was widened where the die had
room (the south band is almost empty) and the placement spread:

.. list-table::
   :header-rows: 1

   * - Change
     - Tracks over adjusted capacity (0.3)
   * - run 007 floorplan
     - 2,449
   * - crossbar channel 25.92 to 34.56 um, tag channel 17.28 to 21.60 um
     - 2,190
   * - routability-driven second placement
     - 2,435
   * - placement density 0.62 to 0.50
     - 1,598
   * - gap between tag rows 12.96 to 19.44 um, bank pair channel 8.64 to 12.96 um
     - 1,496

The routability-driven placement was kept although it read worse on its own,
because it was not tried apart at the lower density. A lower adjustment trades this count against the router's own reading: at
0.1 only 22 tracks were over, but 3.7% of the die was above what detailed
routing can fill (tightest 121%), while at 0.3 no part of the die was above
it (tightest 105%, at the south-east corner of tag copy 0). The flow keeps
0.3, and stops before detailed routing only where the router's own check
finds places that could not route clean. The map is
``build/base/route/congestion.png`` (guide demand over track capacity, with
the router's crowded cells in magenta). In the final run, global routing
left 1,678 tracks over the adjusted capacity on 1,603 gcell edges, none
over the real capacity, with the tightest spot at 105% of what detailed
routing can fill.

Detailed routing with 12 threads converged in 15 iterations (15,112
violations after the first, none at the end) in 25 seconds of wall time. There
were no antenna violations, as the kit has no antenna rules.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Cells
     - Area (um2)
   * - placement
     - +40.2
     - +18.7
     -
     - 99,318
     - 33,417
   * - clock trees, estimated
     - +1.9
     - +21.5
     - +12.0
     -
     - 34,487
   * - global route, estimated
     - +18.7
     - +33.1
     - +12.0
     -
     -
   * - final, extracted
     - +19.7
     - +19.7
     - +4.0
     - 114,020
     - 34,785

Cell counts leave out taps and fill. TNS was 0 at every stage. The final
utilization is 50% of the core.

Sign-off
--------

The whole sign-off ran on the final files in the background (``signoff run
signoff/kloof_tl1.toml -j 8 --out build/signoff-base``, with the committed
tree at 505dd04 and these flow files). After 45 minutes, 17 checks had
ended (power passed last), and the mutants, RTL, routing, DRC, drop, clock
and constraint checks were still running when this record was written. The
checks that had ended are in ``runs/008-signoff.txt``. Timing passed in both modes at every
corner:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup slack (ps)
     - Hold slack (ps)
   * - func
     - SS
     - +26.0
     - +19.8
   * - func
     - TT
     - +188.8
     - +12.9
   * - func
     - FF
     - +253.5
     - +1.4
   * - shift
     - SS
     - +343.5
     - +19.8

The worst setup path runs from ``u_addr.a1_product_low[22]`` to
``u_addr.a2_line[215]``, the sum that run 002 named, and the worst hold path
from ``scan_in[3]`` to the scan input of ``u_tags.line_valid[124]``. The
hold margin at FF is thin because the flow timed hold on estimated wires
only.

Three checks failed:

``structure`` (unread_input)
  41 inputs are never read, from ``reg_wdata[10]`` on. They need an
  ``[[allow]]`` entry with a reason or a change in the RTL.

``lvs`` (wells)
  680 n-wells reach no tap. The placement blockages that keep room for hold
  buffers in front of the macro pins also kept fill out, so 2,134 um2 of row
  stayed open and the wells in those rows were broken. The routing stage now
  removes the blockages before fill.

``electrical`` (port_buffers)
  ``rst_reg_n`` meets logic without a buffer. It has no input delay, and the
  placement stage's port buffering passed it by.

The rows are in ``signoff/pending``. The lock check, which compares
``signoff/kloof_tl1.limits.toml`` with the locked limits of the
specification, was not applicable in this run and was not judged.

Repairs after this run
----------------------

Two faults of the flow were found while the sign-off ran, and the stages now
differ from the ones that made this layout:

* The final and routing stages timed the routed design without parasitics,
  because the router's extraction reaches its timer only when asked to. The
  final report of this run first read -23.7 ps of hold at FF on scan inputs.
  With the extraction read, the same layout gives +19.7 ps of setup at SS
  and +4.0 ps of hold at FF, close to sign-off.
* The routing stage now repairs setup and hold on the extracted routes with
  a 5 ps hold margin, then removes the pin-strip blockages and fills every
  row. On the same clock-tree database (run 009, in the development folder)
  this added 520 cells, left 0 um2 of row open and no router violation, and
  read +19.7 ps setup at SS and +11.3 ps hold at FF. It has not been signed
  off.

Not checked
-----------

The narrow revision was not run, and neither was the sign-off of run 009.
The project's own checks are not part of ``make signoff`` yet
(``SIGNOFF_CHECKS`` is empty).
