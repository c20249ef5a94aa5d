Tag, miss and fill protocol models
==================================

The replacement, miss and fill protocol of the tag unit, the miss unit and
the latency FIFO is model-checked in Murphi before that RTL is written. Two
models in ``model/murphi`` cover it at the smallest sizes at which requests
collide. ``messages.m`` takes each message as one atomic step and adds the
fill port, its credits, invalidate and a core reset together with the L2
side. ``pipeline.m`` runs the tag stages clock by clock, with the tag rows
each group read, the replay after a row write, and the waits in T2 and D0.
Both follow the specification ("Tags and replacement" to "Invalidate" and
"Resets of one domain"), with the stalls and bypasses it states and no
others.

Running the models
------------------

Install the checker with ``apt-get install rumur``, then run from the
repository root::

    model/murphi/run.sh            # every model must pass
    model/murphi/run.sh seeded     # every seeded fault must be caught

The script generates the C verifier with rumur, compiles it with
``cc -O2 -mcx16 -lpthread``, runs it under a time limit and exits non-zero
on any violation, rumur or compiler failure, or time-out. In seeded mode it
exits non-zero if a fault is not reported. Verifiers, models with changed
constants and logs go to ``build/murphi``.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``MURPHI_THREADS``
     - 2
     - verifier threads
   * - ``MURPHI_TIME_LIMIT``
     - 300
     - seconds allowed for each verifier run
   * - ``MURPHI_OUT``
     - ``build/murphi``
     - output folder

Messages model
--------------

A quad reaches the tag unit as a list of one or two lines, one lookup group
per line (LOOKUPS = 1). Each group leaves T2 in one step, hits or
allocates, marks its ways in the current epoch, takes a miss entry and
queues its L2 request. When a later group finds no free way, the part
gathered so far is written to the FIFO. The FIFO head is read when its wait
mask is idle, which checks the data and releases the entry's epoch. The
epochs swap when the older count is zero.

The L2 side takes requests in order, answers each with two beats in either
order and any interleaving, and sends a beat only with a credit. Each beat
is written on arrival and its credit pulse travels back to the L2 as a
separate step. Invalidate can be issued at any time. The reset pin can fall
once in a run. The block and the L2 side then enter reset in either order,
and leave it in either order after the pin rises, while the other side
keeps running.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - sets x ways
     - 2 x 1
   * - lines
     - two linear lines in set 0, and the first one's address in the
       Morton layout in set 1
   * - quads
     - 1 or 2 lines of one layout, one group per line
   * - miss entries
     - 2
   * - latency FIFO
     - 2 entries
   * - fill slots and L2 credits
     - 4
   * - core resets
     - 0 or 1 per run

The set hash never puts one address in one set twice in two layouts, so the
aliased line lies in another set. One way per set is enough for lines to
collide, and the pipeline model covers the choice between ways.

Pipeline model
--------------

Every rule firing of ``clock`` is one rising edge of ``clk_core``. A3
presents one group per clock, T0 reads the tag row, T1 compares it with the
valid flops, and T2 decides from the row that the group read. A group that
allocates writes each changed row from its own copy with the new ways put
in. The groups in T1 and T0 then look up again. The T1 group re-enters T0
on the next clock and the T0 group the clock after. T2 waits when no way is
free, when the miss table is full, or when a last group finds the FIFO full.
T0 and T1 hold while T2 waits. D0 reads the head entry once its wait mask is
idle. The L2 returns a requested line in any later clock, and the victim
among free valid ways is any one of them, which covers every PLRU state.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - sets x ways
     - 1 x 2
   * - lines
     - 3 linear lines, all in one set
   * - quads
     - 1 or 2 lines, one group per line
   * - miss entries
     - 2 (``pipeline``), 1 (``pipeline_one_entry``)
   * - latency FIFO
     - 1 entry

