signoff-4: the SRAM output loads
================================

The fourth pass ran on route-6 (commit e107ee1), with ``--record``, in 33
minutes. 27 checks passed; ``electrical`` failed again:

.. code-block:: text

   FAIL  electrical   12 of 19 items passed
     fail capacitance/func/slow_1p08V_125C: 10 pins over; worst
          g_lane[4].u_lane.u_line_buffer.u_macro/A_DOUT[17] 108.8 fF (at most 64)
     fail port_buffers: 2 ports meet logic with no buffer or pad between: core_rst_n, fabric_rst_n

The history bank outputs of signoff-3 were met, but line buffer outputs of
lane 4 were over. Those outputs drive more than one pin: the rebalanced lane
reads them in the above-byte select of stage 1, so they do not go straight into
one capture register at the macro. Repair also took the buffers of the two
reset pins out again.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - SRAM outputs buffered
     - capacitance misses, worst
     - setup, slow
   * - route-6
     - outputs spanning over 150 um
     - 176
     - 10, 108.8 fF
     - +0.109 ns (sign-off)
   * - route-7
     - also outputs with several loads; reset buffers kept
     - 219
     - 3, 66.5 fF
     - +0.557 ns (flow)
   * - route-8
     - reach cut to 60 um
     - 298
     - 25, 119.9 fF
     - +0.560 ns (flow)

route-8 shows that more buffers do not help: their legal places lie too far
from the pins, so the pin-to-buffer wire grows. The flow keeps the route-7
rule, and the three remaining misses are listed in ``signoff/pending`` with
their cause. The fix is one capture register per SRAM output at the pin,
which is an RTL change after freeze.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-4
   * - setup slack, func, slow
     - +0.109 ns
   * - hold slack, worst
     - +0.049 ns
   * - setup slack, shift, slow
     - +1.618 ns
   * - clock skew, clock pin slew
     - 0.291 ns, 62 ps
   * - power at the workload
     - 141.0 mW
   * - static IR drop
     - 0.13%
   * - placed cells
     - 104,412
