Verdite-CSC integration
=======================

``verdite_csc`` is one flat hard block in IHP SG13G2, with 12 kit SRAMs and
95,056 placed cells on a die of 3950 x 1580 um (release 2.0, signoff-15,
route-19). Its long
edge faces south. The video taps, both clocks and resets, the message link and
``alarm`` have their pins on the south edge, and the scan and test pins are on
the west edge. The north and east edges have no signal pins. The supplies are
VDD and VSS, with their pins on TopMetal1.

The behaviour behind the ports is given in the Verdite-CSC specification and
the Verdite-CSC interface. Release 2.0 is release 1.1's function with clock
gating throughout, a drop-in for 1.1 (see Release 2.0 below, which gives its
figures). Release 1.1 is release 1.0 with one functional ECO (see Release 1.1).
The figures of the sections after those two come from the 1.0 layout,
route-16: the sign-off run signoff-7 (commit ea0eacc), or our own checks on
that layout, as each names its run, except where Release 2.0 gives 2.0's.
signoff-9 repeated sign-off on the same layout with the kit's current
standard-cell Liberty (0.1.4), which implementation also reads, and with the
supplies fed at the chip grid of the Power section.

Release 2.0
-----------

Release 2.0 keeps 1.1's function and its place in the chip: the same outline,
pins and pin order, the same LEF shapes and obstructions, the same port
budgets and constraints. Inside, every register group that holds its value on
some cycle is clocked through a clock gate enabled by its load, and the whole
block was implemented again from its RTL (signoff-15, route-19). Power at the
workload falls from 141.5 mW to 95.4 mW.

.. list-table::
   :header-rows: 1

   * - view or property
     - in 2.0
   * - outline, pins, pin order
     - unchanged, 1.1's (the floorplan check and ``doc/pin_order.txt``)
   * - LEF
     - the same size, pin shapes, layers and obstructions as 1.1's
       (``make check-lef-released``); the pins' antenna gate, diffusion and
       metal figures are 2.0's, from its own wires, and the chip's antenna
       check must read them
   * - constraints (``constraints/``), port budgets
     - unchanged
   * - SDC views
     - the same budgets and exceptions; each port budget's reference register
       (the one at the mean clock arrival) is another flop
   * - Liberty views, slow and fast
     - new, written from 2.0's layout
   * - netlist, GDS, SPEF
     - new; 469 clock gates (309 in the RTL, copied by region in placement)
       and 18,554 flops, 96.1% of them behind a gate
   * - chain order
     - new: 16 chains of 1,159 to 1,160 flops
   * - power at the workload, typical corner
     - 95.4 mW (141.5 mW in 1.1); clock tree 21.9 mW, flops 42.3 mW, SRAMs
       18.1 mW, gates 1.4 mW, hold buffers 0.9 mW, other logic 10.8 mW
   * - IR drop at the chip's TopMetal2 crossings
     - VDD 0.062%, VSS 0.074%, against 3%
   * - clock arrival at the registers, func
     - core_clk mean 2.229 ns slow, 1.021 ns fast; fabric_clk 1.559 ns slow,
       0.673 ns fast; skew 0.407 ns
   * - test mode
     - a reset pin must be released with ``core_clk`` stopped (Resets)

Setup at the slow corner is +0.980 ns and hold +0.081 ns at the fast corner.
The port budgets' sign-off timing is in the record of signoff-15.

Release 1.1
-----------

ECO 1 ends a one-beat frame whose ``sof`` cuts an open frame, which 1.0 lost
(the ECO note, Verdite-CSC ECO 1). It rewires 206 register inputs in the six
lanes and the matcher to copied logic, adds one scan flop to each lane and ten
register copies, and reroutes the nets it touches. Released cells keep their
places, and sign-off's frozen check holds the layout to 1.0's (signoff-12).
Setup at the slow corner is +0.474 ns and hold +0.004 ns at the fast corner,
against +0.960 ns and +0.029 ns for 1.0 on the same libraries (signoff-9).
Release 1.1 was built and signed off from a clean clone of c03c6e9 (tag
``v1.1``) by ``make signoff SIGNOFF_ARGS=--release`` (signoff-13), which
rebuilt 1.0 byte for byte first. The paths and targets in the table below are
those of that commit.

.. list-table::
   :header-rows: 1

   * - view or property
     - in 1.1
   * - LEF, pins, pin order, outline
     - unchanged, equal to 1.0's (sign-off's rebuilt and frozen checks)
   * - constraints (``constraints/``)
     - unchanged
   * - SDC views
     - the same budgets and exceptions; each port budget's reference register
       (the one at the mean clock arrival) is another flop, because the ECO
       adds 16 clock sinks and 13 leaf buffers (``views/eco1``)
   * - Liberty views, slow and fast
     - new, written from the ECO's layout (``views/eco1``)
   * - netlist
     - new, the ECO's final netlist (``make eco1-views``)
   * - chain order
     - new: the 16 new flops join the chains, now 1158 to 1164 flops long
       (``views/eco1/verdite_csc.scan_chains.txt``)
   * - GDS, SPEF
     - new (``make eco1-views``)

