signoff-2: the second full sign-off pass
========================================

The second pass ran on route-4 with the fixes of signoff-1 (commit 87a08cd),
with ``--record``, in 33 minutes. ``SIGNOFF FAIL`` on one check: 27 passed,
among them ``gatesim`` (24 runs on the synthesized and final netlists),
``power``, ``ir``, ``crossings``, ``slack`` (39 items: both modes, three
corners), ``constrained``, ``drc`` and ``lvs``.

.. code-block:: text

   FAIL  electrical   10 of 19 items passed
     fail capacitance/func/slow_1p08V_125C: 2 pins over; worst
          g_lane[2].u_lane.u_line_buffer.u_macro/A_DOUT[16] 69.29 fF (at most 64)
     fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_10_7_0_core_clk/X 9 (at most 8)
     fail port_buffers: 25 ports meet logic with no buffer or pad between:
          cam_valid[0], cam_valid[2], core_rst_n, disp_valid[0], fabric_rst_n and 20 more

* Two SRAM outputs of one line buffer were 8% over their load after extraction.
  Repair on routed estimates now keeps a 15% margin under the capacitance
  limits and 10% under the slew limits.
* The clock buffer drove nine pins because the flow had moved an SRAM clock pin
  up to it, to clock the SRAM no later than its capture registers. A move that
  adds a ninth load now stops.
* Ports were not buffered. ``buffer_ports`` now runs after global placement.

These went into commit 2428f36 (route-5).

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-1
     - signoff-2
   * - setup slack, func, slow
     - +0.635 ns
     - +0.640 ns
   * - hold slack, worst
     - -0.047 ns (func, fast)
     - +0.082 ns (func, fast)
   * - setup slack, shift, slow
     -
     - +2.086 ns
   * - clock skew, latency
     -
     - 0.264 ns, 2.62 ns
   * - power at the workload
     - (did not run)
     - 139.4 mW
   * - static IR drop
     - (did not run)
     - 0.09% (1.04 mV)
   * - placed cells
     - 102,825
     - 106,085
   * - router and DRC markers
     - 0 and 0
     - 0 and 0

The IR drop is taken with the grid fed over all its TopMetal1 supply pins,
which is where the chip's grid lands on the block.
