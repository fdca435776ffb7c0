Power by group, signoff-20
==========================

Written by scripts/power_groups.py from ``build/signoff/verdite_csc/power/instances.tsv``, ``build/signoff/verdite_csc/report.json`` and ``build/finish/final.v``.

Flops are split by whether their clock passes a clock gate. Clock buffers are the buffers, inverters and muxes that the clocks of flops, gates and SRAMs pass, and those after a gate count with the gate's unit. Hold buffers are the buffers and delay cells named ``holdN`` by hold repair. Every other cell is other logic, apart from tie, antenna, fill and tap cells.

=============  =======================================  =======  ===========  ============  ==========  ========  ======
Group          Part                                       Cells  Internal mW  Switching mW  Leakage mW  Total mW   Share
=============  =======================================  =======  ===========  ============  ==========  ========  ======
Flops          ``g_lane[*].u_lane``, behind a gate        9,066       34.446         3.076      0.0063    37.528   41.1%
Flops          ``g_lane[*].u_lane``, not behind a gate      135        0.690         0.064      0.0001     0.754    0.8%
Flops          ``u_sum_memory``, behind a gate              703        0.746         0.077      0.0005     0.824    0.9%
Flops          ``u_sum_memory``, not behind a gate          119        0.563         0.012      0.0001     0.575    0.6%
Flops          ``u_control``, behind a gate               2,609        0.005         0.000      0.0017     0.006    0.0%
Flops          ``u_control``, not behind a gate             244        1.077         0.022      0.0002     1.099    1.2%
Flops          ``u_link``, behind a gate                  1,866        0.149         0.000      0.0012     0.150    0.2%
Flops          ``u_link``, not behind a gate                101        0.421         0.000      0.0001     0.421    0.5%
Flops          ``u_history``, behind a gate                 553        0.227         0.000      0.0004     0.228    0.2%
Flops          ``u_history``, not behind a gate              69        0.295         0.000      0.0000     0.295    0.3%
Flops          ``u_finalizer``, behind a gate               836        0.301         0.003      0.0006     0.304    0.3%
Flops          ``u_finalizer``, not behind a gate            13        0.060         0.000      0.0000     0.060    0.1%
Flops          ``u_matcher``, behind a gate               2,191        0.009         0.000      0.0015     0.010    0.0%
Flops          ``u_matcher``, not behind a gate              52        0.234         0.000      0.0000     0.234    0.3%
Flops          ``u_core_reset``, not behind a gate            2        0.009         0.000      0.0000     0.009    0.0%
Flops          all                                       18,559       39.230         3.255      0.0127    42.497   46.5%
Clock buffers  after the gates of ``g_lane[*].u_lane``    1,813        2.704         9.278      0.0006    11.983   13.1%
Clock buffers  tree above the gates                         389        3.219         3.187      0.0003     6.406    7.0%
Clock buffers  after the gates of ``u_sum_memory``          160        0.065         0.282      0.0001     0.347    0.4%
Clock buffers  after the gates of ``u_history``             113        0.017         0.074      0.0000     0.091    0.1%
Clock buffers  after the gates of ``u_link``                401        0.023         0.027      0.0001     0.050    0.1%
Clock buffers  after the gates of ``u_finalizer``           167        0.002         0.005      0.0001     0.007    0.0%
Clock buffers  after the gates of ``u_matcher``             504        0.001         0.002      0.0002     0.003    0.0%
Clock buffers  after the gates of ``u_control``             513        0.001         0.002      0.0003     0.002    0.0%
Clock buffers  all                                        4,060        6.031        12.857      0.0017    18.889   20.7%
Clock gates    ``g_lane[*].u_lane``                         161        0.502         0.168      0.0001     0.670    0.7%
Clock gates    ``u_matcher``                                 89        0.144         0.000      0.0000     0.144    0.2%
Clock gates    ``u_link``                                    46        0.074         0.001      0.0000     0.075    0.1%
Clock gates    ``u_control``                                 39        0.063         0.000      0.0000     0.063    0.1%
Clock gates    ``u_sum_memory``                              22        0.041         0.007      0.0000     0.047    0.1%
Clock gates    ``u_finalizer``                               20        0.032         0.000      0.0000     0.033    0.0%
Clock gates    ``u_history``                                 13        0.024         0.002      0.0000     0.026    0.0%
Clock gates    all                                          390        0.879         0.179      0.0002     1.058    1.2%
SRAMs          ``RM_IHPSG13_2P_512x32_c2_bm_bist``            6       11.086         0.053      0.0019    11.140   12.2%
SRAMs          ``RM_IHPSG13_2P_1024x32_c2_bm_bist``           1        6.906         0.004      0.0006     6.910    7.6%
SRAMs          ``RM_IHPSG13_1P_1024x64_c2_bm_bist``           5        0.001         0.000      0.0040     0.005    0.0%
SRAMs          all                                           12       17.992         0.057      0.0065    18.055   19.8%
Hold buffers   ``sg13g2_dlygate4sd3_1``                     675        0.229         0.066      0.0003     0.295    0.3%
Hold buffers   ``sg13g2_buf_1``                           2,543        0.131         0.108      0.0003     0.239    0.3%
Hold buffers   ``sg13g2_dlygate4sd2_1``                     231        0.042         0.021      0.0000     0.064    0.1%
Hold buffers   ``sg13g2_dlygate4sd1_1``                      82        0.012         0.010      0.0000     0.022    0.0%
Hold buffers   ``sg13g2_buf_2``                              33        0.001         0.001      0.0000     0.002    0.0%
Hold buffers   ``sg13g2_buf_4``                               1        0.000         0.000      0.0000     0.000    0.0%
Hold buffers   all                                        3,565        0.416         0.206      0.0006     0.622    0.7%
Other logic                                              64,834        3.262         6.950      0.0081    10.220   11.2%
Other cells    Tie cells                                  4,393        0.000         0.000      0.0003     0.000    0.0%
Other cells    Antenna diodes                                 6       -0.000         0.000      0.0000     0.000    0.0%
Other cells    Fill and decap cells                     120,753        0.000         0.000      0.0000     0.000    0.0%
Other cells    all                                      125,152       -0.000         0.000      0.0003     0.000    0.0%
All                                                     216,572       67.809        23.503      0.0300    91.341  100.0%
=============  =======================================  =======  ===========  ============  ==========  ========  ======

