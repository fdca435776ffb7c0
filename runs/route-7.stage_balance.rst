route-7: stage balance, insertion delay taken off
=================================================

Layout route-7 (commit f90a6bf), extracted, slow corner, functional constraints.
The stage balance check gave stage 2's worst path as 9.249 ns while setup slack
was +0.499 ns and skew at most 0.265 ns. Both cannot be data path delays.

Cause
-----

The check took the path end's source latency off the data arrival. That latency
is only what the SDC sets (zero here), so the figure kept the whole clock
insertion up to the launching register. Stage 2's worst path, in full:

.. code-block:: text

   Startpoint: g_lane[5].u_lane.luma_1_1[1]$_DFF_P_
   Endpoint:   g_lane[5].u_lane.gy_abs_1_2[7]$_DFF_P__copy1

      0.000    0.000   clock core_clk (rise edge)
      0.133    0.133 ^ core_clk (in)
      ...      (9 tree buffers, clock gate u_gate_1, 3 more)
      0.001    2.109 ^ g_lane[5].u_lane.luma_1_1[1]$_DFF_P_/CLK        launch latency 2.109
      0.536    2.645 ^ g_lane[5].u_lane.luma_1_1[1]$_DFF_P_/Q
      ...      (26 gates)
      0.784    9.228 ^ rebuffer24095/X (sg13g2_buf_1)
      0.021    9.249 ^ g_lane[5].u_lane.gy_abs_1_2[7]$_DFF_P__copy1/D  data arrival 9.249

      9.259    9.259   clock core_clk (rise edge)
      ...      (7 tree buffers, clock gate u_gate_2, 4 more)
      0.000   11.168 ^ g_lane[5].u_lane.gy_abs_1_2[7]$_DFF_P__copy1/CLK  capture latency 1.909
     -0.280   10.888   clock uncertainty
      0.053   10.940   clock reconvergence pessimism
     -0.503   10.437   library setup time
             10.437   data required time
              1.187   slack (MET)

The data path is 9.249 - 2.109 = 7.140 ns, clock-to-output included.

Fix
---

The check now takes off the clock arrival at the launching register's clock pin
(its late rising arrival), read after the path figures, since path objects go
stale at the next timing query. The fault case still fails as it must (stage 3
at 2.715 ns against stage 2 at 0.251 ns).

.. list-table::
   :header-rows: 1

   * - stage
     - before, ns
     - after, ns
   * - 1
     - 8.453
     - 6.395
   * - 2
     - 9.249
     - 7.141
   * - 3
     - 8.765
     - 6.643
   * - 4
     - 8.204
     - 6.144
   * - 5
     - 8.218
     - 6.134
   * - 6
     - 7.994
     - 5.903
   * - 7
     - 8.527
     - 6.424
   * - 8
     - 8.478
     - 6.415
   * - spread
     - 1.255
     - 1.238

The spread hardly moves, as the launch latencies of the lanes' registers lie
within 0.3 ns of each other, but each stage's figure is now its data path.
Stage 2's worst path ends in a weak buffer (0.784 ns on sg13g2_buf_1) that
repair left on a long wire to the stitched copy.
