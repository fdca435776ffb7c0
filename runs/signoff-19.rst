signoff-19: release 2.1
=======================

``make signoff SIGNOFF_ARGS=--release`` on a clean clone of commit 072fafa
(tag ``v2.1``) with the lock beside it, 54 minutes for the sign-off command
while CI ran beside it. It ran every stage from synthesis to GDS and the views,
the sign-off command with the release bars, our own checks and the listed
``end_burst`` run. The final DEF and the layout picture are byte for byte those
of route-20 (signoff-18's build).

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 21 s
   PASS  bench        16 of 16 items passed, 45 s
   PASS  placement    3 of 3 items passed, 61 s
   PASS  structure    6 of 6 items passed, 89 s
   PASS  grid         7 of 7 items passed, 160 s
   PASS  antenna      1 of 1 items passed, 187 s
   PASS  coverage     3 of 3 items passed, 292 s
   PASS  crossings    8 of 8 items passed, 342 s
   PASS  parasitics   3 of 3 items passed, 479 s
   PASS  electrical   19 of 19 items passed, 480 s
   PASS  slack        39 of 39 items passed, 548 s
   PASS  corners      12 of 12 items passed, 548 s
   PASS  macros       15 of 15 items passed, 629 s
   PASS  exceptions   3 of 3 items passed, 1250 s
   PASS  clocks       13 of 13 items passed, 1252 s
   PASS  constrained  19 of 19 items passed, 1253 s
   PASS  sdc          23 of 23 items passed, 1261 s
   PASS  power        4 of 4 items passed, 1654 s
   PASS  routing      6 of 6 items passed, 1743 s
   PASS  equiv        6 of 6 items passed, 1915 s
   PASS  mutants      2 of 2 items passed, 2032 s
   PASS  gatesim      24 of 24 items passed, 2144 s
   PASS  lvs          12 of 12 items passed, 2225 s
   PASS  ir           2 of 2 items passed, 2289 s
   PASS  rtl          7 of 7 items passed, 2346 s
   PASS  drc          3 of 3 items passed, 2428 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       15 of 15 items passed, 278 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS verdite_csc: 32 passed; not applicable: frozen, levels

The record check compared the run's 17 figures with signoff-18's in
runs/signoff.csv and found each equal. Faults passed 15 of 15. Our own checks
then passed with signoff-18's figures (capture hold +0.092 / +0.047 ns, stage
balance 0.863 ns, fanout worst 16, chains 1159 to 1160, lane latency 8, gating
share 96.1% and 96.0%, the region check, the LEF equal to the released shapes,
and the proof of the RTL against 1.1's in all eight parts), with route-20's
global-route overflow open as listed, and the ``end_burst`` run failed as
listed. The views in ``views/`` were proved current by the rebuilt check
(9 of 9).
