Kloof-TL1 interface
===================

Kloof-TL1 takes one quad of texture requests per clock on its west edge and
returns the 16 texels of each quad on its east edge, in the order the quads
were accepted. Lines that it does not hold are requested from the L2 on the
north edge and come back as two fill beats each. The load-return bus crosses
the block from north to south, and a slow register port on the south edge
controls it. Every port is registered at its pin, so no output depends on
an input of the same cycle.

This document gives what you see at the pins and in the registers, which
is what a testbench checks. How texel coordinates become line addresses,
offsets, sets and banks is given in the specification, section "Texture
addressing", and the reference model ``model/kloof_model.py`` computes it
for any request (see the end of this document).

Conventions
-----------

Edges are rising edges of the clock named. A handshake transfers on an edge
where valid and ready are both high. The sender raises valid when it has a
payload and keeps valid high and the payload unchanged until the transfer.
Ready may rise and fall at any time. The block follows this rule on every
port it drives, and expects it on every port it receives, with one
exception: a reset of the domain lowers the block's valid signals without a
transfer.

"Accepted on edge n" means that the transfer happened on edge n.
"Edge n+k" counts k further edges of ``clk_core``.

Texture request port
--------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``tex_req_valid``
     - in
     - 1
     - a quad is offered
   * - ``tex_req_ready``
     - out
     - 1
     - the block can take a quad on the next edge
   * - ``tex_req_u``
     - in
     - 60
     - u of the top-left texel of pixel p in bits 15p+14:15p
   * - ``tex_req_v``
     - in
     - 60
     - v of the top-left texel of pixel p in bits 15p+14:15p
   * - ``tex_req_desc``
     - in
     - 64
     - texture descriptor: base in bits 35:0, pitch in 49:36, layout in
       51:50, bits 63:52 ignored

Every transfer is one quad, and every quad gets exactly one response. The
block has no error response, so any values of u, v and the descriptor are
legal. Layout code 3 is treated as code 0 in every respect, so a quad with
code 3 hits lines that a linear quad fetched and the reverse.

``tex_req_ready`` is low while any of these holds:

- the core is in reset, or has just left it (see "Resets")
- ``CTRL.ENABLE`` is 0 as seen by the core
- an ``INVALIDATE`` command is in progress
- the block has no room, because the latency FIFO or a stage ahead of it is
  full

A quad that is already accepted always completes, whatever happens to
``ENABLE`` afterwards.

Texel return port
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``tex_rsp_valid``
     - out
     - 1
     - a response is presented
   * - ``tex_rsp_ready``
     - in
     - 1
     - the filter takes it on the next edge
   * - ``tex_rsp_data``
     - out
     - 512
     - texel 4p+k in bits 32(4p+k)+31:32(4p+k)

Texel 4p+k is corner k of pixel p: corner 0 at (u, v), 1 at (u+1, v), 2 at
(u, v+1) and 3 at (u+1, v+1), with u+1 and v+1 taken modulo 2^15. Its value
is the 32-bit word at that texel's line and offset in memory, as the L2
returned it. Responses leave in exactly the order in which the quads were
accepted, whatever mix of hits, misses and layouts they contain.

``tex_rsp_data`` is meaningful only while ``tex_rsp_valid`` is high. You may
hold ``tex_rsp_ready`` low for any time. The block then keeps the response
on the port, fills its buffers and finally lowers ``tex_req_ready``. No
quad is lost or reordered by back-pressure.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

A quad accepted on edge n raises ``tex_rsp_valid`` on edge n+13 when every
line hits with no fill outstanding, it spans at most LOOKUPS lines, it is
conflict-free, and nothing ahead of it stalls. The response can then transfer on edge n+14. Count the
hit latency as 13 clocks in that case. The limit is 16 clocks for a hit
without contention.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Condition
     - Effect on the response
   * - each lookup group after the first (lines beyond LOOKUPS)
     - one more clock, for this quad and every quad behind it;
       ``tex_req_ready`` falls only once the stages ahead of the lookup are
       full
   * - a lookup group with a miss
     - the quads behind it are looked up 2 x LOOKUPS + 5 clocks later (13
       at LOOKUPS 4, 9 at 2)
   * - each read pass after the first (bank conflict)
     - one more clock
   * - a fill beat written to a bank that the read needs
     - one more clock
   * - a line that misses, or hits while its fill is still on its way
     - waits until both beats of that line have arrived
   * - no free way in a set, or a full miss table
     - waits, and so do the quads behind it
   * - ``tex_rsp_ready`` low, or an older quad still waiting
     - waits its turn

