Power by group, signoff-26
==========================

Written by scripts/power_groups.py from ``build/signoff/verdite_csc/power/instances.tsv``, ``build/signoff/verdite_csc/report.json`` and ``build/finish/final.v``.

Flops are split by whether their clock passes a clock gate. Clock buffers are the buffers, inverters and muxes that the clocks of flops, gates and SRAMs pass, and those after a gate count with the gate's unit. Hold buffers are the buffers and delay cells named ``holdN`` by hold repair. Every other cell is other logic, apart from tie, antenna, fill and tap cells.

=============  =======================================  =======  ===========  ============  ==========  ========  ======
Group          Part                                       Cells  Internal mW  Switching mW  Leakage mW  Total mW   Share
=============  =======================================  =======  ===========  ============  ==========  ========  ======
Flops          ``g_lane[*].u_lane``, behind a gate        9,060       34.451         3.094      0.0063    37.551   39.1%
Flops          ``g_lane[*].u_lane``, not behind a gate      137        0.701         0.047      0.0001     0.748    0.8%
Flops          ``u_sum_memory``, behind a gate              799        0.753         0.086      0.0005     0.840    0.9%
Flops          ``u_sum_memory``, not behind a gate          119        0.561         0.011      0.0001     0.572    0.6%
Flops          ``u_control``, behind a gate               2,783        0.005         0.000      0.0018     0.007    0.0%
Flops          ``u_control``, not behind a gate             259        1.148         0.023      0.0002     1.172    1.2%
Flops          ``u_link``, behind a gate                  1,866        0.150         0.000      0.0012     0.151    0.2%
Flops          ``u_link``, not behind a gate                103        0.432         0.000      0.0001     0.432    0.5%
Flops          ``u_history``, behind a gate                 553        0.228         0.000      0.0004     0.229    0.2%
Flops          ``u_history``, not behind a gate              69        0.296         0.000      0.0001     0.296    0.3%
Flops          ``u_matcher``, behind a gate               2,263        0.138         0.000      0.0015     0.140    0.1%
Flops          ``u_matcher``, not behind a gate              52        0.241         0.000      0.0000     0.241    0.3%
Flops          ``u_finalizer``, behind a gate               830        0.299         0.002      0.0006     0.302    0.3%
Flops          ``u_finalizer``, not behind a gate            13        0.061         0.000      0.0000     0.061    0.1%
Flops          ``u_core_reset``, not behind a gate            2        0.009         0.000      0.0000     0.009    0.0%
Flops          all                                       18,908       39.474         3.265      0.0130    42.752   44.6%
Clock buffers  after the gates of ``g_lane[*].u_lane``    2,126        7.870         8.144      0.0010    16.015   16.7%
Clock buffers  tree above the gates                         454        3.376         3.352      0.0003     6.729    7.0%
Clock buffers  after the gates of ``u_sum_memory``          176        0.195         0.184      0.0001     0.380    0.4%
Clock buffers  after the gates of ``u_link``                480        0.060         0.055      0.0003     0.116    0.1%
Clock buffers  after the gates of ``u_history``             124        0.044         0.064      0.0001     0.109    0.1%
Clock buffers  after the gates of ``u_matcher``             543        0.049         0.030      0.0003     0.080    0.1%
Clock buffers  after the gates of ``u_finalizer``           181        0.004         0.005      0.0001     0.009    0.0%
Clock buffers  after the gates of ``u_control``             593        0.001         0.002      0.0005     0.003    0.0%
Clock buffers  all                                        4,677       11.602        11.836      0.0026    23.441   24.4%
Clock gates    ``g_lane[*].u_lane``                         157        0.484         0.120      0.0001     0.603    0.6%
Clock gates    ``u_matcher``                                 94        0.157         0.004      0.0000     0.161    0.2%
Clock gates    ``u_control``                                 46        0.074         0.000      0.0000     0.074    0.1%
Clock gates    ``u_link``                                    46        0.074         0.001      0.0000     0.074    0.1%
Clock gates    ``u_sum_memory``                              22        0.041         0.004      0.0000     0.044    0.0%
Clock gates    ``u_finalizer``                               19        0.031         0.000      0.0000     0.031    0.0%
Clock gates    ``u_history``                                 14        0.025         0.002      0.0000     0.027    0.0%
Clock gates    all                                          398        0.885         0.130      0.0002     1.015    1.1%
SRAMs          ``RM_IHPSG13_2P_512x32_c2_bm_bist``            6       11.086         0.055      0.0019    11.142   11.6%
SRAMs          ``RM_IHPSG13_2P_1024x32_c2_bm_bist``           1        6.906         0.004      0.0006     6.910    7.2%
SRAMs          ``RM_IHPSG13_1P_1024x64_c2_bm_bist``           5        0.001         0.000      0.0040     0.005    0.0%
SRAMs          all                                           12       17.992         0.058      0.0065    18.057   18.8%
Hold buffers   ``sg13g2_dlygate4sd3_1``                     491        0.204         0.058      0.0002     0.262    0.3%
Hold buffers   ``sg13g2_buf_1``                           2,493        0.095         0.074      0.0003     0.169    0.2%
Hold buffers   ``sg13g2_dlygate4sd2_1``                     103        0.021         0.007      0.0000     0.028    0.0%
Hold buffers   ``sg13g2_dlygate4sd1_1``                      51        0.004         0.003      0.0000     0.007    0.0%
Hold buffers   ``sg13g2_buf_2``                              10        0.001         0.000      0.0000     0.001    0.0%
Hold buffers   ``sg13g2_buf_4``                               1        0.000         0.000      0.0000     0.001    0.0%
Hold buffers   all                                        3,149        0.324         0.142      0.0005     0.467    0.5%
Other logic                                              66,769        3.267         6.917      0.0085    10.192   10.6%
Other cells    Tie cells                                  4,410        0.000         0.000      0.0003     0.000    0.0%
Other cells    Antenna diodes                                 3        0.000         0.000      0.0000     0.000    0.0%
Other cells    Fill and decap cells                     120,594        0.000         0.000      0.0000     0.000    0.0%
Other cells    all                                      125,007        0.000         0.000      0.0003     0.000    0.0%
All                                                     218,920       73.543        22.350      0.0315    95.924  100.0%
=============  =======================================  =======  ===========  ============  ==========  ========  ======

