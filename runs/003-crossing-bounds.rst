Crossing bounds on named registers
==================================

The crossing bounds between clk_reg and clk_core were narrowed from whole
clock pairs to the registers that the netlist shows at the crossings. Every
bound is one core clock (943 ps, ``set_max_delay -ignore_clock_latency``)
with its hold check dropped:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Scheme
   * - ``u_regs.ctrl[1:0]``, ``u_regs.core_req``
     - ``u_regs_core.u_enable_sync``, ``u_count_sync``, ``u_req_sync`` first stages
     - synchronizer
   * - ``u_regs_core.core_ack``
     - ``u_regs.u_ack_sync`` first stage
     - synchronizer
   * - ``u_regs.core_op``
     - ``u_regs_core.op``
     - held data
   * - ``u_regs_core.core_rdata``
     - ``u_regs.reg_rdata``
     - held data

Synthesis names these registers by module path (``u_regs/core_op``) and the
flat netlist by dotted name (``u_regs.core_op``), so ``crossing_cells`` in
``constraints/crossings.sdc`` tries the flat name first. Both tools were seen
to find all 41 registers.

Run 006: bounds lost in placement
---------------------------------

The first CI run with the narrowed bounds (run 006) placed with a worst
slack of -149.5 ps, all on the crossings themselves::

   -149.4 u_regs_core.core_rdata[0]$_DFFE_PP_ -> u_regs.reg_rdata[0]$_SDFFE_PP0P_
   -146.9 u_regs.core_op[1]$_DFFE_PP_ -> u_regs_core.op[1]$_DFFE_PP_

The placement stage read the constraints before it swapped the flops for scan
flops. The swap removes each flop and creates a new one under the same name,
so the exceptions that named registers kept pointing at the removed ones.
The stage now reads the constraints right after the swap. The clock-pair
bounds had hidden this, because they name clocks only.

The same CI run failed the early sign-off on the bound for the scan controls
into clk_reg::

   fail paths: 2 of 16 exceptions match no path in any mode: set_max_delay at constraints/crossings.sdc:49, set_false_path at constraints/crossings.sdc:50

Both sign-off modes hold scan_en and scan_mode by case analysis, so those
paths exist only in the flow, where the controls are free. That bound moved
to ``constraints/flow.sdc``, which sources ``func.sdc`` and is the file that
synthesis and layout read. The sign-off modes keep ``func.sdc`` and
``shift.sdc``. The early sign-off of run 007 then passed with its best
verdict::

   figures: timed_endpoints=72714 exceptions=14 excepted_endpoints=192 max_delays_ns=0.943
   SIGNOFF PARTIAL kloof_tl1-base (not signed off): 5 passed

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist cells
     - WNS (ps)
     - TNS (ps)
     - Hold at SS (ps)
     - Area (um2)
   * - 006
     - 86,562
     - -149.5
     - -5,470.8
     - 17.3
     - 33,323
   * - 007
     - 85,957
     - +31.8
     - 0
     - 18.5
     - 33,151

Run 007 placed a netlist of later tag and miss RTL (16,455 flops). Its worst
paths are again the a1 to a2 sums in ``u_addr``, with two paths in
``u_tags`` (``step`` to ``share_way_q``, +35.4 ps) among the ten worst.

Crossing check
--------------

The crossing check of sign-off reads the final netlist only. It was run once
on the placed DEF of run 005 through a copy of the configuration in the
development folder, whose ``[files] def`` pointed at that DEF::

   PASS  crossings    9 of 9 items passed, 230 s
           note: listed with a reason, and not verified: other/rst_core_n, static/scan_en

Not checked
-----------

The crossing check was not run on the netlist of run 007. The scheme of
``u_regs_core.op`` counts as qualified because its load enable (idle state)
follows from ``u_req_sync``, while the stability of ``core_op`` itself is
left to the testbench.
