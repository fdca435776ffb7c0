Verdite-CSC integration
=======================

``verdite_csc`` is one flat hard block in IHP SG13G2, with 12 kit SRAMs and
98,314 placed cells on a die of 3900 x 1560 um. Its long edge faces south.
The video taps, both clocks and resets, the message link and ``alarm`` have
their pins on the south edge, and the scan and test pins are on the west edge.
The north and east edges have no signal pins. The supplies are VDD and VSS,
with their pins on TopMetal1.

The behaviour behind the ports is given in the Verdite-CSC specification and
the Verdite-CSC interface. These notes describe release 3.3. It is release
3.2's RTL laid out again with global routing by congestion alone, a drop-in
for 3.2 in function, outline, pins, LEF shapes and chain order, with the port
budgets, the SDC structure and the test procedure unchanged. Release 3.2 is
release 3.1 with three more repairs of its function, in the link's reset, the
pairing of short display frames and the dropped-verdict count. Sections
Changes for the chip from 3.2 and from 3.1 list what the chip has to redo. The
figures come from release 3.3's sign-off record run, signoff-26 on layout
route-26, or from our own checks that ran with it on that layout, and each
names its run.

Pins
----

Pin positions are in um along the edge from the die's south-west corner. Each
pin is a 0.20 x 0.72 um shape on Metal2 at the south edge, or 0.72 x 0.20 um
on Metal3 at the west edge, touching the die edge. Every port meets a buffer
just inside its pin (signoff-26). The exact place of every pin is in the pin
order list, which ``make pin-order`` writes from the final layout.

South edge, west to east (route-26, as in route-22):

.. list-table::
   :header-rows: 1

   * - group
     - pins, in order
     - first (um)
     - last (um)
     - layer
   * - camera tap 0
     - ``cam_valid[0]``, ``cam_sof[0]``, ``cam_eol[0]``, ``cam_eof[0]``,
       ``cam_pixels[0]`` up to ``cam_pixels[47]``
     - 45.12
     - 513.12
     - Metal2
   * - display tap 0
     - ``disp_valid[0]``, ``disp_sof[0]``, ``disp_eol[0]``, ``disp_eof[0]``,
       ``disp_pixels[0]`` up to ``disp_pixels[47]``
     - 522.24
     - 990.72
     - Metal2
   * - camera tap 1
     - as tap 0 with index 1, ``cam_pixels[48]`` up to ``cam_pixels[95]``
     - 999.84
     - 1467.84
     - Metal2
   * - display tap 1
     - as tap 0 with index 1, ``disp_pixels[48]`` up to ``disp_pixels[95]``
     - 1476.96
     - 1945.44
     - Metal2
   * - camera tap 2
     - as tap 0 with index 2, ``cam_pixels[96]`` up to ``cam_pixels[143]``
     - 1954.56
     - 2423.04
     - Metal2
   * - display tap 2
     - as tap 0 with index 2, ``disp_pixels[96]`` up to ``disp_pixels[143]``
     - 2432.16
     - 2900.16
     - Metal2
   * - clocks and resets
     - ``core_clk``, ``core_rst_n``, ``fabric_clk``, ``fabric_rst_n``
     - 2911.20
     - 2949.60
     - Metal2
   * - inbound link
     - ``msg_in_valid``, ``msg_in_data[0]`` up to ``msg_in_data[31]``,
       ``msg_in_last``, ``msg_in_ready``
     - 2962.08
     - 3395.04
     - Metal2
   * - outbound link
     - ``msg_out_valid``, ``msg_out_data[0]`` up to ``msg_out_data[31]``,
       ``msg_out_last``, ``msg_out_ready``
     - 3407.52
     - 3840.48
     - Metal2
   * - alarm
     - ``alarm``
     - 3853.44
     - 3853.44
     - Metal2

The tap pins are 9.12 or 9.60 um apart, and each channel's two taps lie under
its own column of the floorplan. The clock, reset, link and alarm pins are at
12.48 or 12.96 um.

West edge, south to north (route-26, as in route-22):

.. list-table::
   :header-rows: 1

   * - group
     - pins, in order
     - first (um)
     - last (um)
     - layer
   * - scan inputs
     - ``scan_in[0]`` up to ``scan_in[15]``
     - 63.42
     - 715.26
     - Metal3
   * - scan outputs
     - ``scan_out[0]`` up to ``scan_out[15]``
     - 758.94
     - 1410.78
     - Metal3
   * - test
     - ``scan_en``, ``test_mode``
     - 1454.46
     - 1497.72
     - Metal3

The west pins are 43.26 or 43.68 um apart.

Signals inside the block route on Metal1 to Metal5, and the grid takes Metal5
and TopMetal1. TopMetal2 is left free for the chip.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup, hold uncertainty
     - drives
   * - ``core_clk``
     - 9.259 ns (108 MHz)
     - 0.28 ns, 0.05 ns
     - video logic, SRAMs, registers, the link's core side
   * - ``fabric_clk``
     - 10 ns (100 MHz)
     - 0.3 ns, 0.05 ns
     - the link's fabric side only

The two clocks are asynchronous to each other and the chip must not relate
them. Inside the block they meet only in the link, through two-stage
synchronizers and Gray-coded FIFO pointers, with each direction bounded to
9.259 ns. There are no generated clocks. Timing uses 5% derates on cells and
wires, early and late.

Port budgets count from the mean clock arrival at the block's registers, not
from the clock pin. The chip's clock should therefore reach the ``core_clk``
and ``fabric_clk`` pins earlier than the chip's own flops by the insertion
delay below, at each corner, or the difference comes out of the budgets. The
insertion delay is the mean arrival over the clock pins of the block's
registers.

