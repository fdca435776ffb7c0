signoff-5: the last full pass, on route-7
=========================================

The fifth pass ran on route-7 (commit f90a6bf, the tree that landed), with
``--record``, in 26 minutes. ``runs/signoff.csv`` holds its main figures.

.. code-block:: text

   PASS  slack        39 of 39 items passed
   OPEN  electrical   17 of 19 items passed
     fail capacitance/func/slow_1p08V_125C: 3 pins over; worst
          g_lane[2].u_lane.u_line_buffer.u_macro/A_DOUT[19] 66.51 fF (at most 64) [open: ...]
   PASS  gatesim      24 of 24 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   SIGNOFF OPEN verdite_csc (not signed off): 27 passed; open: electrical;
     not applicable: lock, frozen, rebuilt, levels, faults, record

The one open item is the SRAM output load of signoff-4, listed in
``signoff/pending``. ``lock`` was not applicable because the run's worktree had
no lock folder beside it; CI judges it on every landing, where it passes.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-5
   * - setup slack, func, slow corner
     - +0.499 ns
   * - setup slack, shift, slow corner
     - +1.368 ns
   * - hold slack, worst (func, fast corner)
     - +0.056 ns
   * - clock skew, clock pin slew at typical
     - 0.265 ns, 74 ps
   * - power at the workload
     - 137.6 mW
   * - static IR drop
     - 0.08%
   * - placed cells, utilization
     - 105,490, 77.2% (cells and macros over the core)
   * - wire length
     - 7.14 m
   * - router markers, DRC markers
     - 0, 0
   * - coverage, mutants
     - 97.6% lines, 96.5% branches; 90% and 90%

Our own checks on the same layout, from CI's clean build of this commit:

.. code-block:: text

   ok:   stage 2 9.249 ns against stage 6 7.994 ns, spread 1.255 ns (limit 1.9 ns)
   ok: hold of verdite_csc.capture at the slow corner is 0.196 ns
   ok: hold of verdite_csc.capture at the fast corner is 0.047 ns
   ok:   no front-end register drives more than 16 sinks (worst 16)
   ok:   chain lengths 1150 to 1151, spread 0.09% (limit 5%)
   ok:   nothing on TopMetal2 in any cell

The equivalence checker proves the synthesized netlist equal to the RTL and
leaves the final netlist undecided (listed in ``signoff/pending``).
