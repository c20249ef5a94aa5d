Port registers and SRAM clock feeds
===================================

Run 020 is the flow of commit 3d7cef4, base and narrow revisions, from the
placed databases of run 017 (the netlist and placement did not change).

Cause
-----

The whole sign-off of run 017 (runs/018) failed port skew on ``clk_core``:
266 of the 1,836 port registers, all the north-edge fill-port inputs of
the miss unit (``u_miss.in_data``, ``in_id``, ``in_valid`` and their
neighbours), arrived 63 to 77 ps after the registers' mean at SS, against
a limit of 47.15 ps (5% of the period).

Reading the tree of run 017 stage by stage showed where the time came from.
Right after the tree was built, the port registers lay within 7.9 ps of
the mean at SS (the new report line of the tree stage). The SRAM clock
step then moved the arrival at ``u_miss.in_data[99]`` from 407 ps to 499 ps
and the mean from 402 to 417 ps. That step hung each SRAM clock buffer,
placed beside its SRAM, on an upper tree net: ``clkbuf_4_2__f_clk_core``, a
``BUFx4``, carried seven such stubs, up to 60 um long, and
``clkbuf_3_1_0_clk_core`` six, up to 180 um long. Every register below those
two nets came out late, and the branch under ``clkbuf_leaf_12_clk_core``
held all 266 late port registers.

Change
------

- Each SRAM clock buffer is now fed by a ``BUFx12`` placed beside the
  driver of the tree net it hangs on, and it moves with each climb, so that
  the long wire hangs on the feed buffer and the tree net sees a short
  stub.
- A step after the tree finds the registers on ``clk_core``'s port paths
  and lets a branch whose port registers are all more than 20 ps late climb
  a level (``doc/plan.rst``, Clock trees). In this run no branch needed it
  (7.9 ps at the base, 12.9 ps at the narrow revision), so it stands as a
  guard for later trees.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 017 base
     - Run 020 base
     - Run 020 narrow
   * - Port registers from the mean, tree stage, SS (after the SRAM clocks)
     - not measured
     - 25.6 ps
     - 17.1 ps
   * - Port registers from the mean, final extraction, SS
     - +76.1 ps (``u_miss.in_data[99]``)
     - -17.5 to +25.6 ps
     - -12.6 to +13.4 ps
   * - Hold buffers at the tree stage
     - 11,141
     - 9,194
     - 7,774
   * - Flow setup slack at SS, extracted
     - +40.0 ps
     - +17.9 ps
     - +25.7 ps
   * - Flow hold slack at FF, extracted
     - +9.1 ps
     - +10.6 ps
     - +7.3 ps
   * - Router violations
     - 0
     - 0
     - 0

The final-extraction offsets were read in a timing session at SS on the
final database and its extracted parasitics, with the functional mode's
constraints, as the mid-point of each port register's early and late clock
arrival against the registers' mean; those of run 017 agree with its
sign-off figure within 2 ps. The sign-off of this layout is runs/021.

The base revision's worst setup path now starts at the ``ldret_in`` inputs
and ends on ``u_ldret.north``, through ten hold buffers that the input's
zero minimum delay needs at FF; it still meets by 17.9 ps in the flow.

Repeatability: after a comment in the tree script was corrected, the flow
was run again from the synthesized netlist in a separate build folder; its
tree-stage and final DEF files are byte for byte those of run 020
(SHA-256 of the final DEF ``388e6cfd...5d7a52``).