.. list-table:: Clock insertion, signoff-26, route-26
   :header-rows: 1

   * - clock
     - mode
     - corner
     - insertion delay
     - 3.2 (signoff-24)
   * - ``core_clk``
     - func
     - slow_1p08V_125C
     - 2.580 ns
     - 2.626 ns
   * - ``core_clk``
     - func
     - typ_1p20V_25C
     - 1.634 ns
     - 1.666 ns
   * - ``core_clk``
     - func
     - fast_1p32V_m40C
     - 1.097 ns
     - 1.121 ns
   * - ``fabric_clk``
     - func
     - slow_1p08V_125C
     - 1.567 ns
     - 1.562 ns
   * - ``fabric_clk``
     - func
     - typ_1p20V_25C
     - 0.988 ns
     - 0.987 ns
   * - ``fabric_clk``
     - func
     - fast_1p32V_m40C
     - 0.661 ns
     - 0.662 ns
   * - ``core_clk``
     - shift
     - slow_1p08V_125C
     - 2.577 ns
     - 2.622 ns
   * - ``core_clk``
     - shift
     - typ_1p20V_25C
     - 1.632 ns
     - 1.664 ns
   * - ``core_clk``
     - shift
     - fast_1p32V_m40C
     - 1.096 ns
     - 1.120 ns

Sign-off holds the distance of each port register's arrival from the mean to
0.5 ns in func and 1.2 ns in shift, and the worst is 0.159 ns (signoff-26).
Over all register clock pins of ``core_clk`` the skew is 0.328 ns at the slow
corner, and the worst clock pin slew is 67 ps (signoff-26, route-26).

The insertion of ``core_clk`` is 0.046 ns shorter than release 3.2's at the
slow corner, and that of ``fabric_clk`` 0.005 ns longer. A chip clock tree
that was balanced against 3.2 must be balanced again against the figures
above.

Resets
------

Both resets are active low. Each pin is asserted asynchronously in its own
clock domain and clears the registers there at once, and it reaches the link's
side in the other domain through a two-stage synchronizer on that domain's
clock. Each is released through a two-stage synchronizer in every clock domain
it reaches. A reset must be held low for at least 50 ns with both clocks
running, so that both sides of the link are in reset together and every
release synchronizer sees it (Verdite-CSC specification, Resets).

The two resets are independent, and either can be asserted or released alone
in any order:

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``core_rst_n``
     - All core logic restarts. Registers and masks return to their reset
       values, history and pairing are empty, and each tap is ignored until
       its first ``sof``. The link resets as a unit, but the fabric side keeps
       its packet framing. An outbound packet cut by the reset is closed by an
       abort word, and the rest of an open inbound packet is dropped up to its
       ``last``.
   * - ``fabric_rst_n``
     - The fabric side restarts and the link resets as a unit. Video logic,
       history, registers and masks keep running. No verdict starts while the
       link is in reset, so verdicts judged then are dropped and counted.
   * - both
     - Both of the above, and the fabric side starts with no open packet.

The link resets as a unit. Either reset holds both FIFOs and both packet
machines until each side has seen its release. After a reset the link offers
nothing on ``msg_out`` but words queued before it, and an abort word only for
a packet that was open. Verdicts already in the
encoder or the outbound FIFO when the link resets are lost and not counted.
The safety manager must reset its own packet state on the same
``fabric_rst_n``, so that the first word after the reset is a header on both
sides.

``msg_in_ready`` is low while either side is in reset. It falls at once with
``fabric_rst_n``. After ``core_rst_n`` falls it falls at a ``fabric_clk``
edge, within three ``fabric_clk`` cycles. After both pins have risen it rises
at the fourth or fifth ``fabric_clk`` edge after the later rise, or the
seventh at the latest (Verdite-CSC specification, Resets, derives the latest
edges).

The chip has no budget to meet on the reset pins. Inside the block they are
bounded to 9.259 ns from the pin, with no hold check. In function mode the
synchronizers release the resets after a clock edge, which sign-off's removal
check holds at every gated register.

In ``test_mode`` the resets bypass the synchronizers and drive the flops'
clears directly, so they must be held high during shift. A reset pin must also
be released with ``core_clk`` stopped. A gated register that takes a reset is
clocked while its reset is asserted, and a release just before a clock edge
would let it load at that edge.

Port budgets
------------

A budget is the chip's share of the period. For an input it is the latest
arrival at the pin after the launching edge, and for an output the time the
chip needs from the pin to its capturing edge. Every minimum delay is 0 ns,
for inputs and outputs alike. Every port is timed with a ``sg13g2_buf_4``
driving it and a 10 fF load. In shift, ``core_clk`` runs at 40 ns and clocks
the link's fabric side as well.

.. list-table::
   :header-rows: 1

   * - port group
     - direction
     - clock in function
     - func budget
     - shift budget
   * - ``cam_*``, ``disp_*``
     - input
     - ``core_clk``
     - 3.7 ns
     - 3.7 ns
   * - ``msg_in_valid``, ``msg_in_data``, ``msg_in_last``, ``msg_out_ready``
     - input
     - ``fabric_clk``
     - 5.0 ns
     - 5.0 ns
   * - ``msg_in_ready``, ``msg_out_valid``, ``msg_out_data``, ``msg_out_last``
     - output
     - ``fabric_clk``
     - 5.0 ns
     - 5.0 ns
   * - ``alarm``
     - output
     - ``core_clk``
     - 4.6 ns
     - 4.6 ns
   * - ``scan_in``
     - input
     - ``core_clk``
     - 4.6 ns
     - 10.0 ns
   * - ``scan_out``
     - output
     - ``core_clk``
     - 4.6 ns
     - 10.0 ns
   * - ``core_rst_n``, ``fabric_rst_n``
     - input
     - asynchronous
     - none
     - none
   * - ``test_mode``, ``scan_en``
     - input
     - static
     - none
     - none

