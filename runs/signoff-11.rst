signoff-11: release 1.0 on the kit's libraries, with the release bars
=====================================================================

``make signoff SIGNOFF_ARGS=--release`` on a clean clone of 0081234 with the
lock beside it, 60 minutes with other runs on the machine: every stage from
synthesis to GDS, the ECO stage, the views, the sign-off command and our own
checks. The configuration is signoff-9's (the kit's Liberty at every corner,
supplies fed at the chip's TopMetal2 crossings), and the record it matched is
signoff-9's.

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

The final DEF and the layout picture are byte for byte route-16's, so 1.0
rebuilds unchanged under the frozen RTL and scripts, and every figure is
signoff-9's: setup +0.960 ns, hold +0.029 ns, 141.0 mW, IR drop 0.070% (VDD)
and 0.067% (VSS). The Liberty check's fault case is judged again (faults 13 of
13), and its check passes with the views of 6ae0c72, so no own check is open
for 1.0.
