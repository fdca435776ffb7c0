signoff-17: release 2.1's first record attempt
==============================================

``make signoff SIGNOFF_ARGS=--record`` on the build of route-20 (commit
e8dd6b5), 40 minutes for the sign-off command. Every check that judges the
layout passed, with the figures that signoff-18 recorded on the same layout
(setup +0.582 ns, hold +0.047 ns, power 94.9 mW). The run failed on two of its
15 fault cases, whose checks failed on the clean copy, before any fault:

* ``route_drc_markers``: our route check failed on route-20's global-route
  overflow (14 gcell edges over by one track), which was not listed. It now
  stands in the pending list as ``check-route-overflow``, keyed apart from
  sign-off's routing check.
* ``stage_two_loaded``: the stage-balance check now reads the ECO stage's
  slow-corner SPEF, which a copy of the project over 3 GB lacks, since the
  fault listed only the nominal one. The fault now damages and needs the
  slow-corner copy.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 2 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 18 s
   PASS  bench        16 of 16 items passed, 43 s
   PASS  placement    3 of 3 items passed, 57 s
   PASS  structure    6 of 6 items passed, 81 s
   PASS  grid         7 of 7 items passed, 147 s
   PASS  antenna      1 of 1 items passed, 153 s
   PASS  crossings    8 of 8 items passed, 270 s
   PASS  coverage     3 of 3 items passed, 273 s
   PASS  parasitics   3 of 3 items passed, 345 s
   PASS  electrical   19 of 19 items passed, 345 s
   PASS  corners      12 of 12 items passed, 354 s
   PASS  slack        39 of 39 items passed, 376 s
   PASS  macros       15 of 15 items passed, 486 s
   PASS  exceptions   3 of 3 items passed, 982 s
   PASS  constrained  19 of 19 items passed, 1054 s
   PASS  clocks       13 of 13 items passed, 1054 s
   PASS  sdc          23 of 23 items passed, 1066 s
   PASS  power        4 of 4 items passed, 1209 s
   PASS  routing      6 of 6 items passed, 1531 s
   PASS  equiv        6 of 6 items passed, 1632 s
   PASS  mutants      2 of 2 items passed, 1790 s
   PASS  lvs          12 of 12 items passed, 1935 s
   PASS  ir           2 of 2 items passed, 1944 s
   PASS  gatesim      24 of 24 items passed, 1955 s
   PASS  rtl          7 of 7 items passed, 2078 s
   PASS  drc          3 of 3 items passed, 2112 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   ERROR faults       13 of 15 items passed, 226 s
           error route_drc_markers: the command fails without the fault: make[1]: *** [checks.mk:222: check-route] Error 1
           error stage_two_loaded: the command fails without the fault: make[1]: *** [checks.mk:49: check-stage-balance] Error 1
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL verdite_csc (not signed off): 30 passed; failed: faults; not applicable: frozen, levels, record

Our own checks were run after it, and three of them read a build that a check's
prerequisite had begun to rebuild from a flow script edited during the run; they
were not judged from this run. signoff-18 ran them all on route-20 again.
