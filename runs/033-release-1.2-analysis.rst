Release 1.2: analysis of the 1.1 layouts and trial layouts
==========================================================

Release 1.2 is a new layout of both revisions with the function of release
1.1 (plan, "Release 1.2: power and area recovery in a new layout"). Run 033
breaks down the power and the hold buffers of the 1.1 layouts, and then
judges each flow change on trial layouts of the folded design (commit
0cf5e31 with the working changes that commits d4af457 and bc3e065 then
took in). Nothing here is a release. Figures that rest on the SRAMs'
typical-only models, power among them, are estimates.

Old releases
------------

``make old-releases`` (commit c83a257) built commit 2c2e25e in a worktree
under ``build/`` with an empty build folder, while no sign-off run was
working::

   old_releases: base built in 601 s
   old_releases: narrow built in 603 s
   old_releases: release-1.0.sha256 matches
   old_releases: release-1.1.sha256 matches
   old_releases: PASS, releases 1.0 and 1.1 rebuild to their recorded DEF files

These rebuilt 1.0 and 1.1 layouts are the ones that the analysis below
reads. No sign-off of either old release was run again.

Power of the 1.1 layouts
------------------------

The groups come from run 032's sign-off power figures and per-instance
table (typical corner, the locked testbench's workload), joined with the
cell classes of ``scripts/layout_cells.py`` by ``scripts/power_breakdown.py``.
The instance table holds 123.96 mW (base) and 123.26 mW (narrow). The
sign-off figure adds the configuration's fixed 76.00 mW for the 24 SRAMs
(16 x 3 + 4 x 5 + 4 x 2 mW) to it.

.. list-table:: Typical power of the base revision's 1.1 layout, mW
   :header-rows: 1

   * - Group
     - Cells
     - mW
   * - SRAM macros, from the activity (leakage 3.09)
     - 24
     - 83.85
   * - SRAM macros, fixed figure of the configuration
     - 24
     - 76.00
   * - Registers, clock pins included (16,190 SDFHx1 LVT)
     - 16,190
     - 17.24
   * - Clock tree buffers (4.68 of switching, mostly register clock pins)
     - 831
     - 7.12
   * - Synthesized logic (u_xbar 1.97, u_addr 1.75, u_tags 1.29,
       u_dstore 0.76)
     -
     - 6.25
   * - Placement repair buffers
     - 8,592
     - 4.72
   * - Hold buffers, data / scan / mixed / SRAM / port
     - 5,948 / 6,001 / 258 / 52 / 9
     - 1.61 / 0.64 / 0.06 / 0.01 / 0.01
   * - Port buffers
     - 1,601
     - 1.17
   * - Setup repair, buffers / rebuilt logic
     - 2,034 / 4,485
     - 0.74 / 0.44
   * - Clock gates, slew repair
     -
     - 0.05 / 0.05
   * - Total (sign-off ``power_mw``)
     -
     - 199.96

Leakage is 3.09 mW in the macros, 0.135 mW in SLVT, 0.057 mW in LVT and
0.008 mW in RVT cells. The narrow revision (199.26 mW) differs only in
detail: registers 17.20, clock tree 7.20, placement repair 4.32, hold
buffers 1.03 (data) and 0.61 (scan).

The SRAMs (160 mW) and the registers (17.2 mW) are set by the RTL and the
workload, and the SRAM clocks toggle every cycle. About 40 mW of standard
cell power is left, so the 10 mW cut of the power target would need a
quarter of it. The flow's own share (hold and repair buffers, tree buffers
beyond the register pins, sizes) is about 5 mW.

Hold buffers of the 1.1 layouts
-------------------------------

``scripts/hold_causes.tcl`` timed every endpoint behind a hold buffer at FF
on the 1.1 layouts' extraction, one report for all endpoints, and
``scripts/hold_causes_summary.py`` sorted them. Each revision took about
17 s. The narrow revision carries 9,720 hold buffers, not the 12,268 of the
base revision that the plan gives for both.

.. list-table:: Base revision, endpoints behind hold buffers, FF, ps (means)
   :header-rows: 1

   * - Class
     - Ends
     - Buffers
     - Other leaf
     - Skew
     - OCV
     - Needed
     - Given
     - Slack left
   * - scan input
     - 3,809
     - 6,259
     - 99.8%
     - 32.0
     - 12.2
     - -1.0
     - 26.9
     - 27.9
   * - data
     - 2,538
     - 6,206
     - 59.1%
     - 33.4
     - 16.3
     - 5.6
     - 40.1
     - 42.0
   * - SRAM
     - 37
     - 52
     - 100%
     - 2.2
     - 16.8
     - -2.5
     - 33.4
     - 37.0
   * - port
     - 9
     - 9
     - 0%
     - 35.7
     - 18.0
     - -10.2
     - 17.3
     - 27.6

