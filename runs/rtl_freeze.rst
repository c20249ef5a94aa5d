RTL freeze
==========

The RTL is frozen at commit 0cf4081, the last commit that changed
``rtl/``. The first full pass (``008-first-full-pass.rst``) was built from
it, and the testbench, coverage (99.3% of lines, 99.7% of branches) and the
project's checks ran on it.

From here on, a change to ``rtl/`` needs a reason from a sign-off report,
a review or a failing test, named in its commit and in a run record.

Changes since the freeze:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Record
   * - In-use update of ``kloof_tags_epoch`` as one vector OR; tag row
       write of ``kloof_tags`` by a constant part-select for each way
     - The sign-off mutant check's Yosys read took 1,071 s, and the
       Verilog it writes back failed test=workload with no mutant on.
       Both units were proven equivalent to the frozen RTL.
     - ``011-rtl-read-for-mutants.rst``

One change was prepared and not applied: the tag unit's array updates were
reworked for timing margin (kloof_tags alone: +47 ps to +88 ps of slack at
943 ps before repair, 28,174 to 23,223 cells, with the kept rows replaced by
a re-read of the changed set). The placed and routed block already meets
setup without it, so it was set aside until a report calls for it. Its
files were never committed and are no longer kept, so the figures above
are those measured when it was prepared, and taking it up again means
writing it again.
