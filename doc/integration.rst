Kloof-TL1 integration
=====================

Kloof-TL1 is placed in the GPU top as one flat hard macro, 380.16 um wide
and 190.08 um high in the base revision and 174.96 um high in the narrow
revision (run 020). It contains its own clock trees, scan chains and power
grid, and every port is registered next to its pin. The top sees the
block through the hand-off views below.

Views
-----

``make signoff`` builds both revisions and their views, and ``make views
REV=base`` (or ``REV=narrow``) builds one revision's views from its final
layout. They are put in ``build/base/views/`` and ``build/narrow/views/``.
The target first brings ``make gds`` up to date, and it fails if any view
is missing or empty. Every view below exists for both revisions, and
release 1.0 was built by run 029 (``runs/029-release-1.0.rst``).

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - File
     - Corner
     - Mode
     - Contents
   * - ``final/kloof_tl1.gds``
     - all
     - all
     - the layout, with the standard cells merged in
   * - ``views/kloof_tl1.lef``
     - all
     - all
     - the abstract: outline, pins, and a blockage over the whole die on
       every layer that the block uses
   * - ``views/kloof_tl1.v``
     - all
     - all
     - the routed netlist, without fill, decap and tap cells
   * - ``views/kloof_tl1.spef``
     - one RC set
     - all
     - parasitics of every routed net, from the platform's extraction rules,
       which serve every corner
   * - ``views/kloof_tl1_func.sdc``
     - all
     - functional
     - ``constraints/func.sdc`` with ``constraints/func_case.sdc``, written
       out flat on the built tree
   * - ``views/kloof_tl1_shift.sdc``
     - all
     - scan shift
     - ``constraints/shift.sdc`` with ``constraints/shift_case.sdc``, written
       out flat on the built tree
   * - ``views/kloof_tl1_ss.lib``
     - SS
     - functional
     - timing model for setup
   * - ``views/kloof_tl1_tt.lib``
     - TT
     - functional
     - timing model for typical timing and power estimates
   * - ``views/kloof_tl1_ff.lib``
     - FF
     - functional
     - timing model for hold

Views of release 1.2
~~~~~~~~~~~~~~~~~~~~

Release 1.2 is released by run 036 (``doc/release.rst``), whose ``make
signoff`` built these views. ``make
views`` writes the same nine views from each revision's 1.2 layout. The
ports, pins, pin layers, pin order and outline are those of the 1.0 layout,
so the abstract takes the 1.0 abstract's place and the floorplan of the top
needs no change. The netlist, parasitics, constraints and timing models are
new, because the register port's RTL, placement, clock tree and repair are
new. ``rst_core_n`` must now stay low for at least 16 ``clk_core`` cycles
(``doc/interface.rst``, "Resets").

The mean clock arrival at the registers stays within 5 ps of 1.0 at every
corner (the sign-off goals and the project check ``clock_arrival``). The
views built from the 1.2 layouts of run 035 give these clock paths for a
rising edge with a 20 ps slew at the pin:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS, min to max
     - TT, min to max
     - FF, min to max
   * - ``clk_core``, base 1.2
     - 272 to 392 ps
     - 203 to 292 ps
     - 163 to 237 ps
   * - ``clk_core``, base 1.0
     - 273 to 392 ps
     - 208 to 292 ps
     - 166 to 236 ps
   * - ``clk_core``, narrow 1.2
     - 277 to 380 ps
     - 203 to 286 ps
     - 162 to 232 ps
   * - ``clk_reg``, base 1.2
     - 52 to 55 ps
     - 40 to 43 ps
     - 33 to 35 ps
   * - ``clk_reg``, base 1.0
     - 52 to 55 ps
     - 40 to 42 ps
     - 33 to 35 ps
   * - ``clk_reg``, narrow 1.2
     - 54 to 58 ps
     - 42 to 45 ps
     - 35 to 38 ps

Spare cells
~~~~~~~~~~~

Each 1.2 layout carries 40 spare clusters, whose contents the
specification's "Spare cells" section lists and whose sites the release
notes give. A metal-only change takes its gates from the nearest cluster.
Clear the protection of the gates that it takes and of the cluster's tie
net (``spare_NN_low``) before the change, then connect the gates and route
the changed nets. The spare flop is on a scan chain, so a change that uses
it must stitch its chain again around it.

Views of release 1.1
~~~~~~~~~~~~~~~~~~~~

Release 1.1 adds the ``ID`` register to both 1.0 layouts as a functional
ECO. In commit 2c2e25e, ``make eco-views REV=base`` (or ``REV=narrow``)
writes the same nine views from the ECO layout into
``build/base/eco/views/`` and ``build/narrow/eco/views/``, and ``make
eco-gds`` writes the GDS to ``build/base/eco/kloof_tl1.gds`` and
``build/narrow/eco/kloof_tl1.gds``. In this tree, ``make old-releases``
rebuilds those layouts from that commit.
Take the 1.1 views in place of the 1.0 views. The ports, pins, outline,
clock tree and every 1.0 cell's place are unchanged (the ``frozen`` check
of runs 031 and 032), so the abstract matches the 1.0 abstract and the floorplan of
the top needs no change. The netlist and parasitics hold 37 more cells in
front of the read-data register, and the timing models and constraints
are written from the ECO layout. The worst slack of every mode and corner
is within 0.1 ps of release 1.0 (runs 031 and 032). The views of both
revisions were built by release 1.1, from a clean clone of commit 2c2e25e
(run 032).

Timing models
-------------

Each model is written in a session that loads only its own corner's
libraries, so the fast model never takes a delay of another corner. All
three are written from the functional mode without its
``set_driving_cell`` lines, because the drivers at the pins are the top's
own and are timed there.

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
   * - ``kloof_tl1_tt.lib``
     - ASAP7 TT
     - 0.70 V, 25 C
     - typical timing
   * - ``kloof_tl1_ff.lib``
     - ASAP7 FF
     - 0.77 V, 0 C
     - hold

