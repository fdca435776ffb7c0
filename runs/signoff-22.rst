signoff-22: release 3.1 recorded
================================

``make signoff SIGNOFF_ARGS=--record`` on the build of route-22 (commit 102919a,
whose layout scripts are 0581152's), 66 minutes in all while a CI rehearsal and
the strict antenna deck shared the machine. Sign-off passed with 31 checks and
wrote its 15 figures to runs/signoff.csv, which the release run compares
against. Faults passed 16 of 16, the end queue at two deep among them. Our own
checks then passed, with the link's reset crossing bench open as listed
(``check-reset-crossing``). The bursts fault case's expected lines, which still
held 3.0's RTL's, were corrected before the own checks ran (commit ed968c0).

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 2 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 19 s
   PASS  placement    3 of 3 items passed, 57 s
   PASS  bench        16 of 16 items passed, 65 s
   PASS  structure    6 of 6 items passed, 80 s
   PASS  grid         7 of 7 items passed, 124 s
   PASS  antenna      1 of 1 items passed, 138 s
   PASS  coverage     3 of 3 items passed, 208 s
   PASS  crossings    10 of 10 items passed, 275 s
   PASS  parasitics   3 of 3 items passed, 319 s
   PASS  electrical   19 of 19 items passed, 325 s
   PASS  corners      12 of 12 items passed, 333 s
   PASS  slack        39 of 39 items passed, 336 s
   PASS  macros       15 of 15 items passed, 486 s
   PASS  exceptions   3 of 3 items passed, 1130 s
   PASS  clocks       13 of 13 items passed, 1134 s
   PASS  constrained  19 of 19 items passed, 1137 s
   PASS  sdc          23 of 23 items passed, 1144 s
   PASS  power        4 of 4 items passed, 1559 s
   PASS  drc          3 of 3 items passed, 2337 s
   PASS  equiv        6 of 6 items passed, 2561 s
   PASS  ir           2 of 2 items passed, 2593 s
   PASS  lvs          12 of 12 items passed, 2662 s
   PASS  mutants      2 of 2 items passed, 2687 s
   PASS  routing      6 of 6 items passed, 2738 s
   PASS  gatesim      24 of 24 items passed, 2741 s
   PASS  rtl          7 of 7 items passed, 2879 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       16 of 16 items passed, 334 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS verdite_csc: 31 passed; not applicable: frozen, levels, record
   FAIL: 2 failures, in 2 of 863 trials (1 s; log: build/sim/reset_crossing/sim.log)

Figures: setup +0.911 ns (func, slow corner; 3.0: +0.591 ns), hold +0.057 ns
(fast corner, both modes; 3.0: +0.049 ns), shift setup +1.549 ns (a recovery
path from ``core_rst_n``; 3.0: +1.090 ns), power 92.6 mW at the workload (3.0:
91.3 mW), IR drop 0.065% (VDD) and 0.087% (VSS), 99,354 placed cells, 8.66 m of
wire (3.0: 8.31 m), die 3900 x 1560 um (6.084 mm2). Our checks on the same
layout: floorplan (start 63.6%, 3 rows in every stack), capture hold +0.265 /
+0.057 ns, stage balance 1.008 ns against 1.9 ns, fanout worst 16, chains 1180
to 1181, lane latency 8 on all taps, gating share 96.1% synthesized (17,890 of
18,625) and 96.0% final (18,142 of 18,891), the LEF's pins against 3.0's in
name, direction, edge, layer and order, every SRAM read path's skew at or below
zero (bank 0 closest, -0.057 ns), every region under 80% after the flow, the
burst and repair runs in both simulators, and the global-route overflow of 1
edge after repair open as listed (``check-route-overflow``).

The function part of the run: bench 16 of 16 (the twelve runs, ``end_burst``
and the combined ``bursts`` among them), coverage 97.4% of lines and 96.3% of
branches, mutants 28 of 30 and 18 of 20 (the survivors are argued in the known
issues), gatesim 24 of 24.

The run record is signoff-22.timing.rst (timing excerpts, gating checks and
insertion), signoff-22.power.rst (power by group and by unit; signoff-20.power.rst
holds 3.0's), route-22.hold_causes.rst (3,845 hold buffers by cause, against
route-21's 3,565) and route-22.rst (the trials). The kit's antenna deck in its
stricter form (``make check-antenna-strict``, 49 minutes on route-22's GDS)
found no violation: 0 gates on 0 nets, against an allowance of 1.1 times each
rule's limit.

Power by unit against 3.0 (signoff-20), at the workload, typical corner:

.. list-table::
   :header-rows: 1

   * - part
     - 3.0 (mW)
     - 3.1 (mW)
   * - lanes
     - 58.00
     - 57.91
   * - sum memory
     - 8.62
     - 8.62
   * - finalizer
     - 0.45
     - 0.44
   * - history
     - 0.55
     - 0.55
   * - matcher
     - 0.39
     - 0.55
   * - control
     - 1.20
     - 1.28
   * - link
     - 0.65
     - 0.65
   * - clock tree
     - 18.88
     - 19.87
   * - hold buffers
     - 0.62
     - 0.82
   * - total
     - 91.3
     - 92.6

The new registers of control and the matcher add 0.24 mW. The clock tree adds
1.0 mW, with 112 more clock buffers for the larger die and the new registers,
and the hold buffers 0.2 mW.
