route-17 to route-19: release 2.0 from its RTL
===============================================

Release 2.0's RTL, 1.1's function with clock gating throughout, taken through
the whole flow from synthesis in 1.1's outline. Each run was judged with
partial sign-off runs (``--only`` with an output folder of its own) before the
record run, signoff-14.

Cells
-----

The hold multiplexers are gone: synthesis maps a register that holds on a
``$_DFFE_`` flop with its hold logic (an AOI or a NAND pair a bit), and a gated
register on a plain flop. The gates rise from 110 to 309 in synthesis, and to
469 after placement copies them by region (route-19).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (signoff-12)
     - 2.0 (route-19)
   * - synthesized cells
     - 87,697
     - 72,931
   * - synthesized registers
     - 18,260
     - 18,268
   * - clock gates
     - 110
     - 469 (309 in synthesis)
   * - scan-mapped cell area
     - 1,796,203 um2
     - 1,680,234 um2
   * - starting utilization in the 3950 x 1580 um outline
     - 63.8%
     - 59.7%
   * - placed cells (final)
     - 106,263
     - 95,068
   * - hold buffers (power table)
     - 3,432
     - 7,104

The floorplan no longer sizes the die from the cells: it takes 1.1's outline,
so the macros, pins and LEF stay 1.1's, and the starting utilization is what
2.0's cells give in it.

route-17 (6bf0149)
------------------

The first full flow of 2.0, 3 min 38 s from synthesis to GDS at 8 threads.

.. code-block:: text

   setup WNS slow_func          1.203 ns
   hold WNS fast_func           0.066 ns
   global route overflow        0 gcell edges
   router DRC markers: 0
   clock gates put at the centroid of their registers: 309, widest group 2701 um

Sign-off, ``--only slack,electrical,clocks,power,ir,goals,antenna``
(partial1): power 95.9 mW at the workload, IR drop, clocks, electrical and
antennas passed, but hold at the fast corner failed by 5 ps on five scan paths:

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.005302 ns (at least 0),
     g_lane[5].u_lane.tag_4[33]$_DFF_P_/Q to g_lane[5].u_lane.tag_3[33]$_DFF_P_/SCD;
     5 of 37907 endpoints miss, by 0.01648 ns in all

The capture register's clock came through another gate's branch with a
0.206 ns buffer stage, 254 ps after the launch. The flow's ECO stage saw the
worst hold at +66 ps, and sign-off on minimum RC at -5 ps. The ECO stage also
decided whether to repair from ``worst_slack -min``, which reads the current
mode's scene only (slow, +0.194 ns), so it repaired nothing.

route-18 (a7d0db3)
------------------

The ECO stage now takes the worst slack of every scene, with a hold margin of
0.12 ns, which covers the 71 ps between its view and sign-off's. It added 4,968
hold buffers, resized 323 cells and rerouted 10,502 nets with no overflow.
Sign-off (partial2, ``--only slack,electrical``): setup +1.132 ns, hold
+0.045 ns, both passed.

route-19 (8cdc6c8)
------------------

The design review found gated groups spread over the die: the sum memory's
data gate clocked 69 registers over 2,701 um, and each record mask group 265
registers over 1,820 by 1,100 um. Placement now copies a gate into each region
(four columns, two halves) that holds 8 or more of its group's registers; 120
gates gained 160 copies, and the widest group is 1,017 um. The link's FIFO
words became one packed array, since sign-off's RTL reader took the unpacked
array written on sixteen clocks as a memory it could not map.

.. code-block:: text

   clock gates split by region: 120 gates, 160 copies
   clock gates put at the centroid of their registers: 469, widest group 1017 um
   setup WNS slow_func          1.045 ns
   hold WNS fast_func           0.120 ns
   cells added: 4361            (ECO stage, hold)
   global route overflow        0 gcell edges
   router DRC markers: 0
   wiring loops: 1

Its sign-off is signoff-14.

Placement of the lanes
----------------------

The layout picture shows the placement by unit. The back end (control, link,
matcher, finalizer and the sum memory's pipeline) needs more area than the east
slot, and spills into the third channel's column, so the lanes of channels 1
and 2 sit west of their columns, pins and line buffers. In route-17 the median
of lane 4's registers lay at x = 1,112 um and lane 5's at 1,094 um, against
their column from 1,975 to 2,942 um. Timing meets with over 1 ns to spare, but
the taps' and line buffers' nets run up to about 1.5 mm. Placement regions for
the lanes were not tried: after flat synthesis 60% of the cells carry no unit
name that could put them into one. The known issues list it.
