First synthesis
===============

The full RTL was synthesized at the slow corner with the settings of the
tools layer (``make synth``), once at the default of four lookups a cycle
and twice with the top parameter ``LOOKUPS`` overridden to 3 and 2 in a
development folder. All three runs read the same RTL content (the stage
stamps of the three folders agree), taken from the work tree on top of commit
12b2590 while the tag and miss units were still uncommitted. The SHA-256
prefixes of those files were:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 prefix
   * - ``rtl/kloof_tags.sv``
     - 32bdbfe6a673
   * - ``rtl/kloof_tags_epoch.sv``
     - 11d235074df9
   * - ``rtl/kloof_plru.sv``
     - a82c7c24288c
   * - ``rtl/kloof_miss.sv``
     - 481b33b93a7c
   * - ``rtl/kloof_miss_req.sv``
     - fde0401e4917
   * - ``rtl/kloof_miss_fill.sv``
     - 804d1a485efc
   * - ``rtl/kloof_lfifo.sv``
     - 2559e0f68359

Counts
------

Cells include the 24, 23 or 22 macros. Logic cells are the standard cells
without buffers and tie cells. Flops count every register, including those
of the synchronizers. Area is the Liberty area of cells and macros in um2.
The counts come from ``scripts/unit_counts.py``, which sorts the flat
netlist's instances by the first level of their names; ``top`` holds the
cells that synthesis built across unit boundaries.

.. list-table::
   :header-rows: 1

   * - Figure
     - LOOKUPS=4
     - LOOKUPS=3
     - LOOKUPS=2
   * - Cells
     - 89,096
     - 81,546
     - 77,833
   * - Logic cells
     - 88,812
     - 81,353
     - 77,494
   * - Flops
     - 16,144
     - 15,549
     - 14,953
   * - Macros
     - 24
     - 23
     - 22
   * - Area (um2)
     - 30,660.0
     - 28,269.3
     - 26,149.9
   * - Standard-cell area (um2)
     - 12,665.5
     - 11,792.3
     - 11,190.3
   * - SLVT share of standard cells
     - 7.0%
     - 7.2%
     - 7.0%

Cells by unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - LOOKUPS=4
     - LOOKUPS=3
     - LOOKUPS=2
   * - ``u_addr``
     - 20,883
     - 20,652
     - 20,398
   * - ``u_tags``
     - 30,798
     - 24,608
     - 20,599
   * - ``u_miss``
     - 8,108
     - 7,399
     - 7,186
   * - ``u_lfifo``
     - 1,149
     - 1,289
     - 1,302
   * - ``u_dstore``
     - 6,296
     - 6,240
     - 6,131
   * - ``u_xbar``
     - 17,853
     - 17,597
     - 18,594
   * - ``u_regs``
     - 159
     - 156
     - 156
   * - ``u_regs_core``
     - 534
     - 532
     - 527
   * - ``u_ldret``
     - 864
     - 864
     - 864
   * - ``u_reset``
     - 17
     - 17
     - 17
   * - ``top``
     - 2,435
     - 2,192
     - 2,059

Flops by unit at LOOKUPS=4: ``u_tags`` 5,252, ``u_xbar`` 3,633,
``u_miss`` 2,748, ``u_addr`` 2,621, ``u_dstore`` 604, ``u_ldret`` 576,
``u_lfifo`` 520, ``u_regs_core`` 124, ``u_regs`` 58, ``u_reset`` 8. The tag
unit is the only one that scales strongly with the lookup count, because it
holds one tag copy and its compare logic per lookup.

While the tag and miss units were being edited, the LOOKUPS=4 count moved
from 86,400 cells (first run) through 86,874 and 89,051 to the 89,096 above.

Timing estimate
---------------

Synthesis gives two figures. The first times ideal clocks with wires by
fan-out, before any repair:

.. list-table::
   :header-rows: 1

   * - Figure
     - LOOKUPS=4
     - LOOKUPS=3
     - LOOKUPS=2
   * - Worst slack (ps)
     - -287.5
     - -289.2
     - -121.4
   * - Total negative slack (ps)
     - -56,619
     - -56,451
     - -23,366
   * - Worst path
     - ``u_addr`` a1_row_wrap to a2_line
     - ``u_tags`` retire_way to u_epoch in_use
     - ``u_addr`` q0 to a1_product_high

The second is the layout estimate, which for all three reads::

   [FLOW-040] ... the clock of 943 ps is missed by 46 ps, by an estimate of the layout
   [FLOW-046] the latest path runs from rst_core_n to u_reset/core_stage$_DFF_P_/D

That path is the reset pin into the scan-mode bypass, which the placement
times at +249 ps under its one-cycle bound (run 005), so the placed timing in
``002-first-placement.rst`` is the figure to judge by. The worst slack before
repair varies by more than 150 ps between runs of similar netlists, so it
does not rank the three lookup counts.

Choice of LOOKUPS
-----------------

LOOKUPS stays at 4. None of the three counts comes near the planned 50,000
cells: LOOKUPS=2, the nearest, is still 56% above it, and lowering the
count from 4 to 2 saves 11,263 cells (13%). The requirements accept any
value from 2 to 4 and give 50,000 as an estimate, while their throughput
target (one quad per clock for conflict-free hits whose footprint spans up
to four lines) and the limit ``bench_hit_quads_per_kcycle`` of at least
1,000 both need four lookups a clock; at 2, a three- or four-line quad
takes two clocks. The requirements also count 24 SRAM macros, which
LOOKUPS=2 would cut to 22. So the count is recorded against the estimate
rather than met by cutting throughput.

Where the cells go (LOOKUPS=4): the tag unit (30,798) holds 5,252 flops
for the kept tag rows, the group queue, 1,024 in-use bits and the PLRU and
valid state, with their 64-way decode; the address unit (20,883) is mostly
its 32 line adders, 120 line comparators and slot multiplexers; the
crossbar (17,853) has 3,633 flops and its 1,024-to-512 selection; the miss
unit (8,108) holds the four-beat fill buffer. The workload run of the
testbench measures ``hit_quads_per_kcycle`` 1000 at LOOKUPS=4.

Not checked
-----------

The LOOKUPS=3 and LOOKUPS=2 netlists were not placed, and the testbench was
not run on them.
