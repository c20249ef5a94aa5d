Release 1.2: record runs of the new layouts
===========================================

Run 034 records the sign-off figures of both 1.2 layouts with ``signoff
run --record``, because a release run refuses ``--record`` and the 1.2
figures move by over 2% from the 1.0 rows of ``runs/signoff.csv``. It is
not the release: ``make signoff`` has not been run for 1.2.

First base run
--------------

The base layout that the flow of commit bc3e065 builds had a whole run of
``signoff/kloof_tl1.toml`` with ``--record`` (76 minutes at 12 jobs)::

   PASS  equiv        6 of 6 items passed, 652 s
   PASS  frozen       4 of 4 items passed, 1008 s
   PASS  lvs          7 of 7 items passed, 1377 s
   PASS  slack        42 of 42 items passed, 1520 s
   PASS  drc          3 of 3 items passed, 2607 s
   FAIL  clocks       14 of 16 items passed, 4538 s
           fail slew/func/TT: 78.009 ps (at most 60), spare_21_flop/CLK; 1 of 16286 pins over
   OPEN  goals        6 of 7 items passed, 0 s
           fail power_mw: 198.15 (at most 189.96) [open: ...]
   SIGNOFF FAIL kloof_tl1-base (not signed off): 27 passed; failed: clocks; open: goals

Every other check passed. ``equiv`` proved the netlist with its 40 spare
clusters equal to the folded RTL's synthesis, and ``frozen`` found no
change of ports, pins, pin order or outline against the 1.0 final DEF that
``make old-releases`` rebuilt. The mean clock arrival was within 2.9 ps of
1.0 at every corner (366.59, 271.49 and 217.28 ps for ``clk_core``).

The one failure is the clock slew at a spare flop. A spare flop that no
ungated leaf net passes within 10 um took its clock through a ``BUFx4``
beside the nearest leaf net's driver, with the whole wire to the flop behind
that buffer. The flop farthest away (``spare_21``) saw 78 ps of slew at TT,
and the spare flops were clocked up to 410 ps at SS, 23 ps after the latest
register in use, which also raised the longest clock path of the timing
models by 18 ps.

Fix
---

The remote spare flops are now hung on the tree as the SRAM clocks are: a
``BUFx4`` beside the flop, fed by a ``BUFx12`` beside the driver of a tree
net, climbing the tree until the flop comes nearest the registers' mean,
early and late counted alike (commit that follows this record). The flow's
SRAM step became a procedure that both use. Measured on the extracted
routes at TT in a trial of the same placement, the worst spare flop clock
slew fell from 77.2 ps (the same layout as the failed run, by the same
measurement) to 28.1 ps. In that trial's sign-off timing the spare flops
lay between 323 and 387 ps at SS, within the registers' 345 to 387 ps.

The feed buffers load the tree nets that they hang on, as the SRAM feeds
do. On the base revision the hold buffers rose from 3,129 to 3,943 and the
flow's worst setup at SS fell from +55.7 to +40.4 ps; on the narrow
revision the hold buffers fell from 4,667 to 4,430.

Runs after the fix
------------------

Both revisions were built again from the tree stage. The base revision had
a run of ``placement``, ``parasitics``, ``slack``, ``power`` and
``routing`` with ``--record``, and the narrow revision a whole run with
``--record``.

The base run (``--only placement,parasitics,slack,power,routing --record``,
33 minutes at 4 jobs beside the narrow run) passed all five checks and
renewed their figures. The narrow run, a whole run with ``--record`` at 12
jobs, took 85 minutes beside the base run and CI::

   PASS  equiv        6 of 6 items passed
   PASS  frozen       4 of 4 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  clocks       16 of 16 items passed, 5117 s
   OPEN  goals        17 of 19 items passed, 0 s
           fail power_mw: 199.33 (at most 189.29) [open: ...]
           fail cell_area_um2: 15348 (at most 15040) [open: ...]
   SIGNOFF OPEN kloof_tl1-narrow (not signed off): 28 passed; open: goals

Every check of the narrow revision passed but the two open goals, the clock
slew at the spare flops among them (27.4 ps at most). Its clock arrival goals
passed, the worst being ``clk_core`` at SS, 4.28 ps early against 1.0.

