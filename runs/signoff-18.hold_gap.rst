Hold at the fast corner, flow against sign-off (route-20, signoff-18), written by scripts/hold_gap.py

======================================== ==================== ================================================
figure                                   value                endpoint                                        
======================================== ==================== ================================================
endpoints compared                       38099                ..                                              
worst, flow                              +0.047 ns            g_lane[2].u_lane.buffer_write_data[15]$_DFF_P_/D
worst, sign-off                          +0.047 ns            g_lane[2].u_lane.buffer_write_data[15]$_DFF_P_/D
flow less sign-off, median               +0.0000 ns           ..                                              
flow less sign-off, 1% and 99%           -0.0137 / +0.0025 ns ..                                              
flow less sign-off, least and most       -0.1279 / +0.0188 ns ..                                              
most optimistic under 0.2 ns at sign-off +0.0187 ns           g_lane[4].u_lane.input_pixels[18]$_DFF_P_/D     
endpoints under 0.2 ns at sign-off       17373                ..                                              
their gap, 99%                           +0.0184 ns           ..                                              
======================================== ==================== ================================================