The rows sum to 91.341 mW, and the sign-off report gives 91.341 mW.
The report splits it as sequential 42.497 mW, clock 19.947 mW, combinational 10.842 mW and macros 18.055 mW.

- clock network cells not named clkbuf_* (``u_link.u_fabric_clock.u_cell``): 1

Power by unit, signoff-20
=========================

A cell's unit is the first level of its name, with the SRAMs and clock gates (copies by region included) in their units. The top's own cells are those named after a signal of the top. Cells that the layout flow adds count by kind below the units: the clock tree (``clkbuf_*``), hold buffers, repair buffers and other cells (logic remapped by timing repair, tie, antenna, fill and tap cells).

A synthesized cell whose made-up name carries no unit (``_N_``) is attributed to the unit that most of its nets carry, where a net carries the unit of most of the cells on it, and the rule is applied again until no cell changes. A hold or repair buffer joins the nets on its two sides into one for this, and a tie in either count leaves the cell for a later round. The Attributed columns give the cells and the power that each unit gained so.

================  ==================================  =======  ==========  ===========  ============  ==========  ========  =============  ======
Unit or kind      Part                                  Cells  Attributed  Internal mW  Switching mW  Leakage mW  Total mW  Attributed mW   Share
================  ==================================  =======  ==========  ===========  ============  ==========  ========  =============  ======
``g_lane[0]``                                           6,102           0        8.230         1.459      0.0019     9.691          0.000   10.6%
``g_lane[1]``                                           6,095           0        8.218         1.271      0.0019     9.490          0.000   10.4%
``g_lane[2]``                                           6,093           0        8.227         1.538      0.0019     9.767          0.000   10.7%
``g_lane[3]``                                           6,100           0        8.217         1.368      0.0019     9.586          0.000   10.5%
``g_lane[4]``                                           6,101           0        8.241         1.539      0.0019     9.782          0.000   10.7%
``g_lane[5]``                                           6,107           1        8.217         1.463      0.0019     9.682          0.000   10.6%
``g_lane[*]``     all                                  36,598           1       49.349         8.639      0.0117    57.999          0.000   63.5%
``u_sum_memory``                                        5,127           0        8.333         0.284      0.0017     8.619          0.000    9.4%
``u_finalizer``                                         5,111           0        0.416         0.031      0.0012     0.448          0.000    0.5%
``u_history``                                             723           1        0.546         0.003      0.0044     0.553          0.000    0.6%
``u_matcher``                                          12,926          73        0.387         0.002      0.0028     0.393          0.000    0.4%
``u_control``                                           4,245         310        1.157         0.040      0.0021     1.199          0.011    1.3%
``u_link``                                              3,665          56        0.646         0.005      0.0015     0.652          0.000    0.7%
``u_core_reset``                                            2           0        0.009         0.000      0.0000     0.009          0.000    0.0%
Top level                                                   0           0        0.000         0.000      0.0000     0.000          0.000    0.0%
Units             all                                  68,397         441       60.843         9.004      0.0254    69.873          0.012   76.5%
Unattributed                                               14                    0.000         0.000      0.0000     0.000                   0.0%
Clock tree        ``clkbuf_*``                          4,059                    6.028        12.854      0.0017    18.883                  20.7%
Hold buffers      ``holdN``                             3,565                    0.416         0.206      0.0006     0.622                   0.7%
Repair buffers    ``rebufferN``                        11,253                    0.140         0.857      0.0014     0.998                   1.1%
Repair buffers    ``fanoutN``                           1,622                    0.069         0.282      0.0002     0.351                   0.4%
Repair buffers    ``inputN``                              342                    0.260         0.080      0.0001     0.340                   0.4%
Repair buffers    ``load_slewN``                          650                    0.032         0.130      0.0001     0.162                   0.2%
Repair buffers    ``max_capN``                            232                    0.004         0.043      0.0000     0.047                   0.1%
Repair buffers    ``port_bufferN``                         18                    0.003         0.018      0.0000     0.021                   0.0%
Repair buffers    ``outputN``                              36                    0.000         0.000      0.0000     0.000                   0.0%
Repair buffers    tap reach buffers ``inputN_reach``        3                    0.000         0.000      0.0000     0.000                   0.0%
Repair buffers    all                                  14,156                    0.508         1.410      0.0020     1.920                   2.1%
Other             Remapped logic                        1,229                    0.013         0.029      0.0002     0.042                   0.0%
Other             Tie cells                             4,393                    0.000         0.000      0.0003     0.000                   0.0%
Other             Antenna diodes                            6                   -0.000         0.000      0.0000     0.000                   0.0%
Other             Fill and decap cells                120,753                    0.000         0.000      0.0000     0.000                   0.0%
Other             all                                 126,381                    0.013         0.029      0.0004     0.043                   0.0%
All                                                   216,572         441       67.809        23.503      0.0300    91.341          0.012  100.0%
================  ==================================  =======  ==========  ===========  ============  ==========  ========  =============  ======

The rows sum to 91.341 mW, and the sign-off report gives 91.341 mW.
455 synthesized cells (0.012 mW) carry no unit in their names. 441 of them (0.012 mW) were attributed over their nets in 2 rounds, and 14 (0.000 mW) stay unattributed.
