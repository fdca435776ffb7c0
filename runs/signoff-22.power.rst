Power by group, signoff-22
==========================

Written by scripts/power_groups.py from ``build/signoff/verdite_csc/power/instances.tsv``, ``build/signoff/verdite_csc/report.json`` and ``build/finish/final.v``.

Flops are split by whether their clock passes a clock gate. Clock buffers are the buffers, inverters and muxes that the clocks of flops, gates and SRAMs pass, and those after a gate count with the gate's unit. Hold buffers are the buffers and delay cells named ``holdN`` by hold repair. Every other cell is other logic, apart from tie, antenna, fill and tap cells.

=============  =======================================  =======  ===========  ============  ==========  ========  ======
Group          Part                                       Cells  Internal mW  Switching mW  Leakage mW  Total mW   Share
=============  =======================================  =======  ===========  ============  ==========  ========  ======
Flops          ``g_lane[*].u_lane``, behind a gate        9,048       34.364         3.113      0.0063    37.484   40.5%
Flops          ``g_lane[*].u_lane``, not behind a gate      134        0.691         0.072      0.0001     0.763    0.8%
Flops          ``u_sum_memory``, behind a gate              799        0.751         0.071      0.0005     0.823    0.9%
Flops          ``u_sum_memory``, not behind a gate          119        0.559         0.011      0.0001     0.570    0.6%
Flops          ``u_control``, behind a gate               2,783        0.004         0.000      0.0018     0.006    0.0%
Flops          ``u_control``, not behind a gate             259        1.147         0.021      0.0002     1.168    1.3%
Flops          ``u_link``, behind a gate                  1,866        0.150         0.000      0.0012     0.151    0.2%
Flops          ``u_link``, not behind a gate                101        0.423         0.000      0.0001     0.424    0.5%
Flops          ``u_history``, behind a gate                 553        0.228         0.000      0.0004     0.229    0.2%
Flops          ``u_history``, not behind a gate              69        0.295         0.000      0.0000     0.295    0.3%
Flops          ``u_matcher``, behind a gate               2,263        0.137         0.000      0.0015     0.139    0.1%
Flops          ``u_matcher``, not behind a gate              52        0.235         0.000      0.0000     0.235    0.3%
Flops          ``u_finalizer``, behind a gate               830        0.299         0.002      0.0006     0.302    0.3%
Flops          ``u_finalizer``, not behind a gate            13        0.060         0.000      0.0000     0.060    0.1%
Flops          ``u_core_reset``, not behind a gate            2        0.009         0.000      0.0000     0.009    0.0%
Flops          all                                       18,891       39.353         3.291      0.0129    42.658   46.0%
Clock buffers  after the gates of ``g_lane[*].u_lane``    1,803        3.052         9.258      0.0006    12.311   13.3%
Clock buffers  tree above the gates                         416        3.457         3.519      0.0003     6.977    7.5%
Clock buffers  after the gates of ``u_sum_memory``          173        0.100         0.266      0.0001     0.365    0.4%
Clock buffers  after the gates of ``u_history``             104        0.024         0.072      0.0000     0.096    0.1%
Clock buffers  after the gates of ``u_link``                406        0.024         0.051      0.0002     0.076    0.1%
Clock buffers  after the gates of ``u_matcher``             550        0.006         0.032      0.0002     0.039    0.0%
Clock buffers  after the gates of ``u_finalizer``           180        0.002         0.005      0.0001     0.007    0.0%
Clock buffers  after the gates of ``u_control``             540        0.001         0.002      0.0003     0.003    0.0%
Clock buffers  all                                        4,172        6.666        13.206      0.0017    19.874   21.5%
Clock gates    ``g_lane[*].u_lane``                         159        0.492         0.140      0.0001     0.632    0.7%
Clock gates    ``u_matcher``                                104        0.173         0.003      0.0000     0.176    0.2%
Clock gates    ``u_control``                                 45        0.073         0.000      0.0000     0.073    0.1%
Clock gates    ``u_link``                                    43        0.069         0.001      0.0000     0.070    0.1%
Clock gates    ``u_sum_memory``                              23        0.043         0.004      0.0000     0.048    0.1%
Clock gates    ``u_finalizer``                               19        0.031         0.000      0.0000     0.031    0.0%
Clock gates    ``u_history``                                 11        0.020         0.005      0.0000     0.025    0.0%
Clock gates    all                                          404        0.901         0.153      0.0002     1.054    1.1%
SRAMs          ``RM_IHPSG13_2P_512x32_c2_bm_bist``            6       11.086         0.046      0.0019    11.133   12.0%
SRAMs          ``RM_IHPSG13_2P_1024x32_c2_bm_bist``           1        6.906         0.004      0.0006     6.910    7.5%
SRAMs          ``RM_IHPSG13_1P_1024x64_c2_bm_bist``           5        0.001         0.000      0.0040     0.005    0.0%
SRAMs          all                                           12       17.992         0.049      0.0065    18.048   19.5%
Hold buffers   ``sg13g2_dlygate4sd3_1``                     689        0.278         0.072      0.0003     0.351    0.4%
Hold buffers   ``sg13g2_buf_1``                           2,760        0.189         0.136      0.0003     0.325    0.4%
Hold buffers   ``sg13g2_dlygate4sd2_1``                     292        0.078         0.026      0.0001     0.104    0.1%
Hold buffers   ``sg13g2_dlygate4sd1_1``                      47        0.012         0.010      0.0000     0.023    0.0%
Hold buffers   ``sg13g2_buf_2``                              56        0.014         0.004      0.0000     0.018    0.0%
Hold buffers   ``sg13g2_buf_4``                               1        0.000         0.000      0.0000     0.000    0.0%
Hold buffers   all                                        3,845        0.571         0.250      0.0007     0.822    0.9%
Other logic                                              67,626        3.210         6.961      0.0085    10.180   11.0%
Other cells    Tie cells                                  4,406        0.000         0.000      0.0003     0.000    0.0%
Other cells    Antenna diodes                                10       -0.000         0.000      0.0000     0.000    0.0%
Other cells    Fill and decap cells                     123,270        0.000         0.000      0.0000     0.000    0.0%
Other cells    all                                      127,686       -0.000         0.000      0.0003     0.000    0.0%
All                                                     222,636       68.694        23.911      0.0308    92.636  100.0%
=============  =======================================  =======  ===========  ============  ==========  ========  ======