With ``tex_rsp_ready`` held high, conflict-free quads that hit and span at
most LOOKUPS lines are accepted and returned at one quad per clock. The
lines of a quad are counted once each, in the order of their first texel,
and are looked up LOOKUPS at a time (LOOKUPS is 4 unless the block was
built with 2 or 3). The specification, section "Bank mapping", lists the
footprints that are conflict-free.

The block accepts at least 64 quads beyond a quad that waits for a fill,
provided none of them has to wait for a free way or a free miss entry.

L2 request port
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``l2_req_valid``
     - out
     - 1
     - a line request is presented
   * - ``l2_req_ready``
     - in
     - 1
     - the L2 takes it on the next edge
   * - ``l2_req_line``
     - out
     - 36
     - line address (64 B lines)
   * - ``l2_req_id``
     - out
     - 4
     - miss identifier, 0 to 15

The block sends one request for each lookup that misses and finds no miss
already outstanding for the same line and layout. At most 16 requests are
outstanding, one per identifier. An identifier stays outstanding from its
request until both of its fill beats have arrived, and is never sent again
before that. For dropping beats, an identifier counts from the allocation
of its miss, which can come before its request while ``l2_req_ready`` is
low. Which free identifier the block picks is up to the block. Requests leave
in the order their misses were found, at most one per clock.

The layout is not sent, because the L2 returns memory by address. When one
line is used in two layouts, you can therefore see the same line address
requested twice, under two identifiers, both outstanding at once. The L2
must answer both.

You may hold ``l2_req_ready`` low for any time. Requests then queue inside
the block, lookups go on until the miss table is full, and hits that need
no outstanding fill still return.

Fill port and credits
---------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``l2_fill_valid``
     - in
     - 1
     - a beat is sent on this edge
   * - ``l2_fill_id``
     - in
     - 4
     - identifier of the request it answers
   * - ``l2_fill_beat``
     - in
     - 1
     - beat number b
   * - ``l2_fill_data``
     - in
     - 256
     - texels 8b to 8b+7 of the line, texel 8b+j in bits 32j+31:32j
   * - ``l2_fill_credit``
     - out
     - 1
     - one-clock pulse, one credit back to the L2

The fill port has no ready. The block holds four beats, and the L2 side
sends a beat only when it holds a credit, spending one per beat. The L2
side starts with four credits when it leaves reset, and the block sends no
credit at reset. The block pulses ``l2_fill_credit`` once for each beat
that leaves its buffer, whether the beat was written or dropped. A credit
returns within eight clocks of its beat. So when the fill port has been
quiet for eight clocks, the L2 side holds four credits again. The L2 side
must never hold more than four.

The two beats of a line can come in either order, and beats of different
lines can interleave in any way, at most one beat per clock. A beat is
written into the cache as it arrives. A quad that needs the line is
returned only after both beats are in.

A beat is dropped, returns its credit and sets ``STATUS.FILL_ERROR`` when
its identifier is not outstanding, or when it repeats a beat number already
received for that identifier. For dropping beats, an identifier counts from
the allocation of its miss, which can come before its request while
``l2_req_ready`` is low. ``FILL_ERROR`` is set on the clock of the dropped
beat's credit pulse, and a ``STATUS`` read raised after that pulse shows
it. Note that a duplicate beat that arrives after
its identifier has been sent again for another line cannot be told from a
real beat, and will corrupt that line. The L2 must send each beat exactly
once.

A beat sent without a credit is an error of the L2 side. The block's
behaviour is then undefined.

Load-return pass-through
------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``ldret_in``
     - in
     - 288
     - load-return bus, north edge
   * - ``ldret_out``
     - out
     - 288
     - ``ldret_in`` of two ``clk_core`` edges earlier

``ldret_out`` after edge n equals ``ldret_in`` as sampled on edge n-1, in
every cycle. The two stages have no reset and keep passing data during
either reset. After power-up the first two cycles of ``ldret_out`` are
unknown.

