Kloof-TL1 specification
=======================

Kloof-TL1 is the texture L1 cache of one shader multiprocessor. It takes a
quad of four pixels per clock, each with a 2 x 2 bilinear footprint, finds
the 16 texels in a 32 KB read-only cache, and returns them in request order
as 512 bits to the texture filter. Misses go to the L2 crossbar as 64 B line
requests. The load-return bus of the L1 data cache crosses the block in
exactly two clocks. The block is built in ASAP7 for 1.06 GHz (clk_core,
943 ps) and is placed by the GPU top as one flat hard macro.

The organization follows "Texture Caches" (Doggett, 2012): tiled storage,
so that a bilinear footprint touches few lines (section IV, "Texture Map
Memory"), and read-only lines behind a FIFO that lets hits return in order
behind misses (section VI, "Texture Cache Architecture").

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Serves
   * - ``clk_core``
     - 0.943 ns (1.06 GHz)
     - every port but the register port
   * - ``clk_reg``
     - 5.0 ns (200 MHz)
     - the register port, asynchronous to ``clk_core``

In scan shift mode both clocks run at 10 ns.

``rst_core_n`` and ``rst_reg_n`` are active low. Each is asserted
asynchronously at the pin and is then synchronized in both directions: a
reset synchronizer with asynchronous clear, followed by two plain flops,
drives every synchronous reset and clock-gate enable of its domain. Counting
rising edges of the domain's clock from the pin's change:

- the domain's flops take their reset values at the third edge after the pin
  falls; transfers up to and including that edge are dropped with all other
  work in flight;
- from then on no port of the domain accepts a transfer, and ready, valid,
  acknowledge and credit outputs are low;
- the flops leave reset at the fifth edge after the pin rises, so the first
  transfer can complete at the sixth.

The clock must run during reset. In this specification "in reset" means
this internal reset, not the pin.

Ports
-----

All ports are registered next to their pins: every input goes straight to
a flop and every output comes straight from one. Port delays outside the
block are 380 ps on the west edge, 420 ps on the east edge, 470 ps on the
north edge, 380 ps at the pass-through exit and 40% of the ``clk_reg``
period at the register port.

.. list-table::
   :header-rows: 1
   :widths: 10 28 6 8 10 38

   * - Edge
     - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - West
     - ``tex_req_valid``, ``tex_req_ready``
     - in, out
     - 1, 1
     - clk_core
     - quad request handshake
   * - West
     - ``tex_req_u``, ``tex_req_v``
     - in
     - 60, 60
     - clk_core
     - texel coordinate of the top-left texel of pixel p's footprint, in
       bits 15p+14:15p
   * - West
     - ``tex_req_desc``
     - in
     - 64
     - clk_core
     - texture descriptor (below)
   * - East
     - ``tex_rsp_valid``, ``tex_rsp_ready``
     - out, in
     - 1, 1
     - clk_core
     - texel return handshake
   * - East
     - ``tex_rsp_data``
     - out
     - 512
     - clk_core
     - 16 texels of 32 bits; texel 4p+k in bits 32(4p+k)+31:32(4p+k)
   * - North
     - ``l2_req_valid``, ``l2_req_ready``
     - out, in
     - 1, 1
     - clk_core
     - line request handshake
   * - North
     - ``l2_req_line``, ``l2_req_id``
     - out
     - 36, 4
     - clk_core
     - 64 B line address and miss identifier
   * - North
     - ``l2_fill_valid``, ``l2_fill_id``, ``l2_fill_beat``,
       ``l2_fill_data``
     - in
     - 1, 4, 1, 256
     - clk_core
     - one fill beat
   * - North
     - ``l2_fill_credit``
     - out
     - 1
     - clk_core
     - one-cycle pulse for each fill-buffer slot freed
   * - North
     - ``ldret_in``
     - in
     - 288
     - clk_core
     - load-return bus entry
   * - South
     - ``ldret_out``
     - out
     - 288
     - clk_core
     - ``ldret_in`` delayed by exactly two clocks
   * - South
     - ``reg_req``, ``reg_ack``, ``reg_write``, ``reg_addr``,
       ``reg_wdata``, ``reg_rdata``
     - in, out, in, in, in, out
     - 1, 1, 1, 8, 32, 32
     - clk_reg
     - four-phase register port
   * - South
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 17, 17
     - both
     - scan shift enable, test mode, 16 chains on clk_core and chain 16
       on clk_reg
   * - North
     - ``clk_core``, ``rst_core_n``
     - in
     - 1, 1
     -
     -
   * - South
     - ``clk_reg``, ``rst_reg_n``
     - in
     - 1, 1
     -
     -

A handshake transfers on a rising edge where valid and ready are both high.
Valid, once high, stays high with its payload unchanged until the transfer.

Texture addressing
------------------

Descriptor
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 35:0
     - ``base``
     - line address of texel (0, 0)
   * - 49:36
     - ``pitch``
     - row pitch, in lines (linear) or in tiles (4 x 4 tiled)
   * - 51:50
     - ``layout``
     - 0 linear, 1 4 x 4 tiled, 2 Morton; code 3 is taken as linear
   * - 63:52
     -
     - reserved, ignored

Texels are 32 bits and a line holds 16 of them (64 B). Line addresses wrap
modulo 2^36.

Footprint
~~~~~~~~~

Pixel p (0 to 3) names the top-left texel (u, v) of its footprint. Its four
texels are corner k = 0 at (u, v), 1 at (u+1, v), 2 at (u, v+1) and 3 at
(u+1, v+1), where u+1 and v+1 wrap modulo 2^15. Texel 4p+k of the quad is
corner k of pixel p, and it is returned in lane 4p+k of ``tex_rsp_data``.

Layouts
~~~~~~~

For a texel at (u, v), with ``/`` integer division and ``interleave(x, y)``
the number whose bit 2i is x[i] and bit 2i+1 is y[i]:

.. list-table::
   :header-rows: 1

   * - Layout
     - Line address
     - Texel offset in the line
   * - linear
     - base + v * pitch + u / 16
     - u mod 16
   * - 4 x 4 tiled
     - base + (v / 4) * pitch + u / 4
     - 4 (v mod 4) + u mod 4
   * - Morton
     - base + interleave(u / 4, v / 4)
     - interleave(u mod 4, v mod 4)

Texel offset o lies in bits 32o+31:32o of the 512-bit line, so word w (0
to 7, 64 bits) of a line holds offsets 2w and 2w+1.

Set hash and tags
~~~~~~~~~~~~~~~~~

The cache has 64 sets of 8 ways. The set s of a line depends on its
address L and its layout. F is the xor of the ten 3-bit fields of L[35:6].

.. list-table::
   :header-rows: 1

   * - Layout
     - s[2:0]
     - s[5:3]
   * - linear, 4 x 4 tiled
     - L[2:0]
     - L[5:3] xor F xor {layout, 0}
   * - Morton
     - {L[4], L[2], L[0]}
     - {L[5], L[3], L[1]} xor F xor {layout, 0}

In the Morton layout the low set bits come from the horizontal tile index
alone, so that a tile and the tile below it share a bank rotation.

A way stores the tag L[35:6] and the layout, so lines of different layouts
never match, even at one address. A line of one address can be held twice,
once per layout.

Bank mapping
~~~~~~~~~~~~

The data store has 16 banks of 256 words of 64 bits. Word w of the line in
set s, way a, is held in bank 8 s[0] + ((w + 2 s[2:1]) mod 8), at row
{s[5:1], a}.

A quad is conflict-free when no two of its texels need different words of
one bank. Two lines whose addresses differ in bit 0 use different banks,
and the eight words of one line use eight banks. A quad whose 16 texels lie
within one 3 x 3 texel window is conflict-free in these cases:

- 4 x 4 tiled, when pitch mod 8 is 0, 2 or an odd number;
- Morton, when base mod 16 is 0;
- linear, when pitch mod 4 is not 0.

In the linear layout the first case means that a driver should pad the
pitch of a texture that is a multiple of 4 lines wide, since three
consecutive rows then fall in distinct bank rotations. A quad that is not
conflict-free is read over further clocks, one for each further word that
one bank must give.

Pipeline and latency
--------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Work
   * - Q0
     - address
     - west input register and skid buffer
   * - A1
     - address
     - row and column terms, first half of the row x pitch products
   * - A2
     - address
     - line address and offset of each of the 16 texels
   * - A3
     - address
     - each line's set, merge equal lines, form lookup groups of up to
       LOOKUPS lines
   * - T0
     - tags
     - one set-index register per tag copy; tag read
   * - T1
     - tags
     - compare 8 ways per slot against tag and layout, with the valid flops
   * - T2
     - tags, miss
     - hit or miss, PLRU, victim choice, miss table, tag row write
   * - F0
     - latency FIFO
     - write a quad's entry
   * - F1
     - latency FIFO
     - read the head entry
   * - D0
     - data store
     - wait for the entry's fills, map texels to banks
   * - D1
     - data store
     - bank read
   * - X1
     - crossbar
     - half-word selection within each bank row
   * - X2
     - crossbar
     - selection between the rows, into the east output buffer

A quad accepted on rising edge n raises ``tex_rsp_valid`` after edge n+13
when every line hits, the quad is conflict-free and spans at most LOOKUPS
lines, and nothing ahead of it stalls. The bound is 16 clocks. A quad with
more than LOOKUPS distinct lines takes one more clock in A3 for each
further group, which counts as contention for the tag ports. With
``tex_rsp_ready`` high, conflict-free hits of up to LOOKUPS lines are
accepted and returned at one quad per clock.

Lookup groups
~~~~~~~~~~~~~

A3 lists the distinct (line, layout) pairs of a quad in the order of their
first texel (texel 0 first). Lines 0 to LOOKUPS-1 form the first group,
the next LOOKUPS the second, and so on. A quad has one to 16 lines and so
one to 16 / LOOKUPS groups.

Tags and replacement
--------------------

Each of the LOOKUPS tag copies holds the same 64 rows of 256 bits: way a
in bits 32a+31:32a, as the tag in bits 29:0 and the layout in bits 31:30.
Valid bits (512), PLRU state (7 bits per set) and in-use bits (two per
line) are flops, so invalidate clears them in one clock.

A lookup hits when a valid way of its set holds its tag and layout.

A miss allocates a way of the set. The victim is the lowest-numbered
invalid way that is free, else the way that the PLRU tree reaches from
its root, turning at each node away from a side with no free way. A way
is free when neither in-use bit is set and no other lookup of the same
group hit or allocated it. Tree PLRU over 8 ways is updated on every hit
and allocation. A line is valid from its allocation, before its fill.

When a group allocates, the whole row of each set it changes is written to
all copies, from the row it read with the new ways put in. Groups behind it
in T0 and T1 are stopped and look up again after the row writes, so no
lookup uses a row being changed.

When no way of a set is free, the group waits in T2. It is then in no
epoch. If the quad already has groups that left T2, the texels gathered so
far are written to the latency FIFO as a part of the quad (below), so that
the quad does not hold its own epoch open.

In-use epochs
~~~~~~~~~~~~~

A line must not be replaced while a queued quad still has to read it. There
are two epochs, current and older, each with one in-use bit per line and a
count of FIFO entries. A group that leaves T2 sets the current epoch's bit
of every line that it hit or allocated. A FIFO entry is counted in the
epoch that was current when its first group left T2, and that epoch is
stored in the entry. An entry's count is released with its last bank read,
since a conflicting entry reads the banks over several clocks.
When the older epoch's count is zero, its bits are cleared in one clock
and the epochs swap. A line marked by a later group of an entry lies in the
same epoch or a newer one, so it stays marked at least until the entry is
read.

A slot reads the in-use bits of its set once, in the first of its two
placement clocks in T2, and is placed in the second. A group whose slots
are all placed and that waits for the FIFO register (latency FIFO full) is
not placed again, and it leaves T2 with the ways and miss entries it
chose. The older epoch can still be released during that wait, or between
two slots of one group, because the release depends only on entries that
have already left the FIFO. A release only clears bits, and no other group
marks a line while this one is in T2, so the ways chosen before it are
still free when the group leaves. Slots placed after the release can
choose among the ways it freed.

Miss unit
---------

The miss table has 16 entries, each with line address, layout, set, way
and the beats received. A lookup that misses first searches the table for
a busy entry of the same line and layout, and shares it if found.
Otherwise it takes a free entry and queues one L2 request. When the table
has too few free entries for the group's misses, the group waits in T2
with the entries it has claimed.

Requests leave one per clock, in allocation order, on ``l2_req_*`` with
``l2_req_id`` the entry number. Each busy entry is requested exactly once.

Fill and credits
~~~~~~~~~~~~~~~~

The block holds four fill beats. The L2 side of the port starts from four
credits when ``rst_core_n`` releases it, and sends a beat only with a
credit. The block pulses ``l2_fill_credit`` for one clock each time a beat
leaves its buffer, whether it was written to the data store or dropped.
No credit is sent at reset.

Beat b of a line carries texels 8b to 8b+7, texel 8b+j in bits 32j+31:32j
of ``l2_fill_data``. The two beats of a line come in either order, and
beats of different lines interleave freely. Beats are written into the data
store as they arrive, ahead of reads. When both beats are written the entry
becomes idle.

A beat whose identifier has no busy entry, or that repeats a beat already
received, is dropped, returns its credit, and sets ``FILL_ERROR``. Beats
that arrive while the core is in reset are dropped with no credit and no
error, since the L2 side is reset alongside.

Hits on lines in flight
~~~~~~~~~~~~~~~~~~~~~~~

A hit on a line whose miss entry is busy, and a miss that shares or takes
an entry, adds that entry to the wait mask of its FIFO entry. At the head
of the FIFO the quad waits until every entry in its mask is idle. An entry
reallocated meanwhile only delays the quad, since its fill always arrives.

Ordering rules
~~~~~~~~~~~~~~

These rules settle the cases where pipeline events meet. The protocol
models (``make model``, described in the protocol model notes) check them.

- A miss that matches a busy miss entry of the same line and layout shares
  that entry and its set and way, and allocates no way.
- A part is written only when a later group of its quad waits for a free
  way. A group waiting for a free miss entry keeps its quad's entry counted,
  since every busy entry is freed by its fill.
- A group that completes a FIFO entry leaves T2 only when F0 can take the
  entry; other groups leave T2 without a FIFO place.
- On a clock in which the epochs swap, the marks and counts made in that
  clock go to the epoch that becomes the older one. The swap is decided from
  the count before that clock.
- After a row write, the group that was in T1 enters T0 again one clock
  before the group that was in T0. T0 and T1 hold while T2 waits.
- An ``INVALIDATE`` pending when the core is reset completes after the
  release.

Latency FIFO
------------

The FIFO holds 64 entries in four 64 x 64 register files. An entry is one
quad, or one part of a quad, and holds for each of the 16 texels its set,
way and offset, the texel mask of the texels it carries, a last flag, the
wait mask and its epoch. A quad that never waited for a free way is one
entry with all texels and the last flag. Entries are read in order, so the
parts of a quad are read one after another.

Data store and crossbar
-----------------------

D0 waits until the head entry's wait mask is idle and the east buffer has
room, then reads every texel that it carries. Where texels need different
rows of one bank, the lowest-numbered texel's row is read first and the
rest follow in later clocks. Fill writes take their four banks first, and a
read that needs one of them waits a clock.

The crossbar selects, for each of the 16 lanes, one 32-bit half of one of
the 32 bank words: first one of 16 within each bank row (banks 0 to 7, and
8 to 15), then between the two rows. The east output buffer gathers the
parts and passes of a quad and presents it on ``tex_rsp_*`` when complete.

Pass-through
------------

``ldret_out`` equals ``ldret_in`` of two ``clk_core`` edges earlier, in
every cycle. The two flop stages have no reset, pass data during either
reset, and run on the free-running clock.

Registers
---------

The register port is four-phase: the requester raises ``reg_req`` with
``reg_write``, ``reg_addr`` and ``reg_wdata`` stable; the block raises
``reg_ack``, with ``reg_rdata`` valid for a read; the requester lowers
``reg_req``; the block lowers ``reg_ack``. ``reg_rdata`` is zero when
``reg_ack`` is low. Addresses are byte addresses of 32-bit registers.

.. list-table::
   :header-rows: 1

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
     - 0 ``FILL_ERROR``, 1 ``BUSY`` (a quad, miss or fill beat in the block)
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
     - 31:16 ``BLOCK`` (0x4B54), 15:8 ``MAJOR``, 7:0 ``MINOR``; release 1.1 on

Other addresses read as zero and ignore writes. ``CTRL`` lies in the
clk_reg domain, and its bits reach the core as levels through two-flop
synchronizers, sampled every clock. ``ENABLE`` low holds
``tex_req_ready`` low, and quads already accepted complete. The counters
count lookups, up to LOOKUPS per clock, wrap at 2^32, and are cleared by
``CLEAR_COUNTERS`` and by a core reset.

``COMMAND``, ``STATUS``, ``HIT_COUNT`` and ``MISS_COUNT`` need the core: the
access crosses to clk_core by a four-phase handshake through two-flop
synchronizers and is acknowledged when the core has answered. A read takes
a snapshot of status and counters at that moment. The register side loads
the access only on the clock that raises the request, and raises the
request only while the core's acknowledge and busy flag, both
synchronized to clk_reg, are low. The busy flag is high from the clock on
which the core takes a request until it is idle again with the request
seen low. ``INVALIDATE`` is
acknowledged when the cache is empty (below). Accesses to ``CTRL``, ``ID``
and unmapped addresses never wait for the core.

``ID`` tells software which block and which release it talks to. The block
code 0x4B54 is the ASCII of "KT" (Kloof texture), and ``MAJOR`` and
``MINOR`` give the release of the RTL, 1 and 2 for release 1.2. Both outlines read the
same value. Release 1.0 has no ``ID`` register and reads zero at 0x14, so
software takes a zero there as release 1.0. ``ID`` is constant logic into
the read-data register on the clk_reg side, so it reads while the core is
in reset and from the first access after ``rst_reg_n`` is released. Writes
to it are acknowledged and ignored. Release 1.1 adds it to the signed-off
1.0 layouts as a functional ECO, which the release notes describe.

Invalidate
~~~~~~~~~~

``INVALIDATE`` lowers ``tex_req_ready`` until the cache has been emptied,
which is shortly before the acknowledgement. It waits until the pipeline,
the FIFO, the east buffer and the miss table are empty, clears every valid
and in-use flop in one clock, and then acknowledges. A quad accepted after
that misses on every line that the cache held before the command.

Resets of one domain
--------------------

``rst_core_n`` alone
  Every quad, miss and fill in flight is dropped; the cache is empty and
  the counters and ``FILL_ERROR`` are zero. While the core is in reset,
  ``tex_req_ready``, ``tex_rsp_valid``, ``l2_req_valid`` and
  ``l2_fill_credit`` are low. The integration must reset this instance's
  side of the L2 port with the same pin, since its credits and outstanding
  requests are lost. The pin must stay low for at least 16 ``clk_core``
  cycles, until both sides are in reset and every credit pulse in flight
  has arrived, and the L2 side holds
  ``l2_req_ready`` low while it is in reset. Either side may then leave
  reset first. ``CTRL`` keeps its value: its synchronizers have no
  reset and sample it in every clock, so the core uses it from its first
  clock out of reset. A register access that needs the core waits for it
  and completes after the release. A quad offered from the first cycle after
  release is accepted at the sixth edge after the pin rises.

``rst_reg_n`` alone
  ``CTRL`` returns to 0x3 and ``reg_ack`` stays low while the register side
  is in reset. A register access in flight is dropped. The register side's
  reset also empties the core's request synchronizer, so the core sees the
  request fall even while ``clk_core`` is stopped, and returns to idle,
  finishing an invalidate that had begun. The next access that needs the
  core waits for the core's busy flag to fall. Quads, misses and fills
  continue.

Pass-through
  Unaffected by either reset.

Scan and clock gating
---------------------

Every flop is a scan flop with a synchronous reset, except the two flops
of each reset synchronizer and of the core's request synchronizer, which
have an asynchronous clear. Each pipeline stage has its own clock gate,
or two where part of its registers advance on their own (Q0's skid buffer,
A3's quad copy, D0's pass state, the east output register). A gate's
enable is its registers' advance signal or the domain's reset, with
``scan_en`` on its test pin, so that a reset reaches every register even
while its stage is stalled. ``scan_mode`` high replaces each reset
synchronizer's output by its pin. Chains 0 to 15 are on clk_core and chain
16 on clk_reg. From release 1.2 the clk_core chains are stitched again
once the clock tree stands: the flops of one leaf of the tree in a run, and
the leaves in falling order of clock arrival where placement allows. The
16 chains differ in length by one flop at most, so that every hop but a few
hundred keeps its launch and capture clock on one leaf.

Spare cells
-----------

From release 1.2 each layout carries 40 clusters of spare cells, spread on
a grid over the standard-cell area and kept clear of the macros, so that a
later functional change can be made in the metal layers. A cluster holds:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``NAND2x1`` (RVT)
     - 2
     -
   * - ``NOR2x1`` (RVT)
     - 2
     -
   * - ``INVx1`` (RVT)
     - 2
     -
   * - ``BUFx2`` (RVT)
     - 1
     -
   * - ``AOI22x1`` (RVT)
     - 1
     -
   * - ``AO22x1`` (RVT)
     - 1
     - stands in for a 2-input multiplexer, which the kit lacks
   * - ``TIELOx1`` (RVT)
     - 1
     - ties every gate input and the flop's D low
   * - ``SDFHx1`` (LVT)
     - 1
     - scan flop on a clk_core chain

The gates and the tie cell are protected from repair. The flop is made after
the clock tree and takes ``scan_en`` from its neighbours. It is clocked from
the nearest ungated clk_core leaf net, or, where no leaf net passes within
10 um, hung on the tree as the SRAM clocks are: a ``BUFx4`` (LVT) beside the
flop, fed by a ``BUFx12`` (LVT) beside the driver of an ungated tree net
chosen so that the flop is clocked near the registers' mean. Cells are
named ``spare_NN_KIND_I``, and the two clock buffers ``spare_NN_clock`` and
``spare_NN_feed``. The release notes give each cluster's site.

Size
----

The requirements estimate the block at about 50,000 cells and leave
LOOKUPS, from 2 to 4, as the sizing parameter. The first synthesis of the
full RTL counted 89,096 cells at four lookups and 77,833 at two, macros
included (``runs/001-first-synthesis.rst``). At four lookups the largest
units are:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Main contents
   * - tags
     - 30,798
     - four tag copies' compare logic, the group queue, 1,024 in-use bits,
       PLRU and valid state
   * - address
     - 20,883
     - 32 line adders, 120 line comparators and the slot multiplexers
   * - crossbar
     - 17,853
     - 3,633 flops and the 1,024-to-512 bit selection
   * - miss
     - 8,108
     - the miss table and the four-beat fill buffer

Four lookups are kept. A quad whose footprint spans three or four lines
needs four lookups to be looked up in one clock, so the requirements'
throughput of one conflict-free quad per clock needs LOOKUPS = 4. Two
lookups would halve that throughput for such quads and save only 11,263
cells (13%), still 56% above the estimate, because most of the size lies
in the 16-texel address path and the crossbar, which do not scale with the
lookup count. The frozen RTL synthesizes to 87,812 cells, and the sign-off
size limit is 100,000.

Floorplan
---------

The die is a 2:1 rectangle, wide east to west, laid out in the order of
the data flow: request pins, address unit, tag copies, latency FIFO, data
banks, crossbar and response pins, from west to east. The L2 port lies on
the north edge between the tag channel and the banks, and the load-return
bus crosses the bank field from north to south. The floorplan script finds
every macro and port by name and places it by its distance from the
north-west corner.

Outline
~~~~~~~

The outline is derived from the synthesized netlist each time the
floorplan runs. With A the area of the standard cells and macros and m the
core margin of 2.16 um, a 2:1 die of height h at the starting utilization
of 45% solves::

   (2h - 2m)(h - 2m) = A / 0.45

The height is rounded up to a multiple of 2.16 um, the least common
multiple of the row height (0.27 um) and the M4 pitch (0.048 um), which
leaves the utilization a little under 45%. Macro positions are rounded to
this step vertically and to 0.432 um, where sites and M5 tracks meet,
horizontally. For the narrow revision the script removes one step after
another from the south edge until the starting utilization reaches 48%.
Run 013 gives:

=========================  =============================================
Figure                     Run 013
=========================  =============================================
Standard cells, macros     12,587.9 um2, 18,396.6 um2
Height from the equation   188.79 um
Base die, core             380.16 x 190.08 um, 375.84 x 185.76 um
Starting utilization       44.38%
Narrow strip               15.12 um (56 rows), giving 48.31%
=========================  =============================================

Macros
~~~~~~

Every macro has its signal pins on its west edge on M4 in the R0
orientation. Macros are placed in R0 or MY only, so that the pins stay on
a vertical edge, and every pin edge faces a channel.

===========  ======================  ============  ==========================
Macros       Cell                    Size (um)     Placement
===========  ======================  ============  ==========================
Tag copies   ``fakeram7_64x256``     33.25 x 46.8  2 x 2, west column MY
FIFO slices  ``fakeregfile_64x64``   8.36 x 28.0   column, MY, 2.16 um apart
Data banks   ``fakeram_256x64``      16.72 x 42.0  2 rows of 4 pairs, west MY
===========  ======================  ============  ==========================

The two tag columns face each other across the tag channel, which holds
the compare logic. The FIFO pins face east, toward the data store's
control. The banks are anchored to the east margin, bank b in row b / 8
(row 0 north) and column b mod 8 from the west, and the crossbar runs east
between the two rows. The space left between the FIFO column and the
banks is the miss and control column, 45.21 um wide in run 013. The
floorplan stops if it is narrower than 12.0 um, or if a macro reaches into
the narrow strip.

=======================  =======  ===========  ===========================
Channel (um)             Setting  Run 013      Holds
=======================  =======  ===========  ===========================
West end, to the tags    34.56    34.56        address unit
North margin             10.80    10.88-12.00  north port registers
Tag channel              21.60    21.61        compare logic, tag pins
Between tag rows         19.44    20.16        west to east wires
Tags to FIFO column      4.32     4.33
Bank channel             12.96    13.09        pins of a bank pair
Crossbar channel         34.56    33.60        crossbar
East margin              12.96    13.09        east output buffer
=======================  =======  ===========  ===========================

The placed widths differ because each macro's south edge is moved south
onto the 2.16 um step, counted from the north edge, and its west edge onto
the 0.432 um step. The tag channel, the gap between the tag rows, the bank
channel and the crossbar channel were widened to their settings when the
first global routes of run 008 found congestion there.

In front of every pin edge, starting 1.08 um from the macro, a partial
placement blockage 2.16 um wide lets the placer fill at most 50% of its
area. It keeps room for the hold buffers of the SRAM inputs, which need
50 ps of hold at FF (design review, R13), and its gap keeps the end caps of
the rows, cut 0.54 um around each macro, outside it. Tap cells inside it
are removed, because the legalizer takes a fixed cell there for a fault.
The routing stage removes the blockages so that fill reaches those rows.

Pins
~~~~

A group of pins is spread from its start at a pitch of whole 0.048 um
tracks, so it may end short of its limit. West and east pins start 6.48 um
below the north edge and end within 80% of the base height from it, clear
of the narrow strip. They are on M4, whose tracks repeat with the rows, so
that they stay on track in the narrow revision. Each ``ldret_out`` pin
lies straight below its ``ldret_in`` pin. Spans run down from the north
edge on the west and east, and east from the west edge on the north and
south:

=====  =====  ===============================  ====  ================  =====
Edge   Layer  Ports                            Pins  Span, run 013     Pitch
=====  =====  ===============================  ====  ================  =====
West   M4     ``tex_req_*``                    186   7.24 to 149.32    0.768
East   M4     ``tex_rsp_*``                    514   6.47 to 129.59    0.240
North  M5     ``l2_req_*``, ``l2_fill_*``      305   78.64 to 166.19   0.288
North  M5     ``clk_core``, ``rst_core_n``     2     190.09, 190.28
North  M5     ``ldret_in``                     288   193.12 to 358.43  0.576
South  M5     ``scan_*``, ``reg_*``,           113   6.49 to 71.00     0.576
              ``clk_reg``, ``rst_reg_n``
South  M5     ``ldret_out``                    288   as ``ldret_in``   0.576
=====  =====  ===============================  ====  ================  =====

Power grid
~~~~~~~~~~

Rails on M1 and M2 follow the rows, and M7 straps lift them to a mesh on
M8 and M9, because a rail under a parallel M8 strap of the other supply
has no way up. M5 straps over each macro reach its M4 supply pins and join
the M8 mesh through stacked vias. Each stack is split into single cuts
0.312 um apart on M6 and M7, because a stack as wide as the M8 strap
leaves M6 pads taller than the 0.64 um that M6 allows, and M7 pads too
narrow to enclose their cuts. ``VDD`` and ``VSS`` are pins on the M9
straps. A pitch is between straps of one supply, and the two supplies
alternate. The sign-off drop analysis holds the grid to 3% static drop
per rail. The mesh pitch of 10.8 um was set after run 015, in which the
FIFO macros, which draw their 2 mW each from a column 8.4 um wide, saw
4.3% on VDD over M8 straps 21.6 um apart.

=====  ==============  =====  =====  ==================================
Layer  Use             Width  Pitch  First strap centre (um)
=====  ==============  =====  =====  ==================================
M1/M2  rails           0.018  row
M5     macro straps    0.12   2.88   over each macro
M7     rails to mesh   0.544  10.8   2.7 inside the west core edge
M8     mesh            1.6    10.8   5.4 below the north edge
M9     mesh, pins      1.6    10.8   5.4 inside the west core edge
=====  ==============  =====  =====  ==================================

Clock trees
~~~~~~~~~~~

``clk_core`` enters at the middle of the north edge and ``clk_reg`` on the
south edge. Each has its own tree, with a ``BUFx16f_ASAP7_75t_L`` root,
LVT ``BUFx4``, ``BUFx8`` and ``BUFx12`` buffers and a skew bound of 30 ps.
Clock wires are estimated on M5 until routing.

The 28 SRAM clock pins are taken off ``clk_core`` before the tree is
built, because the tree builder would give them a tree of their own,
clocked well ahead of the registers. Each then gets a ``BUFx4`` beside the
pin, fed by a ``BUFx12`` beside the driver of the nearest register-tree net
that no clock gate can stop, so that the long wire to the SRAM hangs on
the feed buffer and not on the tree net. The feed buffer moves up the tree
one level a round until the pin arrives at SS at least 40 ps ahead of the
registers' mean. It keeps the net that came nearest, with lateness weighed
three times as much as earliness, because a late SRAM clock costs hold
buffers on every SRAM input.

The registers on ``clk_core``'s port paths (the first behind each data
input and the last ahead of each data output, about 1,800) must lie within
5% of the period (47 ps) of the registers' mean arrival at every corner,
since the port budgets count from that mean. Right after the tree is
built, a branch whose port registers are all more than 20 ps late climbs
one level: its top buffer moves from its parent's output net to the
parent's input net, as far as no port register below it comes out more
than 20 ps early. The tree stage reports the worst offset before and
after the SRAM clocks hang.

Routing
~~~~~~~

Signals are routed on M2 to M7 and clocks on M4 to M7. Global routing
takes 30% off the capacity of each layer (adjustment 0.3), which run 008
chose because at 0.1 the count of crowded places looked clean while 3.7%
of the die was beyond what detailed routing can fill. The flow stops
before detailed routing only where the router's own check finds such
places.

Narrow revision
~~~~~~~~~~~~~~~

The narrow revision (``REV=narrow``) runs the same netlist through the same
scripts, and only its south edge moves. Every macro, every west, east and
north pin and every M8 strap keeps its distance from the north-west corner,
and the south pins keep their x positions and order. The strip is an even
number of rows, so the remaining rows keep their orientation and rail
supplies. The core below the lowest macros shrinks from 58.32 um to
43.20 um in height.
