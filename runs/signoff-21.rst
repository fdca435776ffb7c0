signoff-21: release 3.0
=======================

``make signoff SIGNOFF_ARGS=--release`` on a clean clone of commit f54fefd
(tagged ``v3.0``), with the lock beside the checkout, 62 minutes in all while
CI shared the machine for its last half hour. The clone built every stage from
synthesis with an empty build folder. Sign-off passed with 32 checks, the
record 17 of 17 against signoff-20's figures in runs/signoff.csv and faults 15
of 15. Our own checks then passed, and the ``end_burst`` run failed as listed.
The final DEF is byte for byte route-21's (sha256 02434e43...), and the GDS has
the same geometry (KLayout's layout compare), so the strict antenna deck of
signoff-20's record stands for it.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 2 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 22 s
   PASS  bench        16 of 16 items passed, 46 s
   PASS  placement    3 of 3 items passed, 61 s
   PASS  structure    6 of 6 items passed, 84 s
   PASS  grid         7 of 7 items passed, 142 s
   PASS  antenna      1 of 1 items passed, 146 s
   PASS  crossings    8 of 8 items passed, 271 s
   PASS  macros       15 of 15 items passed, 278 s
   PASS  coverage     3 of 3 items passed, 303 s
   PASS  parasitics   3 of 3 items passed, 310 s
   PASS  electrical   19 of 19 items passed, 311 s
   PASS  corners      12 of 12 items passed, 324 s
   PASS  slack        39 of 39 items passed, 324 s
   PASS  exceptions   3 of 3 items passed, 860 s
   PASS  clocks       13 of 13 items passed, 861 s
   PASS  constrained  19 of 19 items passed, 873 s
   PASS  sdc          23 of 23 items passed, 878 s
   PASS  power        4 of 4 items passed, 1498 s
   PASS  equiv        6 of 6 items passed, 1699 s
   PASS  mutants      2 of 2 items passed, 1765 s
   PASS  gatesim      24 of 24 items passed, 1808 s
   PASS  routing      6 of 6 items passed, 1816 s
   PASS  ir           2 of 2 items passed, 2005 s
   PASS  rtl          7 of 7 items passed, 2101 s
   PASS  lvs          12 of 12 items passed, 2148 s
   PASS  drc          3 of 3 items passed, 2186 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       15 of 15 items passed, 322 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS verdite_csc: 32 passed; not applicable: frozen, levels

Figures equal signoff-20's: setup +0.591 ns, hold +0.049 ns, 91.3 mW, 95,807
placed cells, 8.31 m of wire, IR drop 0.083%.
