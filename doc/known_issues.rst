Verdite-CSC known issues
========================

These are weaknesses found by tests, by reasoning or by the tools, that are not
fixed yet. Each stays listed until a change removes it.

Function
--------

* Frames a few beats long can queue more than two frame ends in a tap of the
  sum memory; further ends are dropped. Such frames always have a geometry
  error, so their signatures are unspecified, but their verdicts can be lost.
  Since release 1.1 a cut followed by two one-beat frames on consecutive
  cycles is such a case: the own check ``check-end-burst`` runs it (the
  ``end_burst`` run, outside the twelve that sign-off runs), fails on the lost
  third end, and stands in the pending list. Releases 2.0, 2.1 and 3.0 keep
  the two-deep queue.
* A late frame whose successor ends within its drain (a two-line frame, for
  example) never hands over its last block row. The testbench's ``blanking``
  run treats that frame's scores as unknown and checks its flags.
* A late frame followed by a frame with a narrower first line does not hand
  over the columns that the new line never covers; it still ends, flagged late.
* Three display frames of one channel open in the matcher at once would share
  a record. That needs a frame cut within a few lines of its ``sof``.
* Frame ends of different channels are judged in the order they reach the
  matcher, so an end whose last block is still being scored can be overtaken
  by another channel's later end. The specification orders verdicts by frame
  end, so this is within it only while scoring keeps up.
* The link decoder takes a ``last`` word at most every second cycle.

Mutants that no test reaches
----------------------------

The sign-off mutant check passes (27 of 30 and 18 of 20 on 1.0, the same on
the patched copy of 1.1 in signoff-10, signoff-12 and signoff-13, and 28 of 30
and 17 of 20 on 2.0 in signoff-15, 28 of 30 and 19 of 20 on 2.1 in
signoff-18 and on 3.0 in signoff-20), but these survivors change nothing that
the specification defines. The survivors of 2.0 that did change function
(the guard line count and compare, a word gate of the outbound FIFO, the
drain's active bit without reset, and in signoff-15's draw the verdict drop
stuck at 1) got stimuli in the ``settings``, ``link`` and ``resets`` runs,
which now catch them; the last two came after release 2.0's run.

* ``csc_lane`` ``in_columns`` with ``first_line`` stuck: only frames that already
  carry a geometry error change, and their signatures are unspecified.
* ``csc_lane`` ``first_pending`` without reset: at most one extra line buffer
  read of word 0, whose register is reloaded before use.
* A display lane's ``frame_slot``: only camera slots are used.
* ``csc_matcher`` ``take_next`` stuck at 0: no legal input fills the second
  job entry. The finalizer gives a signature 9 cycles after a block's last
  word, and the sum memory hands over last words only in word 8 slots, so
  signatures come at least 9 cycles apart. Jobs come from display
  signatures, which belong to the odd taps, whose slots lie 18 cycles apart.
  The only access that can refuse a read is a camera signature write, and
  none falls in the 5 cycles after a push, so every job ends 5 cycles after
  its push. The second entry would fill only if reads were refused in 14 of
  the 17 cycles before the next display signature, and camera writes refuse
  at most one.
  This holds for every geometry, blanking, late frame and drain, since all
  hand-overs use the tap's own slots, and at either channel count.
* ``csc_sum_memory`` emit while a flush is pending: moves a camera frame end
  by up to one round, inside the bound that the specification gives.

Release 2.0's draw leaves the first, second and last of these again (lane 2
and tap 2), and so do 2.1's in signoff-18 and 3.0's in signoff-20 on the same
RTL. The arguments hold for them. The lane's column test and
line buffer reads are 1.1's, and the sum memory's emit and end queue keep
1.1's function behind their new gates.

Mutants that change only when registers are clocked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These survivors of release 2.0 change when a register is clocked or cleared,
but never the value it holds when it is read. We simulated each beside the
unmutated design in every bench run and compared all outputs at every core
and fabric clock edge, and found no difference.

* ``csc_lane`` stage 1 gate (``u_gate_1``) held open: the stage 1 registers
  also load in cycles without a beat. Every reader of them (the stage 2
  gates and the line buffer write enables) is qualified by ``valid_1``, which
  is registered from the gate's own enable, so a value loaded outside those
  cycles is overwritten before it is read.
* ``csc_control`` camera geometry gate without its reset term: the geometry
  registers have an asynchronous clear, so a reset clears them without an
  edge. The term matters only to a two-state simulator that starts with
  ``core_rst_n`` already low and applies the clear at an edge.
