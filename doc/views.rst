Verdite-CSC hand-off views
==========================

``verdite_csc`` is handed to the chip as one hard block: a LEF abstract, Liberty
models at the slow and fast corners, the GDS, the scan-inserted netlist with its
chain order, parasitics at both corners, the SDC of each mode and the pin
order. ``make views`` builds all of them from the final layout into
``build/views``. The text views are also committed under ``views/`` by ``make
views-update``, and sign-off's ``rebuilt`` check proves at every run that they
equal what the build gives.

Views
-----

.. list-table::
   :header-rows: 1

   * - file
     - content
     - committed
     - size
   * - ``verdite_csc.lef``
     - abstract: pins, obstructions, antenna areas
     - yes
     - 0.27 MB
   * - ``verdite_csc_slow.lib``, ``verdite_csc_fast.lib``
     - timing models, slow (1.08 V, 125 C) and fast (1.32 V, -40 C)
     - yes
     - 1.5 MB each
   * - ``verdite_csc.func.sdc``, ``.shift.sdc``, ``.capture.sdc``
     - constraints of the three modes, port budgets resolved
     - yes
     - 0.22 MB each
   * - ``verdite_csc.pin_order.txt``
     - signal pins by edge, in order (also ``doc/pin_order.txt``)
     - yes
     - 18 kB
   * - ``verdite_csc.scan_chains.txt``
     - 16 chains: scan_in, flops in shift order, scan_out, length
     - yes
     - 0.76 MB
   * - ``verdite_csc.gds``
     - layout with the kit's cells merged
     - no
     - 139 MB
   * - ``verdite_csc.v``
     - final netlist, scan stitched, fill cells included
     - no
     - 20 MB
   * - ``verdite_csc.slow.spef``, ``verdite_csc.fast.spef``
     - parasitics of the routed block
     - no
     - 168 MB each

No committed view is over 2 MB. The Liberty files come closest.

Parasitics
----------

The kit's extraction rules are nominal. The finish stage writes
``final.spef`` from them and two copies that differ only in their capacitance
unit: ``final.slow.spef`` with every capacitance 12% up and ``final.fast.spef``
with every capacitance 12% down. This is the same spread that sign-off applies
at its slow and fast corners, so the models and our checks see the parasitics
that sign-off times. Each Liberty model is written with the SPEF of its own
corner.

Timing models
-------------

Each model is written in a session that holds only its own corner's libraries,
because with both corners loaded the fast model takes the slow clock-to-output
and hides hold misses at the chip. The constraints are the functional ones
without their ``set_driving_cell`` lines, which would count a slow-corner buffer
into every arc. Setup, hold and clock-to-output count from the block's clock
pins (``core_clk``, ``fabric_clk``) and include the clock tree inside the block.

The chip should know three things about the models:

* Each early arc is a second timing group with ``sdf_cond : "1'b1"`` beside the
  late one. A timer that takes the larger of two arcs for late paths and the
  smaller for early ones reads them correctly.
* The delay arcs carry no derate, and the setup and hold tables already include
  the block's 5% derates. The chip applies its usual 5% cell derates to the
  block's instance too, which is how ``check-liberty`` times the models.
* Paths between ``core_clk`` and ``fabric_clk`` are inside the block and are
  not modelled.

Abstract
--------

Every pin is at its DEF place, layer and size. Metal1 to Metal5 are obstructed
over the whole die, except a hole around each pin that reaches one track pitch
of its layer past the pin on every side, so that the chip's wire can come in
from outside the die. TopMetal1 holds only the supply pins ``VDD`` and ``VSS``
(the straps and ring of the grid), and nothing is on TopMetal2, which is left to
the chip.

Every signal pin states an ``ANTENNAGATEAREA`` and an ``ANTENNADIFFAREA``. They
are the sums over the cell pins on the pin's net inside the block, taken from
the kit's cell and SRAM LEFs: gate areas of the inputs it drives, and diffusion
areas of its driver and of any diode. A tap input shows the gate of its input
buffer and no diffusion, an output the diffusion of its port buffer, and a scan
input with a diode beside its buffer both.