The rows sum to 92.636 mW, and the sign-off report gives 92.636 mW.
The report splits it as sequential 42.658 mW, clock 20.928 mW, combinational 11.002 mW and macros 18.048 mW.

- clock network cells not named clkbuf_* (``u_link.u_fabric_clock.u_cell``): 1

Power by unit, signoff-22
=========================

A cell's unit is the first level of its name, with the SRAMs and clock gates (copies by region included) in their units. The top's own cells are those named after a signal of the top. Cells that the layout flow adds count by kind below the units: the clock tree (``clkbuf_*``), hold buffers, repair buffers and other cells (logic remapped by timing repair, tie, antenna, fill and tap cells).

A synthesized cell whose made-up name carries no unit (``_N_``) is attributed to the unit that most of its nets carry, where a net carries the unit of most of the cells on it, and the rule is applied again until no cell changes. A hold or repair buffer joins the nets on its two sides into one for this, and a tie in either count leaves the cell for a later round. The Attributed columns give the cells and the power that each unit gained so.

================  ==================================  =======  ==========  ===========  ============  ==========  ========  =============  ======
Unit or kind      Part                                  Cells  Attributed  Internal mW  Switching mW  Leakage mW  Total mW  Attributed mW   Share
================  ==================================  =======  ==========  ===========  ============  ==========  ========  =============  ======
``g_lane[0]``                                           6,093           0        8.225         1.436      0.0019     9.663          0.000   10.4%
``g_lane[1]``                                           6,093           0        8.205         1.320      0.0019     9.526          0.000   10.3%
``g_lane[2]``                                           6,092           0        8.205         1.517      0.0019     9.724          0.000   10.5%
``g_lane[3]``                                           6,106           0        8.207         1.352      0.0019     9.561          0.000   10.3%
``g_lane[4]``                                           6,089           0        8.204         1.565      0.0019     9.772          0.000   10.5%
``g_lane[5]``                                           6,100           0        8.197         1.465      0.0019     9.664          0.000   10.4%
``g_lane[*]``     all                                  36,573           0       49.244         8.655      0.0116    57.910          0.000   62.5%
``u_sum_memory``                                        5,669           3        8.335         0.286      0.0018     8.624          0.000    9.3%
``u_finalizer``                                         5,113           1        0.411         0.031      0.0012     0.444          0.000    0.5%
``u_history``                                             723           0        0.544         0.005      0.0044     0.553          0.000    0.6%
``u_matcher``                                          13,257          59        0.546         0.005      0.0030     0.554          0.000    0.6%
``u_control``                                           5,687         298        1.237         0.040      0.0024     1.279          0.011    1.4%
``u_link``                                              3,715          62        0.645         0.003      0.0015     0.649          0.000    0.7%
``u_core_reset``                                            2           0        0.009         0.000      0.0000     0.009          0.000    0.0%
Top level                                                   0           0        0.000         0.000      0.0000     0.000          0.000    0.0%
Units             all                                  70,739         423       60.971         9.026      0.0259    70.023          0.012   75.6%
Unattributed                                               14                    0.000         0.000      0.0000     0.000                   0.0%
Clock tree        ``clkbuf_*``                          4,171                    6.664        13.204      0.0017    19.870                  21.4%
Hold buffers      ``holdN``                             3,845                    0.571         0.250      0.0007     0.822                   0.9%
Repair buffers    ``rebufferN``                        11,829                    0.124         0.859      0.0015     0.985                   1.1%
Repair buffers    ``fanoutN``                           1,735                    0.062         0.272      0.0002     0.334                   0.4%
Repair buffers    ``inputN``                              345                    0.253         0.068      0.0001     0.322                   0.3%
Repair buffers    ``load_slewN``                        1,191                    0.038         0.181      0.0003     0.219                   0.2%
Repair buffers    ``max_capN``                            102                    0.002         0.017      0.0000     0.018                   0.0%
Repair buffers    ``port_bufferN``                         18                    0.001         0.010      0.0000     0.012                   0.0%
Repair buffers    ``outputN``                              36                    0.000         0.000      0.0000     0.000                   0.0%
Repair buffers    tap reach buffers ``inputN_reach``        1                    0.000         0.000      0.0000     0.000                   0.0%
Repair buffers    all                                  15,257                    0.480         1.408      0.0021     1.890                   2.0%
Other             Remapped logic                          924                    0.008         0.022      0.0001     0.031                   0.0%
Other             Tie cells                             4,406                    0.000         0.000      0.0003     0.000                   0.0%
Other             Antenna diodes                           10                   -0.000         0.000      0.0000     0.000                   0.0%
Other             Fill and decap cells                123,270                    0.000         0.000      0.0000     0.000                   0.0%
Other             all                                 128,610                    0.008         0.022      0.0004     0.031                   0.0%
All                                                   222,636         423       68.694        23.911      0.0308    92.636          0.012  100.0%
================  ==================================  =======  ==========  ===========  ============  ==========  ========  =============  ======

The rows sum to 92.636 mW, and the sign-off report gives 92.636 mW.
437 synthesized cells (0.012 mW) carry no unit in their names. 423 of them (0.012 mW) were attributed over their nets in 2 rounds, and 14 (0.000 mW) stay unattributed.
