signoff-12: ECO 1 (release 1.1) with no global-route overflow, SIGNOFF PASS
==========================================================================

``signoff run signoff/verdite_csc-eco1.toml --record --out
build/signoff/verdite_csc-eco1`` on the build of commit dc3fb3e, with the lock
beside the checkout, 29 minutes. The layout is eco1 as rebuilt by try 12 of the
ECO script (runs/eco1.rst): the same cells and places as signoff-10's layout,
with the nets around two crowded gcell edges rerouted by a second incremental
route session, so that global routing ends with no edge over. The
configuration, design and frozen table are signoff-10's; the views in
``views/eco1`` were renewed from this layout (the frozen table did not change).

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed
   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 503 changes
           note: clock_tree: frozen.except allows 29 changes
   PASS  slack        39 of 39 items passed
   PASS  power        4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        5 of 5 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS verdite_csc-eco1: 31 passed; not applicable: levels, faults, record

Goals, from the run's report: ``cells_moved`` 0 (at most 0), ``cells_added``
1,029 (at most 1,150), ``nets_rerouted`` 3,111 (at most 3,300; 3,096 in
signoff-10, the difference being the nets that the second route session moved).

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-12 (1.1)
     - signoff-10 (1.1, try 11)
     - signoff-9 (1.0)
   * - setup, func, slow
     - +0.474 ns, ``g_lane[3].u_lane.input_valid`` to ``tag_1[34]``
     - +0.492 ns, same path
     - +0.960 ns
   * - hold, worst (fast, func and shift)
     - +0.004 ns, ``g_lane[2].u_lane.buffer_write_data[20]`` into its line
       buffer
     - +0.006 ns
     - +0.029 ns
   * - shift setup, slow
     - +1.912 ns
     - +1.912 ns
     - +1.911 ns
   * - power, workload, typical
     - 141.5 mW
     - 141.5 mW
     - 141.0 mW
   * - IR drop VDD / VSS
     - 0.070% / 0.068%
     - 0.070% / 0.067%
     - 0.070% / 0.067%
   * - placed cells
     - 106,263
     - 106,263
     - 105,737

The worst hold endpoint is a released path that the ECO script did not list
(its net is not among the 1,849 that it rerouted); its 4 ps is a pass, and no
hold repair runs, since repair runs only where a class misses. The timing
excerpts of this run are in runs/signoff-12.timing.rst (``make run-record
RUN=signoff-12 SIGNOFF_OUT=build/signoff/verdite_csc-eco1
RUN_PICTURE=build/eco1/layout.png``).

Our own checks on this layout:

.. code-block:: text

   make eco1-checks
   ok: hold of verdite_csc.capture at the slow corner is 0.142 ns
   ok: hold of verdite_csc.capture at the fast corner is 0.026 ns
   ok:   stage 1 7.575 ns against stage 6 5.861 ns, spread 1.714 ns (limit 1.9 ns)
   ok:   no front-end register drives more than 16 sinks (worst 16)
   SCAN PASS: 16 chains, 1260 shifts each, lengths as stated
   ok:   8 cycles on all 6 taps
   ECO 1 own checks passed: check-capture-hold check-stage-balance check-fanout check-chains check-lane-latency
   make eco1-antenna (34 minutes)
   violations: 0 gates on 0 named nets
   ok:   no gate exceeds 1.10 times its antenna limit
   make eco1-equivalence
   Verdict: EQUIVALENT (exit 0)
