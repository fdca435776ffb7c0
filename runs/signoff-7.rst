signoff-7: SIGNOFF PASS
=======================

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of ea0eacc with the lock
beside it. The flow and views were built from cca4bab, and ea0eacc adds only the
views that build wrote (``make views-update``), so no stage ran again. The
layout is route-16: route-15's flow, whose ECO leaves the router's loop alone.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      9 of 9 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   PASS  goals        2 of 2 items passed
   PASS  faults       8 of 8 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS verdite_csc: 31 passed; not applicable: frozen, levels, record

The figures equal signoff-6's to the last digit, since the flow repeats exactly
at a pinned thread count. The worst paths, hold by mode and corner, port groups
and clock latencies are in the timing record (signoff-7 timing), with the
layout picture beside it.

Own checks on the same build all passed but one. ``check-liberty`` found the
slow Liberty view's hold at ``msg_out_ready`` 24.9 ps more pessimistic than
flat timing, against its 20 ps tolerance, and stands in the pending list.

.. list-table::
   :header-rows: 1

   * - own check
     - route-16
   * - stage balance
     - stage 8 at 6.714 ns against stage 6 at 5.859 ns, spread 0.854 ns
   * - capture hold, slow and fast
     - +0.262, +0.037 ns
   * - register fanout
     - worst 16 sinks
   * - scan chains
     - 16, 1158 to 1159 flops, shifted through
   * - lane latency
     - 8 cycles on all six taps
   * - register copies folded
     - 281 copies of 215 registers
   * - strict antenna deck (37 min)
     - 0 gates over 200
   * - clock gating
     - 9,611 of 18,535 registers (51.9%) behind 110 gates

Not judged: ``frozen`` (no ECO patch freezes anything), ``levels`` (one level),
``record`` (written, not compared, as --record does). The sign-off DRC ran the
kit's main rules, not the extra ones or density, as a design over 10,000 cells
does at a release, with the SRAMs as black boxes. Eight of the thirteen own
checks had fault entries then. Four more joined after this run, and the Liberty
check's waits while its miss is listed.
