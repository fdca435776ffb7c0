signoff-16: release 2.0
=======================

``make signoff SIGNOFF_ARGS=--release`` on a clean clone of commit 6c096d7
(tag ``v2.0``) with the lock beside it, 54 minutes. It ran every stage from
synthesis to GDS and the views, the sign-off command with the release bars,
our own checks and the listed ``end_burst`` run. The final DEF and the layout
picture are byte for byte those of route-19 (signoff-15's build).

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 24 s
   PASS  bench        16 of 16 items passed, 57 s
   PASS  placement    3 of 3 items passed, 59 s
   PASS  structure    6 of 6 items passed, 93 s
   PASS  grid         7 of 7 items passed, 146 s
   PASS  antenna      1 of 1 items passed, 150 s
   PASS  crossings    8 of 8 items passed, 276 s
   PASS  electrical   19 of 19 items passed, 302 s
   PASS  parasitics   3 of 3 items passed, 304 s
   PASS  coverage     3 of 3 items passed, 307 s
   PASS  slack        39 of 39 items passed, 318 s
   PASS  corners      12 of 12 items passed, 322 s
   PASS  macros       15 of 15 items passed, 344 s
   PASS  exceptions   3 of 3 items passed, 863 s
   PASS  clocks       13 of 13 items passed, 865 s
   PASS  constrained  19 of 19 items passed, 865 s
   PASS  sdc          23 of 23 items passed, 875 s
   PASS  power        4 of 4 items passed, 1488 s
   PASS  gatesim      24 of 24 items passed, 1774 s
   PASS  equiv        6 of 6 items passed, 1775 s
   PASS  routing      6 of 6 items passed, 1818 s
   PASS  mutants      2 of 2 items passed, 1943 s
   PASS  ir           2 of 2 items passed, 2138 s
   PASS  drc          3 of 3 items passed, 2146 s
   PASS  rtl          7 of 7 items passed, 2163 s
   PASS  lvs          12 of 12 items passed, 2176 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       14 of 14 items passed, 250 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS verdite_csc: 32 passed; not applicable: frozen, levels

The record check compared the run's 17 figures with signoff-15's in
runs/signoff.csv and found each equal. Faults passed 14 of 14, so every own
check's fault case that sign-off registers was refused. Our own checks then
passed with the figures of signoff-15: capture hold +0.341 / +0.112 ns, stage
balance 0.901 ns, fanout worst 16, chains 1159 to 1160, lane latency 8, gating
share 96.1%, the LEF equal to 1.1's in shapes, and the proof of the RTL
against 1.1's in all eight parts. The ``end_burst`` run failed as listed.

The views in ``views/`` were proved current by the rebuilt check (9 of 9).
The run took the cases of the twelve runs as at 6c096d7; the stimuli that
commit f8a79f1 added later to ``link`` and ``settings`` are not in it.