"Needed" is the buffer delay for zero slack (skew, reconvergence credit,
8 ps uncertainty and hold time, less the data path without buffers). The
rest of the data class is launched from input ports. The causes are:

* Launch and capture leaf. Only one endpoint has its launch and capture
  register on the same leaf. The placement chains hop between leaves on
  99.8% of the scan endpoints, each with about 32 ps of skew.
* Cell used. Every hold buffer is ``BUFx2`` or ``BUFx4`` (7,765 and 4,501
  in base), about 12 ps at FF each, because the stock dont-use list bars
  the kit's hold cells.
* Margin. The repair aimed at 12 ps on placement estimates, and the
  tree-stage estimates read the skew 3 to 5 ps over extraction, so the
  endpoints end at 28 to 42 ps. About 5,000 base buffers (2,900 narrow)
  could go while 12 ps is kept.
* Input ports. 1,044 base endpoints launched from input ports need 19.4 ps
  each, and their budgets get no reconvergence credit (7.1 ps a path in
  base, 9.7 ps in narrow), because they are timed from the reference
  register of the mean arrival.

``ldret_in[262]`` to ``u_ldret.north[262]`` is the base revision's worst
setup path at SS (17.90 ps in this timing, 22.0 ps at sign-off). Its hold
path carries ten buffers (eight ``BUFx2``, two ``BUFx4``) that give 125.5 ps
at FF where 32.4 ps was needed, and 310.6 ps at SS.

Estimated savings, net of their cost
------------------------------------

.. list-table::
   :header-rows: 1

   * - Fix
     - Estimate from the 1.1 layouts
     - Taken
   * - chains stitched again by leaf after the tree
     - most of the 6,001 scan buffers; no cost, the functional netlist stays
     - yes
   * - the kit's hold cells for hold repair, with a setup margin
     - fewer buffers per endpoint; the setup margin keeps them off paths
       within 30 ps of the floor
     - yes
   * - margin set from the measured drift
     - part of the 27 to 42 ps left at buffered endpoints
     - yes
   * - ``u_ldret.north`` clocked early
     - 0 ps allowed: the paths that it launches sit at 11.8 ps (base)
       and 12.5 ps (narrow); 10 ps early saves 94 more and adds 119 in base
     - no
   * - ``u_miss.in_data`` clocked early
     - 3.6 ps allowed by the scan paths that it launches, 21.5 ps by data
       alone; at 20 ps about 410 saved beyond the 430 over-repaired, for
       5 added, if those scan paths are mended apart
     - no, not tried on a trial

Mean clock arrival of the 1.0 layouts
-------------------------------------

``runs/clock-arrival-1.0.csv`` holds the sign-off figures of release 1.0
(run 029): base ``clk_core`` 365.33, 271.23 and 218.16 ps at SS, TT and
FF, ``clk_reg`` 77.15, 54.51 and 42.29 ps; narrow ``clk_core`` 362.16,
267.54 and 214.10 ps, ``clk_reg`` 80.00, 56.64 and 43.97 ps.

The flow's placement estimate at the tree stage read the 1.0 base tree at
405.4 and 246.6 ps (after the SRAM clocks hang), and its extraction of the
routed 1.0 layout at 363.4 and 216.3 ps, 1.9 ps under sign-off. The project's
clock report had called ``extract_parasitics`` without ``-for_timing``, so
its "extracted" figures were read without wires (257.7 ps for the same
layout). Commit 6ae1d33 corrects it.

Trial layouts
-------------

Each trial is a full build to GDS in a folder of its own. Hold buffers are
those of the final layout (SRAM / scan / data). Setup and hold are
sign-off's where a partial sign-off run gave them, else the flow's
extraction.

