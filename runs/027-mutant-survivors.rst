Control survivors of the mutant check
=====================================

The mutant check of runs/025 and runs/026 drew the same mutants as
``014-mutants.rst`` and left the same survivors: four of the 30 drawn over
all modules and two of the 20 drawn in control logic. The four were
analysed in runs/014. This record analyses the two control survivors, which
runs/014 had left open.

Each was rebuilt by hand in a copy of the RTL outside the repository and
run through the twelve testbench runs in Verilator (``tb/run.sh`` with
``RTL_FILES`` pointing at the copy).

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Mutant
     - Hand-made copy
     - Testbench
   * - Queue write condition at ``kloof_tags.sv:273`` stuck at 1
     - every one of the four entries
     - 0 of 12 runs pass
   * -
     - the last entry (``queue[3]``) only
     - 12 of 12 runs pass
   * - ``&slot_done`` at ``kloof_tags.sv:401`` stuck at 0
     - ``place_active`` equal to ``t2_block``
     - 12 of 12 runs pass

Queue write of the last entry
-----------------------------

The check mutates the unrolled loop, and only the instance of the last
entry survives. That entry is live only while the queue holds four groups.
The queue's clock runs only on a push or a shift, and ``grp_ready`` is low
while four groups are queued, so with four groups queued the clock runs
only on a shift, which leaves three. Every write that the mutant adds
therefore lands in an entry that is not live, and no test can tell the
mutant from the design.

Placement after the last slot
-----------------------------

With ``place_active`` held high after every slot is placed, a group that
waits in T2 for the FIFO register (latency FIFO full) places its slots a
second time, two clocks per slot, until it commits. A slot that hit, or
that shares a busy entry, is placed exactly as before. A slot that
allocated keeps its way, because no group commits while it waits, so the
PLRU state is unchanged, the valid bits it reads were registered in T1, and
the tree walk in ``plru_victim`` still reaches the same way when another
slot's way is taken out of the free set (each branch that the walk first
took still holds that way), as does the choice of the lowest invalid way.
It does take a new miss entry, because the entry that it claimed the first
time is now excluded from the offer, so its request goes out under another
identifier.

The interface leaves the choice among free identifiers to the block
(Kloof-TL1 interface, section "L2 request port"), so the testbench does
not check it, and the mutant changes nothing else that the specification
fixes while the in-use bits stay as they were. Whether an epoch can be
released between the two placements was not examined. If one is, the
second placement chooses among more free ways, which the specification
also allows, because it does not fix the clock at which a slot reads the
in-use bits. This was reasoned through and not simulated.

Open weakness
-------------

The testbench checks no identifier choice, because none is specified. A
change that handed out identifiers in another order, or leaked claimed
entries for the length of one group, would pass the testbench as long as
no request is lost or repeated.

Follow-up in run 029
--------------------

A phase was added to the testbench run ``fifo_full`` for this weakness.
With every fill held, it puts 16 distinct identifiers on the L2 port while
groups with allocating slots wait in T2 behind a full latency FIFO, and
once the block is idle it requires all 16 identifiers again. A watch bound
to the tag unit (``tb/kloof_tl1_tb_t2_watch.sv``) requires that a group
keeps its ways and miss entries from the clock its last slot is placed
until it leaves T2. Sign-off's bench must keep to the ports, so only
``tb/run.sh`` compiles the watch, and CI runs ``fifo_full`` with it.

A hand-made copy of the ``place_active`` mutant fails ``fifo_full`` on the
watch::

   [2198] fifo_full: ERROR a slot was placed again, or its way or miss entry changed, after every slot of its group was placed

With the watch's two failure lines taken out of a copy of the testbench,
the mutant passes the identifier checks. Its extra claims live only in the
claim register, which is cleared when the next group loads into T2, and
the miss table allocates only the final entries, so no identifier leaks.
The sign-off mutant check runs sign-off's bench, which has no watch, so it
still counts this mutant as a survivor.

The epoch question is settled in the specification's "In-use epochs"
section. The older epoch can be released while a group waits in T2. The
last phase of ``fifo_full`` arranges it on the RTL, and the watch reports
one swap while a group waited for the FIFO register with every slot
placed. The group's ways and entries did not change.
