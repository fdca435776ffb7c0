signoff-13: release 1.1, both halves under the release bars, SIGNOFF PASS
=========================================================================

``make signoff SIGNOFF_ARGS=--release`` on a clean clone of c03c6e9 (tagged
``v1.1``) with the lock beside it and an empty build folder, 71 minutes on a
machine with no other run. The one command ran, in order:

1. every stage of 1.0 from synthesis to GDS, the ECO stage, the finish stage
   and the views, the sign-off command on the block's configuration
   (``signoff/verdite_csc.toml``) with the release bars, and our own checks
   with their fault cases;
2. ECO 1: the patch applied to a copy of the sources, the patched RTL
   synthesized, ``flow/eco1.tcl`` on 1.0's routed database, the ECO's views,
   the sign-off command on the ECO's configuration
   (``signoff/verdite_csc-eco1.toml``) with the release bars, our own checks on
   the ECO's layout, the patched copy's model tests and twelve runs in both
   simulators, and the ``end_burst`` run, which is listed in signoff/pending.

Release 1.0 half (configuration ``verdite_csc``):

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      9 of 9 items passed
   PASS  slack        39 of 39 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        2 of 2 items passed
   PASS  faults       13 of 13 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS verdite_csc: 32 passed; not applicable: frozen, levels
   own checks passed
   sign-off command exit 0, own checks exit 0

ECO 1 half (configuration ``verdite_csc-eco1``):

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      9 of 9 items passed
   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 503 changes
           note: clock_tree: frozen.except allows 29 changes
   PASS  slack        39 of 39 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        5 of 5 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed
   SIGNOFF PASS verdite_csc-eco1: 32 passed; not applicable: levels, faults
   ECO 1 own checks passed: check-capture-hold check-stage-balance check-fanout check-chains check-lane-latency
   check-end-burst open, listed in signoff/pending
   ECO 1 sign-off command exit 0, own checks exit 0, patched copy's runs exit 0, end_burst 0
   release 1.0 exit 0, ECO 1 exit 0

Both records matched in all 17 figures, with each figure equal to its
recorded value: 1.0's to signoff-9's, the ECO's to signoff-12's. The rebuilt
1.0 final DEF and layout picture are byte for byte those of route-16. The
ECO's final DEF and change list are byte for byte those of signoff-12's build,
and its GDS differs only in the date fields of its library and structure
records (15,031,910 records compared with the dates left out).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (ECO 1)
     - 1.0
   * - setup, func, slow corner
     - +0.474 ns
     - +0.960 ns
   * - hold, worst (fast corner)
     - +0.004 ns
     - +0.029 ns
   * - shift setup, slow corner
     - +1.912 ns
     - +1.911 ns
   * - power, workload, typical
     - 141.5 mW
     - 141.0 mW
   * - IR drop VDD / VSS, chip grid feed
     - 0.070% / 0.068%
     - 0.070% / 0.067%
   * - placed cells
     - 106,263
     - 105,737
   * - cells added, removed, moved; nets rerouted
     - 1,029, 503, 0; 3,111
     -

The change list is runs/eco1.changes.rpt and the ECO layout's picture is
runs/eco1.png, both equal to this run's.
