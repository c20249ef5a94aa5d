Sign-off of the remaining checks of run 008
===========================================

The whole sign-off run of run 008 stopped after 45 minutes, when the
session that started it ended, with the mutant, RTL, routing, DRC, drop,
clock and constraint checks unfinished. These were started again on the
same final files, with the structure fix below, as::

   signoff run signoff/kloof_tl1.toml --only structure,lvs,electrical,rtl,routing,drc,ir,clocks,sdc,constrained,exceptions -j 6 --out build/signoff-base2

Results when this record was written (40 minutes in)::

   PASS  structure    7 of 7 items passed, 136 s
           note: unread inputs that are listed: 41
   OPEN  lvs          6 of 7 items passed, 1025 s
           fail wells: 680 n-wells reach no tap (fill every row): 343.818,159.03 um, ...
   OPEN  electrical   12 of 13 items passed, 2073 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_reg_n

Structure failed in run 008 on 41 unread inputs: descriptor bits 63:52,
which the specification reserves, and write-data bits 31:3, which no
register uses. They are now listed under ``[[allow]]`` with that reason,
and the check passes. The wells and port-buffer items are unchanged, since
the layout is the same; both stand in ``signoff/pending``.

Not judged when this record was written: rtl (its Yosys read of the RTL
had run for over 25 minutes), routing, drc, ir, clocks, sdc, constrained
and exceptions. The mutant check was not part of this run.
