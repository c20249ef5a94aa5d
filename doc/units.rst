Kloof-TL1 units
===============

This note gives the module boundaries of the RTL and the signals between
the units. What each unit does is in the specification; the names here are
the ones the RTL uses. Every unit runs on ``clk_core`` unless stated, takes
``rst`` (synchronous, active high, from ``kloof_reset``) and ``scan_en``
(the test pin of its clock gates), and gives each of its stages one
``kloof_icg`` whose enable is the stage's advance or ``rst``.

Modules
-------

.. list-table::
   :header-rows: 1

   * - Module
     - Stages
     - Contents
   * - ``kloof_tl1``
     -
     - top: units, reset synchronizers, port flops
   * - ``kloof_reset``
     -
     - reset synchronizer and two plain flops per domain, scan-mode bypass
   * - ``kloof_addr``
     - Q0 to A3
     - west port, detiling, set hash, line merge, lookup groups
   * - ``kloof_tags``
     - T0 to T2
     - tag copies, compare, valid, PLRU, in-use epochs, parts, tag writes
   * - ``kloof_miss``
     - T2, fill
     - miss table, L2 request port, fill buffer, credits, fill error
   * - ``kloof_lfifo``
     - F0, F1
     - latency FIFO of 64 entries in four register files
   * - ``kloof_dstore``
     - D0, D1
     - wait check, bank mapping, passes, fill writes, 16 banks
   * - ``kloof_xbar``
     - X1, X2
     - two-level crossbar, east output buffer, east port
   * - ``kloof_ldret``
     -
     - two-stage pass-through
   * - ``kloof_regs``
     -
     - clk_reg register port, ``CTRL``, handshake requester
   * - ``kloof_regs_core``
     -
     - core side of the handshakes, counters, snapshot, invalidate
   * - wrappers
     -
     - ``kloof_sram_bank``, ``kloof_sram_tag``, ``kloof_rf_fifo``,
       ``kloof_icg``, ``kloof_sync2``, ``kloof_rst_sync``

Address unit to tags
--------------------

A3 presents one lookup group per clock, held until taken.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``grp_valid``, ``grp_ready``
     - 1, 1
     - handshake
   * - ``grp_slot_valid``
     - LOOKUPS
     - slot holds a line
   * - ``grp_line``
     - LOOKUPS x 36
     - line address of each slot
   * - ``grp_set``
     - LOOKUPS x 6
     - set of each slot
   * - ``grp_layout``
     - 2
     - layout of the quad
   * - ``grp_first``, ``grp_last``
     - 1, 1
     - first and last group of the quad
   * - ``grp_index``
     - 4
     - quad-local line number of slot 0 (group number x LOOKUPS)
   * - ``quad_texel_line``
     - 16 x 4
     - quad-local line number of each texel, the same in every group
   * - ``quad_texel_offset``
     - 16 x 4
     - offset of each texel in its line

Tags to latency FIFO to data store
----------------------------------

``fent_valid``, ``fent_ready`` and ``fent`` (type ``fifo_entry_t`` of
``kloof_pkg``) from T2 into F0; ``hent_valid``, ``hent_ready`` and
``hent`` from F1 into D0. ``loc[t]`` is texel t's set, way and offset;
``texel_mask`` the texels the entry carries; ``last`` the last entry of a
quad; ``wait_mask`` the miss entries it waits for; ``epoch`` the epoch it
is counted in.

Miss unit and data store
------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``miss_busy``, 16
     - miss
     - entry allocated and not yet filled
   * - ``fill_wr_valid``
     - miss
     - a fill beat is written this clock; the data store always takes it
   * - ``fill_wr_set``, ``fill_wr_way``, ``fill_wr_beat``
     - miss
     - where it goes: words 4b to 4b+3 of the line
   * - ``fill_wr_data``, 256
     - miss
     - the beat

Epoch release
-------------

``rel_valid`` and ``rel_epoch`` from D1 to the tags, once for each FIFO
entry, registered with its last bank read.

Data store and crossbar
-----------------------

D1 passes the 16 bank outputs (``bank_rdata``, 16 x 64) straight from the
SRAMs, with registered selects: ``xsel_valid``, ``xsel_lane`` (16, the
texels this pass serves), ``xsel_bank`` (16 x 4), ``xsel_half`` (16, the
texel offset's bit 0) and ``xsel_done`` (the quad's last pass). The
crossbar returns ``xbar_credit``, a pulse when a quad leaves on the east
port; D0 starts a quad only while it holds a credit for an output slot.

Core control
------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Between
     - Meaning
   * - ``ctl_enable``
     - regs_core to addr
     - accept quads
   * - ``ctl_count``
     - regs_core
     - counters run
   * - ``ctl_hold``
     - regs_core to addr
     - invalidate pending: accept no quad
   * - ``ctl_invalidate``
     - regs_core to tags
     - one-clock pulse: clear valid and in-use flops
   * - ``ctl_clear_error``
     - regs_core to miss
     - one-clock pulse: clear ``FILL_ERROR``
   * - ``hit_inc``, ``miss_inc``
     - tags to regs_core
     - lookups that hit and missed this clock
   * - ``fill_error``
     - miss to regs_core
     - sticky stray-beat flag
   * - ``*_idle``
     - every unit to regs_core
     - unit holds nothing in flight
