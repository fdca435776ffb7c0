Verdite-CSC integration
=======================

``verdite_csc`` is one flat hard block in IHP SG13G2, with 12 kit SRAMs and
94,606 placed cells on a die of 3950 x 1580 um. Its long edge faces south.
The video taps, both clocks and resets, the message link and ``alarm`` have
their pins on the south edge, and the scan and test pins are on the west edge.
The north and east edges have no signal pins. The supplies are VDD and VSS,
with their pins on TopMetal1.

The behaviour behind the ports is given in the Verdite-CSC specification and
the Verdite-CSC interface. These notes describe release 2.1, which is release
2.0's RTL implemented again in the same outline. It drops in for 2.0 with the
same pins, pin order, LEF shapes and obstructions, port budgets and SDC
structure. The chip takes its new netlist, Liberty views, chain order and SDC
views, and its antenna check must read the new antenna figures of the LEF pins
(History gives what changed in each release). The figures come from release
2.1's sign-off record run, signoff-18 on layout route-20, or from our own
checks that ran with it on that layout, and each names its run.

Pins
----

Pin positions are in um along the edge from the die's south-west corner. Each
pin is a 0.20 x 0.72 um shape on Metal2 at the south edge, or 0.72 x 0.20 um
on Metal3 at the west edge, touching the die edge. Every port meets a buffer
just inside its pin (signoff-18). The exact place of every pin is in the pin
order list, which ``make pin-order`` writes from the final layout.

South edge, west to east (route-20):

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
     - 519.36
     - Metal2
   * - display tap 0
     - ``disp_valid[0]``, ``disp_sof[0]``, ``disp_eol[0]``, ``disp_eof[0]``,
       ``disp_pixels[0]`` up to ``disp_pixels[47]``
     - 528.48
     - 1003.20
     - Metal2
   * - camera tap 1
     - as tap 0 with index 1, ``cam_pixels[48]`` up to ``cam_pixels[95]``
     - 1012.32
     - 1486.56
     - Metal2
   * - display tap 1
     - as tap 0 with index 1, ``disp_pixels[48]`` up to ``disp_pixels[95]``
     - 1496.16
     - 1970.40
     - Metal2
   * - camera tap 2
     - as tap 0 with index 2, ``cam_pixels[96]`` up to ``cam_pixels[143]``
     - 1979.52
     - 2453.76
     - Metal2
   * - display tap 2
     - as tap 0 with index 2, ``disp_pixels[96]`` up to ``disp_pixels[143]``
     - 2463.36
     - 2937.60
     - Metal2
   * - clocks and resets
     - ``core_clk``, ``core_rst_n``, ``fabric_clk``, ``fabric_rst_n``
     - 2948.64
     - 2987.52
     - Metal2
   * - inbound link
     - ``msg_in_valid``, ``msg_in_data[0]`` up to ``msg_in_data[31]``,
       ``msg_in_last``, ``msg_in_ready``
     - 3000.48
     - 3438.72
     - Metal2
   * - outbound link
     - ``msg_out_valid``, ``msg_out_data[0]`` up to ``msg_out_data[31]``,
       ``msg_out_last``, ``msg_out_ready``
     - 3451.68
     - 3890.40
     - Metal2
   * - alarm
     - ``alarm``
     - 3903.36
     - 3903.36
     - Metal2

Each tap's 52 pins sit under its own lane, at a pitch of 9.12 or 9.60 um. The
clock, reset, link and alarm pins are at 12.48 or 12.96 um.

West edge, south to north (route-20):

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
     - 724.08
     - Metal3
   * - scan outputs
     - ``scan_out[0]`` up to ``scan_out[15]``
     - 768.18
     - 1428.42
     - Metal3
   * - test
     - ``scan_en``, ``test_mode``
     - 1472.52
     - 1516.62
     - Metal3

The west pins are 43.68 or 44.10 um apart.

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

.. list-table:: Clock insertion, signoff-18, route-20
   :header-rows: 1

   * - clock
     - mode
     - corner
     - insertion delay
     - worst port register offset
   * - ``core_clk``
     - func
     - slow_1p08V_125C
     - 2.638 ns
     - 0.414 ns
   * - ``core_clk``
     - func
     - typ_1p20V_25C
     - 1.697 ns
     - 0.264 ns
   * - ``core_clk``
     - func
     - fast_1p32V_m40C
     - 1.159 ns
     - 0.184 ns
   * - ``fabric_clk``
     - func
     - slow_1p08V_125C
     - 1.548 ns
     - 0.044 ns
   * - ``fabric_clk``
     - func
     - typ_1p20V_25C
     - 0.961 ns
     - 0.029 ns
   * - ``fabric_clk``
     - func
     - fast_1p32V_m40C
     - 0.631 ns
     - 0.021 ns
   * - ``core_clk``
     - shift
     - slow_1p08V_125C
     - 2.636 ns
     - 0.416 ns
   * - ``core_clk``
     - shift
     - typ_1p20V_25C
     - 1.696 ns
     - 0.266 ns
   * - ``core_clk``
     - shift
     - fast_1p32V_m40C
     - 1.158 ns
     - 0.184 ns

