Power by group, release 2.0 (signoff-15, route-19)
==================================================

Written by scripts/power_groups.py from ``build/signoff/verdite_csc/power/instances.tsv``, ``build/signoff/verdite_csc/report.json`` and ``build/finish/final.v``.

Flops are split by whether their clock passes a clock gate. Clock buffers are the buffers, inverters and muxes that the clocks of flops, gates and SRAMs pass, and those after a gate count with the gate's unit. Hold buffers are the buffers and delay cells named ``holdN`` by hold repair. Every other cell is other logic, apart from tie, antenna, fill and tap cells.

=============  =======================================  =======  ===========  ============  ==========  ========  ======
Group          Part                                       Cells  Internal mW  Switching mW  Leakage mW  Total mW   Share
=============  =======================================  =======  ===========  ============  ==========  ========  ======
Flops          ``g_lane[*].u_lane``, behind a gate        9,073       34.437         2.945      0.0063    37.388   39.2%
Flops          ``g_lane[*].u_lane``, not behind a gate      123        0.628         0.028      0.0001     0.656    0.7%
Flops          ``u_sum_memory``, behind a gate              703        0.736         0.124      0.0005     0.860    0.9%
Flops          ``u_sum_memory``, not behind a gate          119        0.565         0.023      0.0001     0.587    0.6%
Flops          ``u_control``, behind a gate               2,609        0.009         0.000      0.0017     0.011    0.0%
Flops          ``u_control``, not behind a gate             244        1.077         0.022      0.0002     1.099    1.2%
Flops          ``u_link``, behind a gate                  1,866        0.163         0.000      0.0012     0.165    0.2%
Flops          ``u_link``, not behind a gate                101        0.419         0.000      0.0001     0.419    0.4%
Flops          ``u_history``, behind a gate                 553        0.229         0.000      0.0004     0.230    0.2%
Flops          ``u_history``, not behind a gate              69        0.298         0.000      0.0001     0.298    0.3%
Flops          ``u_finalizer``, behind a gate               836        0.303         0.002      0.0006     0.306    0.3%
Flops          ``u_finalizer``, not behind a gate            13        0.060         0.000      0.0000     0.060    0.1%
Flops          ``u_matcher``, behind a gate               2,191        0.013         0.000      0.0015     0.015    0.0%
Flops          ``u_matcher``, not behind a gate              52        0.234         0.000      0.0000     0.234    0.2%
Flops          ``u_core_reset``, not behind a gate            2        0.010         0.000      0.0000     0.010    0.0%
Flops          all                                       18,554       39.181         3.146      0.0127    42.339   44.4%
Clock buffers  after the gates of ``g_lane[*].u_lane``    1,760        6.113         7.830      0.0008    13.944   14.6%
Clock buffers  tree above the gates                         701        4.085         3.434      0.0004     7.519    7.9%
Clock buffers  after the gates of ``u_sum_memory``          160        0.113         0.161      0.0000     0.274    0.3%
Clock buffers  after the gates of ``u_history``             104        0.066         0.073      0.0001     0.139    0.1%
Clock buffers  after the gates of ``u_link``                380        0.021         0.025      0.0002     0.046    0.0%
Clock buffers  after the gates of ``u_finalizer``           163        0.003         0.004      0.0001     0.008    0.0%
Clock buffers  after the gates of ``u_matcher``             459        0.001         0.002      0.0002     0.003    0.0%
Clock buffers  after the gates of ``u_control``             444        0.001         0.001      0.0003     0.003    0.0%
Clock buffers  all                                        4,171       10.403        11.530      0.0020    21.935   23.0%
Clock gates    ``g_lane[*].u_lane``                         221        0.663         0.250      0.0001     0.913    1.0%
Clock gates    ``u_matcher``                                 84        0.137         0.000      0.0000     0.137    0.1%
Clock gates    ``u_link``                                    62        0.098         0.002      0.0000     0.100    0.1%
Clock gates    ``u_sum_memory``                              30        0.063         0.019      0.0000     0.082    0.1%
Clock gates    ``u_control``                                 40        0.065         0.000      0.0000     0.065    0.1%
Clock gates    ``u_finalizer``                               24        0.039         0.000      0.0000     0.039    0.0%
Clock gates    ``u_history``                                  8        0.014         0.002      0.0000     0.016    0.0%
Clock gates    all                                          469        1.079         0.272      0.0002     1.352    1.4%
SRAMs          ``RM_IHPSG13_2P_512x32_c2_bm_bist``            6       11.086         0.049      0.0019    11.137   11.7%
SRAMs          ``RM_IHPSG13_2P_1024x32_c2_bm_bist``           1        6.906         0.004      0.0006     6.910    7.2%
SRAMs          ``RM_IHPSG13_1P_1024x64_c2_bm_bist``           5        0.001         0.000      0.0040     0.005    0.0%
SRAMs          all                                           12       17.992         0.053      0.0065    18.052   18.9%
Hold buffers   ``sg13g2_buf_1``                           5,723        0.270         0.180      0.0006     0.451    0.5%
Hold buffers   ``sg13g2_dlygate4sd3_1``                     628        0.250         0.063      0.0003     0.313    0.3%
Hold buffers   ``sg13g2_dlygate4sd1_1``                     409        0.055         0.024      0.0001     0.080    0.1%
Hold buffers   ``sg13g2_dlygate4sd2_1``                     194        0.033         0.014      0.0000     0.047    0.0%
Hold buffers   ``sg13g2_buf_4``                              36        0.010         0.002      0.0000     0.012    0.0%
Hold buffers   ``sg13g2_buf_2``                             114        0.008         0.003      0.0000     0.011    0.0%
Hold buffers   all                                        7,104        0.627         0.286      0.0010     0.913    1.0%
Other logic                                              60,294        3.224         7.542      0.0075    10.773   11.3%
Other cells    Tie cells                                  4,463        0.000         0.000      0.0003     0.000    0.0%
Other cells    Antenna diodes                                 1        0.000         0.000      0.0000     0.000    0.0%
Other cells    Fill and decap cells                     141,122        0.000         0.000      0.0000     0.000    0.0%
Other cells    all                                      145,586        0.000         0.000      0.0003     0.000    0.0%
All                                                     236,190       72.506        22.829      0.0302    95.365  100.0%
=============  =======================================  =======  ===========  ============  ==========  ========  ======