.. list-table::
   :header-rows: 1

   * - Trial
     - Rev
     - Change against the one before
     - Hold buffers
     - Setup SS / hold FF, ps
     - ``clk_core`` against 1.0, ps
   * - 2
     - base
     - chains again by leaf, hold cells with 30 ps setup margin, margins
       4 and 8 ps, spares
     - 225 / 589 / 2,804 = 3,618
     - +30.4 / +12.2 (flow)
     - +16.6 / +6.6 (flow extraction)
   * - 3
     - base
     - eight tree settings tried, one root stage added
     - 207 / 486 / 3,253 = 3,946
     - +55.3 / +12.1 (sign-off)
     - +3.9 / +3.3 / +2.6 (sign-off)
   * - 4
     - narrow
     - as trial 3
     - 241 / 652 / 3,993 = 4,886
     - +32.5 / +12.7 (flow)
     - +6.8 / +4.5 (flow extraction)
   * - 5
     - base
     - root buffer sized at the tree stage, root flavours set on
       extraction, last hold repair at 7 ps
     - 167 / 470 / 2,514 = 3,151
     - +61.2 / +11.2 (sign-off)
     - +0.8 / -0.1 / -1.2 (sign-off)
   * - 6
     - narrow
     - as trial 5
     - 248 / 601 / 3,807 = 4,656
     - +28.7 / +11.4 (flow)
     - +0.6 / +1.6 (flow extraction)
   * - 7
     - narrow
     - tree-stage hold margin -3 ps
     - 205 / 621 / 3,926 = 4,752
     - +36.7 / +12.3 (flow)
     - -0.2 / +1.0 (flow extraction)
   * - 8
     - base
     - as trial 7
     - 171 / 476 / 2,657 = 3,304
     - +46.2 / +12.0 (flow)
     - +0.7 / -1.0 (flow extraction)

Trial 2's tree came out 16.6 ps late at SS on extraction. The tree builder
moved the mean by up to 60 ps between neighbouring settings of its leaf
clustering with no trend (425.8, 409.1, 393.4 and 406.3 ps at SS for the
default and 40, 48 and 52 sinks), and a tree built over another one came
out otherwise. The tree stage therefore builds each setting in a trial from
the placed design and keeps the nearest. An extra stage at the root added
11 ps or more, too coarse, so the root buffer's size and flavour trim the
mean instead, and the route stage sets the flavour of the root and of the
buffers it drives on the extracted wires. Trial 5 then came within 2.9 ps of
1.0 at every corner.

The tree-stage margin of -3 ps (trials 7 and 8) left more ends to the global
routes and added more buffers there (1,773 against 1,356 in narrow), so the
flow keeps 4 ps at both steps. A power recovery step on the global routes
with a 40 ps floor changed nothing in trial 5; on trial 5's tree stage at a
20 ps floor it resized 10,090 cells for 9 um2 and 0.5% of vectorless power,
so the flow leaves recovery to the last repair on extracted wires, which
keeps the 30 ps setup margin. The trial 3 layout read 198.26 mW at sign-off
(hold buffers 0.50 mW against 2.33 mW in 1.1), 1.7 mW under 1.1.

Trial 2's partial sign-off stopped on its own netlist: each spare flop's
clock buffer and its net had the same name, which the netlist reader
refuses (``Cannot add cell `\spare_01_clock'``), and the nets read as
unrouted. The net is now ``spare_NN_clock_net``.

Drift of hold slack from estimates to extraction
------------------------------------------------

``scripts/hold_drift.py`` compared the route stage's two reports of trial 3
(global routes before detailed routing, extraction before its repair).
Over all endpoints the drift spreads widely, but at the endpoints within
25 ps of a miss it is small:

.. list-table:: Extracted less estimated hold slack, FF, endpoints under 25 ps, ps
   :header-rows: 1

   * - Class
     - Ends
     - Mean
     - 1st percentile
     - Worst
   * - scan input
     - 12,595
     - 0.0
     - -1.9
     - -11.8
   * - data
     - 872
     - +1.7
     - -4.5
     - -5.6
   * - SRAM
     - 45
     - +3.3
     - -3.9
     - -3.9
   * - from input ports
     - 127
     - +8.2
     - -3.6
     - -4.1

The classes differ by under 3 ps, and the repair takes one margin for all
endpoints, so the tree stage and the global routes repair to 4 ps and the
last repair on extracted wires to 7 ps, 1 ps over the hold target.

Scan
----

``scripts/scan_shift.py`` on trial 5's final netlist with the tree stage's
chain file: ``PASS: 17 chains shift through 16282 flops``, the 40 spare
flops included.

Still open after run 033
------------------------

* Power. Trial 3 read 198.26 mW against the 189.96 mW target. The SRAMs
  and registers hold 177 mW of it.
* Hold buffers of the narrow revision. The best trial (6) has 4,656 against
  4,000. The largest groups are ``u_ldret.north`` (771 in trial 4), where
  the input budget leaves the north stage 29 to 37 ps of setup at SS, and
  ``u_miss.in_data`` (510).
* Not run on any trial: sign-off's ``clocks``, ``equiv``, ``structure``,
  ``constrained``, ``drc`` and ``lvs``, and the frozen check against 1.0.
  A partial run with ``frozen`` was stopped by the kernel when memory ran
  out beside two other sign-off runs.