The offset is the largest distance of a port register's arrival from the mean,
over the 349 registers that ``core_clk`` ports reach in func (941 in shift)
and the 593 that ``fabric_clk`` ports reach. The worst ``core_clk`` port
register at every corner is ``g_lane[5].u_lane.input_valid``, clocked late.
Sign-off holds the offset to 0.5 ns in func and 1.2 ns in shift. Over all
register clock pins of ``core_clk`` the skew is 0.713 ns at the slow corner,
and the worst clock pin slew is 72 ps at the typical corner (signoff-18,
route-20).

The insertion of ``core_clk`` is 0.409 ns longer at the slow corner than in
release 2.0 (2.229 ns, signoff-15), so a chip clock tree that was balanced
against 2.0 must be balanced again against the figures above.

Resets
------

Both resets are active low. Each is asserted asynchronously and clears every
control register at once, and each is released through a two-stage
synchronizer (``csc_reset_sync``) in every clock domain it reaches. A reset
must be held low for at least 50 ns, five cycles of either clock, with both
clocks running, so that every release synchronizer sees it.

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
       history, registers and masks keep running. Verdicts judged while the
       link is in reset are dropped and counted.
   * - both
     - Both of the above, and the fabric side starts with no open packet.

The link resets as a unit. Either reset, synchronized into both domains, holds
both FIFOs and both packet machines until each side has seen its release.
``msg_in_ready`` is low while either side is in reset. The safety manager must
reset its own packet state on the same ``fabric_rst_n``, so that the first
word after the reset is a header on both sides.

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

Sign-off timed the block against these budgets in signoff-18 (route-20). Over
all paths the worst setup slack is +0.582 ns in function and +1.792 ns in
shift, both at the slow corner, and the worst hold slack is +0.047 ns at the
fast corner in both modes. The table gives the worst port path of each group
in our own timing of the same layout and parasitics (the run record of
signoff-18), with the port it starts or ends at.

.. list-table:: Worst port paths, signoff-18, route-20 (own timing)
   :header-rows: 1

   * - port group
     - setup slack, slow corner
     - hold slack, fast corner
   * - tap inputs
     - +3.126 ns (``cam_valid[1]``)
     - +0.107 ns (``disp_pixels[114]``)
   * - link inputs
     - +2.165 ns (``msg_in_valid``)
     - +0.152 ns (``msg_in_data[1]``)
   * - link outputs
     - +2.316 ns (``msg_in_ready``)
     - +0.293 ns (``msg_out_data[10]``)
   * - ``alarm``
     - +2.521 ns
     - +0.564 ns
   * - ``scan_in``, shift
     - +28.127 ns (``scan_in[11]``)
     - +0.157 ns (``scan_in[13]``)
   * - ``scan_out``, shift
     - +28.458 ns (``scan_out[6]``)
     - +0.292 ns (``scan_out[2]``)

``test_mode`` and ``scan_en`` are held constant in every mode, so no path from
them is timed. In function the chip must hold both low. ``scan_en`` must
settle before the next ``core_clk`` edge whenever the tester changes it.

Power
-----