The base revision's worst setup path came out at +25.2 ps, against +60.6 ps
before the fix::

   slack max setup  0.025188  u_ldret.north[39]$_DFF_P_/D  ldret_in[39]
   slack max setup  0.046320  u_ldret.north[257]$_DFF_P_/D ldret_in[257]

   1    7.7290    0.0640    0.0305    0.8944 ^ ldret_in[39] (in)
   1   12.1138    0.2795    0.1582    1.0526 ^ rebuffer392/Y (HB1xp67_ASAP7_75t_R)
   1    0.5045    0.0263    0.0837    1.1363 ^ hold25563/Y (HB1xp67_ASAP7_75t_R)

Hold repair on the extracted wires, with the kit's hold cells allowed,
resized the port's input buffer ``rebuffer392`` to ``HB1xp67``, which
drives 12 fF with a 280 ps slew and takes 158 ps. The hold repair's setup
margin is judged on the flow's extraction, which read this path at
+40.4 ps. The path still meets the +22.0 ps goal, but the flow must keep
hold cells to the buffers that hold repair adds, as the plan says, before
the release. ``make project-checks`` passed 8 of 8 on the base revision
with this run's timing (3,943 hold buffers, scan shift through 17 chains
and 16,282 flops, clock arrival within 2.96 ps of 1.0).

Before and after
----------------

Sign-off figures of release 1.1 (run 032) against those of run 034. Power
rests on the SRAMs' typical-only models and is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base 1.1
     - Base 1.2
     - Narrow 1.1
     - Narrow 1.2
   * - typical power, mW
     - 199.96
     - 198.66
     - 199.26
     - 199.33
   * - SRAM macros, mW
     - 159.85
     - 160.10
     -
     - 160.11
   * - cell area, um2
     - 16,145.6
     - 15,208.8
     - 15,832.4
     - 15,348.4
   * - placed cells
     - 114,131
     - 104,414
     - 111,772
     - 105,804
   * - hold buffers
     - 12,268
     - 3,943
     - 9,720
     - 4,430
   * - setup at SS, func, ps
     - +22.0
     - +25.2
     - +26.1
     - +35.7
   * - hold at FF, ps
     - +10.4
     - +11.8
     - +4.5
     - +11.1
   * - ``clk_core`` mean arrival SS / TT / FF, ps
     - 365.3 / 271.2 / 218.2 (1.0)
     - 366.3 / 271.1 / 217.0
     - 362.2 / 267.5 / 214.1 (1.0)
     - 357.9 / 266.0 / 214.3
   * - wire length, um
     - 1,225,390
     - 1,267,450
     - 1,232,190
     - 1,271,500

The 1.1 SRAM figure is run 033's breakdown of run 032 (83.85 mW from the
activity and the fixed 76.00 mW); the 1.2 ones are sign-off's macro power.
Sign-off's own groups of 1.2 are 7.46 mW of clock network, 17.35 mW of
registers and 13.75 mW of other logic on base, and 7.97, 17.24 and 14.00 mW
on narrow. The 1.1 hold-buffer counts are those of run 033's analysis.

Base slack per mode and corner, run 034, ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func, base
     - +25.2
     -
     -
     -
     -
     - +11.8
   * - func, narrow
     - +35.7
     - +181.1
     - +252.0
     - +34.3
     - +19.4
     - +11.1
   * - shift, narrow
     - +467.0
     - +620.4
     - +703.8
     - +34.3
     - +19.4
     - +11.1

The base run covered only the worst figures of each mode. The first base run
(before the fix) had +60.6, +208.7 and +276.4 ps of setup and +33.2, +18.8
and +11.2 ps of hold at SS, TT and FF in func mode.

Still open
----------

* Power, both revisions (``tb/pending``): 198.66 and 199.33 mW against
  189.96 and 189.29 mW.
* The narrow revision's cell area, 15,348 um2 against 15,040 um2, and its
  hold buffers, 4,430 against 4,000.
* The hold cell on the base revision's ``ldret_in[39]`` input buffer.
* Neither revision has had a whole run with the release bars, and the
  narrow revision's views were not rebuilt from this layout.

``make project-checks REV=narrow`` on this run's timing passed 7 checks and
left ``hold_buffers`` open by its ``tb/pending`` row (4,430 hold buffers),
with scan shift through 17 chains and the clock arrival within 4.28 ps of
1.0.
