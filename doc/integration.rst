Kloof-TL1 integration
=====================

Kloof-TL1 is placed in the GPU top as one flat hard macro, 380.16 um wide
and 190.08 um high in the base revision and 174.96 um high in the narrow
revision (run 020). It contains its own clock trees, scan chains and power
grid, and every port is registered next to its pin. The top sees the
block through the hand-off views below.

Views
-----

``make views REV=base`` builds the views from the final layout of a
revision and puts them in ``build/base/views/`` (``build/narrow/views/``
for ``REV=narrow``). The target first brings ``make gds`` up to date, and
it fails if any view is missing or empty.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``final/kloof_tl1.gds``
     - the layout, with the standard cells merged in
   * - ``views/kloof_tl1.lef``
     - the abstract: outline, pins, and a blockage over the whole die on
       every layer that the block uses
   * - ``views/kloof_tl1.v``
     - the routed netlist, without fill, decap and tap cells
   * - ``views/kloof_tl1.spef``
     - parasitics of every routed net, from the platform's extraction rules
   * - ``views/kloof_tl1.sdc``
     - the functional mode as sign-off times it (``constraints/func.sdc``
       with ``constraints/func_case.sdc``), written out flat
   * - ``views/kloof_tl1_ss.lib``, ``views/kloof_tl1_ff.lib``
     - the timing model of the block at each corner

Timing models
-------------

Each model is written in a session that loads only its own corner's
libraries, so the fast model never takes a delay of the slow corner. Both
are written from the functional mode without its ``set_driving_cell``
lines, because the drivers at the pins are the top's own and are timed
there.

.. list-table::
   :header-rows: 1

   * - Model
     - Libraries
     - Nominal conditions
     - Use
   * - ``kloof_tl1_ss.lib``
     - ASAP7 SS
     - 0.63 V, 100 C
     - setup
   * - ``kloof_tl1_ff.lib``
     - ASAP7 FF
     - 0.77 V, 0 C
     - hold

The SRAM macros have only a typical view, which both models use, so any
arc that passes through an SRAM is an estimate. The models' setup, hold
and minimum period values already include the block's derates from
``constraints/electrical.sdc``, so you should not derate the block's
instance again. The functional mode holds ``scan_en`` and ``scan_mode``
at 0, so the models have no arcs on those two pins.

Clocks
------

``clk_core`` (943 ps) enters on the north edge and ``clk_reg`` (5 ns) on
the south edge. The two are asynchronous to each other. Each drives a tree
inside the block, and the models give the tree's delay from the pin to the
registers, which your top tree must allow for. For a rising edge with a
20 ps slew at the pin, the timing models of the base revision of run 020
give:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS, min to max
     - FF, min to max
   * - ``clk_core``
     - 273 to 392 ps
     - 166 to 236 ps
   * - ``clk_reg``
     - 52 to 55 ps
     - 33 to 35 ps

Ports and budgets
-----------------

The port budgets of the functional mode are set in
``constraints/func.sdc``, by edge and by clock. They count from the mean
clock arrival at the block's registers, not from the clock pin, so the
written SDC gives each port delay a register clock pin as its reference.

The pins lie on the edges listed in the specification's "Ports" section.
West and east pins are on M4, north and south pins on M5, and
``ldret_out`` leaves the south edge straight below ``ldret_in``. The
abstract blocks M1 to M9 over the whole die, so the top routes around the
block and never across it.
The specification's "Floorplan" section gives the pin spans and pitches.

Power and reset
---------------

``VDD`` and ``VSS`` are pins on the block's M9 straps. The block's 3%
static drop is its own budget, and the top's own drop adds to it.

``rst_core_n`` must also reset this instance's side of the L2 port, as
the specification's section "Resets of one domain" requires.
