Cells added by layout
=====================

The base revision's layout of run 020 (commit 3d7cef4, the same final DEF
that run 025 rebuilt byte for byte) holds 114,094 standard cells in
16,142.2 um2, against the 87,812 cells and 12,587.9 um2 of the synthesized
netlist (+28.2%), with taps, end caps and fill left out of both figures.
Run 028 sorts that difference by the step that made each cell. Nothing in
the flow was changed or run again.

Method
------

The stage files were read as written by run 020's flow:
``build/base/synth/kloof_tl1.v``, and ``kloof_tl1.def`` of the ``place``,
``cts`` and ``final`` stages. The routed DEF is the final DEF (both logs
give SHA-256 ``388e6cfd...5d7a52``), so the final column stands for the
routed layout as well. The ODB files were not opened. Area is the LEF
``SIZE`` of each master. The logs ``place.log``, ``cts.log``,
``route.log`` and ``final.log`` confirmed which step made which cells.

Each cell is sorted by its name, as the flow's steps give them: ``input*``
and ``output*`` for port buffers, ``load_slew*`` for the repair after port
buffering, ``rebuffer*`` and ``remap*`` for setup repair, ``clkbuf_*``
for the tree builder, ``clkmacro_*`` and ``clkfeed_*`` for the SRAM clock
step, and ``hold*`` for hold repair. The 286 new tie cells, named after
their loads, match the count of the tie repair line in ``place.log``.

Note that timing-driven global placement runs the slew, load and fanout
repair for real and keeps its buffers, which are also named ``rebuffer*``.
Its timing-driven iterations are marked as not virtual, and it reports::

   [INFO GPL-0107] Timing-driven: repair_design delta area: 748.887 um^2 (+5.46%)

The repair numbers its cells in the order it makes them, so a
``rebuffer`` numbered below the first port buffer (``input15101``) comes
from placement, and those numbered 17068 to 20843 come from setup repair.
From the tree stage on, the numbering starts again and reuses names that
repair has freed. A name carried over from the stage before therefore
counts as the same cell only if the cell lies within 20 um of its old
place or keeps its driver or one of its loads. At the tree stage, 306
names failed both tests and were counted as new setup buffers. Another 589
placement repair buffers passed only one test, which is the uncertainty of
that split.

A hold buffer's class is found by following its chain forward through
hold buffers to the pins it ends on: the ``SI`` pin of an ``SDFH*`` or
``SDFL*`` flop (scan input), a pin of an SRAM macro, an output port, or any
other input (data). A buffer whose chain reaches both scan and data pins
is counted as mixed. The flow's own sort in ``final.log`` (``sram 52 scan
6157 data 6050 other 9``) puts each of the 258 mixed buffers into the scan
or the data class, and otherwise agrees with the table below.

Results
-------

.. list-table:: Standard cells and area (um2) after each stage
   :header-rows: 1

   * - Class
     - Place
     - um2
     - Tree
     - um2
     - Final
     - um2
   * - Synthesized cells still present
     - 86,028
     - 13,654.8
     - 83,952
     - 13,448.5
     - 83,952
     - 13,483.7
   * - Port buffers
     - 1,601
     - 117.3
     - 1,601
     - 117.2
     - 1,601
     - 117.6
   * - Slew, load and fanout repair, in timing-driven placement
     - 9,866
     - 741.8
     - 8,592
     - 655.5
     - 8,592
     - 712.9
   * - Slew, load and fanout repair, after port buffering
     - 74
     - 7.7
     - 45
     - 4.6
     - 45
     - 4.6
   * - Tie cells split per load
     - 286
     - 12.5
     - 286
     - 12.5
     - 286
     - 12.5
   * - Setup repair, buffers
     - 1,090
     - 83.0
     - 2,034
     - 151.2
     - 2,034
     - 162.0
   * - Setup repair, rebuilt logic
     - 1,176
     - 119.5
     - 4,485
     - 459.5
     - 4,485
     - 464.3
   * - Clock tree and SRAM clock buffers
     -
     -
     - 831
     - 159.1
     - 831
     - 159.1
   * - Hold buffers, scan input
     -
     -
     - 5,062
     - 411.6
     - 6,001
     - 500.3
   * - Hold buffers, SRAM pin
     -
     -
     - 51
     - 3.8
     - 52
     - 3.8
   * - Hold buffers, data input
     -
     -
     - 3,965
     - 316.5
     - 5,948
     - 499.8
   * - Hold buffers, output port
     -
     -
     - 9
     - 0.7
     - 9
     - 0.7
   * - Hold buffers, scan and data input
     -
     -
     - 168
     - 13.7
     - 258
     - 21.0
   * - **Standard cells**
     - **100,121**
     - **14,736.5**
     - **111,081**
     - **15,754.3**
     - **114,094**
     - **16,142.2**
   * - Taps and end caps (physical only)
     - 9,844
     - 287.1
     - 9,844
     - 287.1
     - 9,844
     - 287.1
   * - Fill and decap (physical only)
     -
     -
     -
     -
     - 199,842
     - 33,617.0

