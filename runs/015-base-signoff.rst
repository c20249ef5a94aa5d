Whole sign-off of run 013
=========================

The base revision of run 013 (commit 61d63be, the tag unit of run 011, the
reset port buffers kept) was judged by a whole sign-off run::

   signoff run signoff/kloof_tl1.toml -D rev=base -j 12 --out build/signoff/kloof_tl1-base

An earlier run at four cores was stopped after 70 minutes, with its design
rule check at 27 of 156 windows. At twelve cores the deck took 48 minutes.
The run was stopped after 94 minutes, with its constraint audits (sdc,
constrained, exceptions) and clocks still running, once the two faults
below were found. Excerpt::

   PASS  design       14 of 14 items passed
   PASS  structure    7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  crossings    9 of 9 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   PASS  macros       15 of 15 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 4.2826 % (at most 3), 30 mV at u_lfifo.g_slice[2].u_rf.u_ram (131.188, 104.64)
           fail drop/VSS: 3.999 % (at most 3), 28 mV at u_lfifo.g_slice[2].u_rf.u_ram (131.188, 104.64)
   PASS  routing      6 of 6 items passed
   FAIL  drc          3 of 5 items passed
           fail rule/M6.W.2: 58 of 'Max. vertical width of M6 : 640nm' at (258.04, 141.48) ...
           fail rule/V7.M7.EN.1: 14 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (184.46, 75.90) ...

The wells item of run 008 passes (fill now reaches the rows under the pin
channels), and ``rst_reg_n`` has its buffer (electrical 13 of 13).

Static drop
-----------

Only the four FIFO macros stood out: 30 and 29.6 mV on the middle two
slices, 17 mV on the outer two, and no other macro above 8 mV. The largest
currents near them ran along the M8 straps at y = 109.5 and 131.1 um
(8.3 mA), from the nearest M9 straps 10 to 15 um away. The FIFO column
draws 8 mW from a strip 8.4 um wide, and with M8 and M9 straps of one
supply 21.6 um apart, a few M8 straps carry it the whole way. The pitch of
both meshes is now 10.8 um. M8 and M9 carry no signals, so the change
costs no routing room.

Design rules
------------

Both rules broke in the stacked vias from the 0.12 um macro straps on M5
up to the 1.6 um M8 straps. The stack filled the whole crossing, so its
M6 pads were 1.54 um tall (M6 allows 0.64 um), and its V7 cuts sat in M7
pads only as wide as the cuts. The stack is now split into single cuts
0.312 um apart on M6 and M7. Two 20 x 17 um windows of the power grid
alone, cut at places of the old markers and run through the same deck,
showed 10 and 5 M6.W.2 markers before the change and none after; neither
showed V7.M7.EN.1 in either case, so that rule is confirmed only by the
next whole run.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 013
     - Run 017 (mesh 10.8 um, single cuts)
   * - Setup slack at SS, flow's extracted timing
     - +39.2 ps
     - +40.0 ps
   * - Hold slack at FF, flow's extracted timing
     - +9.4 ps
     - +9.1 ps
   * - Congestion-map cells over the router's adjusted capacity
     - 1,159
     - 1,744
   * - Router violations
     - 0
     - 0

Not judged in this run: clocks, sdc, constrained and exceptions, which
were still running when it was stopped.