Pins
----

Pin positions are in um along the edge from the die's south-west corner. Each
pin is a 0.20 x 0.72 um shape on Metal2 at the south edge, or 0.72 x 0.20 um
on Metal3 at the west edge, touching the die edge. Every port meets a buffer
just inside its pin (signoff-7). The exact place of every pin is in the pin
order list, which ``make pin-order`` writes from the final layout.

South edge, west to east (route-16):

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

West edge, south to north (route-16):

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
9.259 ns. There are no generated clocks. Timing used 5% derates on cells and
wires, early and late.

Port budgets count from the mean clock arrival at the block's registers, not
from the clock pin. The chip's clock should therefore reach the ``core_clk``
and ``fabric_clk`` pins earlier than the chip's own flops by the insertion
delay below, at each corner, or the difference comes out of the budgets. The
insertion delay is the mean arrival over the clock pins of the block's
registers, and the offset is the largest distance of a port register's
arrival from that mean.

.. list-table:: Clock insertion, signoff-7, route-16
   :header-rows: 1

   * - clock
     - mode
     - corner
     - insertion delay
     - worst port register offset
   * - ``core_clk``
     - func
     - slow_1p08V_125C
     - 2.239 ns
     - 0.200 ns
   * - ``core_clk``
     - func
     - typ_1p20V_25C
     - 1.434 ns
     - 0.128 ns
   * - ``core_clk``
     - func
     - fast_1p32V_m40C
     - 0.974 ns
     - 0.081 ns
   * - ``fabric_clk``
     - func
     - slow_1p08V_125C
     - 1.459 ns
     - 0.054 ns
   * - ``fabric_clk``
     - func
     - typ_1p20V_25C
     - 0.913 ns
     - 0.044 ns
   * - ``fabric_clk``
     - func
     - fast_1p32V_m40C
     - 0.600 ns
     - 0.038 ns
   * - ``core_clk``
     - shift
     - slow_1p08V_125C
     - 2.235 ns
     - 0.204 ns
   * - ``core_clk``
     - shift
     - typ_1p20V_25C
     - 1.431 ns
     - 0.131 ns
   * - ``core_clk``
     - shift
     - fast_1p32V_m40C
     - 0.973 ns
     - 0.082 ns

Over all register clock pins of ``core_clk`` the skew is 0.381 ns at the slow
corner, and the worst clock pin slew is 69 ps at the typical corner
(signoff-7, route-16).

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
bounded to 9.259 ns from the pin, with no hold check. In ``test_mode`` they
bypass the synchronizers and drive the flops' clears directly, so they must be
held high during shift. Since release 2.0 a gated register that takes a reset is
clocked while its reset is asserted, so in ``test_mode`` a reset pin must also
be released with ``core_clk`` stopped: a release just before a clock edge would
let those registers load at that edge. In function mode the synchronizers
release the resets after an edge, which sign-off's removal check holds.

Port budgets
------------

A budget is the chip's share of the period. For an input it is the latest
arrival at the pin after the launching edge, and for an output the time the
chip needs from the pin to its capturing edge. Every minimum delay is 0 ns,
for inputs and outputs alike. Every port was timed with a ``sg13g2_buf_4``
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

Sign-off timed the block against these budgets in signoff-7 (route-16). Over
all paths the worst setup slack is +1.078 ns in function and +1.946 ns in
shift, both at the slow corner, and the worst hold slack is +0.039 ns at the
fast corner. The table gives the worst port path of each group in our own
timing of the same layout and parasitics, with the port it starts or ends at.

.. list-table:: Worst port paths, route-16 (own timing)
   :header-rows: 1

   * - port group
     - setup slack, slow corner
     - hold slack, fast corner
   * - tap inputs
     - +3.132 ns (``cam_sof[0]``)
     - +0.080 ns (``cam_eol[0]``)
   * - link inputs
     - +1.534 ns (``msg_in_valid``)
     - +0.162 ns (``msg_in_data[28]``)
   * - link outputs
     - +2.339 ns (``msg_in_ready``)
     - +0.328 ns (``msg_out_data[17]``)
   * - ``alarm``
     - +2.423 ns
     - +0.495 ns
   * - ``scan_in``, shift
     - +28.269 ns (``scan_in[15]``)
     - +0.109 ns (``scan_in[8]``)
   * - ``scan_out``, shift
     - +28.713 ns (``scan_out[13]``)
     - +0.236 ns (``scan_out[10]``)

