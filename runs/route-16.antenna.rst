route-16: the kit's antenna deck in its stricter form
=====================================================

``make check-antenna-strict`` on route-16's final GDS (the released layout):
the stricter copy of the kit's deck, built from the installed kit, takes a
driver as protection only where its diffusion is joined up to the layer
counted. It ran for 37 minutes and found no gate over the limit of 200 (a
ratio up to 220 may stand).

.. code-block:: text

   violations: 0 gates on 0 named nets
   allowed: up to 1.10 times each rule's limit
   ok:   no gate exceeds 1.10 times its antenna limit

The deck reports only gates over its limit, so for the worst ratio the same
deck ran once more in a scratch folder with the cumulative metal limit halved
to 100 (32 minutes):

.. code-block:: text

   violations: 1933 gates on 1067 named nets
   allowed: up to 1.10 times each rule's limit
   worst ratio: 199.7 against 100 (Ant.b_Metal4)
   
      ratio   limit  first layer gate x, y (um)         rule             net, instance/pin
      199.7     100  Metal3      2950.80, 1189.74       Ant.b_Metal4     u_history.bank_data\[4\]\[61\], _075858_/A (sg13g2_inv_1)
      199.7     100  Metal3      2950.80, 1188.07       Ant.b_Metal4     u_history.bank_data\[4\]\[61\], _075858_/A (sg13g2_inv_1)
      199.3     100  Metal3      1631.53, 904.38        Ant.b_Metal4     net26174, g_lane\[5\].u_lane.flush_column\[2\]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)

The worst net is the output of a history bank's capture register, 199.7 on
Metal4, just under the limit. The router repairs to the limit itself, so ratios
gather below 200 (211 gates at 180 or more). No net needs a repair.