The block has one supply domain, VDD and VSS, at 1.2 V nominal. Its pins are
the vertical TopMetal1 shapes of the grid: the straps over the full height of
the ring, and the ring's east and west sides. VDD has 78 pin shapes and VSS
has 79 (route-20).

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
(own check on route-20's GDS, signoff-18). It is left to the chip, whose grid
lands on the TopMetal1 pins from above.

.. list-table:: Power, signoff-18, route-20
   :header-rows: 1

   * - figure
     - value
   * - power at the workload, mode func, corner typ_1p20V_25C
     - 94.9 mW
   * - of which internal, switching, leakage
     - 72.0 mW, 22.9 mW, 0.03 mW
   * - by group: flops, clock buffers, clock gates, SRAMs, hold buffers,
       other logic
     - 42.6 mW, 22.0 mW, 1.0 mW, 18.1 mW, 0.6 mW, 10.7 mW
   * - mean supply current at 1.2 V
     - about 79 mA

The groups are those of the power table in the run record of signoff-18, which
also splits the power by unit.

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
allowed, a sparser one is not. Sign-off feeds each rail at exactly these
crossings (1,248 VDD points on 78 pins, 1,185 VSS points on 79), which are
listed in ``signoff/verdite_csc.power.toml`` (written by ``make
power-sources``). The worst static drop is then 0.073% on VDD (0.875 mV) and
0.091% on VSS (1.09 mV) against 3% a rail (signoff-18, route-20). The drop in
the chip's own grid down to the crossings comes on top and is the chip's.

Scan
----

The block has 16 scan chains over its 18,559 flops. Chain ``i`` runs from
``scan_in[i]`` to ``scan_out[i]``. The flops are the kit's scan flops, swapped
in before placement. After global placement each chain is stitched along one
horizontal band of the die, east along its lower half and back west along its
upper half, and along each half the flops of one clock net follow each other.
The chains are within 5% of each other in length.

.. list-table:: Chain lengths, route-20
   :header-rows: 1

   * - chain
     - flops
     - chain
     - flops
   * - 0
     - 1159
     - 8
     - 1160
   * - 1
     - 1160
     - 9
     - 1160
   * - 2
     - 1160
     - 10
     - 1160
   * - 3
     - 1160
     - 11
     - 1160
   * - 4
     - 1160
     - 12
     - 1160
   * - 5
     - 1160
     - 13
     - 1160
   * - 6
     - 1160
     - 14
     - 1160
   * - 7
     - 1160
     - 15
     - 1160

Every chain was shifted through in simulation, on the stitched netlist and on
the final netlist of the views, with 1,256 shifts a chain (own checks on
route-20, signoff-18). The order of the flops in each chain is one of the
views. 17,824 of the flops (96.0%) sit behind one of the 379 clock gates, which
are the RTL's 309 and 70 copies that placement makes by region (route-20).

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

.. list-table:: Capture hold, route-20 (own check, signoff-18)
   :header-rows: 1

   * - corner
     - hold slack
   * - slow_1p08V_125C
     - +0.092 ns
   * - fast_1p32V_m40C
     - +0.047 ns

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
register, the one at the mean clock arrival of its clock. In release 2.1's
views they are ``u_finalizer.wait_time[1][0]`` for ``core_clk`` and
``u_link.u_inbound.store[432]`` for ``fabric_clk`` in func, and
``u_link.encoder_words[8]`` in shift and capture, where ``core_clk`` clocks
every port. The reference register changes with every layout, and the budgets
do not.

The text views are committed under ``views/`` as generated files, written by
``make views-update``, which also copies the pin order list. Sign-off's
``rebuilt`` check compares each with the one it has just built, so every
sign-off run that passes proves them current. In signoff-18 it passed 9 of 9,
the pin order list included. Our own view checks passed on route-20 in the same
run. The LEF agrees with the final layout and equals 2.0's in size, pins,
shapes and obstructions, with only the antenna figures new
(``check-lef-released``). The Liberty views agree with flat timing of the
routed block within 9.5 ps at every port, against a tolerance of 20 ps
(``check-liberty``). The chain order holds the final netlist's chains
(``check-chains``). The GDS, netlist and SPEF are not committed, and ``make
views`` rebuilds them.

History
-------

Each release kept the outline of 3950 x 1580 um and the pins and pin order of
1.0. The runs are those of the Verdite-CSC runs table.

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
  channel's column), the flow
  repairs timing at sign-off's corners and parasitics, and the scan chains
  visit each clock net's flops in a row, so the hold buffers fall from 7,104 to
  3,034. The chip takes a new netlist, GDS, SPEF, Liberty views, chain order
  and SDC views with new reference registers, has its antenna check read the
  pins' new antenna figures, and leads the block by the new clock insertion
  (Clocks). Pins, LEF shapes, obstructions, port budgets and the test
  procedure are 2.0's.

Open items
----------

Sign-off passes on route-20 (signoff-18, faults 15 of 15). The known
weaknesses are listed in Verdite-CSC known issues. These touch integration:

* Three frame ends of one tap within a round of the sum memory (a cut followed
  by two one-beat frames, for example) lose the third end, because the sum
  memory's end queue is two deep. ``check-end-burst`` shows it and stands in
  the pending list. Release 2.1 keeps 2.0's RTL, and the ``end_burst`` run
  failed as listed after signoff-18.
* The link decoder takes a ``last`` word at most every second cycle
  (Verdite-CSC known issues, section Function).
* Frame ends of different channels are judged in the order in which they reach
  the matcher, so verdicts keep the order of frame ends only while scoring
  keeps up (Verdite-CSC known issues, section Function).
* The final netlist is proved equal to the RTL in two steps (``make
  equivalence`` on route-20), with the register copies (285 copies of 219
  registers) folded into their originals. The limits of that fold are given in
  Verdite-CSC known issues, section Equivalence. Sign-off's own equivalence
  checks pass on 2.1's netlists (signoff-18) with ``scan_en`` and
  ``test_mode`` low, and the chains are checked by simulation. The proofs take
  a reset's release as never falling on a clock edge, which in ``test_mode``
  holds only if the tester keeps to Resets.
* DRC ran the kit's main rules only. The extra rules and metal density were
  not checked, and DRC and LVS treat the SRAMs as black boxes (signoff-18).
