Register port mend: both 1.2 layouts built again and judged
============================================================

Run 035 builds both 1.2 layouts again after the register port's mend
(commit d7efc9a), with the flow of commit 457121a, and judges each with
whole sign-off runs with the release bars.

Cause and fix
-------------

In releases 1.0 and 1.1 the handshake from the register side to the core
assumed that the core sees every level of ``core_req`` and that ``core_op``
holds while the core may act on it. A reset of the register side while
``clk_core`` is stopped breaks both. The core, stopped while it drained an
invalidate, never sampled the request low, so it took the next access's
request for the invalidate's own and acknowledged it without answering it.
A request caught in the core's synchronizer before the reset made the core
leave idle when its clock started and carry out ``core_op``, which the
register side reloaded from the port inputs on every idle clock.

The mend has three parts. The register side's reset clears both stages of
the core's request synchronizer asynchronously, so that the core sees the
request low at its first clock after the reset, however long its clock
stood. The core reports a busy flag, high from the clock on which it takes
a request until it is idle with the request seen low, and the register side
raises ``core_req`` only while the synchronized busy flag and acknowledge
are low. The register side loads ``core_op`` only on the clock that raises
``core_req``. ``ID`` reads 0x4B54_0102.

Tests
-----

The testbench is the locked copy, whose ``reg_reset`` run now ends with both
cases. All 12 runs pass on the mended RTL. On the RTL before the mend
(``ID`` set to 1.2, so that only the new cases differ) ``reg_reset`` fails::

   reg_reset: ERROR MISS_COUNT 0 after a register reset dropped an invalidate with clk_core stopped, expected 3
   reg_reset: ERROR CLEAR_COUNTERS after a register reset dropped an invalidate with clk_core stopped: register 10 reads 00000004, expected 00000000 (mask ffffffff)

The register unit bench (``tests/unit/kloof_regs_tb.sv``) now sweeps the
clock at which ``clk_core`` stops against every state of the crossing, and
the moment it restarts against the next access, in 27,224 sequences with a
dropped core access and 7,968 with a dropped invalidate that is draining.
All pass on the mended RTL. The RTL before the mend fails 1,083 and 1,708
of them: unwritten ``CLEAR_ERROR`` pulses, counters cleared, reads that
return 0, and 442 sequences in which the core stayed in its drain.

The sweep also showed that the parts of the mend cover each other. With
the busy gate removed, 6 of the 27,224 sequences fail; with the clear
removed, 31. Loading ``core_op`` on every idle clock, taking ``op`` on every
idle clock or dropping the core's ``abandoned`` flag fails no sequence,
because the busy flag masks them. These single faults are not caught.

The sign-off front checks passed on the mended RTL: design, bench (16 of 16),
coverage and mutants (86.7% and 90%, with the known survivors in the tag
unit).

Layout
------

The first build of both revisions from the mended RTL missed the clock
arrival goals on the flow's own figures: the base revision's ``clk_core``
came 7.7 ps late at SS after the route stage's flavour trim, because none
of the eight tree settings gave a tree within 6 ps after the root trim, and
the narrow revision's ``clk_reg`` came 9.8 ps late, because placement had
left ``u_regs.core_req`` and ``u_regs.reg_rdata[30]`` 60 um from the other
register-port flops and the tree took a level more for them. The tree stage
now tries 16 settings, and moves a ``clk_reg`` register that lies more than
30 um from the median beside the rest before the trees are built (commit
457121a). The flow then ended 4.3 ps (base ``clk_core``), 1.2 ps (narrow
``clk_core``) and 0.9 ps (narrow ``clk_reg``) from 1.0. The base tree that
meets the goal costs hold buffers: 4,573 against 3,529 with the first
build's tree, over the aim of 4,000. The narrow revision fell from 3,556 to
3,159. The base placement moves no ``clk_reg`` register, and a rebuild of
the base revision from commit 457121a in a clean clone gave the same final
DEF (SHA-256 c1bce957...51bca11) as the layout that sign-off judged.

Sign-off
--------

Partial runs with ``--record`` of placement, routing, power and size renewed
those figures for both revisions, since the wire length moved by 3.7%.

