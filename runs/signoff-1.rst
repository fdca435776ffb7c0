signoff-1: the first full sign-off pass
=======================================

The sign-off command ran in full, in modes ``func`` and ``shift``, on the
routed layout of commit 0d7f912 (route-1), in 27 minutes.
``SIGNOFF FAIL``: 21 checks passed, among them ``drc`` and ``lvs`` on the
GDS, ``equiv`` and ``rtl`` (the final netlist against the synthesized one and
the RTL), ``routing``, ``antenna``, ``grid``, ``clocks``, ``coverage`` and
``mutants``. Eight failed:

.. code-block:: text

   FAIL  gatesim      final/test=workload: ... BENCH FAIL at core cycle 14: scan_out is not 0
   ERROR power        the workload test=workload fails on the final netlist ... scan_out is not 0
   ERROR ir           (the same)
   FAIL  crossings    unlisted/func: 1089 crossings with no [[crossing]] entry
   FAIL  slack        hold/func/fast_1p32V_m40C: -0.04545 ns, cam_valid[0] to
                      g_lane[0].u_lane.input_valid/D; 2 of 37441 endpoints miss
   FAIL  electrical   slew/func/slow_1p08V_125C: 32 pins over; worst
                      g_lane[0].u_lane.u_line_buffer.u_macro/B_ADDR[3] 1.174 ns (at most 0.5952)
                      capacitance: g_lane[4].u_lane.u_line_buffer.u_macro/A_DOUT[16] 85.63 fF (at most 64)
   FAIL  constrained  16 inputs have no set_input_delay: scan_in[0] ...
   ERROR record       runs/signoff.csv has no row for verdite_csc

Causes and fixes:

* ``gatesim``, ``power`` and ``ir``: the testbench checked that ``scan_out``
  stays 0, which holds in the RTL only. Once stitched, ``scan_out`` carries the
  chains' last flops. The check is gone and the interface says so (a358037).
* ``crossings``: the link's crossings were listed with their schemes
  (39843f5).
* ``constrained``: the scan ports get delays in function mode too (39843f5).
* ``slack``: the flow repaired hold at the slow corner only. The clock tree and
  route stages now time both modes at both corners (87a08cd).
* ``electrical``: SRAM address and output nets were over their limits after
  extraction, which placement estimates missed. Repair now also runs on
  routed estimates after global routing (87a08cd).
* ``record``: the next pass runs with ``--record``.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-1
   * - setup slack, func, slow
     - +0.635 ns
   * - hold slack, worst (func, fast)
     - -0.047 ns
   * - placed cells
     - 102,825
   * - utilization (cells and macros over the core)
     - 76.7%
   * - die
     - 3945 x 1578 um, 6.23 mm2
   * - wire length
     - 7.42 m, none on TopMetal1 or TopMetal2
   * - router and DRC markers
     - 0 and 0
   * - mutants caught, coverage
     - 90% and 90%; 97.6% lines, 96.5% branches
