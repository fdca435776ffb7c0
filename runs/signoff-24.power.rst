Power by group, signoff-24
==========================

Written by scripts/power_groups.py from ``build/signoff/verdite_csc/power/instances.tsv``, ``build/signoff/verdite_csc/report.json`` and ``build/finish/final.v``.

Flops are split by whether their clock passes a clock gate. Clock buffers are the buffers, inverters and muxes that the clocks of flops, gates and SRAMs pass, and those after a gate count with the gate's unit. Hold buffers are the buffers and delay cells named ``holdN`` by hold repair. Every other cell is other logic, apart from tie, antenna, fill and tap cells.

=============  =======================================  =======  ===========  ============  ==========  ========  ======
Group          Part                                       Cells  Internal mW  Switching mW  Leakage mW  Total mW   Share
=============  =======================================  =======  ===========  ============  ==========  ========  ======
Flops          ``g_lane[*].u_lane``, behind a gate        9,060       34.454         3.136      0.0063    37.596   39.2%
Flops          ``g_lane[*].u_lane``, not behind a gate      137        0.701         0.047      0.0001     0.748    0.8%
Flops          ``u_sum_memory``, behind a gate              799        0.753         0.081      0.0005     0.835    0.9%
Flops          ``u_sum_memory``, not behind a gate          119        0.561         0.010      0.0001     0.571    0.6%
Flops          ``u_control``, behind a gate               2,783        0.005         0.000      0.0018     0.007    0.0%
Flops          ``u_control``, not behind a gate             259        1.148         0.022      0.0002     1.171    1.2%
Flops          ``u_link``, behind a gate                  1,866        0.150         0.000      0.0012     0.151    0.2%
Flops          ``u_link``, not behind a gate                103        0.432         0.000      0.0001     0.433    0.5%
Flops          ``u_history``, behind a gate                 553        0.228         0.000      0.0004     0.229    0.2%
Flops          ``u_history``, not behind a gate              69        0.296         0.000      0.0001     0.296    0.3%
Flops          ``u_matcher``, behind a gate               2,263        0.138         0.000      0.0015     0.140    0.1%
Flops          ``u_matcher``, not behind a gate              52        0.241         0.000      0.0000     0.241    0.3%
Flops          ``u_finalizer``, behind a gate               830        0.299         0.002      0.0006     0.302    0.3%
Flops          ``u_finalizer``, not behind a gate            13        0.061         0.000      0.0000     0.061    0.1%
Flops          ``u_core_reset``, not behind a gate            2        0.009         0.000      0.0000     0.009    0.0%
Flops          all                                       18,908       39.477         3.301      0.0129    42.790   44.7%
Clock buffers  after the gates of ``g_lane[*].u_lane``    2,126        7.868         8.016      0.0010    15.885   16.6%
Clock buffers  tree above the gates                         454        3.376         3.308      0.0003     6.684    7.0%
Clock buffers  after the gates of ``u_sum_memory``          176        0.195         0.180      0.0001     0.376    0.4%
Clock buffers  after the gates of ``u_link``                480        0.060         0.055      0.0003     0.115    0.1%
Clock buffers  after the gates of ``u_history``             124        0.044         0.060      0.0001     0.105    0.1%
Clock buffers  after the gates of ``u_matcher``             543        0.049         0.030      0.0003     0.080    0.1%
Clock buffers  after the gates of ``u_finalizer``           181        0.004         0.005      0.0001     0.009    0.0%
Clock buffers  after the gates of ``u_control``             593        0.001         0.001      0.0005     0.003    0.0%
Clock buffers  all                                        4,677       11.599        11.656      0.0026    23.257   24.3%
Clock gates    ``g_lane[*].u_lane``                         157        0.484         0.117      0.0001     0.601    0.6%
Clock gates    ``u_matcher``                                 94        0.157         0.004      0.0000     0.161    0.2%
Clock gates    ``u_control``                                 46        0.074         0.000      0.0000     0.074    0.1%
Clock gates    ``u_link``                                    46        0.074         0.001      0.0000     0.074    0.1%
Clock gates    ``u_sum_memory``                              22        0.041         0.004      0.0000     0.044    0.0%
Clock gates    ``u_finalizer``                               19        0.031         0.000      0.0000     0.031    0.0%
Clock gates    ``u_history``                                 14        0.025         0.002      0.0000     0.027    0.0%
Clock gates    all                                          398        0.885         0.128      0.0002     1.013    1.1%
SRAMs          ``RM_IHPSG13_2P_512x32_c2_bm_bist``            6       11.086         0.053      0.0019    11.141   11.6%
SRAMs          ``RM_IHPSG13_2P_1024x32_c2_bm_bist``           1        6.906         0.004      0.0006     6.910    7.2%
SRAMs          ``RM_IHPSG13_1P_1024x64_c2_bm_bist``           5        0.001         0.000      0.0040     0.005    0.0%
SRAMs          all                                           12       17.992         0.057      0.0065    18.055   18.8%
Hold buffers   ``sg13g2_dlygate4sd3_1``                     502        0.203         0.058      0.0002     0.261    0.3%
Hold buffers   ``sg13g2_buf_1``                           2,478        0.111         0.099      0.0003     0.210    0.2%
Hold buffers   ``sg13g2_dlygate4sd2_1``                     109        0.017         0.006      0.0000     0.022    0.0%
Hold buffers   ``sg13g2_dlygate4sd1_1``                      35        0.003         0.003      0.0000     0.006    0.0%
Hold buffers   ``sg13g2_buf_2``                              13        0.001         0.000      0.0000     0.001    0.0%
Hold buffers   ``sg13g2_buf_4``                               1        0.000         0.000      0.0000     0.001    0.0%
Hold buffers   all                                        3,138        0.335         0.165      0.0005     0.501    0.5%
Other logic                                              66,261        3.251         6.925      0.0083    10.184   10.6%
Other cells    Tie cells                                  4,410        0.000         0.000      0.0003     0.000    0.0%
Other cells    Fill and decap cells                     123,365        0.000         0.000      0.0000     0.000    0.0%
Other cells    Antenna diodes                                 4       -0.000         0.000      0.0000    -0.000   -0.0%
Other cells    all                                      127,779       -0.000         0.000      0.0003     0.000    0.0%
All                                                     221,173       73.539        22.231      0.0313    95.801  100.0%
=============  =======================================  =======  ===========  ============  ==========  ========  ======

