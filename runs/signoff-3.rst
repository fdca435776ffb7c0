signoff-3: electrical limits on the history banks and ports
===========================================================

The third pass ran on route-5 (commit fc3ad1c), with ``--record``, in 32
minutes. 27 checks passed and ``electrical`` failed:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed
     fail capacitance/func/slow_1p08V_125C: 3 pins over; worst
          u_history.g_bank[3].u_bank.u_macro/A_DOUT[30] 70.5 fF (at most 64)
     fail port_buffers: 14 ports meet logic with no buffer or pad between:
          core_rst_n, fabric_rst_n, scan_out[11], scan_out[12], scan_out[15] and 9 more

The line buffer outputs and the clock buffer fanout of signoff-2 were gone.
The history bank outputs were new: the capture registers of the fourth and
fifth banks cannot sit in the cell-free channel that both banks' pins face, so
their nets run past it. Repair does not buffer a net that a macro drives alone.
The scan outputs were constant when the ports were buffered, and the port
command leaves out the reset pins.

Fix (commit 4de022b, route-6): after stitching, each scan output and reset pin
gets a buffer; after global routing, every SRAM output whose net spans more
than 150 um gets a buffer at its pin (176 of them). Setup at the slow corner
fell from +0.835 to +0.237 ns, as the buffers sit on SRAM read paths.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-3
   * - setup slack, func, slow
     - +0.816 ns
   * - hold slack, worst
     - +0.088 ns
   * - setup slack, shift, slow
     - +2.129 ns
   * - clock skew
     - 0.358 ns
   * - power at the workload
     - 137.8 mW
   * - static IR drop
     - 0.08%
   * - placed cells
     - 105,208