* ``csc_link_fifo`` inbound read pointer synchronizer (``u_read_sync``)
  without reset: every link reset clears the core side's read pointer at
  once, and the pointer stays zero until the fabric side has left reset and
  written a word. A reset held for the 50 ns that the integration notes ask
  for in their Resets section, with both clocks running, shifts that zero
  through both stages, so they hold their reset value when the reset ends.

Layout
------

* The fourth and fifth history banks face each other across an 83 um channel,
  which is history's region at both banks' pins. The capture registers sit
  there at their pins, and their outputs run to the channel's west end.
* The router leaves a loop on one net (a ring on Metal1 beside its pins,
  route-15 and every later route of 1.0's layout, and one net of 2.0's
  route-19; route-20 and route-21 have none). The router does not count it as
  a violation and the sign-off routing check passes. Rerouting the net brings
  the same loop back, so it is counted apart from the wiring faults.
* Global routing of release 3.0's layout (route-21) ends with 5 gcell edges
  over their capacity by one track each, against route-20's 14. Four are
  horizontal edges at the east slot's west edge (x = 2,930 um, y = 122 to
  238 um), where the six lanes' flush words, about 1,300 nets, enter the sum
  memory's pipeline. One is under the third line buffer stack (x = 2,376 um,
  y = 288 um). Detailed routing starts with them through the flow setting
  ``route_overflow_allowed`` and leaves no marker, and sign-off's routing check
  passes. In the trials towards route-21 small changes of the floorplan moved
  the overflow between 4 and 20 edges, and the layouts with 4 and 6 edges left
  the north band over its ceiling (route-21 run record, Trials). The own route
  check lists it as ``check-route-overflow`` in the pending list.
* Every region of route-21 keeps the 80% ceiling after the flow, but with
  little room left for an ECO's buffers (``make check-regions`` on the final
  layout):

  .. list-table::
     :header-rows: 1

     * - region
       - after the flow
       - left below 80%
     * - finalizer
       - 77.8%
       - 3,269 um2
     * - lanes_1
       - 77.4%
       - 10,456 um2
     * - back_north
       - 76.3%
       - 26,836 um2
     * - lanes_0
       - 76.0%
       - 16,385 um2

  The north band is ``back_north`` and the finalizer's region at its east end.
  History's request and tag registers in the band have 5.0% of their cell area
  outside it, at the limit of 5%.
* Release 3.0 has 8.31 m of wire after the ECO stage, 5% less than 2.1's
  8.76 m but still more than 2.0's 6.64 m, so the aim of less wire than 2.0 is
  missed. Metal3 carries 2.90 m and Metal5 2.57 m (signoff-20). The back end
  now follows its data flow, and the sum memory pipeline's longest path to the
  finalizer through the flow's buffers fell from 4.23 mm to 1.95 mm. The lanes'
  flush words still cross the columns to the east slot, and the band's units
  spread over its full width (route-21 run record, Regions).
* The ECO stage repairs hold with a margin of 0.05 ns. The flow's view of the
  fast corner matches sign-off's within 0.002 ns at 99% of endpoints, but input
  ports read up to 0.043 ns more optimistic with several corners in one
  session, since the reference pin's latency mixes the corners. A session per
  corner for the ECO's hold repair would remove that margin.
* Hold buffers between two gated groups (1,856 of route-21's 3,565, and 1,454
  of route-20's 3,034) come from the clock tree builder's coarse balance of
  gated against ungated branches. Useful skew per gate was not tried. Of the
  rest, 741 serve SRAM inputs (route-20: 788) and 612 scan hops (route-20: 445),
  as ``make hold-causes`` counts them on route-21.

Equivalence
-----------

The final netlist is proved equal to the RTL in two steps: the synthesized
netlist against the RTL, then the final netlist against the synthesized one.
For the second step the register copies that the stitch stage makes (285 of
219 registers in route-21 and in route-20, 286 of 220 in route-19, 261 of 201
in 1.0) are folded into their originals, because the equivalence checker found
no relation for them on its own. Route-21 also has 81 clock gate copies of 79
gates, folded the same way.

* The fold is sound once each copy has loaded. A copy is folded only if it is
  its original's cell apart from drive strength, and its D, clock, reset and
  scan enable come from the same sources as the original's (through buffers,
  and through inverters of the same parity) or from tie cells of the same
  value. With scan enable low, as the proof holds it, both then load the same
  value at the same edges and are cleared by the same reset, so they stay
  equal from the first load or reset on. Before that, a copy of a register
  without a reset holds its own power-up value, and most copies are such
  registers behind a clock gate (253 of 261 in 1.0). The RTL leaves these registers undefined
  until their first load as well, but no check shows that a copy and its
  original are not read apart in that window.
* The scan data pins of copies differ by chain order and are not compared.
  Scan shift is checked by simulation instead.