``test_mode`` and ``scan_en`` are held constant in every mode, so no path from
them is timed. In function the chip must hold both low. ``scan_en`` must
settle before the next ``core_clk`` edge whenever the tester changes it.

Power
-----

The block has one supply domain, VDD and VSS, at 1.2 V nominal. Its pins are
the vertical TopMetal1 shapes of the grid: the straps over the full height of
the ring, and the ring's east and west sides. VDD has 78 pin shapes and VSS
has 79 (signoff-7, route-16).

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
(own check on the build of ea0eacc, route-16). It is left to the chip, whose
grid lands on the TopMetal1 pins from above.

.. list-table:: Power and IR drop, signoff-7, route-16, grid fed at every TopMetal1 pin
   :header-rows: 1

   * - figure
     - value
   * - power at the workload, mode func, corner typ_1p20V_25C
     - 139.8 mW
   * - of which internal, switching, leakage
     - 111.2 mW, 28.6 mW, 0.03 mW
   * - of which clock network, SRAMs
     - 32.8 mW, 18.0 mW
   * - mean supply current at 1.2 V
     - about 116 mA
   * - static IR drop, worst rail (VDD)
     - 0.066% (0.795 mV), limit 3% per rail
   * - static IR drop, VSS
     - 0.065% (0.78 mV)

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
power-sources``). The worst static drop is then 0.070% on VDD (0.835 mV) and
0.067% on VSS (0.806 mV) against 3% a rail (signoff-9, 1.0 layout). The drop
in the chip's own grid down to the crossings comes on top and is the chip's.

Scan
----

The block has 16 scan chains. Chain ``i`` runs from ``scan_in[i]`` to
``scan_out[i]``. The flops are the kit's scan flops, swapped in before
placement and stitched by location after global placement, and the chains are
within 5% of each other in length.

.. list-table:: Chain lengths, route-16
   :header-rows: 1

   * - chain
     - flops
     - chain
     - flops
   * - 0
     - 1158
     - 8
     - 1158
   * - 1
     - 1158
     - 9
     - 1159
   * - 2
     - 1159
     - 10
     - 1158
   * - 3
     - 1158
     - 11
     - 1159
   * - 4
     - 1159
     - 12
     - 1158
   * - 5
     - 1158
     - 13
     - 1159
   * - 6
     - 1159
     - 14
     - 1158
   * - 7
     - 1158
     - 15
     - 1159

Every chain was shifted through in simulation on route-16. The order of the
flops in each chain is one of the views.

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
pins pass straight through their synchronizers. ``scan_en`` drives the test
enable of every clock gate, so gated registers shift too. Outside shift
``scan_in`` reaches only deselected scan inputs, and the value of
``scan_out`` is not specified.

Sign-off times func and shift. Capture is our own mode, with its own
constraints. In capture the link's crossings become paths inside ``core_clk``,
which neither func nor shift times, and we check their hold at the slow and
fast corners. Only hold is checked in capture. The flow's hold repair covers
capture too, at both corners.

.. list-table:: Capture hold, route-16 (own check on the build of ea0eacc)
   :header-rows: 1

   * - corner
     - hold slack
   * - slow_1p08V_125C
     - +0.262 ns
   * - fast_1p32V_m40C
     - +0.037 ns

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

The text views are committed under ``views/`` as generated files, written by
``make views-update``, which also copies the pin order list. Sign-off's
``rebuilt`` check compares each with the one it has just built, so every
sign-off run that passes proves them current. In signoff-7 it passed 9 of 9,
the pin order list included. Our own LEF check also passes on route-16. The
GDS, netlist and SPEF are not committed, and ``make views`` rebuilds them.

Open items
----------

Sign-off passes on route-16 (signoff-7, signoff-9) and on the ECO's layout
(signoff-10, signoff-12). The known weaknesses are listed in Verdite-CSC known issues.
These touch integration:

* The final netlist of 1.0 is proved equal to the RTL in two steps (``make
  equivalence``), with the register copies folded into their originals; the
  limits of that fold are given in Verdite-CSC known issues, section
  Equivalence. Sign-off's own equivalence checks pass on the final netlists of
  1.0 and 1.1.
* Three frame ends of one tap within a round of the sum memory (a cut followed
  by two one-beat frames, for example) lose the third end. ``check-end-burst``
  shows it and stands in the pending list.
* DRC ran the kit's main rules only. The extra rules and metal density were
  not checked, and DRC and LVS treat the SRAMs as black boxes.
* The link decoder takes a ``last`` word at most every second cycle
  (Verdite-CSC known issues, section Function).
