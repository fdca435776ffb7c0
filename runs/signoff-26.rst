signoff-26: release 3.3 recorded
================================

``make signoff SIGNOFF_ARGS=--record`` on the build of route-26 (commit
289309e, whose flow is a486718's and whose views are 289309e's), 67 minutes in
all with the rebuild from the floorplan and our own checks, while the strict
antenna deck shared the machine for 40 of them. Every stage from the floorplan
on was rebuilt, and the final DEF came out byte for byte the one of route-26's
first build (sha256 75e72f65...49e9f2bd6f). Sign-off passed with 31 checks and
wrote its 15 figures to runs/signoff.csv, which the release run compares
against. Faults passed 16 of 16. Our own checks then passed with nothing in
the pending list, the new reset window and reset delay checks included.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 21 s
   PASS  placement    3 of 3 items passed, 60 s
   PASS  bench        16 of 16 items passed, 63 s
   PASS  structure    6 of 6 items passed, 80 s
   PASS  antenna      1 of 1 items passed, 141 s
   PASS  grid         7 of 7 items passed, 144 s
   PASS  parasitics   3 of 3 items passed, 243 s
   PASS  electrical   19 of 19 items passed, 245 s
   PASS  corners      12 of 12 items passed, 261 s
   PASS  slack        39 of 39 items passed, 270 s
   PASS  crossings    11 of 11 items passed, 290 s
   PASS  coverage     3 of 3 items passed, 308 s
   PASS  macros       15 of 15 items passed, 320 s
   PASS  exceptions   3 of 3 items passed, 886 s
   PASS  constrained  19 of 19 items passed, 901 s
   PASS  clocks       13 of 13 items passed, 901 s
   PASS  sdc          23 of 23 items passed, 906 s
   PASS  routing      6 of 6 items passed, 1946 s
   PASS  equiv        6 of 6 items passed, 2112 s
   PASS  power        4 of 4 items passed, 2137 s
   PASS  drc          3 of 3 items passed, 2350 s
   PASS  mutants      2 of 2 items passed, 2358 s
   PASS  lvs          12 of 12 items passed, 2456 s
   PASS  rtl          7 of 7 items passed, 2535 s
   PASS  ir           2 of 2 items passed, 2538 s
   PASS  gatesim      24 of 24 items passed, 2766 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       16 of 16 items passed, 168 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS verdite_csc: 31 passed; not applicable: frozen, levels, record

Figures: setup +0.831 ns (func, slow corner; 3.2: +0.648 ns), hold +0.048 ns
(fast corner, both modes; 3.2: +0.052 ns), shift +1.318 ns (a path from
``core_rst_n`` under its 9.259 ns bound; 3.2: +0.912 ns), power 95.9 mW at
the workload (3.2: 95.8 mW), IR drop 0.061% (VDD) and 0.076% (VSS), 98,314
placed cells, 8.70 m of wire (3.2: 8.60 m), die 3900 x 1560 um (6.084 mm2).
Routing: 0 violations, 0 opens, 0 shorts over 99,448 signal nets. Our checks
on the same layout: global route overflow 0, after repair 0, in the ECO stage
0 (``check-route``), floorplan (start 63.6%, 3 rows in every stack), capture
hold +0.196 / +0.048 ns, stage balance 1.173 ns against 1.9 ns, fanout worst
16, chains 1181 to 1182, lane latency 8 on all taps, gating share 96.0%
synthesized (17,890 of 18,633) and 96.0% final (18,154 of 18,908), the LEF's
pins against 3.0's in name, direction, edge, layer and order, the Liberty
views within 14.0 ps of flat timing, every SRAM read path's skew at or below
zero (lane 5's line buffer closest, -0.309 ns), every region under 80% after
the flow (the band fullest at 78.5%), the longest tap net 768 um against
1,292 um, the reset chain delays 4.05 and 6.82 ns against 7.7 and 11.4 ns, the
burst and repair runs in both simulators, the reset crossing bench 863 of 863
trials and the reset window bench at 400 phases.

The function part of the run: bench 16 of 16, coverage 97.4% of lines and
96.3% of branches, mutants 27 of 30 and 18 of 20 with the same five survivors
as signoff-24 (the RTL is 3.2's; the known issues argue them), gatesim 24 of
24. The RTL proof leaves 157 of 60,402 compare points to 64 random runs of
20,000 cycles, which found no difference (156 on route-25's netlist).

The run record is signoff-26.timing.rst (timing excerpts, gating checks and
insertion), signoff-26.power.rst (power by group and by unit),
route-26.hold_causes.rst (3,149 hold buffers by cause, against route-25's
3,138) and route-26.rst (the cause of route-25's overflow and the trials). The
kit's antenna deck in its stricter form (``make check-antenna-strict``, 40
minutes on route-26's GDS) found no violation: 0 gates on 0 nets, against an
allowance of 1.1 times each rule's limit.

Power by unit against 3.2 (signoff-24), at the workload, typical corner:

.. list-table::
   :header-rows: 1

   * - part
     - 3.2 (mW)
     - 3.3 (mW)
   * - lanes
     - 58.03
     - 57.98
   * - sum memory
     - 8.64
     - 8.64
   * - finalizer
     - 0.44
     - 0.44
   * - history
     - 0.56
     - 0.56
   * - matcher
     - 0.55
     - 0.55
   * - control
     - 1.29
     - 1.29
   * - link
     - 0.66
     - 0.66
   * - clock tree
     - 23.25
     - 23.44
   * - hold buffers
     - 0.50
     - 0.47
   * - total
     - 95.8
     - 95.9

The units and the clock tree are 3.2's within 0.2 mW. The tree is again built
of buffers (1,874 ``sg13g2_buf_8`` and 1,695 ``sg13g2_buf_4`` among 4,676
cells), as on route-25; the known issues list that choice.
