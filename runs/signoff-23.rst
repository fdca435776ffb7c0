signoff-23: release 3.1 released
================================

``make signoff SIGNOFF_ARGS=--release`` on a clean clone of commit e8731d5 with
the lock beside it, 75 minutes in all while a CI rehearsal on the same commit
shared the machine. Every stage was rebuilt from the committed files, and the
final DEF came out byte for byte route-22's (sha256 39109516...942099a). Sign-off
passed with 32 checks, the record 17 of 17 against signoff-22's figures in
runs/signoff.csv, and faults 16 of 16. Our own checks then passed, with the
link's reset crossing bench open as listed (``check-reset-crossing``, 2 of 863
trials).

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 2 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  bench        16 of 16 items passed, 62 s
   PASS  placement    3 of 3 items passed, 66 s
   PASS  structure    6 of 6 items passed, 103 s
   PASS  antenna      1 of 1 items passed, 181 s
   PASS  grid         7 of 7 items passed, 183 s
   PASS  parasitics   3 of 3 items passed, 314 s
   PASS  electrical   19 of 19 items passed, 315 s
   PASS  corners      12 of 12 items passed, 327 s
   PASS  slack        39 of 39 items passed, 342 s
   PASS  crossings    10 of 10 items passed, 348 s
   PASS  coverage     3 of 3 items passed, 354 s
   PASS  macros       15 of 15 items passed, 601 s
   PASS  exceptions   3 of 3 items passed, 1054 s
   PASS  clocks       13 of 13 items passed, 1058 s
   PASS  constrained  19 of 19 items passed, 1058 s
   PASS  sdc          23 of 23 items passed, 1062 s
   PASS  routing      6 of 6 items passed, 1764 s
   PASS  power        4 of 4 items passed, 1859 s
   PASS  drc          3 of 3 items passed, 2379 s
   PASS  equiv        6 of 6 items passed, 2505 s
   PASS  mutants      2 of 2 items passed, 2695 s
   PASS  ir           2 of 2 items passed, 2714 s
   PASS  gatesim      24 of 24 items passed, 2829 s
   PASS  rtl          7 of 7 items passed, 2910 s
   PASS  lvs          12 of 12 items passed, 3005 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       16 of 16 items passed, 209 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS verdite_csc: 32 passed; not applicable: frozen, levels
   FAIL: 2 failures, in 2 of 863 trials (1 s; log: build/sim/reset_crossing/sim.log)

Figures, equal to signoff-22's: setup +0.911 ns (func, slow corner), hold
+0.057 ns (fast corner), shift setup +1.549 ns, power 92.6 mW, 8.66 m of wire,
99,354 placed cells, IR drop 0.087% on the worse rail. Commits after e8731d5
touch only documents and run records.
