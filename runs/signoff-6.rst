signoff-6: first sign-off pass of the lane with one capture register an output
==============================================================================

``make signoff`` on a clean clone of 0cec8a8 with the lock beside it. The layout
is route-15's flow rebuilt from scratch (the same figures to the picosecond),
whose ECO also rerouted the net with the router's loop.

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          12 of 12 items passed
   FAIL  rebuilt      0 of 9 items passed
   FAIL  record       15 of 17 items passed
           fail setup_slack_ns: 1.0777, recorded as 0.49928 (within 0.185)
   SIGNOFF FAIL verdite_csc (not signed off): 29 passed; failed: rebuilt, record;
   not applicable: frozen, levels, faults

Electrical, open since signoff-1, passes: every SRAM output now drives one
register at its pin. Both failures were expected. The committed views were
route-7's, and the record holds signoff-5's figures, from which setup moved by
0.58 ns. The commit predates the fault entries. The own route check failed on
the router's loop, then counted as a wiring fault, and is now listed apart.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-5 (route-7)
     - signoff-6
   * - setup, func, slow
     - +0.499 ns
     - +1.078 ns
   * - setup, shift, slow
     - +1.368 ns
     - +1.946 ns
   * - hold, worst (func, fast)
     - +0.056 ns
     - +0.039 ns
   * - SRAM outputs over 64 fF
     - 3
     - 0
   * - power at the workload
     - 137.6 mW
     - 139.8 mW
   * - IR drop
     - 0.08%
     - 0.07%
   * - placed cells
     - 105,490
     - 105,737
   * - die
     - 3945 x 1578 um
     - 3950 x 1580 um
   * - capture hold, slow and fast (own check)
     - +0.196, +0.047 ns
     - +0.262, +0.037 ns

The die grew by 5 um and 2 um with the 288 cells of the capture registers and
their gates, within the outline goal of 6,300,000 um2.
