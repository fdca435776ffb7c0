signoff-27: release 3.3 released
================================

``make signoff SIGNOFF_ARGS=--release`` on a clean clone of commit ad3b44a with
the lock beside it, 62 minutes in all while a CI rehearsal on the same commit
shared the machine for its first 35. Every stage was rebuilt from the committed
files, and the final DEF came out byte for byte route-26's (sha256
75e72f65...49e9f2bd6f), as did the CI rehearsal's. Sign-off passed with 32
checks, the record 17 of 17 against signoff-26's figures in runs/signoff.csv,
and faults 16 of 16. Our own checks then passed with nothing in the pending
list.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 2 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 22 s
   PASS  bench        16 of 16 items passed, 51 s
   PASS  placement    3 of 3 items passed, 54 s
   PASS  structure    6 of 6 items passed, 92 s
   PASS  grid         7 of 7 items passed, 139 s
   PASS  antenna      1 of 1 items passed, 171 s
   PASS  parasitics   3 of 3 items passed, 266 s
   PASS  electrical   19 of 19 items passed, 267 s
   PASS  corners      12 of 12 items passed, 276 s
   PASS  slack        39 of 39 items passed, 283 s
   PASS  crossings    11 of 11 items passed, 293 s
   PASS  macros       15 of 15 items passed, 325 s
   PASS  coverage     3 of 3 items passed, 433 s
   PASS  exceptions   3 of 3 items passed, 753 s
   PASS  clocks       13 of 13 items passed, 753 s
   PASS  constrained  19 of 19 items passed, 757 s
   PASS  sdc          23 of 23 items passed, 762 s
   PASS  power        4 of 4 items passed, 1028 s
   PASS  drc          3 of 3 items passed, 1602 s
   PASS  routing      6 of 6 items passed, 1687 s
   PASS  lvs          12 of 12 items passed, 1721 s
   PASS  equiv        6 of 6 items passed, 1761 s
   PASS  ir           2 of 2 items passed, 1852 s
   PASS  mutants      2 of 2 items passed, 1870 s
   PASS  rtl          7 of 7 items passed, 2061 s
   PASS  gatesim      24 of 24 items passed, 2417 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       16 of 16 items passed, 119 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS verdite_csc: 32 passed; not applicable: frozen, levels

The CI rehearsal beside it (``.ci/run`` on a clean clone of ad3b44a, an empty
HOME and only PATH in the environment) passed 57 steps, failed none and left
none open, in 35 minutes.
