Release 1.2: make signoff from a clean checkout
===============================================

Run 036 is one ``make signoff`` at commit f5e9440 in a clean checkout with
an empty build folder, 12 sign-off jobs, on a 15-core machine. It took
1 h 14 min, and every step passed::

   release:   old-releases     PASS
   release:   layout-base      PASS
   release:   signoff-base     PASS
   release:   signoff-narrow   PASS
   release:   layout-narrow    PASS
   release:   views-base       PASS
   release:   views-narrow     PASS
   release:   compare-pins     PASS
   release:   checks-base      PASS
   release:   checks-narrow    PASS
   SIGNOFF PASS kloof_tl1-base: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kloof_tl1-narrow: 30 passed; not applicable: antenna, rebuilt, levels, faults
   compare_pins: 0 moved pins on the fixed edges (595 north, 186 west, 514 east), south order and x kept (401 pins)
   release: PASS, all 10 steps passed

Both final DEF files are those that run 035 judged (base SHA-256
c1bce957...51bca11, narrow 31ce54d3...d376e69f43), and every sign-off
figure equals run 035's. The record check passed (17 of 17), with the
excepted endpoints (204) and timed endpoints (71,970) that the record runs
of run 035 wrote. Excerpts of the base run::

   PASS  equiv        6 of 6 items passed, 249 s
   PASS  slack        42 of 42 items passed, 371 s
   PASS  crossings    10 of 10 items passed, 399 s
   PASS  drc          3 of 3 items passed, 1091 s
   PASS  clocks       16 of 16 items passed, 1825 s
   PASS  constrained  19 of 19 items passed, 1825 s
   PASS  goals        17 of 17 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s

Figures (power rests on the SRAMs' typical-only models and is an estimate):
setup +37.7 ps (base) and +33.4 ps (narrow) at SS, hold +9.4 and +11.7 ps
at FF, typical power 199.01 and 198.74 mW, cell area 15,375 and 15,204 um2,
IR drop 2.89%, port skew 20.4 and 21.5 ps, clock slew 34.4 and 26.6 ps.

The project's checks: base 7 passed and 2 open (``release_aims``,
``hold_buffers``), narrow 8 passed and 1 open (``release_aims``), as listed
in ``tb/pending``.

Still open
----------

* The 1.2 aims for power and cell area on both revisions, and the base
  revision's hold buffers (4,573 against 4,000).
* The base revision's worst setup path runs through the input buffer of
  ``ldret_in[162]``, which hold repair resized to ``HB1xp67``.
* Single faults in the register port's mend that the other parts mask are
  not caught by any test (run 035).