Sign-off timed the block against these budgets in signoff-26 (route-26). Over
all paths the worst setup slack in function is +0.831 ns at the slow corner,
and the worst hold slack is +0.048 ns at the fast corner in both modes. In
shift the worst check at the slow corner is a path from ``core_rst_n`` under
its 9.259 ns bound, to a mask register of channel 0's control, at +1.318 ns.
Sign-off does not split the paths by port group, so each group's worst paths
come from our own timing of signoff-26's layout and parasitics:

.. list-table:: Worst port paths by group, signoff-26, route-26
   :header-rows: 1

   * - port group
     - setup slack, slow corner
     - hold slack, fast corner
   * - tap inputs
     - +3.549 ns (``cam_sof[2]``)
     - +0.136 ns (``cam_pixels[10]``)
   * - link inputs
     - +2.078 ns (``msg_out_ready``)
     - +0.145 ns (``msg_in_data[12]``)
   * - link outputs
     - +2.542 ns (``msg_in_ready``)
     - +0.267 ns (``msg_out_data[11]``)
   * - ``alarm``
     - +2.280 ns
     - +0.611 ns
   * - ``scan_in``, shift
     - +28.283 ns (``scan_in[14]``)
     - +0.115 ns (``scan_in[12]``)
   * - ``scan_out``, shift
     - +28.592 ns (``scan_out[15]``)
     - +0.206 ns (``scan_out[0]``)

``test_mode`` and ``scan_en`` are held constant in every mode, so no path from
them is timed. In function the chip must hold both low. ``scan_en`` must
settle before the next ``core_clk`` edge whenever the tester changes it.

Power
-----

The block has one supply domain, VDD and VSS, at 1.2 V nominal. Its pins are
the vertical TopMetal1 shapes of the grid: the straps over the full height of
the ring, and the ring's east and west sides. VDD has 77 pin shapes and VSS
has 78 (route-26, as in route-22).

.. list-table::
   :header-rows: 1

   * - part
     - layer
     - direction
     - width
     - pitch
   * - rails
     - Metal1
     - horizontal, on the rows
     - 0.44 um
     - 3.78 um (row height)
   * - core straps
     - Metal5
     - horizontal, on a row edge
     - 2.0 um
     - 120.96 um (32 rows)
   * - core straps and supply pins
     - TopMetal1
     - vertical
     - 2.2 um
     - 50.4 um a net, VDD and VSS alternating 25.2 um apart
   * - core ring
     - Metal5 and TopMetal1
     - horizontal and vertical sides
     - 10 um
     - 4 um spacing, 4 um outside the core, within the 40 um core margin
   * - SRAM straps
     - Metal5
     - horizontal, across each SRAM's Metal4 supply pins
     - 2.0 um
     - 20 um