With two miss entries and two ways every busy entry holds a way, so a
group always runs out of ways before it runs out of entries. The run with
one entry is the size at which a group waits for a full table.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Checked as
   * - data
     - At the D0 read every way an entry names is valid, holds the line and
       layout that the texels asked for, and has been filled since it was
       allocated (assertion). A busy miss entry's way keeps its line
       (invariant).
   * - order
     - Entries are read in quad order and the parts of a quad one after
       another, with no texel twice and none missing (assertions on a quad
       parity and the texel mask).
   * - single request
     - A busy entry is requested exactly once, the L2 never receives a
       request for an identifier it still serves, and no line has two busy
       entries or two valid ways.
   * - credits
     - L2 credits and credit pulses in flight add up to four while both
       sides run. A credit above four, a beat without a free
       slot, and a beat for an idle entry (``FILL_ERROR``) are errors.
   * - epochs
     - Each count equals the FIFO entries and the gathered quad that are
       counted in it.
   * - deadlock
     - Rumur's deadlock check (no rule leads to another state), and the
       liveness property that from every state the block can drain to
       empty.

The epochs are kept by age, so a swap moves the current epoch into the
older place. A swap when both counts are zero and no bit is set only
renames the epochs, so the models leave it out.

Results
-------

The figures below are from ``model/murphi/run.sh`` with two threads. Each
time is the verifier's wall time, including the liveness proof, and the
whole check took about six minutes with compilation. No run found a
violation, so the models show no flaw in the specified protocol at these
sizes.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - ``messages``
     - 1,227,762
     - 5,302,444
     - 57 s
     - pass
   * - ``pipeline``
     - 2,163,496
     - 8,270,510
     - 190 s
     - pass
   * - ``pipeline_one_entry``
     - 1,256,776
     - 4,251,710
     - 92 s
     - pass

To see that the checks are not vacuous, each of these paths was once given
an ``error`` statement in a scratch copy and was reported: a part write in
both models, a hit on a line in flight and an L2 waiting for credits in the
messages model, and a full miss table in ``pipeline_one_entry``. The same
test on the shared-entry path found nothing in ``messages`` and
``pipeline``, so no miss ever finds a busy entry of its line. The way of a
busy entry stays marked until the entry has been read, which needs the
fill, so every later lookup of that line hits.

Seeded faults
-------------

Each fault is a constant at the top of its model, false in the committed
files. ``run.sh seeded`` sets one at a time, and every one is reported.

.. list-table::
   :header-rows: 1

   * - Constant
     - Fault
     - ``messages``
     - ``pipeline``
   * - ``COUNT_AT_T1``
     - quad counted in an epoch at T1, not when its first group leaves T2
       (finding R1 of the design review)
     - deadlock
     - deadlock
   * - ``MARK_HITS_ONLY``
     - allocated ways not marked in use (R2)
     - busy entry loses its way
     - busy entry loses its way
   * - ``NO_PARTS``
     - no parts, a waiting later group keeps its quad's epoch open
     - deadlock
     - deadlock
   * - ``COUNT_AT_LAST``
     - entry counted in the epoch current when it is written to the FIFO
     - busy entry loses its way
     - busy entry loses its way
   * - ``NO_REPLAY``
     - T0 and T1 carry on after a row write
     -
     - busy entry loses its way
   * - ``L2_KEEPS_STATE``
     - L2 side not reset with the core (R7)
     - credits out of balance
     -
   * - ``CREDITS_AFTER_RESET``
     - block sends four credits after reset and the L2 starts from none
     - credits out of balance
     -

Testbench scenarios
-------------------

Each counterexample is given below as a test at the full size (8 ways,
LOOKUPS up to 4). Every test checks the returned texels against the
texture memory, that each miss is requested once, and that the block
drains and an ``INVALIDATE`` is acknowledged afterwards.

Epoch held by a waiting quad (``COUNT_AT_T1``)
  Queue quads that mark all 8 ways of set s, behind a miss whose fill the
  L2 model holds back. Then send a quad that misses a ninth line of set s.
  It must wait in T2 and complete once the fills arrive.

Quad that fills its own set (``NO_PARTS``)
  On an empty cache, send one quad whose 9 to 16 distinct lines all hash to
  set s, with fills slow. The later groups find no free way, so the quad
  must be returned as parts and complete.