Register port
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``reg_req``
     - in
     - 1
     - access request
   * - ``reg_ack``
     - out
     - 1
     - access done
   * - ``reg_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - byte address of a 32-bit register
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - read data while ``reg_ack`` is high for a read, zero otherwise

The port runs on ``clk_reg`` and uses a four-phase handshake:

1. You raise ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``
   stable.
2. The block raises ``reg_ack``. For a read, ``reg_rdata`` holds the value
   while ``reg_ack`` is high.
3. You lower ``reg_req``. The other inputs are then free.
4. The block lowers ``reg_ack`` on the second ``clk_reg`` edge after
   ``reg_req`` falls. You can start the next access after that.

Accesses to ``CTRL``, ``ID`` and unmapped addresses never wait for the core and
are acknowledged within four ``clk_reg`` edges of ``reg_req`` rising. The
other registers are served by the core through a handshake across the
clocks. While the core is out of reset and ``clk_core`` runs, they are
acknowledged within twelve ``clk_reg`` edges, except ``INVALIDATE`` (below),
and an access after a register reset that dropped an ``INVALIDATE``, which
waits until that invalidate has finished.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 9 16 11 9 55

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ``CTRL``
     - read, write
     - 0x3
     - 0 ``ENABLE`` (accept quads), 1 ``COUNT`` (counters run)
   * - 0x04
     - ``COMMAND``
     - write
     -
     - 0 ``INVALIDATE``, 1 ``CLEAR_ERROR``, 2 ``CLEAR_COUNTERS``
   * - 0x08
     - ``STATUS``
     - read
     - 0x0
     - 0 ``FILL_ERROR`` (a beat was dropped), 1 ``BUSY`` (a quad, miss or
       fill beat in the block)
   * - 0x0C
     - ``HIT_COUNT``
     - read
     - 0
     - lookups that hit
   * - 0x10
     - ``MISS_COUNT``
     - read
     - 0
     - lookups that missed
   * - 0x14
     - ``ID``
     - read
     - 0x4B54_0102
     - 31:16 ``BLOCK`` (0x4B54), 15:8 ``MAJOR`` (1), 7:0 ``MINOR`` (2);
       added in release 1.1

Unused bits read as zero and ignore writes. Other addresses read as zero
and ignore writes, and so do writes to ``STATUS``, the counters and ``ID``. A read
of ``COMMAND`` returns zero and does nothing. A write to ``COMMAND`` carries
out every command whose bit is set, and a write of zero does nothing.
``CLEAR_ERROR`` and ``CLEAR_COUNTERS`` take effect when the write reaches
the core, before an ``INVALIDATE`` of the same write drains the block, so
lookups resolved during the drain are counted.

``CTRL`` lies in the ``clk_reg`` domain and takes its new value on the
``clk_reg`` edge that raises ``reg_ack``. The core sees its bits as levels
through two-flop synchronizers. From the fourth ``clk_core`` edge after
that ``clk_reg`` edge, ``tex_req_ready`` follows the new ``ENABLE``, so a
quad can still be accepted under the old value on the first three of those
edges. ``COUNT`` takes effect after the same delay.

``ID`` tells software which block and which release it is talking to.
``BLOCK`` is 0x4B54 for every Kloof-TL1, and ``MAJOR`` and ``MINOR`` give the
release. Both outlines of a release read the same value. Release 1.0 has no
``ID`` register and reads zero at 0x14, so a zero there means release 1.0.
``ID`` is a constant on the ``clk_reg`` side, so it can be read while
``rst_core_n`` is low or ``clk_core`` is stopped, and from the first access
after ``rst_reg_n`` is released.

Counters
~~~~~~~~

A lookup is one distinct line of a quad, so a quad that spans n lines adds
exactly n to ``HIT_COUNT`` plus ``MISS_COUNT``. A lookup is counted once,
when it is resolved, and is not counted again when the block repeats it
inside. A lookup hits when the cache holds its line in its layout, which
includes a line whose fill is still on its way. The counters run while
``COUNT`` is 1, wrap at 2^32, and are cleared by ``CLEAR_COUNTERS`` and by a
core reset. ``INVALIDATE`` leaves them alone.

