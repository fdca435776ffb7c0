route-16: the Liberty views' hold at msg_out_ready
==================================================

``check-liberty`` times the ports of ``verdite_csc`` twice under the functional
constraints without their driving cells: flat on route-16 (final DEF and the
corner's SPEF) and through the corner's model in a wrapper. On the released
views the slow hold at ``msg_out_ready``, a link input on ``fabric_clk``, came
out 24.9 ps more pessimistic in the model than flat, over the 20 ps tolerance.
We repeated the figure and traced it to the way the views were timed.

Both sides read the kit's standard-cell Liberty (revision 0.1.4) and the kit's
SRAM views. The flat session reads them directly, and the view session that
writes the model reads the same list. Neither reads the flow platform's 0.1.3
copy.

The two arcs
------------

The flat worst path runs from the port through ``input18455`` (``sg13g2_buf_8``),
``_071422_`` (``sg13g2_nand2_2``) and ``_104938_`` (``sg13g2_a22oi_1``) to the D
pin of ``u_link.out_open$_DFFE_PP0P_``. The port falls and D falls. Of the 46
flops that ``msg_out_ready`` reaches, this one is worst on both sides, by 140 ps
flat (next is ``u_link.out_data[0]`` at -0.4901 ns) and by 228 ps in the view
session, so the model's arc comes from the same endpoint.

The margin is the capture clock plus the library hold time less the data
arrival. The model's slack is that margin plus the 50 ps hold uncertainty,
negated.

.. list-table::
   :header-rows: 1

   * - figure (ns)
     - flat (OpenROAD)
     - view session, released
     - view session, fixed
   * - ``_104938_`` A1 rise to Y fall
     - 0.1834
     - 0.1543
     - 0.1834
   * - slew at the flop's D
     - 0.0800
     - 0.0677
     - 0.0800
   * - data arrival from the port
     - 0.5948
     - 0.5655
     - 0.5946
   * - clock at the flop's CLK
     - 1.4112
     - 1.4026
     - 1.4026
   * - library hold time
     - -0.2367
     - -0.2326
     - -0.2367
   * - margin
     - 0.5797
     - 0.6045
     - 0.5713
   * - hold slack
     - -0.6297
     - -0.6546
     - -0.6213

Flat, and in the view session before the fix:

.. code-block:: text

                       0.2744    0.0140    0.4113 ^ _104938_/A1 (sg13g2_a22oi_1)
        1    0.0047    0.0800    0.1834    0.5947 v _104938_/Y (sg13g2_a22oi_1)
                                -0.2367    1.2244   library hold time

                       0.2742    0.0140    1.5975 ^ _104938_/A1 (sg13g2_a22oi_1)
        1    0.0047    0.0677    0.1543    1.7518 v _104938_/Y (sg13g2_a22oi_1)
                                -0.2326    1.2201   library hold time

The view session counts the launch from its reference pin (1.1864 ns), so its
arrivals stand 1.1864 ns later. The model keeps only the margin.

In the wrapper no input has a driving cell or a transition, so the model is
read with 0 ns at both ``fabric_clk`` (``related_pin_transition``, index_1) and
``msg_out_ready`` (``constrained_pin_transition``, index_2). Both axes of
``template_17`` start at 0, and the next points are 0.0186 ns on both. The
bilinear weights are therefore (0 - 0) / 0.0186 = 0 on each axis, and the whole
weight falls on the first entry of ``fall_constraint``. That entry is 0.60457
ns, which is the view session's margin, so the read gives a slack of
-(0.60457 + 0.05) = -0.6546 ns. The table is read at a point it holds exactly,
and the index range and interpolation play no part. The rise entry (0.45190 ns,
slack -0.5019 ns against -0.4901 ns flat) does not bind.

Cause
-----

``_104938_`` takes the signal twice. A1 is the nand output ``_002116_`` and B2
its inverse through ``_071423_``. By default the router's timer times two
inputs of a gate that carry one signal as switching together, and it gives the
fall 0.1543 ns. OpenSTA, and so the flat check, sign-off and the chip's timer,
times each input alone and gives 0.1834 ns. The view session's margin exceeds
the flat one by three terms:

* data 29.3 ps earlier, which adds 29.3 ps
* a quicker slew at D, for which the flop needs 4.1 ps more hold, which adds
  4.1 ps
* a clock 8.6 ps earlier (the residual below), which takes off 8.6 ps

The sum is 24.8 ps, and 24.9 ps from the unrounded slacks. Reconvergence credit
is nil on these port paths, the input slew is ideal on both sides, and the
clock insertion differs only by the residual, which stands at every
``fabric_clk`` arc.

Fix
---

``flow/views.tcl`` calls the hook ``before_timing_model`` right before the
model is written, and the hook (under ``tools/``) has the router's timer take
each gate input alone. The hook is kept in a file of the view session's own,
because the layout hooks are an input of the stages from the stitch on.

We rebuilt the views from route-16's layout without rerunning the flow. In
both Liberty views only the ``hold_rising`` groups of 34 of the 35 link inputs
changed (``msg_in_valid`` is unchanged), and the LEF, SDC, pin order and chain
order are the same as before.

.. list-table::
   :header-rows: 1

   * - corner
     - figure
     - released views
     - fixed views
   * - slow
     - ``msg_out_ready`` hold (model, flat)
     - -0.6546, -0.6297 (-24.9 ps)
     - -0.6213, -0.6297 (+8.4 ps)
   * - slow
     - worst link input hold
     - -24.9 ps (``msg_out_ready``)
     - +8.8 ps (``msg_in_data[31]``)
   * - fast
     - ``msg_out_ready`` hold (model, flat)
     - -0.3278, -0.3171 (-10.6 ps)
     - -0.3134, -0.3171 (+3.8 ps)
   * - fast
     - worst link input hold
     - -10.6 ps (``msg_out_ready``)
     - +4.1 ps (``msg_in_last``)

Setup, clock-to-output and the tap holds are unchanged. ``make check-liberty``
now passes:

.. code-block:: text

   ok:   slow link_input hold: worst +8.8 ps at msg_in_data[31] (model 0.1839 ns, flat 0.1751 ns)
   ok:   slow link_output late clock-to-output: worst +8.4 ps at msg_out_data[28] (model 2.1221 ns, flat 2.1137 ns)
   ok:   fast link_input hold: worst +4.1 ps at msg_in_last (model -0.2039 ns, flat -0.2080 ns)
   check_liberty: the models agree with the routed block at slow, fast

``check-liberty-fault`` still refuses its fault case, which is built from the
new slow view.

Residual at the clock mux
-------------------------

The link's clock mux ``u_link.u_fabric_clock.u_cell`` (``sg13g2_mux2_2``) has
``test_mode`` on S, held at 0 by case analysis, with a 0.66 ns slew on that
net. Flat, OpenSTA still takes the rising output slew from the S arc (0.0806
ns), where the router's timer takes it from A0 alone (0.0668 ns). The next clock
buffer ``clkbuf_0__000885_`` is then 8.3 ps slower flat (0.1866 against 0.1783
ns), and ``fabric_clk`` reaches the link's flops 8.6 ps later. It shows at
``msg_in_valid`` as +8.5 ps on both views. Before the fix the joint timing hid
it at the other 33 link input holds (+1.2 to +4.9 ps), which now sit at +8.2 to
+8.8 ps, with the model the less pessimistic side. This is well inside the
tolerance and the 50 ps hold uncertainty, so we left it.

Not checked
-----------

* Sign-off was not run on the new views.
* The layout stages still time joint inputs as switching together during
  repair. Whether that moved any hold repair away from sign-off's figures was
  not examined.