The rows sum to 95.365 mW, and the sign-off report gives 95.365 mW.
The report splits it as sequential 42.339 mW, clock 23.287 mW, combinational 11.687 mW and macros 18.052 mW.

- clock network cells not named clkbuf_* (``u_link.u_fabric_clock.u_cell``): 1

Power by unit, release 2.0 (signoff-15, route-19)
=================================================

A cell's unit is the first level of its name, with the SRAMs and clock gates (copies by region included) in their units. The top's own cells are those named after a signal of the top. Cells that the layout flow adds count by kind below the units: the clock tree (``clkbuf_*``), hold buffers, repair buffers and other cells (logic remapped by timing repair, tie, antenna, fill and tap cells).

A synthesized cell whose made-up name carries no unit (``_N_``) is attributed to the unit that most of its nets carry, where a net carries the unit of most of the cells on it, and the rule is applied again until no cell changes. A hold or repair buffer joins the nets on its two sides into one for this, and a tie in either count leaves the cell for a later round. The Attributed columns give the cells and the power that each unit gained so.

================  ====================  =======  ==========  ===========  ============  ==========  ========  =============  ======
Unit or kind      Part                    Cells  Attributed  Internal mW  Switching mW  Leakage mW  Total mW  Attributed mW   Share
================  ====================  =======  ==========  ===========  ============  ==========  ========  =============  ======
``g_lane[0]``                             6,316       4,662        8.232         1.444      0.0020     9.678          1.314   10.1%
``g_lane[1]``                             6,302       4,651        8.273         1.389      0.0020     9.664          1.265   10.1%
``g_lane[2]``                             6,210       4,557        8.246         1.440      0.0020     9.688          1.309   10.2%
``g_lane[3]``                             6,398       4,750        8.220         1.431      0.0020     9.653          1.310   10.1%
``g_lane[4]``                             6,250       4,594        8.232         1.488      0.0020     9.722          1.294   10.2%
``g_lane[5]``                             6,311       4,658        8.243         1.427      0.0020     9.672          1.265   10.1%
``g_lane[*]``     all                    37,787      27,872       49.445         8.619      0.0118    58.076          7.758   60.9%
``u_sum_memory``                          2,970       2,117        8.317         0.299      0.0014     8.618          0.179    9.0%
``u_finalizer``                           5,404       4,531        0.425         0.033      0.0012     0.459          0.054    0.5%
``u_history``                             1,185         550        0.543         0.003      0.0045     0.550          0.001    0.6%
``u_matcher``                            10,279       7,952        0.384         0.002      0.0025     0.389          0.003    0.4%
``u_control``                             6,726       3,833        1.163         0.040      0.0024     1.205          0.029    1.3%
``u_link``                                3,633       1,603        0.683         0.003      0.0015     0.688          0.001    0.7%
``u_core_reset``                              3           1        0.010         0.000      0.0000     0.010          0.000    0.0%
Top level                                     0           0        0.000         0.000      0.0000     0.000          0.000    0.0%
Units             all                    67,987      48,459       60.969         8.999      0.0253    69.994          8.024   73.4%
Unattributed                                248                    0.004         0.017      0.0000     0.021                   0.0%
Clock tree        ``clkbuf_*``            4,170                   10.401        11.529      0.0020    21.931                  23.0%
Hold buffers      ``holdN``               7,104                    0.627         0.286      0.0010     0.913                   1.0%
Repair buffers    ``rebufferN``           8,617                    0.174         1.303      0.0011     1.478                   1.6%
Repair buffers    ``inputN``                338                    0.218         0.081      0.0001     0.299                   0.3%
Repair buffers    ``fanoutN``             1,080                    0.051         0.246      0.0001     0.297                   0.3%
Repair buffers    ``load_slewN``            293                    0.026         0.186      0.0001     0.212                   0.2%
Repair buffers    ``max_capN``              111                    0.010         0.108      0.0000     0.118                   0.1%
Repair buffers    ``port_bufferN``           18                    0.003         0.019      0.0000     0.022                   0.0%
Repair buffers    ``outputN``                36                    0.000         0.000      0.0000     0.000                   0.0%
Repair buffers    all                    10,493                    0.482         1.942      0.0014     2.426                   2.5%
Other             Remapped logic            602                    0.023         0.056      0.0001     0.079                   0.1%
Other             Tie cells               4,463                    0.000         0.000      0.0003     0.000                   0.0%
Other             Antenna diodes              1                    0.000         0.000      0.0000     0.000                   0.0%
Other             Fill and decap cells  141,122                    0.000         0.000      0.0000     0.000                   0.0%
Other             all                   146,188                    0.023         0.056      0.0003     0.079                   0.1%
All                                     236,190      48,459       72.506        22.829      0.0302    95.365          8.024  100.0%
================  ====================  =======  ==========  ===========  ============  ==========  ========  =============  ======

The rows sum to 95.365 mW, and the sign-off report gives 95.365 mW.
48,707 synthesized cells (8.046 mW) carry no unit in their names. 48,459 of them (8.024 mW) were attributed over their nets in 7 rounds, and 248 (0.021 mW) stay unattributed.