The SRAM macros have only a typical view, which every model uses, so any
arc that passes through an SRAM is an estimate. The models' setup, hold
and minimum period values already include the block's derates from
``constraints/electrical.sdc``, so you should not derate the block's
instance again. The functional mode holds ``scan_en`` and ``scan_mode``
at 0, so the models have no arcs on those two pins. For scan shift, time
the block's ports with ``kloof_tl1_shift.sdc`` on the netlist and
parasitics, since no model of that mode is written.

Clocks
------

``clk_core`` (943 ps) enters on the north edge and ``clk_reg`` (5 ns) on
the south edge. The two are asynchronous to each other. Each drives a tree
inside the block, and the models give the tree's delay from the pin to the
registers, which your top tree must allow for. For a rising edge with a
20 ps slew at the pin, the timing models of run 029 give:

.. list-table::
   :header-rows: 1

   * - Clock
     - Revision
     - SS, min to max
     - TT, min to max
     - FF, min to max
   * - ``clk_core``
     - base
     - 273 to 392 ps
     - 208 to 292 ps
     - 166 to 236 ps
   * - ``clk_core``
     - narrow
     - 270 to 371 ps
     - 201 to 276 ps
     - 162 to 224 ps
   * - ``clk_reg``
     - base
     - 52 to 55 ps
     - 40 to 42 ps
     - 33 to 35 ps
   * - ``clk_reg``
     - narrow
     - 53 to 56 ps
     - 41 to 44 ps
     - 34 to 36 ps

Margins and named risks
-----------------------

The requirements name two paths as timing risks. Both were split by
registers in the plan, and their worst slack at SS in run 029 is:

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 36

   * - Path
     - Base
     - Narrow
     - Worst path, base
   * - Line address through layout select and set hash to the set register
       (A2 to A3)
     - +116.7 ps
     - +77.9 ps
     - ``u_addr.a2_line[269]`` to ``u_addr.grp_set[12]``, 17 cells
   * - Group queue to the set-index register (A3 to T0)
     - +219.7 ps
     - +177.5 ps
     - ``u_tags.t0_valid`` to ``u_tags.t0_set[2]``
   * - Set-index register to the address pins of the four tag copies (T0)
     - +423.5 ps
     - +378.6 ps
     - ``u_tags.t0_set[16]`` to ``u_tags.g_copy[2].u_tag.u_ram/addr_in[4]``
   * - 1,024-bit bank read into the crossbar (D1 to X1)
     - +323.6 ps
     - +324.4 ps
     - ``u_dstore.g_bank[8].u_bank.u_ram`` to ``u_xbar.x1_data[602]``

An excerpt of the first path, from the clock pin of the line-address
register to the set register::

   0.4119 ^ u_addr.a2_line[269]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   0.4880 ^ u_addr.a2_line[269]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   0.5344 v rebuffer2463/Y (BUFx6f_ASAP7_75t_L)         fanout 18
   ...      layout select and set hash, 14 cells
   1.1399 v u_addr._40101_/Y (OR5x2_ASAP7_75t_SL)
   1.1481 v u_addr.grp_set[12]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   1.2648   data required time
   0.1166   slack (MET)

The bank read leaves the SRAM 240 ps after its clock and crosses the
field to the crossbar's first selection stage, whose first gate takes
219 ps on the long wire::

   0.3582 ^ u_dstore.g_bank[8].u_bank.u_ram/clk (fakeram_256x64)
   0.5980 v u_dstore.g_bank[8].u_bank.u_ram/rd_out[26] (fakeram_256x64)   fanout 16
   0.8168 v u_xbar._11846_/Y (AO332x1_ASAP7_75t_R)
   0.9211 v u_xbar._11850_/Y (OR5x1_ASAP7_75t_R)
   0.9236 v u_xbar.x1_data[602]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   1.2472   data required time
   0.3236   slack (MET)

``make risk-paths REV=base RISK_RUN=<sign-off folder>`` prints these
figures and writes the full paths to ``build/base/final/risk_paths.rpt``.
It reads the sign-off run's own parasitics and effective constraints, and
its slack agrees with the run's endpoint table within 0.3 ps.

The thin margins at hand-off are these:

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Margin
     - Figure
     - Where, and what it rests on
   * - Setup at SS, base
     - +22.0 ps
     - ``ldret_in[262]`` to ``u_ldret.north[262]``, a load-return input
       against the north edge's budget of 470 ps. No SRAM is on this path.
       The worst path that touches an SRAM has +125.4 ps (into
       ``u_dstore.g_bank[13]``'s address pins). SRAM delays come from
       typical-only views derated by 10%, so those paths are estimates.
       The narrow revision has +26.1 ps, on ``u_addr.a2_line[538]``.
   * - Hold at FF, narrow
     - +4.5 ps
     - ``ldret_in[97]`` to ``u_ldret.north[97]``, a load-return input with
       a minimum input delay of 0 ps. A top that brings this input earlier
       than the block's mean clock arrival breaks hold here. The base
       revision has +10.5 ps.
   * - Static drop on VSS, both revisions
     - 2.89% of 3%
     - Peaks at the supply pin of the FIFO register file
       ``u_lfifo.g_slice[1]`` (x 131.2 um, y 134.9 um in the base
       revision, 15.12 um lower in the narrow one), with slice 2 at 2.86%.
       Standard cells see at most 1.27% (base) and 1.19% (narrow). VDD
       peaks at 2.42% on slice 0. The macros' current comes from the
       specification's SRAM power, so the figure is an estimate.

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