A read returns the count at the moment the core answers. ``HIT_COUNT`` and
``MISS_COUNT`` are two reads and two moments. To compare them exactly, read
them while ``STATUS.BUSY`` is 0 and no quad is offered. Between invalidates,
as long as no set is asked for more than eight lines, the first lookup of a
line in a layout misses and every later one hits. The reference model gives
the counts for any sequence under that condition.

``STATUS.FILL_ERROR`` stays set until ``CLEAR_ERROR`` or a core reset.
``STATUS.BUSY`` is 1 from the acceptance of a quad until its response has
transferred and its misses are complete, and from the arrival of a fill
beat until its credit pulse.

Invalidate
~~~~~~~~~~

``INVALIDATE`` lowers ``tex_req_ready`` until the cache has been emptied,
which is shortly before the acknowledgement. Quads accepted before that
complete and return correct data, and may hit on the old contents. The
block waits until the pipeline, the latency FIFO, the east buffer and the
miss table are empty, empties the cache in one clock, and then
acknowledges. A quad accepted after that misses on every line that the
cache held before the command. The counters, ``CTRL`` and ``FILL_ERROR``
are unchanged.

Because the east buffer must drain, the acknowledgement waits for as long
as you hold ``tex_rsp_ready`` low with responses pending, and for every
outstanding fill. ``ENABLE`` can be 0 or 1 meanwhile. A stray beat during an
invalidate is dropped and sets ``FILL_ERROR`` as usual.

Resets
------

Each domain has its own active-low reset pin. The pin is asserted
asynchronously, and the domain enters and leaves reset on clock edges as
the specification, section "Clocks and resets", states. The clock must run
during reset, and ``rst_core_n`` must stay low for at least 16 ``clk_core``
cycles. Edges below are counted on the domain's own clock from the
pin change.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Edge
     - What you see
   * - 1 to 3 after the pin falls
     - Transfers can still complete at the pins. A response that transfers
       then is correct and in order. Whatever the block accepts then is
       dropped with everything else in flight.
   * - 4 after the fall, until 5 after the pin rises
     - The domain's outputs are low (``tex_req_ready``, ``tex_rsp_valid``,
       ``l2_req_valid`` and ``l2_fill_credit``, or ``reg_ack``), so no
       transfer happens. ``reg_rdata`` is zero.
   * - 4 after the pin rises
     - The domain leaves reset. The cycle that follows is the first cycle
       after the reset.
   * - 6 after the rise
     - The earliest edge on which a transfer can happen.

``ldret_out`` is unaffected by both resets.

Reset of the core alone
~~~~~~~~~~~~~~~~~~~~~~~

Every quad, miss and fill in flight is dropped, and quads accepted before
the reset get no response. Afterwards the cache is empty and the counters
and ``FILL_ERROR`` are zero. ``CTRL`` keeps its value. The integration must
reset this block's side of the L2 port with the same pin, so that the L2
side drops its outstanding fills and restarts with four credits.

After the release ``tex_req_ready`` stays low while ``ENABLE`` is 0, from
the first cycle on. While ``ENABLE`` is 1, a quad offered from the first
cycle after the reset is accepted on edge 6 after the pin rises, unless
another condition holds ``tex_req_ready`` low. The synchronizers that carry
``CTRL`` into the core have no reset and sample it in every clock, so the
core uses ``ENABLE`` from its first clock out of reset.

Beats that reach the pins from the third edge after ``rst_core_n`` falls
until the domain has left reset are dropped without a credit and without
an error. A beat on the first two edges is dropped too, and whether its
credit pulse appears is free. The L2 side is in reset at that time and
restarts from four credits, so it must not count such a pulse.

A register access that needs the core waits while the core is in reset and
is carried out after the release, against the state after the reset. If
the core had already begun to answer it, the command can be carried out
twice. Every command gives the same result when repeated, so only the
moment differs. ``CTRL``, ``ID`` and unmapped accesses are unaffected by a core
reset.

Reset of the register side alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``CTRL`` returns to 0x3, so after the synchronizer delay the core accepts
quads and counts again even if you had cleared ``ENABLE`` or ``COUNT``.
``reg_ack`` stays low while the register side is in reset. An access in
flight is dropped and gets no acknowledgement. If its command had reached
the core, the core finishes it (an invalidate empties the cache), and
otherwise it is not carried out. Which of the two happens is free. Quads,
misses, fills and the counters carry on.