The rows sum to 95.801 mW, and the sign-off report gives 95.801 mW.
The report splits it as sequential 42.790 mW, clock 24.270 mW, combinational 10.686 mW and macros 18.055 mW.

- clock network cells not named clkbuf_* (``u_link.u_fabric_clock.u_cell``): 1

Power by unit, signoff-24
=========================

A cell's unit is the first level of its name, with the SRAMs and clock gates (copies by region included) in their units. The top's own cells are those named after a signal of the top. Cells that the layout flow adds count by kind below the units: the clock tree (``clkbuf_*``), hold buffers, repair buffers and other cells (logic remapped by timing repair, tie, antenna, fill and tap cells).

A synthesized cell whose made-up name carries no unit (``_N_``) is attributed to the unit that most of its nets carry, where a net carries the unit of most of the cells on it, and the rule is applied again until no cell changes. A hold or repair buffer joins the nets on its two sides into one for this, and a tie in either count leaves the cell for a later round. The Attributed columns give the cells and the power that each unit gained so.

================  ====================  =======  ==========  ===========  ============  ==========  ========  =============  ======
Unit or kind      Part                    Cells  Attributed  Internal mW  Switching mW  Leakage mW  Total mW  Attributed mW   Share
================  ====================  =======  ==========  ===========  ============  ==========  ========  =============  ======
``g_lane[0]``                             6,048           0        8.238         1.385      0.0019     9.624          0.000   10.0%
``g_lane[1]``                             6,063           0        8.211         1.337      0.0019     9.550          0.000   10.0%
``g_lane[2]``                             6,054           0        8.241         1.462      0.0020     9.705          0.000   10.1%
``g_lane[3]``                             6,061           0        8.213         1.412      0.0019     9.627          0.000   10.0%
``g_lane[4]``                             6,062           1        8.241         1.597      0.0019     9.840          0.000   10.3%
``g_lane[5]``                             6,062           0        8.216         1.464      0.0019     9.682          0.000   10.1%
``g_lane[*]``     all                    36,350           1       49.360         8.657      0.0117    58.028          0.000   60.6%
``u_sum_memory``                          5,670           0        8.338         0.297      0.0018     8.636          0.000    9.0%
``u_finalizer``                           5,039           0        0.412         0.030      0.0012     0.444          0.000    0.5%
``u_history``                               725           0        0.550         0.002      0.0044     0.557          0.000    0.6%
``u_matcher``                            13,533          77        0.537         0.007      0.0030     0.547          0.000    0.6%
``u_control``                             5,697         310        1.241         0.043      0.0024     1.286          0.012    1.3%
``u_link``                                3,712          67        0.658         0.004      0.0015     0.664          0.000    0.7%
``u_core_reset``                              2           0        0.009         0.000      0.0000     0.009          0.000    0.0%
Top level                                     0           0        0.000         0.000      0.0000     0.000          0.000    0.0%
Units             all                    70,728         455       61.106         9.039      0.0259    70.171          0.012   73.2%
Unattributed                                  6                    0.000         0.000      0.0000     0.000                   0.0%
Clock tree        ``clkbuf_*``            4,676                   11.596        11.653      0.0026    23.252                  24.3%
Hold buffers      ``holdN``               3,138                    0.335         0.165      0.0005     0.501                   0.5%
Repair buffers    ``rebufferN``          11,011                    0.133         0.866      0.0013     1.000                   1.0%
Repair buffers    ``fanoutN``             1,663                    0.078         0.336      0.0002     0.414                   0.4%
Repair buffers    ``inputN``                345                    0.269         0.084      0.0001     0.354                   0.4%
Repair buffers    ``load_slewN``          1,093                    0.018         0.064      0.0002     0.082                   0.1%
Repair buffers    ``port_bufferN``           18                    0.001         0.010      0.0000     0.011                   0.0%
Repair buffers    ``max_capN``               83                    0.001         0.010      0.0000     0.011                   0.0%
Repair buffers    ``outputN``                36                    0.000         0.000      0.0000     0.000                   0.0%
Repair buffers    all                    14,249                    0.500         1.370      0.0019     1.872                   2.0%
Other             Remapped logic            597                    0.001         0.004      0.0001     0.005                   0.0%
Other             Tie cells               4,410                    0.000         0.000      0.0003     0.000                   0.0%
Other             Fill and decap cells  123,365                    0.000         0.000      0.0000     0.000                   0.0%
Other             Antenna diodes              4                   -0.000         0.000      0.0000    -0.000                  -0.0%
Other             all                   128,376                    0.001         0.004      0.0004     0.005                   0.0%
All                                     221,173         455       73.539        22.231      0.0313    95.801          0.012  100.0%
================  ====================  =======  ==========  ===========  ============  ==========  ========  =============  ======

The rows sum to 95.801 mW, and the sign-off report gives 95.801 mW.
461 synthesized cells (0.012 mW) carry no unit in their names. 455 of them (0.012 mW) were attributed over their nets in 3 rounds, and 6 (0.000 mW) stay unattributed.
