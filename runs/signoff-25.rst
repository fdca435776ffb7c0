signoff-25: release 3.2 released
================================

``make signoff SIGNOFF_ARGS=--release`` on a clean clone of commit 3cce4f3 with
the lock beside it, 58 minutes in all while a CI rehearsal on the same commit
shared the machine. Every stage was rebuilt from the committed files, and the
final DEF came out byte for byte route-25's (sha256 3c2b28f7...6add8f9b), as
did the CI rehearsal's. Sign-off passed with 32 checks, the record 17 of 17
against signoff-24's figures in runs/signoff.csv, and faults 16 of 16. Our own
checks then passed, with the global-route overflow of one edge open as listed
(``check-route-overflow``).

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 2 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 23 s
   PASS  bench        16 of 16 items passed, 62 s
   PASS  placement    3 of 3 items passed, 70 s
   PASS  structure    6 of 6 items passed, 94 s
   PASS  antenna      1 of 1 items passed, 132 s
   PASS  grid         7 of 7 items passed, 139 s
   PASS  crossings    11 of 11 items passed, 260 s
   PASS  parasitics   3 of 3 items passed, 287 s
   PASS  electrical   19 of 19 items passed, 289 s
   PASS  corners      12 of 12 items passed, 294 s
   PASS  slack        39 of 39 items passed, 298 s
   PASS  coverage     3 of 3 items passed, 380 s
   PASS  macros       15 of 15 items passed, 409 s
   PASS  exceptions   3 of 3 items passed, 711 s
   PASS  constrained  19 of 19 items passed, 712 s
   PASS  clocks       13 of 13 items passed, 717 s
   PASS  sdc          23 of 23 items passed, 727 s
   PASS  power        4 of 4 items passed, 1250 s
   PASS  lvs          12 of 12 items passed, 1623 s
   PASS  equiv        6 of 6 items passed, 1692 s
   PASS  routing      6 of 6 items passed, 1768 s
   PASS  ir           2 of 2 items passed, 1831 s
   PASS  drc          3 of 3 items passed, 1844 s
   PASS  mutants      2 of 2 items passed, 1900 s
   PASS  rtl          7 of 7 items passed, 2043 s
   PASS  gatesim      24 of 24 items passed, 2260 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       16 of 16 items passed, 127 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS verdite_csc: 32 passed; not applicable: frozen, levels

Commits after 3cce4f3 (7e3869e to the head of this record) touch only
documents and run records, so this run stands for them.

The CI rehearsal on the same commit (``.ci/run`` on a clean clone, with an
empty HOME and an environment holding only PATH) ran 53 steps: 53 passed, 0
failed, none open, 32 minutes while this run shared the machine.
