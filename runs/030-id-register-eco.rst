ID register ECO
===============

Run 030 built the release 1.1 ``ID`` register as a functional ECO on both
revisions' routed 1.0 designs and judged the parts of it that decide
whether the ECO can be released: the ECO stage itself, the frozen and goals
figures, and equivalence. The whole sign-off of the ECO layouts is run 031.
The 1.0 RTL, testbench, constraints and flow scripts were not changed.

The change
----------

The RTL and testbench changes are two patches, ``eco/id_register/rtl.patch``
and ``eco/id_register/tb.patch``, which ``make eco-src`` applies to a copy
in ``build/eco/src``. A patch that does not apply exactly stops the build:
with one hunk of the RTL patch changed, ``scripts/eco_src.py`` printed
``eco_src: /tmp/badeco/rtl.patch does not apply cleanly to the 1.0 files``
and exited 1.

The ECO has no flops. In the cycle in which the 1.0 design holds the
read-data register at its cleared value, an ``ID`` read now loads the
constant. ``eco/id_register/edit.tcl`` decodes the read from the complements
of the registered address, state, request, write and register-side reset
(``AND4``, ``AND5``, ``NOR3``, ``AND4`` and an ``INVx3`` for the
complement) and puts one gate in front of each of the 32 ``reg_rdata``
flops: an ``OR2`` where the ``ID`` bit is one (9 bits) and an ``AND2`` with
the complement where it is zero (23 bits). Every register is found by name
from the database.

The ECO stage
-------------

``make eco`` (``flow/eco.tcl``) reads the revision's routed 1.0 database,
routes it globally to set up the incremental router, holds every 1.0 cell
in place, runs the edit, removes the fill and decap cells within 2.16 um
and two rows of each new cell's aim, legalizes the new cells into the freed
sites, refills, routes the 45 reconnected and 37 new nets again and repairs
what the new wires disturb, and writes DEF, netlist and GDS. Every step
runs at twelve threads. The stage takes about one minute::

   eco: 37 cells and 37 nets added, 45 nets reconnected
   eco: 334 fill and decap cells removed around the new cells
   eco: u_regs.eco_id_read AND4x1_ASAP7_75t_R at (45.252, 4.320), 0.20 um from its aim
   eco: 55 cells more than the 1.0 design, fill included
   eco: 0 router violations left
   eco: 0 antenna violations

The narrow revision removed 315 fill and decap cells and ended with 49
cells more. Every new cell landed within 0.62 um of its aim. The placer
warns ``Use remove_fillers before detailed placement``, because the fill
that stays is held like the 1.0 cells. Two runs of the stage on the same
database wrote the same DEF (SHA-256 ``eea189b6...a239e7f`` for the base
revision).

The stage times the result on its own extraction with the flow's
constraints (clk_core mode). Every worst slack equals that of the 1.0 final
stage, and the new paths into ``reg_rdata`` have wide margins:

.. list-table:: Worst slack (ps) on the flow's extraction, 1.0 final stage and ECO stage
   :header-rows: 1

   * - Revision
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
     - Into ``reg_rdata``, setup SS / hold FF
   * - base, 1.0
     - +17.9
     - +24.0
     - +250.1
     - +10.6
     -
   * - base, ECO
     - +17.9
     - +24.0
     - +250.1
     - +10.6
     - +712.4 / +50.5
   * - narrow, 1.0
     - +25.7
     - +23.4
     - +262.6
     - +7.3
     -
   * - narrow, ECO
     - +25.7
     - +23.4
     - +262.6
     - +7.3
     - +716.6 / +49.5

These figures rest on the flow's extraction and one mode. The ECO's
timing is judged by its whole sign-off in both modes at every corner
(run 031), as finding E1 asks.

Frozen and goals
----------------

A first sign-off trial failed at once, because a new cell and its output
net had the same name (``u_regs.id_decode_a``), which a netlist can't hold.
New cells are now named ``u_regs.eco_*``. Then
``signoff run signoff/kloof_tl1_eco.toml --only frozen,goals,equiv,structure``
gave for the base revision::

   PASS  structure    7 of 7 items passed, 120 s
   PASS  equiv        6 of 6 items passed, 242 s
   PASS  frozen       6 of 6 items passed, 380 s
         note: cells_added = 37, with no bound
         note: nets_rerouted = 83, with no bound

The narrow revision's frozen check passed too, with 37 cells added and 84
nets rerouted. Neither moved, removed or resized a 1.0 cell. The goals of
the ECO configuration were set from these figures: no cell moved, removed
or resized, at most 37 cells added, at most 100 nets rerouted. The 82 nets
that the edit makes or reconnects account for all but one or two of the
rerouted nets.

Equivalence
-----------

Sign-off's ``equiv`` compares the ECO netlist register by register with the
synthesis of the patched RTL, and passed on the base revision (above).

The team's equivalence checker first compared the ECO netlist directly with
the patched RTL, as ``make equiv`` does for the placed 1.0 netlist, with
``scan_en`` held at 0. None of three setups gave an answer on the base
revision:

- The whole netlist with its 199,860 fill and decap cells, registers free:
  still searching after 900 s of the 1,500 s budget, stopped.
- The netlist without fill, decap and tap cells, registers paired:
  refused at once, ``30655 registers have no partner``, because the RTL
  reference names its registers by number.
- The netlist without fill, decap and tap cells, registers free, budget one
  hour: ``INCONCLUSIVE (exit 2): no-proof no relation between the registers
  was found; name the reset`` after 17 minutes, with differing points in the
  address and tag units, which the ECO does not touch.

These jobs took their hints from the 1.0 synthesis, whose stages name the
reference's points as the 1.0 RTL gives them; the patched RTL numbers them
differently, so the hints paired the wrong points. The same job on the
routed 1.0 netlist against the 1.0 RTL, with the same hints, ended
``EQUIVALENT (exit 0)`` in two minutes.

``make eco-equiv`` therefore proves the ECO in two steps, which together
give the ECO netlist equal to the patched RTL:

1. The patched RTL against its synthesis (``build/eco/synth``), registers
   free, with the synthesis stages as hints, as for the placed 1.0 netlist:
   ``EQUIVALENT (exit 0)`` in under two minutes.
2. That synthesis against the ECO netlist without fill and taps, register by
   register: ``EQUIVALENT (exit 0): the Lean checker accepted the certificate
   of mode strict, register by register, assuming inputs held at constants:
   scan_en=0``, in under two minutes.

The second step fails on a bad input: with the ``OR2`` in front of
``reg_rdata[0]`` changed to an ``AND2`` in a copy of the netlist, it ended
``NOT-EQUIVALENT (exit 1)`` at ``u_regs.reg_rdata[0]$_SDFFE_PP0P_:data``.

Metal-only change
-----------------

Release 1.0 holds no spare cells, so the ECO changes the base layers where
its 37 cells stand, in sites that held fill and decap cells. A metal-only
change would have needed spare gates placed in release 1.0 near the
register unit: at least five decode gates and 32 two-input gates, or as
many general gates (``NAND2``, ``NOR2``, ``AOI22``) and tie cells kept
through synthesis by a dont-touch (review finding E2), at the cost of their
area and leakage in every block that never needs them.