The rows sum to 95.924 mW, and the sign-off report gives 95.924 mW.
The report splits it as sequential 42.752 mW, clock 24.456 mW, combinational 10.659 mW and macros 18.057 mW.

- clock network cells not named clkbuf_* (``u_link.u_fabric_clock.u_cell``): 1

Power by unit, signoff-26
=========================

A cell's unit is the first level of its name, with the SRAMs and clock gates (copies by region included) in their units. The top's own cells are those named after a signal of the top. Cells that the layout flow adds count by kind below the units: the clock tree (``clkbuf_*``), hold buffers, repair buffers and other cells (logic remapped by timing repair, tie, antenna, fill and tap cells).

A synthesized cell whose made-up name carries no unit (``_N_``) is attributed to the unit that most of its nets carry, where a net carries the unit of most of the cells on it, and the rule is applied again until no cell changes. A hold or repair buffer joins the nets on its two sides into one for this, and a tie in either count leaves the cell for a later round. The Attributed columns give the cells and the power that each unit gained so.

================  ====================  =======  ==========  ===========  ============  ==========  ========  =============  ======
Unit or kind      Part                    Cells  Attributed  Internal mW  Switching mW  Leakage mW  Total mW  Attributed mW   Share
================  ====================  =======  ==========  ===========  ============  ==========  ========  =============  ======
``g_lane[0]``                             6,047           0        8.237         1.387      0.0019     9.626          0.000   10.0%
``g_lane[1]``                             6,063           0        8.211         1.337      0.0019     9.550          0.000   10.0%
``g_lane[2]``                             6,054           0        8.240         1.459      0.0020     9.702          0.000   10.1%
``g_lane[3]``                             6,061           0        8.213         1.404      0.0019     9.618          0.000   10.0%
``g_lane[4]``                             6,062           1        8.241         1.571      0.0020     9.814          0.000   10.2%
``g_lane[5]``                             6,062           0        8.215         1.455      0.0019     9.672          0.000   10.1%
``g_lane[*]``     all                    36,349           1       49.358         8.613      0.0117    57.982          0.000   60.4%
``u_sum_memory``                          5,659           0        8.339         0.300      0.0018     8.641          0.000    9.0%
``u_finalizer``                           5,025           0        0.412         0.030      0.0012     0.443          0.000    0.5%
``u_history``                               725           0        0.550         0.002      0.0044     0.556          0.000    0.6%
``u_matcher``                            13,496          77        0.537         0.007      0.0030     0.547          0.000    0.6%
``u_control``                             5,697         310        1.241         0.044      0.0024     1.287          0.012    1.3%
``u_link``                                3,712          67        0.658         0.004      0.0015     0.664          0.000    0.7%
``u_core_reset``                              2           0        0.009         0.000      0.0000     0.009          0.000    0.0%
Top level                                     0           0        0.000         0.000      0.0000     0.000          0.000    0.0%
Units             all                    70,665         455       61.106         9.000      0.0260    70.131          0.012   73.1%
Unattributed                                  6                    0.000         0.000      0.0000     0.000                   0.0%
Clock tree        ``clkbuf_*``            4,676                   11.599        11.834      0.0026    23.435                  24.4%
Hold buffers      ``holdN``               3,149                    0.324         0.142      0.0005     0.467                   0.5%
Repair buffers    ``rebufferN``          11,723                    0.149         0.879      0.0015     1.029                   1.1%
Repair buffers    ``fanoutN``             1,615                    0.074         0.327      0.0002     0.402                   0.4%
Repair buffers    ``inputN``                345                    0.269         0.078      0.0001     0.348                   0.4%
Repair buffers    ``load_slewN``          1,000                    0.019         0.061      0.0002     0.080                   0.1%
Repair buffers    ``max_capN``               83                    0.001         0.015      0.0000     0.016                   0.0%
Repair buffers    ``port_bufferN``           18                    0.001         0.010      0.0000     0.011                   0.0%
Repair buffers    ``outputN``                36                    0.000         0.000      0.0000     0.000                   0.0%
Repair buffers    all                    14,820                    0.513         1.371      0.0021     1.886                   2.0%
Other             Remapped logic            597                    0.001         0.004      0.0001     0.005                   0.0%
Other             Tie cells               4,410                    0.000         0.000      0.0003     0.000                   0.0%
Other             Antenna diodes              3                    0.000         0.000      0.0000     0.000                   0.0%
Other             Fill and decap cells  120,594                    0.000         0.000      0.0000     0.000                   0.0%
Other             all                   125,604                    0.001         0.004      0.0004     0.005                   0.0%
All                                     218,920         455       73.543        22.350      0.0315    95.924          0.012  100.0%
================  ====================  =======  ==========  ===========  ============  ==========  ========  =============  ======

The rows sum to 95.924 mW, and the sign-off report gives 95.924 mW.
461 synthesized cells (0.012 mW) carry no unit in their names. 455 of them (0.012 mW) were attributed over their nets in 3 rounds, and 6 (0.000 mW) stay unattributed.
