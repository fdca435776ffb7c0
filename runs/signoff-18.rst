signoff-18: release 2.1 recorded
================================

``make signoff SIGNOFF_ARGS=--record`` on the build of route-20 (commit
7cd45e8), with the lock beside the checkout, 44 minutes for the sign-off
command. Sign-off passed with 31 checks and wrote its 15 figures to
runs/signoff.csv, which the release run compares against. Faults passed 15 of
15, among them the new ``regions_lane_lifted``. Our own checks then passed, and
the ``end_burst`` run failed as listed. The layout is route-20's, whose final
DEF two builds gave byte for byte.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 2 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  bench        16 of 16 items passed, 57 s
   PASS  placement    3 of 3 items passed, 65 s
   PASS  structure    6 of 6 items passed, 112 s
   PASS  antenna      1 of 1 items passed, 202 s
   PASS  grid         7 of 7 items passed, 209 s
   PASS  parasitics   3 of 3 items passed, 318 s
   PASS  electrical   19 of 19 items passed, 319 s
   PASS  corners      12 of 12 items passed, 349 s
   PASS  slack        39 of 39 items passed, 354 s
   PASS  macros       15 of 15 items passed, 358 s
   PASS  crossings    8 of 8 items passed, 362 s
   PASS  coverage     3 of 3 items passed, 378 s
   PASS  exceptions   3 of 3 items passed, 1019 s
   PASS  clocks       13 of 13 items passed, 1020 s
   PASS  constrained  19 of 19 items passed, 1031 s
   PASS  sdc          23 of 23 items passed, 1036 s
   PASS  power        4 of 4 items passed, 1376 s
   PASS  routing      6 of 6 items passed, 1650 s
   PASS  equiv        6 of 6 items passed, 1712 s
   PASS  mutants      2 of 2 items passed, 1818 s
   PASS  gatesim      24 of 24 items passed, 1953 s
   PASS  ir           2 of 2 items passed, 2140 s
   PASS  rtl          7 of 7 items passed, 2157 s
   PASS  drc          3 of 3 items passed, 2279 s
   PASS  lvs          12 of 12 items passed, 2359 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       15 of 15 items passed, 247 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS verdite_csc: 31 passed; not applicable: frozen, levels, record

Figures: setup +0.582 ns (func, slow corner), hold +0.047 ns (fast corner, both
modes), shift setup +1.792 ns, power 94.9 mW at the workload, IR drop 0.073%
(VDD) and 0.091% (VSS), 94,606 placed cells, 8.76 m of wire. Our checks on the
same layout: capture hold +0.092 / +0.047 ns, stage balance 0.863 ns, fanout
worst 16, chains 1159 to 1160, lane latency 8 on all taps, gating share 96.1%
synthesized and 96.0% final, LEF shapes equal to the released ones, the RTL
proved against 1.1's in all eight parts, and route-20's global-route overflow
open as listed (``check-route-overflow``). The kit's antenna deck in its
stricter form found no gate over 1.1 times the limit on route-20's GDS.

The run record is signoff-18.timing.rst (timing excerpts, gating checks and
insertion), signoff-18.power.rst (power by group and by unit for 2.1;
signoff-15.power.rst holds 2.0's), signoff-18.hold_gap.rst (the ECO stage's
fast-corner hold against sign-off's: worst +0.047 ns in both, 98% of endpoints
within -0.014 and +0.003 ns, an input port 0.019 ns optimistic at most) and
route-20.hold_causes.rst. The region check on the final layout:

.. code-block:: text

   regions equal to placement's: 6 of 6 (build/place/place.log)
   region      boxes   free um2   unit um2   util    all um2   util
   lanes_0         5     453291     281644  62.1%     309905  68.4%
   lanes_1         5     452995     281651  62.2%     316847  69.9%
   lanes_2         5     452995     281364  62.1%     319013  70.4%
   back_north      7     865328     533397  61.6%     618235  71.4%
   back_east       6     470702     234185  49.8%     268540  57.1%
   history         5     107628      39064  36.3%      53436  49.6%
   unit          region       cells   cell um2 outside um2  share
   g_lane[0]     lanes_0       6106     141356         599   0.4% ok
   g_lane[1]     lanes_0       6094     141104         218   0.2% ok
   g_lane[2]     lanes_1       6090     141295         631   0.4% ok
   g_lane[3]     lanes_1       6102     141213         225   0.2% ok
   g_lane[4]     lanes_2       6050     140919         568   0.4% ok
   g_lane[5]     lanes_2       6100     141237         223   0.2% ok
   u_matcher     back_north   12947     246671        2380   1.0% ok
   u_control     back_north    3933     192272          65   0.0% ok
   u_finalizer   back_north    5048      97348         448   0.5% ok
   u_link        back_east     3663     142537         738   0.5% ok
   u_sum_memory  back_east     5136      92850         464   0.5% ok
   u_history     history        715      40724        1660   4.1% ok
   lane longest tap net                um    bound   2.0 um  nets  widest tap tree    reach um   2.0 um
   0    net21432                   1204.3   1332.3   1366.9   109  cam_sof[0]           1613.5   2122.6
   1    net15970                    269.9   1332.8    791.8   122  disp_valid[0]         319.5    845.9
   2    net21433                   1168.0   1332.3    636.1   112  cam_sof[1]           1641.8    681.6
   3    net15971                    361.2   1332.3    243.8   109  disp_valid[1]         408.1    287.9
   4    net15813                    800.2   1332.3    560.0   118  cam_sof[2]            844.3    605.9
   5    net15969                    275.2   1332.3    247.7   128  disp_valid[2]         328.7    294.0
   lane longest line buffer net                                          um   2.0 um
   0    net29575                                                      479.4    342.5
   1    g_lane[1].u_lane.u_line_buffer._036_                          106.7     72.4
   2    net18829                                                      495.8    279.8
   3    net24919                                                       80.2    103.3
   4    net19297                                                      442.4    417.0
   5    net9508                                                        93.5     68.9

Run with the RTL of 2.0's commit 6c096d7 unchanged (``git diff 6c096d7 -- rtl/``
is empty).
