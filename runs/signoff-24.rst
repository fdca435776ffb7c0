signoff-24: release 3.2 recorded
================================

``make signoff SIGNOFF_ARGS=--record`` on the build of route-25 (commit 5215ab7,
whose layout and views are 9693baa's and 0d01e53's), 39 minutes for the
sign-off command while the strict antenna deck shared the machine. Sign-off
passed with 31 checks and wrote its 15 figures to runs/signoff.csv, which the
release run compares against. Faults passed 16 of 16. Our own checks then
passed, with the global-route overflow of one edge open as listed
(``check-route-overflow``).

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 20 s
   PASS  bench        16 of 16 items passed, 44 s
   PASS  placement    3 of 3 items passed, 44 s
   PASS  structure    6 of 6 items passed, 74 s
   PASS  grid         7 of 7 items passed, 114 s
   PASS  antenna      1 of 1 items passed, 124 s
   PASS  parasitics   3 of 3 items passed, 230 s
   PASS  electrical   19 of 19 items passed, 234 s
   PASS  corners      12 of 12 items passed, 245 s
   PASS  crossings    11 of 11 items passed, 251 s
   PASS  slack        39 of 39 items passed, 252 s
   PASS  coverage     3 of 3 items passed, 348 s
   PASS  macros       15 of 15 items passed, 357 s
   PASS  exceptions   3 of 3 items passed, 645 s
   PASS  constrained  19 of 19 items passed, 652 s
   PASS  clocks       13 of 13 items passed, 653 s
   PASS  sdc          23 of 23 items passed, 655 s
   PASS  power        4 of 4 items passed, 1208 s
   PASS  routing      6 of 6 items passed, 1496 s
   PASS  equiv        6 of 6 items passed, 1703 s
   PASS  drc          3 of 3 items passed, 1778 s
   PASS  ir           2 of 2 items passed, 1797 s
   PASS  mutants      2 of 2 items passed, 1869 s
   PASS  rtl          7 of 7 items passed, 2079 s
   PASS  gatesim      24 of 24 items passed, 2129 s
   PASS  lvs          12 of 12 items passed, 2138 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       16 of 16 items passed, 208 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS verdite_csc: 31 passed; not applicable: frozen, levels, record

Figures: setup +0.648 ns (func, slow corner; 3.1: +0.911 ns), hold +0.052 ns
(fast corner, both modes; 3.1: +0.057 ns), shift +0.912 ns (a path from
``core_rst_n`` under its 9.259 ns bound; 3.1: +1.549 ns), power 95.8 mW at
the workload (3.1: 92.6 mW), IR drop 0.059% (VDD) and 0.076% (VSS), 97,796
placed cells, 8.60 m of wire (3.1: 8.66 m), die 3900 x 1560 um (6.084 mm2).
Our checks on the same layout: floorplan (start 63.6%, 3 rows in every
stack), capture hold +0.239 / +0.052 ns, stage balance 1.616 ns against
1.9 ns, fanout worst 16, chains 1181 to 1182, lane latency 8 on all taps,
gating share 96.0% synthesized (17,890 of 18,633) and 96.0% final (18,154 of
18,908), the LEF's pins against 3.0's in name, direction, edge, layer and
order, every SRAM read path's skew at or below zero (the sum memory closest,
-0.299 ns), every region under 80% after the flow (the band fullest at
77.3%), the longest tap net 768 um against 1,292 um, the burst and repair runs
in both simulators, the reset crossing bench 863 of 863 trials, and the
global-route overflow of 1 edge open as listed.

The function part of the run: bench 16 of 16, coverage 97.4% of lines and
96.3% of branches, mutants 27 of 30 and 18 of 20 (the survivors are argued in
the known issues), gatesim 24 of 24. The crossing check passes 11 of 11 with
the two pointer-clear synchronizers declared. Its preview on route-23 had
refused a read stop from a synchronizer's first stage (run record route-25).

The run record is signoff-24.timing.rst (timing excerpts, gating checks and
insertion), signoff-24.power.rst (power by group and by unit), route-25.hold_causes.rst
(3,138 hold buffers by cause, against route-22's 3,845) and route-25.rst (the
trials). The kit's antenna deck in its stricter form (``make
check-antenna-strict``, 35 minutes on route-25's GDS) found no violation: 0
gates on 0 nets, against an allowance of 1.1 times each rule's limit.

Power by unit against 3.1 (signoff-22), at the workload, typical corner:

.. list-table::
   :header-rows: 1

   * - part
     - 3.1 (mW)
     - 3.2 (mW)
   * - lanes
     - 57.91
     - 58.03
   * - sum memory
     - 8.62
     - 8.64
   * - finalizer
     - 0.44
     - 0.44
   * - history
     - 0.55
     - 0.56
   * - matcher
     - 0.55
     - 0.55
   * - control
     - 1.28
     - 1.29
   * - link
     - 0.65
     - 0.66
   * - clock tree
     - 19.87
     - 23.25
   * - hold buffers
     - 0.82
     - 0.50
   * - total
     - 92.6
     - 95.8

The units are 3.1's within 0.1 mW. The clock tree adds 3.4 mW. On route-22
and on the route-24 trial the tree builder chose inverters for most of the
tree (1,908 ``sg13g2_inv_4`` on route-22), and on route-25 it chose buffers
only (1,874 ``sg13g2_buf_8`` and 1,695 ``sg13g2_buf_4``), 4,676 cells against
4,171, whose internal power rises from 6.7 to 11.6 mW. No flow setting changed
between route-24 and route-25, only the link's RTL, and we have not found why
the builder chose so. The power stays under its limit of 115 mW, and the
choice is listed in the known issues.
