signoff-20: release 3.0 recorded
================================

``make signoff SIGNOFF_ARGS=--record`` on the build of route-21 (commit
e9b9d82), with the lock beside the checkout, 61 minutes in all while CI and the
strict antenna deck shared the machine. Sign-off passed with 31 checks and
wrote its 15 figures to runs/signoff.csv, which the release run compares
against. Faults passed 15 of 15. Our own checks then passed, and the
``end_burst`` run failed as listed. A first record run, on 42b3123, was stopped
when its electrical check refused lane 4's camera line buffer (29 BIST pins
over their slew limit behind one tie, ``A_DOUT[19]`` at 78.6 fF against 64 fF),
whose stack kept no row between its halos; route-21's stacks keep 3 (run record
route-21, Stack gap).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      9 of 9 items passed, 3 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  size         2 of 2 items passed, 36 s
   PASS  bench        16 of 16 items passed, 77 s
   PASS  placement    3 of 3 items passed, 100 s
   PASS  structure    6 of 6 items passed, 137 s
   PASS  antenna      1 of 1 items passed, 229 s
   PASS  grid         7 of 7 items passed, 233 s
   PASS  crossings    8 of 8 items passed, 374 s
   PASS  coverage     3 of 3 items passed, 381 s
   PASS  electrical   19 of 19 items passed, 515 s
   PASS  parasitics   3 of 3 items passed, 518 s
   PASS  corners      12 of 12 items passed, 546 s
   PASS  macros       15 of 15 items passed, 547 s
   PASS  slack        39 of 39 items passed, 548 s
   PASS  exceptions   3 of 3 items passed, 1243 s
   PASS  constrained  19 of 19 items passed, 1246 s
   PASS  clocks       13 of 13 items passed, 1247 s
   PASS  sdc          23 of 23 items passed, 1258 s
   PASS  power        4 of 4 items passed, 1579 s
   PASS  routing      6 of 6 items passed, 1945 s
   PASS  equiv        6 of 6 items passed, 2010 s
   PASS  gatesim      24 of 24 items passed, 2083 s
   PASS  mutants      2 of 2 items passed, 2139 s
   PASS  lvs          12 of 12 items passed, 2242 s
   PASS  ir           2 of 2 items passed, 2367 s
   PASS  rtl          7 of 7 items passed, 2425 s
   PASS  drc          3 of 3 items passed, 2563 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       15 of 15 items passed, 332 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS verdite_csc: 31 passed; not applicable: frozen, levels, record

Figures: setup +0.591 ns (func, slow corner; 2.1: +0.582 ns), hold +0.049 ns
(fast corner, both modes), shift setup +1.090 ns, power 91.3 mW at the workload
(2.1: 94.9 mW), IR drop 0.083% (VDD) and 0.067% (VSS) fed at the 1,155
crossings of each rail, 95,807 placed cells, 8.31 m of wire (2.1: 8.76 m), die
3875 x 1550 um (6.006 mm2). Our checks on the same layout: floorplan (start
63.9%, 3 rows in every stack), capture hold +0.242 / +0.049 ns, stage balance
1.474 ns against 1.9 ns, fanout worst 16, chains 1159 to 1160, lane latency 8 on
all taps, gating share 96.1% synthesized (17,554 of 18,274) and 96.0% final
(17,824 of 18,559), 390 gates placed, the LEF's pins against 2.1's in name,
direction, edge, layer and order, every SRAM read path's skew at or below zero
(bank 1 closest, -0.087 ns), every region under 80% after the flow, and the
global-route overflow of 5 edges open as listed (``check-route-overflow``).

The run record is signoff-20.timing.rst (timing excerpts, gating checks and
insertion), signoff-20.power.rst (power by group and by unit; signoff-18.power.rst
holds 2.1's), route-21.hold_causes.rst (3,565 hold buffers by cause, against
route-20's 3,034) and route-21.rst (the trials, regions and back-end nets).
The kit's antenna deck in its stricter form (``make check-antenna-strict``, 47
minutes on route-21's GDS) found no violation: 0 gates on 0 nets, against an
allowance of 1.1 times each rule's limit.

SRAM read paths on the final layout (``make check-sram-clocks``, func, slow
corner, maximum RC), beside route-20's worst skew from route-20.sram_clocks.rst:

.. list-table::
   :header-rows: 1

   * - SRAM port
     - skew, route-21
     - read slack less 0.5 ns
     - skew, route-20
   * - lane 0 line buffer
     - -0.312
     - +1.449
     - -0.443
   * - lane 1 line buffer
     - -0.131
     - +1.340
     - -0.259
   * - lane 2 line buffer
     - -0.341
     - +1.322
     - -0.367
   * - lane 3 line buffer
     - -0.229
     - +1.425
     - -0.217
   * - lane 4 line buffer
     - -0.272
     - +1.194
     - -0.427
   * - lane 5 line buffer
     - -0.121
     - +1.316
     - -0.476
   * - history bank 0
     - -0.201
     - +0.091
     - -0.281
   * - history bank 1
     - -0.087
     - +0.520
     - -0.500
   * - history bank 2
     - -0.093
     - +0.524
     - -0.427
   * - history bank 3
     - -0.225
     - +0.282
     - -0.445
   * - history bank 4
     - -0.241
     - +0.389
     - -0.238
   * - sum memory
     - -0.235
     - +0.524
     - -0.095