TopMetal2 carries nothing in the block, no wire, pin or shape in any cell
(own check on route-26's GDS, with signoff-26). It is left to the chip, whose
grid lands on the TopMetal1 pins from above.

.. list-table:: Power, signoff-26, route-26
   :header-rows: 1

   * - figure
     - value
   * - power at the workload, mode func, corner typ_1p20V_25C
     - 95.9 mW
   * - of which internal, switching, leakage
     - 73.5 mW, 22.3 mW, 0.03 mW
   * - by group: flops, clock buffers, clock gates, SRAMs, hold buffers,
       other logic
     - 42.8 mW, 23.4 mW, 1.0 mW, 18.1 mW, 0.5 mW, 10.2 mW
   * - mean supply current at 1.2 V
     - about 80 mA

The groups are summed from sign-off's power by instance in signoff-26. Release
3.2 took 95.8 mW with the same groups within 0.1 mW, and release 3.1 92.6 mW,
whose clock tree of inverters drew 19.9 mW where 3.2's and 3.3's trees of
buffers draw 23.3 and 23.4 mW.

The workload is the testbench's ``workload`` run, with two pixels a cycle on
all six taps, ``core_clk`` at 108 MHz and ``fabric_clk`` at 100 MHz. Its
switching activity comes from a simulation without cell delays, so glitch
power is left out.

Chip power grid
~~~~~~~~~~~~~~~

The block requires the chip to feed it from horizontal TopMetal2 straps that
cross its TopMetal1 pins, with TopVia2 arrays at every crossing of a strap and a
pin of the same net:

.. list-table::
   :header-rows: 1

   * - net
     - TopMetal2 strap centres, from the block's origin
     - width
     - pitch
   * - VDD
     - y = 45 + k x 100 um, k = 0 to 15
     - 10 um
     - 100 um
   * - VSS
     - y = 95 + k x 100 um, k = 0 to 14
     - 10 um
     - 100 um

VDD and VSS straps then alternate 50 um apart, which keeps the 5 um spacing
that the kit's TM2.bR asks between wide TopMetal2 lines. A denser grid is
allowed, a sparser one is not. A strap is fed only where its centre line lies
on a pin, so the last VDD row, at y = 1545 um, crosses the pins 2.56 um below
their top. Sign-off feeds each rail at exactly these crossings (1,232 VDD
points on 77 pins, 1,170 VSS points on 78), which are listed in
``signoff/verdite_csc.power.toml`` (written by ``make power-sources``). The
worst static drop is then 0.061% on VDD (0.727 mV) and 0.076% on VSS
(0.914 mV) against 3% a rail (signoff-26, route-26). The drop in the chip's
own grid down to the crossings comes on top and is the chip's.

Scan
----

The block has 16 scan chains over its 18,908 flops. Chain ``i`` runs from
``scan_in[i]`` to ``scan_out[i]``. The flops are the kit's scan flops, swapped
in before placement. After global placement each chain is stitched along one
horizontal band of the die, east along its lower half and back west along its
upper half, and along each half the flops of one clock net follow each other.
The chains are within 5% of each other in length.

.. list-table:: Chain lengths, route-26
   :header-rows: 1

   * - chain
     - flops
     - chain
     - flops
   * - 0
     - 1181
     - 8
     - 1181
   * - 1
     - 1182
     - 9
     - 1182
   * - 2
     - 1182
     - 10
     - 1182
   * - 3
     - 1182
     - 11
     - 1182
   * - 4
     - 1181
     - 12
     - 1181
   * - 5
     - 1182
     - 13
     - 1182
   * - 6
     - 1182
     - 14
     - 1182
   * - 7
     - 1182
     - 15
     - 1182

Every chain was shifted through in simulation, on the stitched netlist and on
the final netlist of the views, with 1,278 shifts a chain (own checks on
route-26, with signoff-26). The order of the flops in each chain is one of the
views. 18,154 of the flops (96.0%) sit behind one of the 398 clock gates, which
are the RTL's 324 and 74 copies that placement makes by region (route-26).

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``core_clk``
   * - func
     - 0
     - 0
     - 9.259 ns
   * - shift
     - 1
     - 1
     - 40 ns (25 MHz)
   * - capture
     - 1
     - 0
     - 40 ns

With ``test_mode`` high, ``csc_clock_mux`` feeds the link's fabric side from
``core_clk``, so the whole block shifts on the one clock pin, and the reset
pins pass straight through their synchronizers (Resets gives how they must be
released). ``scan_en`` drives the test enable of every clock gate, so gated
registers shift too. Outside shift ``scan_in`` reaches only deselected scan
inputs, and the value of ``scan_out`` is not specified.

Sign-off times func and shift. Capture is our own mode, with its own
constraints. In capture the link's crossings become paths inside ``core_clk``,
which neither func nor shift times, and we check their hold at the slow and
fast corners. Only hold is checked in capture. The flow's hold repair covers
capture too, at both corners.

.. list-table:: Capture hold, route-26 (own check, with signoff-26)
   :header-rows: 1

   * - corner
     - hold slack
   * - slow_1p08V_125C
     - +0.196 ns
   * - fast_1p32V_m40C
     - +0.048 ns

The SRAMs' BIST ports are tied idle inside the block and are not brought out,
so the memories cannot be tested from the block's pins.

Link and taps
-------------

The message link carries packets of 32-bit words on ``fabric_clk`` with a
valid and ready handshake, header first and ``last`` on the final word. The
chip connects it to the safety manager. These sections give the protocol:

* Verdite-CSC interface, section Link: the handshake, what ``msg_out`` holds
  while it waits, and when ``msg_in_ready`` is low.
* Verdite-CSC interface, sections Header, Inbound packets and Outbound
  packets: register write, register read and mask write packets in, and
  verdict, read response, error and abort packets out, with the verdict flags.
* Verdite-CSC interface, section Ordering on the link: no interleaving,
  priorities, dropped verdicts, and back-pressure from ``msg_out`` to
  ``msg_in``.
* Verdite-CSC interface, sections Registers and Overlay masks: the register
  map with reset values, and the masks.
* Verdite-CSC interface, section Shared resources: the 16-word FIFO in each
  direction.
* Verdite-CSC specification, section Resets: the link's reset as a unit.

Each video tap delivers two pixels a beat on ``core_clk`` with valid and frame
markers and no ready. Verdite-CSC specification, sections Video input and
Frame geometry, give the tap protocol, and section Minimum vertical blanking
gives the blanking that the taps must keep. With that blanking, and with
``msg_out_ready`` held high, every verdict leaves ``msg_out`` before the
display's next ``sof``.

Views
-----

``make views`` writes every view into ``build/views`` from committed files,
and builds the layout first if it is out of date.

.. list-table::
   :header-rows: 1

   * - view
     - contents
     - committed
   * - LEF
     - abstract with every pin at its place, layer and size, antenna gate and
       diffusion areas on every signal pin, supply pins on TopMetal1,
       obstructions on Metal1 to Metal5
     - yes
   * - Liberty, slow and fast
     - port timing of the routed, extracted block, clock insertion included,
       at slow_1p08V_125C and fast_1p32V_m40C
     - yes
   * - GDS
     - the block, with the kit's cell and SRAM layouts merged in
     - no
   * - netlist
     - the scan-stitched final netlist in Verilog
     - no
   * - chain order
     - each chain's scan input, its flops in shift order, its scan output and
       its length
     - yes
   * - SPEF, slow and fast
     - parasitics at the slow and fast corners
     - no
   * - SDC
     - func, shift and capture constraints
     - yes
   * - pin order
     - every pin with its edge, position and layer
     - yes

Each Liberty corner is written in a session of its own, because with both
corners loaded the fast view would take the slow clock-to-output. The
Liberty views are written from the functional constraints without their
driving cells.

The SDC views hold the port budgets as plain port delays against a reference
register, the one at the mean clock arrival of its clock. In release 3.3's
views they are ``u_link.word_count[1]`` for ``core_clk`` and
``u_link.u_inbound.store[237]`` for ``fabric_clk`` in func, and
``g_lane[4].u_lane.low_bound_0_3[8]`` in shift and capture,
where ``core_clk`` clocks every port. The reference register changes with
every layout, and the budgets do not.

The text views are committed under ``views/`` as generated files, written by
``make views-update``, which also copies the pin order list. Sign-off's
``rebuilt`` check compares each with the one it has just built, so every
sign-off run that passes proves them current. In signoff-26 it passed 9 of 9,
the pin order list included. Our own view checks passed on route-26 in the same
run:

* The LEF agrees with the final layout in its 423 pins, supply pins and
  obstructions, with nothing on TopMetal2 (``check-lef``).
* Every pin of 3.0's LEF is in 3.3's with its direction, layers, edge and order
  along the edge (``check-lef-pins``).
* The Liberty views agree with flat timing of the routed block within 14.0 ps at
  every port, against a tolerance of 20 ps (``check-liberty``).
* The chain order holds the final netlist's chains, and they shift
  (``check-chains``).

The GDS, netlist and SPEF are not committed, and ``make views`` rebuilds them.

Changes for the chip from 3.2
-----------------------------

Release 3.3 is release 3.2's RTL laid out again with global routing by
congestion alone (Verdite-CSC specification, Release 3.3). Its function,
outline, pins, LEF shapes, obstructions, supply pins, grid crossings, pin order
and chain order are 3.2's, so the chip keeps its placement of the block, its
routes to the pins, its TopMetal2 straps and its scan patterns' chain order.
The wires inside the block changed, so the chip takes again the netlist, GDS,
SPEF, both Liberty views, the antenna figures of the LEF pins and the SDC
views with their new reference registers (Views), and balances its clock tree
against the new insertion (Clocks). The SDC views' port budgets, clocks and
exceptions are 3.2's, line for line.

.. list-table:: Figures, 3.2 and 3.3
   :header-rows: 1

   * - figure
     - 3.2 (signoff-24, route-25)
     - 3.3 (signoff-26, route-26)
   * - placed cells
     - 97,796
     - 98,314
   * - ``core_clk`` insertion, func, slow corner
     - 2.626 ns
     - 2.580 ns
   * - ``fabric_clk`` insertion, func, slow corner
     - 1.562 ns
     - 1.567 ns
   * - setup, func, slow corner
     - +0.648 ns
     - +0.831 ns
   * - hold, worst (fast corner)
     - +0.052 ns
     - +0.048 ns
   * - power at the workload, typical corner
     - 95.8 mW
     - 95.9 mW
   * - static IR drop, VDD / VSS
     - 0.059% / 0.076%
     - 0.061% / 0.076%
   * - global routing overflow
     - 1 gcell edge, one track
     - none

Changes for the chip from 3.1
-----------------------------

Release 3.2 is a drop-in for 3.1 in its outline, pins, LEF shapes,
obstructions, supply pins and grid crossings. Its LEF holds 3.1's 423 pins at
their places with their shapes, the same obstructions, and 77 VDD and 78 VSS
pin shapes, so the chip keeps its placement of the block, its routes to the
pins and its TopMetal2 straps. Every other view is new and must be taken
again: the netlist, GDS, SPEF, both Liberty views, the antenna figures of the
LEF pins, the chain order and the SDC views with their new reference registers
(Views). The SDC views' port budgets, clocks and exceptions are 3.1's, line for
line. The clock insertion changes, so the chip's clock tree must be balanced
against the new figures (Clocks).

Function
~~~~~~~~

Release 3.2 repairs three more faults of the function (Verdite-CSC
specification, Release 3.2). As the chip sees them:

* After a reset the link offers nothing on ``msg_out`` but words queued before
  it, and it sends an abort word only for a packet that was open. No reset pin
  clears a FIFO's write pointer any more. The pointer is cleared by the read
  side's own reset, brought over on the write clock (Resets).
* ``msg_in_ready`` rises at the fourth or fifth ``fabric_clk`` edge after the
  later pin's rise, or the seventh at the latest, where 3.1 gave the fourth,
  or the sixth.
* After ``fabric_rst_n`` alone, the link's core side leaves reset at the
  third, fourth or fifth ``core_clk`` edge after the rise, or the fifth at the
  latest, where 3.1 gave the second, or the third. Verdicts judged up to two
  ``core_clk`` cycles later after the rise are dropped and counted in the
  channel's next verdict.
* A display frame shorter than ``GUARD_LINES`` lines is paired at its ``eof``
  beat, so a camera ``sof`` just after that beat no longer pairs the newer
  camera frame.
* The dropped-verdict field reaches 255 when the fields of dropped verdicts
  saturate. In 3.1 a dropped verdict whose field was 255 left the channel's
  count as it was, so the next verdict sent could show less.

The pins, packet formats and registers are 3.1's.

.. list-table:: Figures, 3.1 and 3.2
   :header-rows: 1

   * - figure
     - 3.1 (signoff-22, route-22)
     - 3.2 (signoff-24, route-25)
   * - placed cells
     - 99,354
     - 97,796
   * - scan flops, chains
     - 18,891, 1180 to 1181 a chain
     - 18,908, 1181 to 1182 a chain
   * - ``core_clk`` insertion, func, slow corner
     - 2.922 ns
     - 2.626 ns
   * - ``fabric_clk`` insertion, func, slow corner
     - 1.320 ns
     - 1.562 ns
   * - setup, func, slow corner
     - +0.911 ns
     - +0.648 ns
   * - hold, worst (fast corner)
     - +0.057 ns
     - +0.052 ns
   * - power at the workload, typical corner
     - 92.6 mW
     - 95.8 mW
   * - static IR drop, VDD / VSS
     - 0.065% / 0.087%
     - 0.059% / 0.076%

Changes for the chip from 3.0
-----------------------------

Release 3.1 has a larger outline, and with it new places for all signal pins
but the eight westmost on the south edge, one VSS pin more and one VDD strap
row more in the chip's grid. The chip must place the block from the new LEF,
route to the new pin places, feed the crossings below and take every other
view again. The port budgets, the SDC structure, the reset requirements and
the test procedure are 3.0's.

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - 3.0 (route-21)
     - 3.1 (route-22)
   * - die
     - 3875 x 1550 um (6,006,250 um2)
     - 3900 x 1560 um (6,084,000 um2)
   * - core
     - 3794.40 x 1466.64 um from (40.32, 41.58)
     - 3819.36 x 1477.98 um from (40.32, 41.58)
   * - rows
     - 388 of 7,905 sites
     - 391 of 7,957 sites
   * - start of the synthesized cells, core less macros and halos
     - 63.9% (73,408 cells)
     - 63.6% (75,653 cells)

In 3.0's outline the synthesized cells of 3.1 would start at 65.5%, over the
specification's 64.5% (Verdite-CSC specification, Floorplan). The core keeps
its origin and the 40 um margin for the ring, and the aspect stays 2.5:1. The
die is 25 um wider and 10 um higher.

Pin places
~~~~~~~~~~

Every signal pin keeps its name, direction, edge, layer and rank along its
edge, checked against 3.0's LEF (``check-lef-pins`` on route-22), and its
shape of 0.20 x 0.72 um on Metal2 or 0.72 x 0.20 um on Metal3. Only the
positions move. The tap pins now stand at 9.12 or 9.60 um, where 3.0 kept
9.12 um throughout, so the moves grow from west to east along the south edge,
and the pins east of the taps move furthest. The west pins open up from 42.84
or 43.26 um to 43.26 or 43.68 um.

.. list-table:: Pin moves against 3.0 (make pin-moves)
   :header-rows: 1

   * - group
     - pins
     - largest move
     - at
     - mean move
   * - channel 0 taps
     - 104
     - 6.24 um
     - ``disp_pixels[46]``
     - 2.94 um
   * - channel 1 taps
     - 104
     - 12.48 um
     - ``disp_pixels[92]``
     - 9.30 um
   * - channel 2 taps
     - 104
     - 18.72 um
     - ``disp_pixels[139]``
     - 15.66 um
   * - clocks, resets, link and ``alarm``
     - 75
     - 24.96 um
     - ``alarm``
     - 21.86 um
   * - west pins
     - 34
     - 10.92 um
     - ``scan_en``
     - 5.67 um

Each pin's old and new centre is in the generated list Pin moves.

Supply pins
~~~~~~~~~~~

The TopMetal1 straps keep their x positions and their pitch of 50.4 um a net,
so every strap of 3.0 sits where it was. The east end gains one VSS strap, the
ring's east sides move 24.96 um east with the die edge, and every supply pin
reaches 11.34 um higher.

.. list-table::
   :header-rows: 1

   * - figure
     - 3.0 (route-21)
     - 3.1 (route-22)
   * - VDD pin shapes
     - 77: straps at x = 90.72 to 3820.32 um (75), ring sides at 17.32 and
       3857.72 um
     - 77: straps at x = 90.72 to 3820.32 um (75), ring sides at 17.32 and
       3882.68 um
   * - VSS pin shapes
     - 77: straps at x = 65.52 to 3795.12 um (75), ring sides at 31.32 and
       3843.72 um
     - 78: straps at x = 65.52 to 3845.52 um (76), ring sides at 31.32 and
       3868.68 um
   * - pin height
     - y = 13.58 to 1536.22 um (VSS ring sides 27.58 to 1522.22 um)
     - y = 13.58 to 1547.56 um (VSS ring sides 27.58 to 1533.56 um)

Grid crossings
~~~~~~~~~~~~~~

The chip's TopMetal2 straps take VDD's row at y = 1545 um again, since it now
lies under the pins' top at 1547.56 um (Chip power grid gives the rule). The
new VSS strap adds one crossing for each VSS row.

.. list-table::
   :header-rows: 1

   * - net
     - rows, 3.0
     - rows, 3.1
     - crossings, 3.0
     - crossings, 3.1
   * - VDD
     - 15, y = 45 to 1445 um
     - 16, y = 45 to 1545 um
     - 1,155 on 77 pins
     - 1,232 on 77 pins
   * - VSS
     - 15, y = 95 to 1495 um
     - 15, y = 95 to 1495 um
     - 1,155 on 77 pins
     - 1,170 on 78 pins

Obstructions
~~~~~~~~~~~~

The LEF obstructs the same layers with the same rectangles as 3.0's, over the
new die and at the new pin places.

.. list-table::
   :header-rows: 1

   * - layer
     - obstruction
     - rectangles
   * - Metal1, Metal4, Metal5
     - the whole die, 3900 x 1560 um
     - 1 each
   * - Metal2
     - the whole die less a strip 1.2 um deep along the south edge, which is
       obstructed too except for a 1.16 um opening at each of the 387 south
       pins
     - 389
   * - Metal3
     - the whole die less a 1.14 x 1.04 um opening at each of the 34 west pins
     - 69
   * - TopMetal1, TopMetal2
     - none, TopMetal1 holding only the supply pins
     - 0

Chain order
~~~~~~~~~~~

The 16 chains keep their scan pins and were stitched again on the new
placement. They hold 18,891 flops in chains of 1180 or 1181, where 3.0 held
18,559 in chains of 1159 or 1160 (Scan). 5,323 flops stay in the chain they
were in, and 1,864 of the 18,875 hops from one flop to the next are kept.
Chains 0 to 8 run through the lanes and the east slot, chain 9 runs from the
lanes into the north band, and chains 10 to 15 run through the band.

Function
~~~~~~~~

Each tap's frame end queue in the sum memory now holds three ends, so every end
of a burst of up to three ends a tap in a round is kept, where 3.0 lost the
third. An end beyond those three is lost before the queue. The block finds the
loss from the gap in frame numbers when the tap's next end arrives, and reports
it there:

* A lost display end is counted in the dropped-verdict field (word 1 [31:24])
  of the channel's next frame verdict. The field now counts both the
  channel's verdicts that the link dropped and its display frames whose end
  was lost, saturating at 255 (Verdite-CSC interface, Outbound packets). The
  safety manager must therefore read it as the verdicts of this channel not
  received since the last one sent, and not as link drops alone. A watchdog
  verdict adds no lost ends, and a gap found at an end judged while the
  channel is disabled is not counted.
* A lost camera end raises the geometry flag of the channel's next display
  verdict and restarts that channel's history, as a camera frame with a
  geometry error does.

A loss with no later end on its tap is never reported.

After ``core_rst_n`` falls, ``msg_in_ready`` now falls at a ``fabric_clk`` edge,
within three cycles, and a word taken before then is taken on both sides.
Verdicts judged while the link is in reset are counted in the dropped-verdict
field (Resets). The pins, packet formats and registers are otherwise 3.0's.

Besides the end queue, release 3.1 repairs six faults of 3.0's function
(Verdite-CSC specification, Release 3.1). As the chip sees them:

* Every frame end is kept or counted, as above, and each queued display end
  keeps its own pairing in one of four records a channel.
* A candidate delay d is valid only if camera frame p - d itself ended clean
  since the last history restart, so a slot that a newer camera frame has
  taken no longer makes it valid.
* No history rises with ``WARMUP_LIMIT`` = 255, on the 256th incomplete
  verdict in a row.
* A watchdog verdict carries the frame number of the display's last frame at
  the expiry, and no longer that of a frame that started after it.
* Only a display frame's own end event decides its pairing early, so a frame
  that starts 1 to 6 cycles after the previous ``eof`` is paired at its guard
  line.
* No verdict starts while the link is in reset. Verdicts judged then are
  dropped and counted in the dropped-verdict field.
* Each reset pin clears its own side of the link at once and reaches the other
  side through a two-stage synchronizer on that side's clock (Resets).

Other views
~~~~~~~~~~~

Every other view is new too: the netlist, GDS, SPEF, both Liberty views, the
antenna figures of the LEF pins, and the SDC views with their new reference
registers (Views). The SDC views' port budgets, clocks and exceptions are
3.0's, line for line. The clock insertion grows by 0.291 ns at the slow
corner, so the chip's clock tree must be balanced again (Clocks).

.. list-table:: Figures, 3.0 and 3.1
   :header-rows: 1

   * - figure
     - 3.0 (signoff-20, route-21)
     - 3.1 (signoff-22, route-22)
   * - placed cells
     - 95,807
     - 99,354
   * - scan flops, chains
     - 18,559, 1159 to 1160 a chain
     - 18,891, 1180 to 1181 a chain
   * - ``core_clk`` insertion, func, slow corner
     - 2.631 ns
     - 2.922 ns
   * - ``fabric_clk`` insertion, func, slow corner
     - 1.031 ns
     - 1.320 ns
   * - setup, func, slow corner
     - +0.591 ns
     - +0.911 ns
   * - hold, worst (fast corner)
     - +0.049 ns
     - +0.057 ns
   * - power at the workload, typical corner
     - 91.3 mW
     - 92.6 mW
   * - static IR drop, VDD / VSS
     - 0.083% / 0.067%
     - 0.065% / 0.087%

History
-------

Releases 1.0 to 2.1 kept the outline of 3950 x 1580 um and the pins and pin
order of 1.0. Release 3.0 keeps the pins and their order in a new outline,
release 3.1 keeps them in a larger one, and releases 3.2 and 3.3 keep 3.1's
outline and pin places. The runs are those of the Verdite-CSC
runs table, and the figures of each release are in Verdite-CSC releases.

* Release 1.0 (tag ``v1.0``, signoff-8, layout route-16) was the first
  hand-off. The chip was to place the block, take every view and feed the
  block from TopMetal2 straps. Since signoff-9 sign-off feeds the supplies
  only at the crossings of Chip power grid, which the chip's straps must
  therefore keep, and reads the kit's standard-cell Liberty (0.1.4).
* Release 1.1 (tag ``v1.1``, signoff-13, recorded as signoff-12) is 1.0 with
  ECO 1, which ends a one-beat frame whose ``sof`` cuts an open frame
  (Verdite-CSC ECO 1). The released cells kept their places, and the LEF
  stayed 1.0's. The chip took a new netlist, GDS, SPEF, Liberty views and
  chain order (16 more flops), and SDC views with new reference registers.
* Release 2.0 (tag ``v2.0``, signoff-16, recorded as signoff-15 on route-19)
  gates the clock of every register group that holds its value, and was
  implemented again from its RTL with 1.1's LEF shapes, obstructions and port
  budgets. Power at the workload fell from 141.5 mW to 95.4 mW. The chip took
  every view again, had its antenna check read the pins' new antenna figures,
  and had the tester release the reset pins in ``test_mode`` with
  ``core_clk`` stopped (Resets).
* Release 2.1 (tag ``v2.1``, signoff-19, recorded as signoff-18 on route-20)
  is 2.0's RTL implemented again. Synthesis names every cell by its unit,
  placement holds each unit to a region of the floorplan (each lane in its own
  channel's column), the flow repairs timing at sign-off's corners and
  parasitics, and the scan chains visit each clock net's flops in a row, so the
  hold buffers fell from 7,104 to 3,034. The chip took a new netlist, GDS, SPEF,
  Liberty views, chain order and SDC views with new reference registers, had
  its antenna check read the pins' new antenna figures, and led the block by
  the new clock insertion. Pins, LEF shapes, obstructions, port budgets and the
  test procedure were 2.0's.
* Release 3.0 (tag ``v3.0``, commit f54fefd, signoff-21, recorded as
  signoff-20 on route-21) is 2.1's RTL in a new floorplan. The die of
  3875 x 1550 um starts the synthesized cells at 63.9%, and the back end
  follows its data flow: the finalizer has a region of its own at the north
  band's east end, near the sum memory in the east slot. The chip took every
  view again. It placed the block from the new LEF, routed to pin places that
  moved by up to 74.88 um, fed 77 VDD and 77 VSS pins at 1,155 crossings each,
  with VDD's row at y = 1545 um gone, took the new chain order and led the
  block by the new clock insertion. Pin names, directions, edges, layers and
  order, the port budgets and the test procedure were 2.1's.
* Release 3.1 (commit e8731d5, signoff-23, recorded as signoff-22 on route-22)
  is 3.0 with every frame end kept or counted (a frame end queue three deep
  and four pairing records a channel) and six repairs of the function:
  candidate validity, no history at a ``WARMUP_LIMIT`` of 255, the
  watchdog verdict's frame number, early pairing, verdicts during a link reset
  and the link's reset crossings. It was implemented again from its RTL in a
  die of 3900 x 1560 um, which starts the synthesized cells at 63.6%. The chip
  took every view again. It placed the block from the new LEF, routed to pin
  places that moved by up to 24.96 um, fed 77 VDD and 78 VSS pins at the
  crossings of 16 VDD and 15 VSS rows, took the new chain order, led the
  block by the new clock insertion, and had the safety manager read the
  dropped-verdict field as the verdicts of a channel not received (Changes for
  the chip from 3.0). Pin names, directions, edges, layers and order, the port
  budgets and the test procedure were 3.0's.
* Release 3.2 (recorded as signoff-24 on route-25, commit 5215ab7) is 3.1
  with three more repairs of the function: the link's FIFO write pointers
  cleared by their read side's reset, the pairing of display frames shorter
  than ``GUARD_LINES`` at their ``eof`` beat, and a dropped-verdict count that
  saturates at 255. It was taken through the whole flow again in 3.1's
  outline, with each lane's tap input registers kept beside their pins during
  global placement. The chip keeps its placement, pin routes and power grid,
  takes every other view again, including the new chain order and SDC
  reference registers, and leads the block by the new clock insertion
  (Changes for the chip from 3.1). It was released as commit 3cce4f3 (signoff-25).
* Release 3.3 (recorded as signoff-26 on route-26, commit 289309e) is 3.2's
  RTL laid out again with global routing by congestion alone, so that
  detailed routing starts with no gcell edge over its capacity. The chip keeps
  its placement, pin routes, power grid and chain order, takes the netlist,
  GDS, SPEF, Liberty views, the LEF pins' antenna figures and the SDC views
  again, and leads the block by the new clock insertion (Changes for the chip
  from 3.2). It was released as commit ad3b44a (signoff-27).

Open items
----------

Sign-off passes on route-26 (signoff-26, faults 16 of 16). The known
weaknesses are listed in Verdite-CSC known issues. These touch integration:

* A frame end that finds the tap's queue full is lost. It is reported at the
  tap's next end, so a loss with no later end on its tap is never reported,
  and a tap that keeps sending frames shorter than a round can lose more ends
  than the dropped-verdict field counts (Verdite-CSC known issues, section
  Function).
* The link decoder takes a ``last`` word at most every second cycle
  (Verdite-CSC known issues, section Function).
* Sign-off proves the final netlist equal to the synthesized one and the
  synthesized netlist equal to the RTL (signoff-26), with ``scan_en`` and
  ``test_mode`` low, and the chains are checked by simulation. Its RTL proof
  leaves 157 of its 60,402 compare points (``g_lane[0].u_lane.luma_0_1``
  among them) to 64 random runs of 20,000 cycles, which found no difference.
  Our own fold finds each of the 275 register copies (of 209 registers) and
  74 clock gate copies (of 70 gates) on the same cell and sources as its
  original (``check-register-copies`` on route-26). The limits of that fold
  are given in Verdite-CSC known issues, section Equivalence. The proofs take
  a reset's release as never falling on a clock edge, which in ``test_mode``
  holds only if the tester keeps to Resets.
* DRC ran the kit's main rules only. The extra rules and metal density were
  not checked, and DRC and LVS treat the SRAMs as black boxes (signoff-26).
