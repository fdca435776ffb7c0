Power by group, release 1.1 (signoff-13, ECO layout)
====================================================

Written by scripts/power_groups.py from the ECO half's sign-off output (``power/instances.tsv``, ``report.json``) and the ECO's final netlist of the clean clone of c03c6e9.

Flops are split by whether their clock passes a clock gate. Clock buffers are the buffers, inverters and muxes that the clocks of flops, gates and SRAMs pass, and those after a gate count with the gate's unit. Hold buffers are the buffers and delay cells named ``holdN`` by hold repair. Every other cell is other logic, apart from tie, antenna, fill and tap cells.

=============  =======================================  =======  ===========  ============  ==========  ========  ======
Group          Part                                       Cells  Internal mW  Switching mW  Leakage mW  Total mW   Share
=============  =======================================  =======  ===========  ============  ==========  ========  ======
Flops          ``g_lane[*].u_lane``, behind a gate        8,653       34.092         2.873      0.0060    36.971   26.1%
Flops          ``g_lane[*].u_lane``, not behind a gate      547        2.557         0.061      0.0004     2.618    1.9%
Flops          ``u_control``, not behind a gate           2,850       13.101         0.021      0.0019    13.123    9.3%
Flops          ``u_matcher``, not behind a gate           2,244       10.039         0.000      0.0015    10.041    7.1%
Flops          ``u_link``, not behind a gate              1,967        8.774         0.000      0.0013     8.776    6.2%
Flops          ``u_sum_memory``, behind a gate              219        0.740         0.161      0.0002     0.901    0.6%
Flops          ``u_sum_memory``, not behind a gate          603        2.751         0.033      0.0004     2.784    2.0%
Flops          ``u_history``, not behind a gate             617        2.643         0.000      0.0004     2.644    1.9%
Flops          ``u_finalizer``, behind a gate               748        0.165         0.003      0.0005     0.168    0.1%
Flops          ``u_finalizer``, not behind a gate           101        0.443         0.000      0.0001     0.443    0.3%
Flops          ``u_core_reset``, not behind a gate            2        0.009         0.000      0.0000     0.009    0.0%
Flops          all                                       18,551       75.314         3.153      0.0127    78.480   55.5%
Clock buffers  tree above the gates                       1,744        6.776        10.021      0.0006    16.798   11.9%
Clock buffers  after the gates of ``g_lane[*].u_lane``    1,822        6.968         8.861      0.0009    15.830   11.2%
Clock buffers  after the gates of ``u_sum_memory``           75        0.163         0.333      0.0000     0.497    0.4%
Clock buffers  after the gates of ``u_finalizer``           137        0.006         0.008      0.0001     0.014    0.0%
Clock buffers  all                                        3,778       13.913        19.224      0.0015    33.139   23.4%
Clock gates    ``g_lane[*].u_lane``                         102        0.363         0.127      0.0000     0.491    0.3%
Clock gates    ``u_sum_memory``                               4        0.011         0.004      0.0000     0.016    0.0%
Clock gates    ``u_finalizer``                                4        0.006         0.000      0.0000     0.007    0.0%
Clock gates    all                                          110        0.381         0.132      0.0000     0.513    0.4%
SRAMs          ``RM_IHPSG13_2P_512x32_c2_bm_bist``            6       11.086         0.048      0.0019    11.135    7.9%
SRAMs          ``RM_IHPSG13_2P_1024x32_c2_bm_bist``           1        6.906         0.004      0.0006     6.910    4.9%
SRAMs          ``RM_IHPSG13_1P_1024x64_c2_bm_bist``           5        0.001         0.000      0.0040     0.005    0.0%
SRAMs          all                                           12       17.992         0.052      0.0065    18.050   12.8%
Hold buffers   ``sg13g2_buf_1``                           2,512        0.143         0.110      0.0003     0.253    0.2%
Hold buffers   ``sg13g2_dlygate4sd3_1``                     457        0.195         0.057      0.0002     0.252    0.2%
Hold buffers   ``sg13g2_dlygate4sd1_1``                     271        0.032         0.018      0.0001     0.050    0.0%
Hold buffers   ``sg13g2_dlygate4sd2_1``                     110        0.018         0.007      0.0000     0.026    0.0%
Hold buffers   ``sg13g2_buf_2``                              57        0.007         0.003      0.0000     0.010    0.0%
Hold buffers   ``sg13g2_buf_4``                              25        0.006         0.001      0.0000     0.007    0.0%
Hold buffers   all                                        3,432        0.402         0.196      0.0006     0.598    0.4%
Other logic                                              75,960        3.267         7.399      0.0087    10.674    7.5%
Other cells    Tie cells                                  4,429        0.000         0.000      0.0003     0.000    0.0%
Other cells    Antenna diodes                                 3        0.000         0.000      0.0000     0.000    0.0%
Other cells    Fill and decap cells                     147,336        0.000         0.000      0.0000     0.000    0.0%
Other cells    all                                      151,768        0.000         0.000      0.0003     0.000    0.0%
All                                                     253,611      111.269        30.155      0.0303   141.454  100.0%
=============  =======================================  =======  ===========  ============  ==========  ========  ======

The rows sum to 141.454 mW, and the sign-off report gives 141.454 mW.
The report splits it as sequential 78.480 mW, clock 33.652 mW, combinational 11.273 mW and macros 18.050 mW.

- clock network cells not named clkbuf_* (``ecoN_clock_buffer_N``): 13
- clock network cells not named clkbuf_* (``u_link.u_fabric_clock.u_cell``): 1
