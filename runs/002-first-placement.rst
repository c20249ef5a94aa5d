First placement of the full RTL
===============================

The synthesized netlist at LOOKUPS=4 went through the floorplan, power grid
and placement stages (``make place``). The floorplan found every macro by its
query, under these instance names:

.. list-table::
   :header-rows: 1

   * - Macros
     - Cell
     - Instances
   * - Tag copies
     - ``fakeram7_64x256``
     - ``u_tags.g_copy[0..3].u_tag.u_ram``
   * - FIFO slices
     - ``fakeregfile_64x64``
     - ``u_lfifo.g_slice[0..3].u_rf.u_ram``
   * - Data banks
     - ``fakeram_256x64``
     - ``u_dstore.g_bank[0..15].u_bank.u_ram``

The outline that the floorplan derived from the netlist of run 005:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 380.16 x 190.08 um (72,261 um2)
   * - Core
     - 375.84 x 185.76 um (69,816 um2)
   * - Standard cells and macros
     - 12,665.5 + 18,396.6 um2
   * - Starting utilization
     - 44.49%
   * - Narrow strip
     - 15.12 um (seven steps of 2.16 um), 48.43% after removal
   * - Lowest macro above the narrow core edge
     - 43.20 um
   * - Miss and control column
     - 66.81 um wide

The starting utilization lies just under 45% because the die height is
rounded up to the 2.16 um step.

Setup at the slow corner
------------------------

The first run (002) placed, stitched 17 chains and repaired slew and fanout,
but ran no setup repair. It missed the target of -47 ps::

   worst slack max -59.1
   worst slack min 7.8
   tns max -3140.5

All failing paths lay inside ``u_addr``, from the a1 stage registers
(``a1_product_low``, ``a1_row_wrap``, ``q0``) to ``a2_line`` and ``a1_head``.
They are chains of about 30 cells, mostly ``MAJx2`` and ``FAx1`` in SLVT,
with fan-out of 7 or less and no long wire, so neither pins, macro placement
nor buffering of high-fanout nets was the cause. The fix on the flow side was
a setup repair after detailed placement (``repair_timing -setup``). Run 003
tried it on the database of run 002: with the default price of area the
repair stopped at once (RSZ-0062), and with the area price raised in
``tools/hooks/repair.tcl`` it met timing. Both now stand in
``flow/place.tcl``. Runs 004 and 005 are the stage as it stands, on two later
netlists of the tag and miss units.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist cells
     - Setup repair
     - WNS (ps)
     - TNS (ps)
     - Hold at SS (ps)
     - Area (um2)
   * - 002
     - 86,874
     - none
     - -59.1
     - -3,140.5
     - 7.8
     - 33,351
   * - 003
     - 86,874
     - on 002's database
     - +24.5
     - 0
     - 18.5
     - 33,384
   * - 004
     - 89,051
     - in the stage
     - +34.0
     - 0
     - 18.5
     - 33,375
   * - 005
     - 89,096
     - in the stage
     - +1.5
     - 0
     - 18.6
     - 33,400

Timing is at the SS corner with ideal clocks, 30 ps setup uncertainty, 5% OCV
on cells and nets, 10% on the macros, and with the scan flops, the scan_en
tree and the clock gates in place.

Run 005
-------

After placement and repair, run 005 holds 110,610 instances: 77,973 logic
cells, 16,144 flops (16,140 scan flops, and the four reset-synchronizer flops
left plain), 30 clock gates, 6,140 buffers, 288 tie cells, 10,011 taps and
24 macros. ``report_design_area`` gives 33,400 um2 and 48% utilization.
Global placement ended at an overflow of 0.0988. Of the standard cells 25.3%
are LVT, 69.5% RVT and 5.2% SLVT. The ten worst setup paths all lie in
``u_addr`` and cross from the a1 stage to the a2 stage:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
   * - 1.5
     - ``u_addr.a1_product_low[22]``
     - ``u_addr.a2_line[251]``
     - 33
   * - 4.3
     - ``u_addr.a1_product_low[66]``
     - ``u_addr.a2_line[467]``
     - 37
   * - 4.6
     - ``u_addr.a1_product_low[67]``
     - ``u_addr.a2_line[535]``
     - 33
   * - 6.5
     - ``u_addr.a1_product_low[22]``
     - ``u_addr.a2_line[248]``
     - 33
   * - 7.1
     - ``u_addr.a1_product_low[22]``
     - ``u_addr.a2_line[250]``
     - 33
   * - 7.9
     - ``u_addr.a1_product_low[66]``
     - ``u_addr.a2_line[499]``
     - 34
   * - 8.1
     - ``u_addr.a1_product_low[66]``
     - ``u_addr.a2_line[571]``
     - 34
   * - 8.3
     - ``u_addr.a1_product_low[66]``
     - ``u_addr.a2_line[572]``
     - 34
   * - 8.6
     - ``u_addr.a1_product_low[22]``
     - ``u_addr.a2_line[213]``
     - 36
   * - 9.0
     - ``u_addr.a1_head[72]``
     - ``u_addr.a2_line[69]``
     - 35

The cause lies in the RTL: ``a2_line`` is a three-operand sum of
``a1_head``, the low and the high half products and the wrap select in one
stage, and ``a1_head`` is itself a sum in the stage before. Moving the sum of
the two half products into the a1 stage, or keeping the line address in a
carry-save form until a2, would take the ripple chain off these paths.

Hold at the fast corner was timed once outside the stage, on the database of
run 005 with ideal clocks: -8.5 ps worst and -402.4 ps in total, all on the
data inputs of the FIFO register files (``wdata_in``). Hold repair belongs
after the clock tree, into the channels kept free in front of the macro pins.

Not checked
-----------

The clock tree, routing and hold repair are not part of the flow yet. The
synthesis varies by 30 ps or more of placed slack between netlists of nearly
the same RTL (runs 004 and 005), so the margin of run 005 is small.
