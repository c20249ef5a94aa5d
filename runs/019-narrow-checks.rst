Checks of the narrow revision
=============================

The narrow revision of run 017 (commit cfb8cd9) places the base revision's
netlist in a die 15.12 um shorter (380.16 x 174.96 um, starting
utilization 48.31%). Its flow closes with 0 router violations, +35.5 ps of
setup at SS and +6.4 ps of hold at FF on the flow's extracted timing, and
the pin comparison with the base revision finds no moved pin::

   compare_pins: 0 moved pins on the fixed edges (595 north, 186 west, 514 east), south order and x kept (401 pins)

A whole sign-off run of the narrow revision did not fit beside the base
revision's run (runs/018), which needs twelve cores and up to 30 GB for
over an hour and a half. A run of the layout checks was started at two
cores instead, while the base run went on::

   signoff run signoff/kloof_tl1.toml -D rev=narrow -j 2 --only placement,grid,structure,lvs,electrical,equiv,macros,parasitics,slack,corners,routing,power,ir,crossings,gatesim --out build/signoff/kloof_tl1-narrow-part

Results at landing:

::

   PASS  structure    7 of 7 items passed, 139 s
   PASS  grid         7 of 7 items passed, 357 s
   PASS  equiv        6 of 6 items passed, 378 s
   PASS  lvs          7 of 7 items passed, 1003 s
   PASS  crossings    9 of 9 items passed, 1284 s
   PASS  placement    4 of 4 items passed, 2687 s
   PASS  electrical   13 of 13 items passed, 3660 s
   PASS  parasitics   3 of 3 items passed, 3670 s
   PASS  slack        42 of 42 items passed, 3674 s
   PASS  corners      11 of 11 items passed, 3675 s
   PASS  power        4 of 4 items passed, 3762 s
   PASS  macros       15 of 15 items passed, 4283 s
   PASS  routing      6 of 6 items passed, 4640 s
   PASS  ir           2 of 2 items passed, 4854 s

The drop is 2.42% on VDD and 2.89% on VSS, as in the base revision, since
the FIFO column that sets it lies far from the moved edge. Gate-level
simulation had not finished when the run was stopped for landing.

Every other check of the narrow revision stands in ``signoff/pending`` as
not judged. The revision is not signed off.
