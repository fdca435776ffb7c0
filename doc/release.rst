Verdite-CSC release 1.0
=======================

Release 1.0 of ``verdite_csc`` is commit c532b80, tagged ``v1.0``. It was
built from a clean clone with the lock beside it by ``make signoff
SIGNOFF_ARGS=--release``, which ran every stage from synthesis to GDS, the ECO
and the views, the sign-off command with its release bars, and our own checks.
That run is signoff-8. It ended ``SIGNOFF PASS`` with 32 checks passed, the
release bars met and the record of signoff-7 matched in all 17 figures.

What it holds
-------------

* The RTL frozen at e5e6d58, where each SRAM output goes into one capture
  register at the macro, the reference model, the generated cases and the
  twelve-run testbench.
* Constraints for ``func`` and ``shift``, which sign-off judges, and our
  ``capture`` mode, which the flow repairs and our own check times.
* The flow to GDS: synthesis, floorplan, grid, scan swap, placement with the
  SRAM capture registers at their pins, stitching, clock trees, routing, the
  scripted ECO on the routed database and the finish stage.
* The hand-off views under ``views/``: LEF with antenna areas, Liberty at the
  slow and fast corners, SDC for the three modes, pin order and chain order,
  proved current by sign-off's rebuilt check. ``make views`` also builds the
  GDS, the scan netlist and SPEF at both corners.
* Our own checks, each with its fault case, twelve of them registered with
  sign-off's fault check.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - setup, func, slow corner
     - +1.078 ns
     - signoff-8
   * - setup, shift, slow corner
     - +1.946 ns
     - signoff-8
   * - hold, worst over modes and corners
     - +0.039 ns (func, fast)
     - signoff-8
   * - capture hold, slow and fast
     - +0.262, +0.037 ns
     - route-16
   * - power at the workload (func, typical corner)
     - 139.8 mW
     - signoff-8
   * - static IR drop
     - 0.07%
     - signoff-8
   * - placed cells
     - 105,737
     - signoff-8
   * - die
     - 3950 x 1580 um, 6,241,000 um2
     - signoff-8
   * - DRC markers, LVS
     - 0, clean
     - signoff-8
   * - throughput
     - 2 pixels a cycle on all six taps
     - signoff-8, bench ``workload``
   * - coverage, mutants
     - 97.6% lines, 96.5% branches; 27 of 30, 18 of 20
     - signoff-8

The layout of signoff-8 repeats route-16 exactly, and the timing record of
signoff-7 holds its worst paths.

Open items
----------

* ``check-liberty`` (in the pending list): the slow Liberty view gives
  ``msg_out_ready`` a hold 24.9 ps more pessimistic than flat timing of the
  routed block, against the check's 20 ps tolerance. The cause is not found,
  and the view errs on the safe side. Its sign-off fault entry waits until the
  check passes.
* The sign-off DRC ran the kit's main rules with the SRAMs as black boxes, as a
  release over 10,000 cells does; the extra rules and density were not run.
* The final netlist's proof goes through the synthesized netlist with the
  register copies folded, and rests on the argument given in the known issues.
* The known issues list the rest, among them the function weaknesses and the
  mutants that no legal input reaches.
