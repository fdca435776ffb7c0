signoff-8: release 1.0, SIGNOFF PASS with the release bars
==========================================================

``make signoff SIGNOFF_ARGS=--release`` on a clean clone of c532b80 with the
lock beside it, 42 minutes in all: every stage from synthesis to GDS, the ECO,
the views, the sign-off command and our own checks.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      9 of 9 items passed
   PASS  slack        39 of 39 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          12 of 12 items passed
   PASS  goals        2 of 2 items passed
   PASS  faults       12 of 12 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS verdite_csc: 32 passed; not applicable: frozen, levels

   own checks open, listed in signoff/pending: check-liberty
   sign-off command exit 0, own checks exit 0

The final DEF and the layout picture are byte for byte those of signoff-7's
build (route-16), so the flow repeats from a clean clone, and every figure of
signoff-7 comes back unchanged: setup +1.078 ns, hold +0.039 ns, 139.8 mW,
0.07% IR drop, 105,737 placed cells on 6,241,000 um2. The worst paths, hold by
mode and corner, port groups and clock latencies are in the timing record
(signoff-8 timing), with the layout picture beside it. The one open own check,
the Liberty view's hold at ``msg_out_ready``, stands in the pending list.
