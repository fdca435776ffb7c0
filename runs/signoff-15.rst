signoff-14 and signoff-15: release 2.0 recorded
===============================================

``make signoff SIGNOFF_ARGS=--record`` on the build of route-19 (sources of
8cdc6c8, run from commits 0043588 and 544836d), with the lock beside the
checkout, 45 minutes each. Both ran every check on the same layout and gave the
same figures; runs/signoff.csv holds signoff-15's.

* signoff-14: 30 passed, faults 13 of 14. The damage script of the
  ``scan_flop_skipped`` fault looked for the chain's third flop's scan input on
  the first line of its net, and 2.0's DEF writes it on a continuation line, so
  the fault's build failed. The script now searches the whole net (544836d),
  and ``signoff run --only faults`` then passed 14 of 14 (faults1).
* signoff-15: 30 passed, faults not run. The 14 copies of the project filled
  the disk while the build folders of earlier runs were still on it
  (``No space left on device``). The old build folders were removed. The
  release run, signoff-16, runs faults again with every other check.

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  crossings    8 of 8 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       13 of 13 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        3 of 3 items passed
   ERROR faults       0 of 14 items passed
   SIGNOFF FAIL verdite_csc (not signed off): 30 passed; failed: faults

Our own checks on the layout (``make own-checks`` in the same run) passed:
capture hold +0.341 ns slow and +0.112 ns fast, stage balance 0.901 ns, fanout
worst 16, 16 chains of 1159 to 1160 flops shifted, lane latency 8 cycles on
all six taps, gating share 96.1% on the synthesized and final netlists, LEF
shapes equal to 1.1's, the Liberty views within their tolerance of flat timing,
and the proof of the RTL against 1.1's, unit by unit:

.. code-block:: text

   csc_control: ok:   equal in mode reset, registers 2850 against 2883, 10377 compare points, 58 s
   csc_history: ok:   equal in mode reset, registers 617 against 630, 3417 compare points, 73 s
   csc_matcher: ok:   equal in mode settled, registers 2243 against 2301, 7027 compare points, 16 s
   csc_link: ok:   equal in mode strict, registers 1975 against 2017, 6269 compare points, 2 s
   csc_sum_memory: ok:   equal in mode settled, registers 853 against 871, 2978 compare points, 1 s
   csc_finalizer: ok:   equal in mode settled, registers 880 against 893, 2758 compare points, 1 s
   csc_lane: ok:   equal in mode reset, registers 1503 against 1508, 5052 compare points, 1 s
   verdite_csc: ok:   equal in mode strict, registers 2 against 2, 4726 compare points, 0 s

The counts include each side's clock gate latches. The strict antenna deck ran
on this layout's GDS once (``make check-antenna-strict``, 39 minutes): no gate
over 1.1 times its limit.

The gating checks (our sessions, signoff-15.timing.rst) are worst +1.150 ns
setup, at an inbound FIFO word's gate whose enable takes ``msg_in_valid``
from its pin, and +0.138 ns hold at the fast corner. At the slow corner the
gates' clock pins sit at a mean insertion of 1.695 ns, the 17,269 registers
behind them at 2.229 ns and the 673 that no gate reaches at 2.235 ns, so the
tree balances gated against ungated registers to 6 ps on average (1.021 and
1.015 ns at the fast corner).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-15 (2.0)
     - signoff-12 (1.1)
   * - setup, func, slow
     - +0.980 ns
     - +0.474 ns
   * - hold, worst (fast, func and shift)
     - +0.081 ns
     - +0.004 ns
   * - shift setup, slow
     - +1.901 ns
     - +1.912 ns
   * - power, workload, typical
     - 95.365 mW
     - 141.454 mW
   * - IR drop VDD / VSS
     - 0.062% / 0.074%
     - 0.070% / 0.068%
   * - clock skew, core_clk, slow
     - 0.407 ns
     - 0.381 ns (1.0)
   * - coverage
     - 97.5% lines, 96.6% branches
     - 97.6%, 96.5%
   * - mutants
     - 28 of 30, 17 of 20
     - 27 of 30, 18 of 20
   * - synthesized / placed cells
     - 72,919 / 95,056
     - 87,697 / 106,263
   * - wire length
     - 6.64 m
     - 7.11 m (1.0)

Power by group
--------------

From the sign-off power report's instance list (``make power-table``), in mW;
the full tables are the generated files signoff-15.power.rst (2.0) and
signoff-13.power.rst (1.1, the ECO half of the release run). Flops are split
by whether a gate reaches their clock, and clock buffers by whether they sit
above the gates or in a gated subtree.

.. list-table::
   :header-rows: 1

   * - group
     - 1.1
     - 2.0
   * - flops, lanes (behind a gate / not)
     - 36.971 / 2.618
     - 37.388 / 0.656
   * - flops, control
     - 0 / 13.123
     - 0.011 / 1.099
   * - flops, matcher
     - 0 / 10.041
     - 0.015 / 0.234
   * - flops, link
     - 0 / 8.776
     - 0.165 / 0.419
   * - flops, sum memory
     - 0.901 / 2.784
     - 0.860 / 0.587
   * - flops, history
     - 0 / 2.644
     - 0.230 / 0.298
   * - flops, finalizer
     - 0.168 / 0.443
     - 0.306 / 0.060
   * - flops, core reset synchronizer
     - 0.009
     - 0.010
   * - flops, all
     - 78.480
     - 42.339
   * - clock buffers above the gates
     - 16.798
     - 7.519
   * - clock buffers in gated subtrees
     - 16.341
     - 14.416
   * - clock gates
     - 0.513 (110)
     - 1.352 (469)
   * - SRAMs
     - 18.050
     - 18.052
   * - hold buffers
     - 0.598 (3,432)
     - 0.913 (7,104)
   * - other logic
     - 10.674
     - 10.773
   * - all
     - 141.454
     - 95.365

The back end's flops fall from 38.9 mW to 4.3 mW, and the tree above the
gates from 16.8 to 7.5 mW, since most of the back end's registers now hang
below gates that stay shut. The new gates draw 0.8 mW more than 1.1's. The
lanes' gated flops stay at 37 mW, as their stages load on nearly every cycle
of the workload.

Timing excerpts, with the gating checks and the clock insertion at the gates
and registers, are in signoff-15.timing.rst.