Line released between two groups (``COUNT_AT_LAST``)
  With the other 7 ways of set s in use, send a two-group quad whose first
  group misses line X in set s, so that its second group is replayed and
  the epochs swap in between. Follow it at once with a quad that misses
  another line of set s. X must not be replaced before the first quad has
  read it.

Allocated way taken again (``MARK_HITS_ONLY``)
  Leave exactly one way of set s free. Send a quad whose first group misses
  line X and whose later group misses line Y, both in set s. The later
  group must wait and the first part must return X.

Stale row written back (``NO_REPLAY``)
  Send a two-group quad whose groups miss lines X and Y of one set in
  consecutive clocks. Both tags must be present after the second write,
  and X must be requested once.

Reset with a fill outstanding (``L2_KEEPS_STATE``)
  Reset the core while a line is requested and one beat has arrived, with
  the L2 model reset alongside. After release the L2 model must hold four
  credits, no old beat may arrive, and ``FILL_ERROR`` must stay clear. A
  second run without the L2 reset must see the stray beat dropped with its
  credit returned and ``FILL_ERROR`` set.

Release order (``CREDITS_AFTER_RESET``)
  Release the L2 model from reset a few clocks after the block. The block
  must pulse ``l2_fill_credit`` only when a beat leaves the fill buffer,
  and the L2 model must count four credits.

Decisions left open by the specification
----------------------------------------

The models take these rules where the specification is silent.

- A miss that finds a busy entry of its line and layout waits on that entry
  and reads the entry's set and way. It allocates no way of its own. The
  models never reach this case.
- A part is written only when a later group waits for a free way. A group
  that waits for a miss entry keeps its quad's entry counted, which is safe
  because every fill arrives whatever the epochs hold.
- A group that completes an entry leaves T2 only when F0 can take the
  entry. Other groups leave without a FIFO place.
- On the clock of a swap, marks and counts made by a group leaving T2 go to
  the epoch that becomes the older one. The swap is decided from the count
  before that clock.
- After a row write the T1 group looks up again one clock before the T0
  group, so groups keep their order, and T0 and T1 hold while T2 waits.
- A hit finds the busy entry of its line by matching line and layout in the
  miss table.
- An ``INVALIDATE`` that is pending when the core is reset completes after
  the release.
- The integration must hold ``rst_core_n`` low until both the block and the
  L2 side are in reset and the credit pulses in flight have arrived, and
  the L2 side must hold ``l2_req_ready`` low while it is in reset. Either
  side may then leave reset first.

What the models leave out
-------------------------

- Lookup groups of more than one line (LOOKUPS = 2 or more) and the rule
  that a way hit or allocated by another lookup of the group is not free.
- A second set, the aliased line and a FIFO of more than one entry in the
  pipeline model. The messages model keeps two sets, the aliased line and
  two FIFO entries.
- The order of the two beats of a line in the pipeline model, which
  writes a line in one clock. The messages model has both beats.
- PLRU state, which is replaced by a free choice among free ways.
- Bank conflicts, the east buffer and ``tex_rsp_ready``, the address unit,
  a reset of the register domain alone, and the counters.

The larger sizes below were tried first and stopped before they finished.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - Stopped after
     - States expanded
     - States queued
   * - pipeline
     - LOOKUPS = 2, 2 sets, 4 lines, FIFO of 2, two beats
     - 600 s
     - 14.6 million
     - 7.8 million
   * - pipeline
     - LOOKUPS = 1, 2 sets, 4 lines, FIFO of 2, two beats
     - 600 s
     - 22.1 million
     - 8.4 million
   * - pipeline
     - LOOKUPS = 1, 1 set, 3 lines, FIFO of 2, one clock per line
     - 400 s
     - 10.1 million
     - 2.0 million
   * - messages
     - 2 sets x 2 ways, 4 lines, 2 miss entries
     - 600 s
     - 28.4 million
     - 4.7 million
