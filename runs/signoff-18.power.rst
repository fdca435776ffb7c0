Power by group, release 2.1 (signoff-18, route-20)
==================================================

Written by scripts/power_groups.py from ``build/signoff/verdite_csc/power/instances.tsv``, ``build/signoff/verdite_csc/report.json`` and ``build/finish/final.v``.

Flops are split by whether their clock passes a clock gate. Clock buffers are the buffers, inverters and muxes that the clocks of flops, gates and SRAMs pass, and those after a gate count with the gate's unit. Hold buffers are the buffers and delay cells named ``holdN`` by hold repair. Every other cell is other logic, apart from tie, antenna, fill and tap cells.

=============  =======================================  =======  ===========  ============  ==========  ========  ======
Group          Part                                       Cells  Internal mW  Switching mW  Leakage mW  Total mW   Share
=============  =======================================  =======  ===========  ============  ==========  ========  ======
Flops          ``g_lane[*].u_lane``, behind a gate        9,066       34.468         3.114      0.0063    37.588   39.6%
Flops          ``g_lane[*].u_lane``, not behind a gate      135        0.692         0.073      0.0001     0.765    0.8%
Flops          ``u_sum_memory``, behind a gate              703        0.745         0.065      0.0005     0.811    0.9%
Flops          ``u_sum_memory``, not behind a gate          119        0.559         0.012      0.0001     0.571    0.6%
Flops          ``u_control``, behind a gate               2,609        0.004         0.000      0.0017     0.006    0.0%
Flops          ``u_control``, not behind a gate             244        1.075         0.024      0.0002     1.098    1.2%
Flops          ``u_link``, behind a gate                  1,866        0.149         0.000      0.0012     0.150    0.2%
Flops          ``u_link``, not behind a gate                101        0.421         0.000      0.0001     0.421    0.4%
Flops          ``u_history``, behind a gate                 553        0.228         0.000      0.0004     0.229    0.2%
Flops          ``u_history``, not behind a gate              69        0.295         0.000      0.0000     0.295    0.3%
Flops          ``u_finalizer``, behind a gate               836        0.301         0.003      0.0006     0.304    0.3%
Flops          ``u_finalizer``, not behind a gate            13        0.060         0.000      0.0000     0.060    0.1%
Flops          ``u_matcher``, behind a gate               2,191        0.008         0.001      0.0015     0.010    0.0%
Flops          ``u_matcher``, not behind a gate              52        0.237         0.000      0.0000     0.237    0.3%
Flops          ``u_core_reset``, not behind a gate            2        0.010         0.000      0.0000     0.010    0.0%
Flops          all                                       18,559       39.253         3.292      0.0127    42.558   44.8%
Clock buffers  after the gates of ``g_lane[*].u_lane``    2,015        7.159         8.075      0.0009    15.235   16.1%
Clock buffers  tree above the gates                         352        2.755         3.412      0.0002     6.167    6.5%
Clock buffers  after the gates of ``u_sum_memory``          147        0.187         0.203      0.0001     0.391    0.4%
Clock buffers  after the gates of ``u_history``             114        0.062         0.071      0.0001     0.132    0.1%
Clock buffers  after the gates of ``u_link``                430        0.018         0.027      0.0002     0.045    0.0%
Clock buffers  after the gates of ``u_finalizer``           199        0.005         0.005      0.0001     0.010    0.0%
Clock buffers  after the gates of ``u_matcher``             463        0.001         0.002      0.0002     0.003    0.0%
Clock buffers  after the gates of ``u_control``             547        0.001         0.001      0.0004     0.003    0.0%
Clock buffers  all                                        4,267       10.188        11.796      0.0022    21.986   23.2%
Clock gates    ``g_lane[*].u_lane``                         154        0.480         0.130      0.0001     0.610    0.6%
Clock gates    ``u_matcher``                                 66        0.106         0.000      0.0000     0.106    0.1%
Clock gates    ``u_link``                                    61        0.098         0.001      0.0000     0.099    0.1%
Clock gates    ``u_control``                                 39        0.062         0.000      0.0000     0.062    0.1%
Clock gates    ``u_sum_memory``                              22        0.040         0.005      0.0000     0.045    0.0%
Clock gates    ``u_finalizer``                               25        0.040         0.000      0.0000     0.041    0.0%
Clock gates    ``u_history``                                 12        0.021         0.003      0.0000     0.023    0.0%
Clock gates    all                                          379        0.849         0.138      0.0002     0.987    1.0%
SRAMs          ``RM_IHPSG13_2P_512x32_c2_bm_bist``            6       11.086         0.049      0.0019    11.136   11.7%
SRAMs          ``RM_IHPSG13_2P_1024x32_c2_bm_bist``           1        6.906         0.004      0.0006     6.910    7.3%
SRAMs          ``RM_IHPSG13_1P_1024x64_c2_bm_bist``           5        0.001         0.000      0.0040     0.005    0.0%
SRAMs          all                                           12       17.992         0.053      0.0065    18.051   19.0%
Hold buffers   ``sg13g2_dlygate4sd3_1``                     651        0.283         0.081      0.0003     0.365    0.4%
Hold buffers   ``sg13g2_buf_1``                           2,067        0.091         0.076      0.0002     0.166    0.2%
Hold buffers   ``sg13g2_dlygate4sd2_1``                     220        0.025         0.014      0.0000     0.039    0.0%
Hold buffers   ``sg13g2_dlygate4sd1_1``                      64        0.010         0.007      0.0000     0.018    0.0%
Hold buffers   ``sg13g2_buf_2``                              31        0.001         0.001      0.0000     0.001    0.0%
Hold buffers   ``sg13g2_buf_4``                               1        0.000         0.000      0.0000     0.000    0.0%
Hold buffers   all                                        3,034        0.410         0.178      0.0006     0.589    0.6%
Other logic                                              63,957        3.288         7.435      0.0079    10.731   11.3%
Other cells    Tie cells                                  4,406        0.000         0.000      0.0003     0.000    0.0%
Other cells    Antenna diodes                                 4        0.000         0.000      0.0000     0.000    0.0%
Other cells    Fill and decap cells                     137,895        0.000         0.000      0.0000     0.000    0.0%
Other cells    all                                      142,305        0.000         0.000      0.0003     0.000    0.0%
All                                                     232,513       71.979        22.892      0.0304    94.901  100.0%
=============  =======================================  =======  ===========  ============  ==========  ========  ======