The first whole base run with ``--release`` (77 minutes at 12 jobs, with
the sign-off goals of commit 8f5a662 in the work tree) passed every check
but ``record``::

   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed, 2631 s
   PASS  clocks       16 of 16 items passed, 4432 s
   PASS  goals        17 of 17 items passed, 0 s
   FAIL  record       16 of 17 items passed, 0 s
           fail excepted_endpoints: 204, recorded as 192 (within 0.02)
   SIGNOFF FAIL kloof_tl1-base (not signed off): 29 passed; failed: record

The excepted endpoints rose from 192 to 204 with no new exception, because
the existing bounds now also name the busy synchronizer and the cleared
stages of the request synchronizer. The partial record above had left that
figure out. Partial runs with ``--record`` of ``constrained`` and
``exceptions`` followed for both revisions.

The narrow revision's whole run with ``--release`` (85 minutes at 12 jobs,
beside the two record runs) ended the same way, before its record run had
renewed the figure::

   PASS  slack        42 of 42 items passed, 1475 s
   PASS  drc          3 of 3 items passed, 3283 s
   PASS  goals        17 of 17 items passed, 0 s
   FAIL  record       16 of 17 items passed, 0 s
           fail excepted_endpoints: 204, recorded as 192 (within 0.02)
   SIGNOFF FAIL kloof_tl1-narrow (not signed off): 29 passed; failed: record


Before and after
----------------

Sign-off figures of run 034 (the 1.2 layouts before the mend) against run
035. Power rests on the SRAMs' typical-only models and is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base 034
     - Base 035
     - Narrow 034
     - Narrow 035
   * - typical power, mW
     - 198.66
     - 199.01
     - 199.33
     - 198.74
   * - cell area, um2
     - 15,208.8
     - 15,375
     - 15,348.4
     - 15,204
   * - placed cells
     - 104,414
     - 106,121
     - 105,804
     - 105,255
   * - hold buffers
     - 3,943
     - 4,573
     - 4,430
     - 3,159
   * - setup at SS, func, ps
     - +25.2
     - +37.7
     - +35.7
     - +33.4
   * - hold at FF, ps
     - +11.8
     - +9.4
     - +11.1
     - +11.7
   * - clock arrival, worst against 1.0, ps
     - 2.96
     - 4.83 (``clk_core`` SS)
     - 4.28
     - 2.73 (``clk_reg`` SS)
   * - wire length, um
     - 1,267,450
     - 1,220,670
     - 1,271,500
     - 1,239,240
   * - excepted endpoints
     - 192
     - 204
     - 192
     - 204

The base revision's worst setup path, ``ldret_in[162]`` to
``u_ldret.north[162]`` at +37.7 ps, still runs through an input buffer that
hold repair resized to ``HB1xp67``::

   1    0.4722    0.0101    0.0019    0.8711 ^ ldret_in[162] (in)
   1   10.5142    0.2430    0.1260    0.9971 ^ input14217/Y (HB1xp67_ASAP7_75t_R)

Its worst hold path at FF is the register port input ``reg_addr[5]`` at
+9.4 ps.

Project checks
--------------

``make project-checks`` on each revision's run with the release bars:
base 7 passed and 2 open, narrow 8 passed and 1 open. Scan shift passes
through 17 chains and 16,283 flops on both. The open items are those of
``tb/pending``: ``release_aims`` on both revisions (power and cell area
over the 1.2 aims) and ``hold_buffers`` on base (4,573). The narrow
revision's hold buffers (3,159) now meet the aim, so its row left
``tb/pending``. ``make project-checks-faults`` passes 10 of 10 on both
revisions, with the power aim's new bad input (a report without its power
figure) among them; the clock-arrival case had moved only the base row and
passed on the narrow revision until it was mended. The pin comparison finds
0 moved pins on the north, west and east edges and the south order kept.
``make views`` built the nine views of both revisions. CI on a clean clone
of commit 8f5a662 with an empty home folder passed 12 of 12 steps in 14 min
40 s.

Still open
----------

* The narrow revision has no whole run with the release bars that ends
  ``SIGNOFF PASS``: its only one failed ``record`` before the figure was
  renewed.
* Power (both), cell area (both) and the base revision's hold buffers miss
  the 1.2 aims (``tb/pending``).
* The hold cell on the base revision's ``ldret_in[162]`` input buffer.
* Single faults in the mend that the other parts mask are not caught.
* ``make signoff`` has not been run for 1.2.