The requester must be reset with the same pin and lower ``reg_req``. A
``reg_req`` that is high when the register side leaves reset is taken as a
new access. An access offered in the first cycle after the reset is served
normally.

Scan
----

For functional operation you must hold ``scan_en`` and ``scan_mode`` low.
``scan_in`` and ``scan_out`` carry 17 chains: chains 0 to 15 on
``clk_core`` and chain 16 on ``clk_reg``. With ``scan_mode`` high each reset
pin replaces its synchronizer's output, so the domain's flops enter and
leave reset on the third edge after the pin changes.

Where requests meet
-------------------

These are the cases in which two requests use one line, set or resource.
Each gives the outcome you can check, or states that the order is free. In
every case the data of every response is exactly the memory contents and
responses keep the acceptance order.

Two misses to one line
  Within one quad the line is looked up once. In two quads in the same
  layout the first lookup misses and sends the one L2 request, and the
  second hits, because the line is held from the moment it is allocated.
  The second quad returns after the fill, behind the first. Counted as one
  miss and one hit. Two layouts are two lines (see below).

A hit behind a miss
  The hit waits behind the miss and returns after it. Its latency grows
  by the miss's wait.

A fill racing a lookup of the same set
  A lookup never depends on the progress of a fill. It hits on the line
  being filled, or misses and takes another way, because a way with a fill
  outstanding is never replaced. A read that needs a bank that a fill beat
  is writing waits one clock. Whether a lookup of the filling line sees
  the fill finished or still outstanding is free, and changes only the
  latency.

A victim that a queued quad still reads
  A way that a queued quad still has to read is not replaced. The missing
  quad waits until the way is free, and then all quads return correct
  data.

One line in two layouts
  A line address used in two layouts is held as two separate lines, with
  two L2 requests and two fills, and a quad only ever reads the copy of its
  own layout. Layout code 3 shares lines with code 0.

Invalidate against traffic
  Quads accepted before the command reaches the core complete against the
  old contents. ``INVALIDATE`` lowers ``tex_req_ready`` until the cache has
  been emptied, which is shortly before the acknowledgement. A quad
  accepted after that misses on every line that the cache held before the
  command. Which quad is the last one before the command takes effect is
  free.

Register accesses against either reset
  See "Resets". A core reset delays accesses that need the core, and a
  register reset drops the access in flight.

A reset in mid-traffic, and the first cycle after it
  See "Resets". After a core reset, ``tex_req_ready`` obeys ``ENABLE`` from
  the first cycle and the first quad is correct. After a register reset,
  ``ENABLE`` is 1 again.

Fill beats during reset, and stray beats
  A beat during a core reset is dropped with no credit and no error. A
  beat for an identifier that is not outstanding, or a repeated beat, is
  dropped, returns its credit and sets ``FILL_ERROR``.

Credit exhaustion
  The L2 side waits for a credit. Lookups, hits and L2 requests go on, and
  no beat is lost.

Full latency FIFO
  New quads wait in the pipeline and ``tex_req_ready`` falls. Nothing is
  dropped and the order is kept.

Full miss table
  A lookup group whose misses need more miss entries than are free waits,
  with the quads behind it, until an entry is free for each of them, and
  its requests then leave together. Quads ahead of it return as their
  fills arrive.

Back-pressure
  ``tex_rsp_ready`` low holds the response on the port and eventually
  lowers ``tex_req_ready``. Misses already found are still requested and
  their fills still taken. ``l2_req_ready`` low holds requests inside the
  block. Neither ever drops or reorders anything, and the block resumes when
  you release it.

Reference model
---------------

``model/kloof_model.py`` computes, for a request, the texel coordinates,
line addresses, offsets, sets, banks and rows, the lookup groups, the read
passes and the expected response, and counts hits and misses for a
sequence of quads. From the command line it prints these for one request:

.. code-block:: console

   $ python3 model/kloof_model.py --layout tiled --pitch 10 --base 0x1000 \
       --u 5,6,5,6 --v 9,9,10,10

``--u`` and ``--v`` also take the 60-bit bus values, and ``--desc`` the
descriptor word. Its response data assumes that each texel holds its own
byte address divided by four, and the Python functions take any texel
value function you give them.