The rows sum to 94.901 mW, and the sign-off report gives 94.901 mW.
The report splits it as sequential 42.558 mW, clock 22.973 mW, combinational 11.320 mW and macros 18.051 mW.

- clock network cells not named clkbuf_* (``u_link.u_fabric_clock.u_cell``): 1

Power by unit, release 2.1 (signoff-18, route-20)
=================================================

A cell's unit is the first level of its name, with the SRAMs and clock gates (copies by region included) in their units. The top's own cells are those named after a signal of the top. Cells that the layout flow adds count by kind below the units: the clock tree (``clkbuf_*``), hold buffers, repair buffers and other cells (logic remapped by timing repair, tie, antenna, fill and tap cells).

A synthesized cell whose made-up name carries no unit (``_N_``) is attributed to the unit that most of its nets carry, where a net carries the unit of most of the cells on it, and the rule is applied again until no cell changes. A hold or repair buffer joins the nets on its two sides into one for this, and a tie in either count leaves the cell for a later round. The Attributed columns give the cells and the power that each unit gained so.

================  ====================  =======  ==========  ===========  ============  ==========  ========  =============  ======
Unit or kind      Part                    Cells  Attributed  Internal mW  Switching mW  Leakage mW  Total mW  Attributed mW   Share
================  ====================  =======  ==========  ===========  ============  ==========  ========  =============  ======
``g_lane[0]``                             6,107           0        8.225         1.397      0.0019     9.624          0.000   10.1%
``g_lane[1]``                             6,095           0        8.229         1.290      0.0019     9.521          0.000   10.0%
``g_lane[2]``                             6,091           0        8.232         1.480      0.0019     9.715          0.000   10.2%
``g_lane[3]``                             6,103           0        8.219         1.409      0.0019     9.630          0.000   10.1%
``g_lane[4]``                             6,051           0        8.235         1.567      0.0019     9.804          0.000   10.3%
``g_lane[5]``                             6,101           0        8.208         1.521      0.0019     9.731          0.000   10.3%
``g_lane[*]``     all                    36,548           0       49.349         8.665      0.0117    58.025          0.000   61.1%
``u_sum_memory``                          5,138           1        8.328         0.267      0.0017     8.597          0.000    9.1%
``u_finalizer``                           5,048           0        0.420         0.037      0.0012     0.458          0.000    0.5%
``u_history``                               720           0        0.544         0.003      0.0044     0.552          0.000    0.6%
``u_matcher``                            13,030          83        0.353         0.003      0.0029     0.359          0.000    0.4%
``u_control``                             4,238         305        1.154         0.043      0.0021     1.200          0.012    1.3%
``u_link``                                3,720          57        0.670         0.004      0.0015     0.676          0.000    0.7%
``u_core_reset``                              3           1        0.010         0.000      0.0000     0.010          0.000    0.0%
Top level                                     0           0        0.000         0.000      0.0000     0.000          0.000    0.0%
Units             all                    68,445         447       60.829         9.023      0.0254    69.877          0.012   73.6%
Unattributed                                 14                    0.000         0.000      0.0000     0.000                   0.0%
Clock tree        ``clkbuf_*``            4,266                   10.185        11.793      0.0022    21.981                  23.2%
Hold buffers      ``holdN``               3,034                    0.410         0.178      0.0006     0.589                   0.6%
Repair buffers    ``rebufferN``          10,693                    0.155         1.184      0.0013     1.341                   1.4%
Repair buffers    ``fanoutN``             1,509                    0.068         0.306      0.0002     0.374                   0.4%
Repair buffers    ``inputN``                340                    0.249         0.116      0.0001     0.366                   0.4%
Repair buffers    ``load_slewN``            630                    0.053         0.199      0.0001     0.253                   0.3%
Repair buffers    ``max_capN``               51                    0.002         0.023      0.0000     0.025                   0.0%
Repair buffers    ``port_bufferN``           18                    0.003         0.019      0.0000     0.022                   0.0%
Repair buffers    ``outputN``                36                    0.000         0.000      0.0000     0.000                   0.0%
Repair buffers    all                    13,277                    0.531         1.848      0.0018     2.380                   2.5%
Other             Remapped logic          1,172                    0.024         0.050      0.0002     0.074                   0.1%
Other             Tie cells               4,406                    0.000         0.000      0.0003     0.000                   0.0%
Other             Antenna diodes              4                    0.000         0.000      0.0000     0.000                   0.0%
Other             Fill and decap cells  137,895                    0.000         0.000      0.0000     0.000                   0.0%
Other             all                   143,477                    0.024         0.050      0.0004     0.074                   0.1%
All                                     232,513         447       71.979        22.892      0.0304    94.901          0.012  100.0%
================  ====================  =======  ==========  ===========  ============  ==========  ========  =============  ======

The rows sum to 94.901 mW, and the sign-off report gives 94.901 mW.
461 synthesized cells (0.012 mW) carry no unit in their names. 447 of them (0.012 mW) were attributed over their nets in 2 rounds, and 14 (0.000 mW) stay unattributed.
