Mutant check
============

With the tag unit's two rewrites (``011-rtl-read-for-mutants.rst``) the
sign-off mutant check ran to the end for the first time, in under ten
minutes at six cores::

   signoff run signoff/kloof_tl1.toml --only mutants -j 6 --out build/signoff-mut3

It caught 23 of the 30 mutants drawn over all modules (76.7%, bar 85%)
and 15 of the 20 drawn in control logic. Four tests were added to the
testbench from the specification, inside existing runs, and the check
passes on the same draw (``build/signoff-mut11``, 458 s):

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
   * - All modules
     - 23 of 30 (76.7%)
     - 26 of 30 (86.7%)
   * - Control logic
     - 15 of 20 (75%)
     - 18 of 20 (90%)

New tests
---------

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Run and phase
     - What it checks
     - Mutants caught
   * - test=misses, tree PLRU victims in every set
     - All 64 sets are filled, and in each of 16 rounds every set is steered
       by hits to a planned victim and given one miss. The hits make no line
       request, and the planned victim's line makes exactly one when it is
       asked for again.
     - PLRU update stuck at 1 (all draw), three PLRU inversions (control
       draw)
   * - test=misses, two misses of one group
     - A quad of two lines misses in two sets with different planned
       victims. Every resident line hits afterwards, and each evicted line
       misses once.
     - PLRU state read for the wrong slot
   * - test=layouts, last conflict in one bank
     - 87 quads leave one pair of texels in one bank at different words as
       the only conflict, before the first bank read or after a later one.
       Both texels return the right data.
     - bank clash term without the word compare
   * - test=layouts, new patterns of first texels
     - 200 quads of 3 to 9 lines, each with a pattern of first texels that
       no quad before it had, with their data checked.
     - none of the survivors

The testbench's runs take 3.6 s together in Verilator (1.6 s before) and
pass in both simulators. Coverage is 99.3% of lines and 99.7% of branches
(``build/signoff-tbcov``).

Survivors
---------

The four survivors of the all-modules draw change no outcome at the ports
that the specification fixes:

- ``kloof_addr.sv:356``, a term of the bank-read count stuck at 0. It
  matters only when texel 1 shares texel 0's line while texels 2 and 3 each
  open a new line. Texels 1 and 3 lie one column right of texels 0 and 2,
  so that case cannot arise in any layout, wrap included. A sample of
  300,000 footprints in the reference model found none.
- ``kloof_dstore_plan.sv:34``, texel 2 taken as served in the clash term.
  Horizontally adjacent texels are in one word or in different banks, so
  texel 1 is always served by the first bank read and the term's other
  input is always 0.
- ``kloof_lfifo.sv:63``, a FIFO clock gate's enable stuck at 1. The
  registers behind it are read only in the clock after a transfer, when
  gated and free-running registers hold the same value, so only power
  changes.
- ``kloof_tags.sv:295``, T1 taken as always full in its move condition. It
  differs only while the latency FIFO is full with T1 empty, and then the
  group in T0 moves one clock later. The specification sets no acceptance
  timing after a full-FIFO stall.

The control draw's two survivors (the queue write condition at
``kloof_tags.sv:273`` stuck at 1 and ``&slot_done`` at
``kloof_tags.sv:401`` stuck at 0) were not analysed here. They are
analysed in ``027-mutant-survivors.rst``.

The check now runs in CI with lock, design, bench and coverage.