* The two steps are two certificates. Their composition is not checked by the
  tool.
* Sign-off's own proof of 3.0's netlist against the RTL (signoff-20) leaves 157
  of its 59,364 compare points, ``g_lane[0].u_lane.luma_0_1`` among them, to 64
  random runs of 20,000 cycles. The runs found no difference, but those points
  are not proved.
* 2.0's RTL is proved equal to 1.1's unit by unit (``make equivalence-rtl``),
  each unit from a reset or settled as its job says, with the top's wiring
  proved with the units as boxes. The units' proofs compose into the whole
  design's because each unit sees the same inputs through that wiring; the
  tool does not check the composition. The lane is proved at ``TAP = 0``, and
  stands for all six lanes because the lane never reads ``TAP``. A proof of
  the whole design in one job ended undecided after 1,500 s.
* The proofs of control, history and the lane take a reset's release as never
  falling on a clock edge. A gate with the reset term is open at that edge, so
  a release before it would let the registers load D where 1.1 held their
  reset values. In function mode the reset synchronizer and sign-off's removal
  check keep the release after the edge; in ``test_mode`` the reset pins pass
  straight through and the tester must release them with the clock stopped
  (integration notes, Resets).

Clock gating
------------

* Registers whose reset value is always loaded over before it is read keep no
  reset term in their gate, so a unit's internal ports can differ from 1.1's
  until that load. The link's ``reg_address`` kept its power-up value through
  a reset from a random start in 7 of 40 seeds, so control's read data port
  showed another value than 1.1's until the first packet; every fetch loads
  the address first, and no pin differs.
* Enables are held to the gating check's slack rather than to one level of
  decode. The matcher's job, checksum and score enables run through the lookup
  of one bit of the 1,530-bit mask (up to 30 cells from a register), and the
  reset term brings the core reset's buffer tree into 105 enables.
* The gates of the sum memory's two end queue entries open whenever an entry
  could change, since whether an end is pushed is known only a dozen gate
  levels into the decision cycle, so their D keeps the next-state logic with
  its hold.

Release 1.1
-----------

* ECO 1's fast-corner hold is +4 ps (signoff-12), a pass with no margin, on a
  released line buffer write path that the ECO did not list. It stays as 1.1's
  record gives it; release 2.0 is a new layout.

Fixed in release 3.0
--------------------

* The outline of 3950 x 1580 um started the synthesized cells at 58.8% of the
  core less macros and halos, well under the specification's 64%. Release
  3.0's die of 3875 x 1550 um starts them at 63.9%, and ``make
  check-floorplan`` holds the start to 63.5% to 64.5%.
* The finalizer sat at the north band's west end, far from the sum memory in
  the east slot, and the pipeline's block sums ran to it through 4.23 mm of
  buffered wire. It now has its own region at the band's east end, and the
  longest path through the buffers is 1.95 mm (route-21).
* The SRAM clock rule was judged on the clock tree stage's estimates only,
  against the earliest capture register and without removing the common path
  pessimism. ``make check-sram-clocks`` now takes every read path's skew on the
  final layout as sign-off's setup check does. On route-21 every read path
  keeps its skew at or below zero, the closest port being history bank 1 at
  -0.087 ns.
* In 3.0's first layouts the camera buffer of each stack was rounded to a row
  on its own, which left 8.61 um between the stack's halos and no row, where
  the floorplan asks for 3. Its capture registers and BIST ties sat beside the
  stack, and sign-off's electrical check refused lane 4's camera buffer. The
  stack's pitch is now counted in whole rows from the lower buffer, and ``make
  check-floorplan`` counts the rows between each stack's halos. The line
  buffers' read paths on route-21 have at least +1.694 ns of setup slack.

Fixed in release 1.1
--------------------

* A beat that carries a ``sof`` cutting an open frame and also ``eof`` was
  taken as the truncation only, so that one-beat frame's end was lost. ECO 1
  ends the one-beat frame too, one cycle after the truncation, with a geometry
  error (the ECO note).
* Sign-off read the flow platform's standard-cell Liberty (0.1.3) while the
  flow timed and repaired with the kit's (0.1.4). Sign-off reads the kit's
  files since signoff-9.
* The static IR drop was taken with the grid fed over all its TopMetal1
  supply pins. Since signoff-9 each rail is fed at the crossings of the chip's
  TopMetal2 straps with the block's TopMetal1 straps (integration notes).
* The slow Liberty view gave ``msg_out_ready`` a hold 24.9 ps more pessimistic
  than flat timing. The view session timed two inputs of one gate carrying the
  same signal as switching together, and now times each alone.
