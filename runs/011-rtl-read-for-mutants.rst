RTL read for the mutant check
=============================

The sign-off mutant check reads the RTL with Yosys, draws its mutants from
that read, and runs the testbench on the Verilog that Yosys writes back. On
the frozen RTL it gave no figure in two attempts (``runs/010``). Two causes
were found, and each was mended by a change to the tag unit that keeps its
function. These are the first RTL changes after the freeze.

Read time
---------

The check's Yosys log of the frozen RTL ended with::

   End of script. Logfile hash: 00af8fd4fa, time: 1070.92s, user: 794.47s, system: 301.31s, MEM: 4072.12 MB peak
   Time spent: 69% 2x proc_prune (757 sec), 9% 4x opt_expr (103 sec), ...

Reading each unit alone put the whole time in ``kloof_tags_epoch``. Every
clock it set in-use bits through 2,048 conditional single-bit writes, each
through the epoch index, so one process held 2,048 rules over a 1,024-bit
array. The marks are now gathered into one 512-bit vector of set and way,
and each epoch's row takes it with a single OR. The same read now takes 13 s
for the whole RTL.

Written RTL that fails the testbench
------------------------------------

With the read fast, the check reached its runs and stopped at once, since
the testbench has to pass on Yosys's written RTL with no mutant on::

   error run: with no mutant on, run test=workload of kloof_tl1_tb does not pass on the RTL as Yosys reads it:
   BENCH FAIL (3 errors), after: [1895] workload: ERROR hit latency 37 clocks, the bound is 16

test=backpressure and test=invalidate failed the same way. Putting one unit
at a time into the testbench in its Yosys-written form, with the rest as
written, left only the tag unit failing. A copy of the top that ran both
forms of the tag unit side by side, and compared every port and the main
registers each clock, showed the first difference in the row that is
written to the tag copies (``write_row``), at 388 ns into test=workload.
All inputs of that row agreed.

The row puts each new tag in at the way of its slot,
``write_row[32*result_way[k] +: 32]``. Yosys turns that write into shifts,
and writes them back as an indexed select with a negative base, which
Verilator reads wrongly, so the second slot's tag was lost. Yosys's own
evaluation of its read (a SAT query on the same inputs) gives the right row,
so the fault lies between the written Verilog and the simulator, not in the
RTL. The write is now made with a constant part-select for each way,
chosen by comparing the slot's way. No other write in the RTL has a variable
base.

Checks of the change
--------------------

Both edits were checked against the frozen RTL by the equivalence checker,
with the frozen tag unit synthesized and the new RTL as the reference:

.. list-table::
   :header-rows: 1

   * - Unit
     - Verdict
   * - ``kloof_tags_epoch`` (frozen against new)
     - EQUIVALENT
   * - ``kloof_tags`` with its epoch unit (frozen against new)
     - EQUIVALENT
   * - ``kloof_tags_epoch`` with its OR made an XOR
     - NOT-EQUIVALENT, as it must be

The testbench passes 12 of 12 runs in Verilator, the tag unit test passes at
LOOKUPS of 4, 3 and 2, and the tag unit in its Yosys-written form now passes
test=workload, test=backpressure and test=invalidate in the testbench.

The flow from synthesis to GDS was run on the new RTL (run 011 in
``runs.csv``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen RTL, same flow
     - Run 011 RTL
   * - Synthesized cells
     - 86,756
     - 87,812
   * - Starting utilization
     - 44.29%
     - 44.38%
   * - Setup slack at SS, flow's extracted timing
     - +52.1 ps
     - +34.6 ps
   * - Hold slack at FF, flow's extracted timing
     - +6.6 ps
     - +9.7 ps

Synthesis counts moved in units that did not change (the address unit by
477 cells), so part of the difference is synthesis's own variation between
runs. The outline is unchanged: 380.16 x 190.08 um, narrow strip 15.12 um.