The standard-cell totals equal the placer's movable area after each stage
(``Movable instances area`` 14,736.55, 15,754.27 and 16,142.25 um2). The
tree stage holds 9,255 hold buffers, the 9,194 of its hold repair and 61
that its setup repair inserted. Global routing added 3,013 more (338 in
the setup repair's rounds and 2,675 in hold repair), and the repair on
extracted routes added none.

.. list-table:: Change from synthesis to the final layout
   :header-rows: 1

   * - Class
     - Cells
     - um2
     - Share of +3,554.3 um2
   * - Synthesized cells removed by repair
     - -3,860
     - -375.3
     - -10.6%
   * - Sizing of the 83,952 synthesized cells kept (12,212.6 to 13,483.7 um2)
     -
     - +1,271.1
     - 35.8%
   * - Port buffers
     - +1,601
     - +117.6
     - 3.3%
   * - Slew, load and fanout repair, with tie cells
     - +8,923
     - +730.0
     - 20.5%
   * - Setup repair, buffers and rebuilt logic
     - +6,519
     - +626.3
     - 17.6%
   * - Clock tree and SRAM clock buffers
     - +831
     - +159.1
     - 4.5%
   * - Hold buffers
     - +12,268
     - +1,025.6
     - 28.9%
   * - **Total**
     - **+26,282**
     - **+3,554.3**
     - **100%**

Hold buffers and the sizing of the synthesized cells make up nearly two
thirds of the added area. Hold buffers on scan inputs and on data inputs
cost about the same (500 um2 each), and SRAM pins need only 52. The sizing
figure is the net effect of the resizing done by every repair step
(``place.log``, for example, gives ``Resized 40333 instances: 7389 up, 0
up match, 5543 down, 27401 VT`` for setup repair).

Largest nets and paths
----------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Class
     - Largest nets or paths (final layout)
   * - Port buffers
     - ``tex_rsp_data`` 503, ``ldret_out`` 288, ``l2_fill_data`` 254,
       ``ldret_in`` 238, ``l2_req_line`` 36, ``reg_rdata`` 32
   * - Slew, load and fanout repair
     - 8,637 buffers on 3,677 nets. The ``scan_en`` tree holds 822
       (88.3 um2). The next nets hold 45 or fewer: ``_3077_`` 45 (core
       reset, from ``u_reset.core_rst``), ``u_miss._02621_`` 43,
       ``u_miss.u_fill._0535_`` 41, ``_3089_`` (``u_addr.busy``) 40. Most are
       ``INVx1`` (2,068), ``BUFx3`` (1,477) and ``INVx2`` (1,171). 6,833 end
       on data inputs only, 1,112 on both data and scan inputs, 403 on SRAM
       pins.
   * - Setup repair
     - 2,034 buffers on 1,215 nets, of which 219 (24.9 um2) sit on
       ``scan_en`` and no other net holds more than 21. The rebuilt logic
       feeds ``u_addr`` (3,348 of 4,485 cells), ``u_tags`` (616), ``u_xbar``
       (304) and ``u_miss`` (162). The worst endpoints that the repair
       reports are ``u_addr.grp_set[15]`` (-73.9 ps before the placement's
       repair), ``u_xbar.u_obuf.u_east_icg.u_icg/ENA`` (-44.8 ps before the
       tree stage's) and ``u_addr.a1_product_low[*]``.
   * - Clock tree
     - 767 buffers on ``clk_core`` and its gated nets, 8 on ``clk_reg``
       (149.7 um2), and the 28 SRAM clock buffers (``BUFx4``) with their 28
       feed buffers (``BUFx12``), 9.4 um2.
   * - Hold buffers
     - Chains start at a register output for 6,630 buffers, at an input port
       for 2,875 and at logic for 2,763. The longest chains, ten buffers,
       run from the ``ldret_in`` port buffers to ``u_ldret.north[262]``,
       ``[263]``, ``[264]`` and ``[268]``. Eight buffers lead to
       ``u_miss.in_data[133]`` and others from ``l2_fill_data``. Of 6,393
       endpoint pins, 2,967 have one buffer, 1,780 two, 810 three and 448
       five or more.
   * - Hold buffers by register group
     - ``u_miss.in_data[*]/D`` 1,519 buffers on 256 pins,
       ``u_tags.queue[*]/SI`` 1,202 on 437, ``u_ldret.north[*]/D`` 834 on
       258, ``u_lfifo.f0_entry[*]/D`` 731 on 242, ``u_addr.skid[*]/D`` 628
       on 163, ``u_xbar.u_obuf.slot[*]/SI`` 402 on 399
   * - Taps and fill
     - 2,980 taps and 6,864 row end caps, placed at the floorplan and
       unchanged after it, and 199,842 fill and decap cells placed after
       routing

Commands
--------

::

   sha256sum build/base/final/kloof_tl1.def build/base/cts/kloof_tl1.def
   grep -n 'GPL\|RSZ\|buffer' build/base/place/place.log
   python3 scripts/layout_cells.py --build build/base

The script reads the kit's LEF files from the platform under
``$FLOW_HOME`` (``--platform`` names another), takes about 30 s and ends
with ``layout_cells: done``. Its first lines::

   layout_cells: synthesis: 87812 cells, 12587.9 um2
   layout_cells: place: port buffers numbered from 15101
   layout_cells: place: 100121 standard cells, 1784 synthesized cells removed
   layout_cells: 306 buffer names of the stage before name new cells; 589 placement repair buffers kept by place or by connections alone
   layout_cells: cts: 111081 standard cells, 3860 synthesized cells removed
   layout_cells: final: 114094 standard cells, 3860 synthesized cells removed

The script was seen to fail, with exit status 1, on a build folder that
held only the synthesized netlist, on a copy of the placed DEF with an
extra component ``spare1`` of master ``BUFx2_ASAP7_75t_R``, and on a copy
with a stray line in its nets::

   layout_cells: FAIL: no DEF .../place/kloof_tl1.def
   layout_cells: FAIL: component spare1 (BUFx2_ASAP7_75t_R) fits no class
   layout_cells: FAIL: .../place/kloof_tl1.def:300240: unparsed net line: garbage line

Unchecked
---------

- Cells are sorted by name and by the order of their numbers, not by a
  record that the tools keep. No database was written between the steps
  of the placement stage, so the place column holds four steps at once.
- The split between the placement's repair buffers and setup buffers from
  the tree stage on is uncertain by up to 589 cells.
- The sizing of synthesized cells is one figure, and which step resized
  which cell was not separated.
- A hold chain is followed through hold buffers only. A chain that runs
  into another added buffer counts as ending on a data input.
- No timing was read, so the paths are named by their structure and by the
  worst endpoints that the repair logs print.
- The narrow revision was not read.