Constraints
-----------

The SDC views are the three modes of ``constraints/`` as read on the routed
block at the slow corner and written back by the timer. The port delays there
count from the mean clock arrival, which the helper procedure of the
constraints finds at read time. In the views these are plain port delays with
the reference pin that was chosen, so the views need no helper script.

Checks
------

These checks compare the views with the block, and the LEF's pins with those of
release 2.1. Each has a fault case that it must refuse, and both run in
``make own-checks`` and CI.

.. list-table::
   :header-rows: 1

   * - target
     - compares
     - fault case
   * - ``check-lef``
     - the LEF against the final DEF: pin names, places, layers and sizes,
       supply pins on TopMetal1 alone, nothing on TopMetal2, both antenna
       areas on every signal pin (gate area on inputs, diffusion on outputs),
       obstructions over the core on Metal1 to Metal5 and off every pin
     - a small block with nine faults (``tests/cases/lef_fault``)
   * - ``check-lef-pins``
     - the LEF against 2.1's (commit 072fafa): every pin's name, direction and
       layers, and every signal pin's die edge and rank along it, found from the
       macro size. Supply pin shapes are not compared.
     - 2.1's LEF with two taps swapped, ``scan_en`` on Metal4, ``alarm`` on the
       east edge, ``msg_in_ready`` and VSS as inputs and ``disp_eof[2]``
       renamed (``tests/cases/lef_pins_fault``)
   * - ``check-liberty``
     - at each corner, the slack of every tap and link input (setup, hold) and
       of ``alarm`` and every link output (late and early clock-to-output), once
       with the model in a wrapper and once on the routed block flat with that
       corner's libraries and SPEF, in sessions of their own
     - the slow model with the late ``alarm`` arc and the ``cam_pixels[0]``
       setup 100 ps short and ``msg_in_ready`` without arcs
   * - ``check-chains``
     - the chain order file against the netlist, traced from each scan_in
       through buffers and delay cells to the next flop's ``SCD``, then the scan
       shift simulation on the same two files
     - a 16-chain netlist whose file swaps two flops, misstates a length and
       drops a flop, and whose netlist inverts one chain
       (``tests/cases/chains_fault``)

Both sides of ``check-liberty`` read the same constraints, with the port delays
counted from the clock pins, so the slacks differ exactly by the error of the
model's setup, hold or clock-to-output. The tolerance is 20 ps, which is 0.2% of
the core period and under the 50 ps hold uncertainty of the block's
constraints.

.. list-table::
   :header-rows: 1

   * - corner
     - worst difference, route-16
     - where
   * - slow
     - 8.8 ps
     - ``msg_in_data[31]`` hold (model 0.1839 ns, flat 0.1751 ns)
   * - fast
     - 4.1 ps
     - ``msg_in_last`` hold (model -0.2039 ns, flat -0.2080 ns)

The taps and ``alarm`` agree within 1.6 ps. Until the views of commit 6ae0c72
the slow hold at ``msg_out_ready`` was 24.9 ps more pessimistic than flat
timing. The view session timed two inputs of one gate carrying the same signal
(an a22oi on the path into ``u_link.out_open``) as switching together, which
the router does by default and the chip's timer does not, and the views are
now written with each input timed alone (the record of route-16's Liberty
views). What is left on the fabric clock's arcs, about 8.6 ps with the model
the less pessimistic side, comes from the clock mux of ``fabric_clk``, whose
output slew flat timing takes from its select arc held by case analysis.

The pin moves from 2.1 to a new outline are tabled by ``make pin-moves``,
which writes the document Pin moves and refuses to when ``check-lef-pins``
fails. The drop-in check of 2.0 and 2.1 against 1.1 (``check-lef-released``)
can still be run to rebuild 2.1, but it is no longer among the own checks.

Run times with four threads: ``make views`` 22 s, ``check-lef`` 2 s,
``check-lef-pins`` under 1 s, ``check-liberty`` 110 s (the flat sessions take
most), ``check-chains`` 7 s.
