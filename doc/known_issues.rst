Verdite-CSC known issues
========================

These are weaknesses found by tests, by reasoning or by the tools, that are not
fixed yet. Each stays listed until a change removes it. They are release 3.3's
(route-26): release 3.2's RTL, with the end queue and the function repairs,
laid out by the whole flow with global routing by congestion alone.

Function
--------

* Each tap's frame end queue in the sum memory holds three ends, which is the
  burst of the ``end_burst`` run (a cut and two one-beat frames in three
  cycles). An end that finds three ends queued, after its cycle's emit, is
  lost, and the sum memory keeps no trace of it. One-beat frames can end on
  every cycle, so no depth covers every input. The loss is found from the gap
  in frame numbers when the tap's next queued end reaches control and the
  matcher, and is acted on there:

  * A lost display end is counted in the dropped field of the channel's next
    frame verdict (word 1 [31:24]). A gap found at an end judged while the
    channel is disabled is not counted.
  * A lost camera end is taken as an error end. It disarms a threshold change
    armed on a lost frame, restarts the channel's history and sets the
    geometry flag of the channel's next display verdict.

  A loss with no later end on its tap is never reported. The gap is taken
  modulo 1024 and the lost armed frame is told within 512 frames. A burst of
  one-beat frames loses about two rounds of ends at most, but by reasoning a
  tap that keeps sending frames shorter than a round, each with a flush
  pending in its decision cycle, can lose ends without bound, so past 511
  lost ends the armed test can miss and past 1023 the dropped count wraps. No
  run sends such a source.
* A late frame whose successor ends within its drain (a two-line frame, for
  example) never hands over its last block row. The testbench's ``blanking``
  run treats that frame's scores as unknown and checks its flags.
* A late frame followed by a frame with a narrower first line does not hand
  over the columns that the new line never covers; it still ends, flagged late.
* Control keeps four pairing records a channel, chosen by the display frame
  number modulo 4, so a display frame keeps its pairing and candidate validity
  until the channel decides its fourth next frame, and that decision changes
  the frame's verdict only when it pairs another camera frame. The mask,
  ``BLOCK_THRESHOLD`` and the matcher's scores are kept in two records by
  parity. Frame ``n``'s mask and threshold hold until frame ``n + 2``'s
  ``sof``, and blocks of ``n`` scored after it take ``n + 2``'s, so frame
  ``n + 2`` must score no block while ``n`` is unjudged. Within the queue's
  depth these bounds hold, because only a frame that is cut, or whose first
  line holds no whole column, can end within two rounds of the frame before
  it. The model refuses a run that breaks them.
* The matcher keeps a channel's pending frame ends in two records by parity. A
  third end of one parity that arrives before the first is judged replaces it.
  The replaced frame gets no verdict and is counted as a lost end in the
  channel's next frame verdict. Ends of one tap reach the matcher at least a
  round apart, so this needs the judge held for two rounds with the first end
  pending. The model neither follows nor refuses this case, and no run
  reaches it.
* The model takes the last valid camera geometry from every clean camera end,
  including the stale ends of frames that started before a threshold change,
  which control ignores. A run in which such a stale end changes the geometry
  would expect the wrong geometry flag. The ``burst_armed`` run keeps clear
  of it by running display 1 three lines behind its camera.
* The link decoder takes a ``last`` word at most every second cycle.
* A camera frame that starts before an earlier frame's geometry-error end
  reaches control stays valid, where the specification restarts the history at
  that end and leaves it invalid. It needs a late frame whose successor starts
  before the late frame's end is drained. No committed run reaches it.
* Candidate validity is exact while p - d is at most 511 camera frames older
  than the channel's newest valid frame, and frame numbers alias after 1,024
  frames. Both need a display far behind a camera that keeps running, which
  genlocked taps do not give.
* Verdicts already in the encoder or the outbound FIFO when the link resets are
  lost and not counted, and so are verdicts taken in the two core cycles
  before a fabric reset reaches the core side.

Tests that cover less than they could
-------------------------------------

* The locked testbench skips the dropped-count check of the first verdict
  after any reset. The ``repair_link_reset`` run checks the count after a long
  fabric reset, but verdicts judged near the reset's edges are left unchecked,
  so the first and last refused cycles are not tested.
* ``repair_warmup`` covers channels 0 and 1 with 299 frames each, because the
  testbench holds at most 600 frames.
* No run forces the judge to wait a few cycles for another channel or for the
  verdict register, so the watchdog number and candidate validity are not
  checked across such a wait.
* The model lets a watchdog verdict count toward warm-up or not, so the
  incomplete flag after a watchdog verdict is unchecked.
* The reset crossing bench drives the link alone with stand-ins for control
  and the matcher, with fixed skews of 0.2 ns at named registers and one seed.
  It names internal registers, so a renamed register stops it building, which
  fails the check. Its count of words through each FIFO fails a word taken
  with none written, not a wrong word taken while others are pending. The two
  series with a pin ahead at its own side fail 3.1's RTL at only one and two
  steps of 0.1 ns with the bench's skew of 0.2 ns. Copies of the bench with
  1 ns and 3 ns of skew, and with 50 ns resets, pass on 3.2's RTL and are not
  committed. The fault case (a pin clearing both sides at once) fails by other
  kinds, not by the word count.
* ``repair_dropped_saturation`` names in its generator the verdicts that surely
  leave and those the link surely drops while ``msg_out_ready`` is low (the
  first four fill the outbound FIFO), which the model takes as given. At one
  slot phase in 54 the RTL before the repair would also reach 255 there, and
  the testbench's phase is fixed.
* ``repair_short_frame`` runs each channel's camera offsets from +10 down to
  -3, so a frame paired at its eof never follows one paired with the newer
  camera frame.
* The repair runs are at ``CHANNELS`` = 3, the locked testbench's count. The
  testbench passes no channel count to the block, so a 2-channel run needs the
  block's default changed as well. ``repair_short_frame`` and
  ``repair_dropped_saturation`` were run that way at 2 channels, outside the
  committed cases, in both simulators: they pass on 3.2's RTL and fail on
  3.1's (dropped count 249).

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
1.1's function behind their new gates. Release 3.1 changes the end queue,
control and the matcher, so these arguments do not cover its draw.

Sign-off's own draw on release 3.1's RTL passes with four survivors (28 of 30
and 18 of 20). The lane's ``in_columns`` survivor of earlier draws is now
caught by the ``error_line`` part of ``bursts``. The lane's ``first_pending``
survivor keeps its argument above, and three in control and the matcher
change nothing that a legal input can show.

* ``csc_control`` ``armed_after`` with its constant 1 read as 0: the lost armed
  frame is then also found when the arriving end is the armed frame itself
  after a gap. Both designs then clear ``armed`` and take the end as not
  stale, since ``end_is_armed`` only clears ``armed``. The ``armed_after_loss``
  part of ``bursts`` reaches that case on every channel. The designs differ
  otherwise only for an arriving end 512 frames after the armed one, and
  consecutive arriving ends lie at most about 55 frames apart, since a flush
  needs 64 beats and at most about 11 decision cycles in a row can be blocked.
* ``csc_control`` ``last_end_known`` stuck at 1: ``next_end_number`` resets to
  0 and the first camera frame after a core reset is frame 0, whose end finds
  the queue empty and is the first that the tap hands on, so the first end
  never shows a gap either way. The ``first_ends`` part of ``jitter_blanking``
  loses ends 3 and 4 among the first ends after a reset and passes on both.
* ``csc_matcher`` ``watchdog_pending`` without reset: the judge keeps running
  while the reset is low and clears one pending channel a cycle, so a reset of
  the specified 50 ns clears all three. The ``watchdog_reset`` part of
  ``jitter_blanking`` resets while two channels wait and catches a register
  that holds its value through the reset.

Sign-off's draw on release 3.2's RTL (signoff-24, and again on the same RTL
in signoff-26) passes with five survivors (27 of 30 and 18 of 20). The lane's ``first_pending``, control's
``armed_after`` and ``last_end_known`` and the matcher's ``watchdog_pending``
keep their arguments above. The fifth is new.

* ``csc_link`` inbound FIFO's read pointer synchronizer (``u_read_sync``, on
  the fabric side) without reset: its reset is now the inbound pointer's clear,
  which falls two ``fabric_clk`` edges after the core side's link reset and
  rises two edges after it ends. The read pointer that it samples is 0 from
  the core side's reset on, so the stages hold 0 long before the clear ends
  and the fabric side may write again, with a reset or without.

Release 3.1's second draw of the mutant check (``--seed 2``, an extra probe
beside sign-off's own draw) left nine survivors, so that draw caught fewer than
the 26 of 30 that sign-off asks of its own. New parts of the combined runs now
catch four of them: control's geometry gate of channel 1, a disabled channel's
watchdog, the matcher's delay 4 score gate and the outbound FIFO's read
pointer synchronizer. Three change nothing that a legal input can show, one
needs a ``sof`` inside a reset, and one needs a scene that the locked testbench
cannot draw.

* ``csc_link`` ``address_known`` with its bound 0x000A read as 0x0002: the flag
  only picks error code 3 for a packet that is not accepted. Reads and writes
  of the right length to addresses 3 to 10 are accepted by their own decode
  (``write_accepted``, ``fetch_accepted``), so no error response carries the
  changed code, and a write to address 10 gets code 3 under both bounds.
* ``csc_history`` bank 1 select with ``access_bank[2]`` stuck at 0: bank 1 is
  then also selected for ``access_bank`` 5. The bank is bits [4:2] of the row
  6 x channel + slot, which is at most 17, so ``access_bank`` never exceeds 4.
* ``csc_sum_memory`` tap 2 ``row_late`` without reset: the drain and the first
  line hand-over read it only together with ``row_active``, and every cycle
  that sets ``row_active`` also clears ``row_late``. A reset clears
  ``row_active``, so the value that ``row_late`` keeps is never read.
* ``csc_lane`` lane 5 ``input_valid`` without reset: the register then follows
  ``tap_valid`` while the core reset is low. Its only reader also needs
  ``input_sof`` or ``frame_open``, and the reset clears ``frame_open``. Output
  changes only when a display 2 ``sof`` beat comes in the last core cycle
  before the lane leaves reset. The mutant then takes that frame, while the
  design ignores it as the specification asks (a tap waits for its first
  ``sof`` after a core reset). The model leaves 40 cycles at every reset
  undefined and refuses a frame there, so no bench run can place that beat.
  This one changes function and stays open.
* ``csc_matcher`` ``field_difference`` with bit 4 of ``a - b`` stuck at 0: it
  shows only for a field difference of 16 or more. The testbench's scene never
  puts an orientation bin field outside 2 to 8 of 31, so no run reaches such a
  difference, and the testbench is locked. This one changes function and
  stays open.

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
  without reset: every link reset clears the core side's read pointer, a
  fabric reset within three ``core_clk`` cycles, and the pointer stays zero
  until the fabric side has left reset and written a word. A reset held for
  the 50 ns that the integration notes ask for in their Resets section, with
  both clocks running, shifts that zero through both stages, so they hold
  their reset value when the reset ends.

Layout
------

* The fourth and fifth history banks face each other across an 83 um channel,
  which is history's region at both banks' pins. The capture registers sit
  there at their pins, and their outputs run to the channel's west end.
* The router leaves a loop on one net (a ring on Metal1 beside its pins,
  route-15 and every later route of 1.0's layout, and one net of 2.0's
  route-19; route-20 to route-22 have none). The router does not count it as
  a violation and the sign-off routing check passes. Rerouting the net brings
  the same loop back, so it is counted apart from the wiring faults.
* Every region of route-26 keeps the 80% ceiling after the flow, but with
  little room left for an ECO's buffers (``make check-regions`` on the final
  layout):

  .. list-table::
     :header-rows: 1

     * - region
       - after the flow
       - left below 80%
     * - back_north
       - 78.5%
       - 11,716 um2
     * - finalizer
       - 76.5%
       - 5,313 um2
     * - lanes_0
       - 76.0%
       - 16,261 um2
     * - lanes_1
       - 76.3%
       - 15,070 um2

  The north band is ``back_north`` and the finalizer's region at its east end.
  Every unit keeps at least 97.6% of its cell area in its region (history
  2.4% outside), and the link's mask staging registers, placed 10 rows inside
  the band's north edge, have 0.4% of theirs outside the band.
* The link's cells string north along the east edge, beside H3 and H4. The
  link's region, ``back_east``, includes the strip of 64.9 um between the two
  banks' halos and the core's east edge, so the region check passes them. We
  measured route-22's final DEF from cell centres, with the link's cells named
  ``u_link`` less its mask staging registers, and with the Manhattan distance
  to the nearest ``msg_*`` or ``fabric_*`` pin. The pins lie on the south edge
  from x = 2,937 to 3,840 um.

  .. list-table::
     :header-rows: 1

     * - figure
       - route-22
     * - the link's cells
       - 3,308 (112,467 um2)
     * - half of them within
       - 222 um of a link pin
     * - above the sum memory's halo (y > 738.01 um)
       - 955 cells, 23.5% of the area
     * - of those, in the strip east of H3 and H4
       - 809 cells (319 flops), 22.1% of the area, up to y = 1,514 um
     * - in the channel between H4 and H3
       - 101 cells, 2.7% of the area
     * - farthest cell in the east slot
       - ``u_link._3413_`` at (3110.6, 1128.3) um, in that channel, 1,858 um
         from ``msg_out_ready``
     * - west of the east slot
       - 126 cells, 1.3% of the area

  The flops in the strip are the encoder's words, the response data and
  header, the packet header, the decoder's word, the register write data and
  address, and the inbound FIFO's pointers with their synchronizers. Of the
  cells west of the slot, 122 lie within 465 um of its edge, and the clock
  gates of the mask staging registers sit in the band with those registers,
  up to 3,514 um from the pins. The link's nets with their buffers come to
  0.63 m, against route-21's 0.57 m (``make check-regions``, half-perimeter).
* Release 3.3 has 8.70 m of wire after the ECO stage (3.2: 8.60 m, 3.1:
  8.66 m, 3.0: 8.31 m in a die 1.3% smaller), 0.10 m more than 3.2 where
  nets detour round congestion. It stays under 2.1's 8.76 m but above 2.0's
  6.64 m, so the aim of less wire than 2.0 is missed. Metal3 carries 2.95 m
  and Metal5 2.72 m (signoff-26). The back end follows its data flow, and the
  sum memory pipeline's longest path to the finalizer through the flow's
  buffers is 2.15 mm (route-21: 1.95 mm, route-20: 4.23 mm, ``make
  check-regions`` on route-26). The lanes' flush words still cross the columns to the
  east slot, and the band's units spread over its full width.

Timing
------

* The ECO stage repairs hold with a margin of 0.05 ns, sized on route-19,
  where input ports read up to 0.043 ns more optimistic in the flow than at
  sign-off with several corners in one session, since the reference pin's
  latency mixes the corners. On route-22 the flow's view of the fast corner
  is at most 0.0023 ns more optimistic than signoff-22's over 38,775
  endpoints, and within 0.0006 ns at 99% of them (``make hold-gap``), so on
  this layout most of the margin goes into hold buffers that sign-off does not
  ask for. A session per corner for the ECO's hold repair would remove that
  margin.

Power and hold
--------------

* Route-26 has 3,149 hold buffers (route-25, release 3.2: 3,138; route-22,
  release 3.1: 3,845) of 28,452 um2, which draw 0.47 mW of the 95.9 mW at the
  workload (signoff-26), so the aim of 2.1's 3,034 is missed. Of these, 1,803
  sit between two gated groups (route-25: 1,708) and come from the clock tree
  builder's coarse balance of gated against ungated branches. Useful skew per
  gate was not tried. Of the rest, 632 serve SRAM inputs (route-25: 635), 188
  port paths (route-25: 282) and 504 scan hops (route-25: 494), as ``make
  hold-causes`` counts them on route-26.
* The clock trees of route-25 and route-26 are built of buffers (1,874
  ``sg13g2_buf_8`` and 1,695 ``sg13g2_buf_4`` among 4,676 cells), where
  route-22's and the route-24 trial's were mostly inverters (1,908
  ``sg13g2_inv_4`` among 4,171 cells on route-22). The tree's power rose from
  19.9 to 23.3 mW (23.4 mW on route-26), most of the 3.2 mW that 3.2 drew more
  than 3.1 (signoff-24). The tree builder's log on route-26 says that it keeps
  the whole tree to one cell family, so that every path from a clock to its
  registers is alike, and names the buffers' family; between route-24 and
  route-25 only the link's RTL changed, and we have not found what made it
  take that family rather than the inverters'. The flow sets no cell list for
  the tree, and one was not tried.

Equivalence
-----------

The final netlist is proved equal to the RTL in two steps: the synthesized
netlist against the RTL, then the final netlist against the synthesized one.
For the second step the register copies that the stitch stage makes (266 of
200 registers in route-22, 285 of 219 in route-21 and in route-20, 286 of 220
in route-19, 261 of 201 in 1.0) are folded into their originals, because the
equivalence checker found no relation for them on its own. Route-22 also has
80 clock gate copies of 77 gates, folded the same way.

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
* Sign-off's own proof of 3.1's netlist against the RTL (signoff-22) leaves 161
  of its 60,357 compare points, ``g_lane[0].u_lane.luma_0_1`` among them, to 64
  random runs of 20,000 cycles. The runs found no difference, but those points
  are not proved.
* 2.0's RTL is proved equal to 1.1's unit by unit (``make equivalence-rtl``,
  run at 2.0's commit 6c096d7), each unit from a reset or settled as its job says, with the top's wiring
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
  decode. On route-22 the worst gating check over the 404 gates has +1.492 ns
  of setup and +0.162 ns of hold (our timing of signoff-22's layout). The
  matcher's job, checksum and score enables run through the lookup of one bit
  of the 1,530-bit mask (up to 30 cells from a register), and the reset term
  brings the core reset's buffer tree into the enables of 117 of the 324 gates
  in release 3.1's synthesized netlist.
* The gates of the sum memory's end queue entries open whenever an entry
  could change, since whether an end is pushed is known only a dozen gate
  levels into the decision cycle, so their D keeps the next-state logic with
  its hold. In 3.1 the tail's gate takes the head's enable and clocks the
  third entry as well, because at depth 3 every emit shifts the tail.

Release 1.1
-----------

* ECO 1's fast-corner hold is +4 ps (signoff-12), a pass with no margin, on a
  released line buffer write path that the ECO did not list. It stays as 1.1's
  record gives it; release 2.0 is a new layout.

Fixed in release 3.1
--------------------

* Frames a few beats long could queue three ends in a tap within a round, and
  the two-deep queue of releases 1.0 to 3.0 dropped the third without a trace.
  A cut followed by two one-beat frames on consecutive cycles is such a case,
  which the own check ``check-end-burst`` (the ``end_burst`` run) kept in the
  pending list since 1.1. Release 3.1's queue is three deep, so every end of
  the run is kept and each of its frames gets its own verdict. The new bound
  is under Function.
* Candidate validity was read from whichever camera frame held the history
  slot, so a newer frame's bit could make p - d valid after a geometry change,
  a threshold restart or at start-up (``repair_validity``).
* No history never rose with ``WARMUP_LIMIT`` = 255 (``repair_warmup``).
* A watchdog verdict could name a display frame that started after the expiry
  (``repair_watchdog``).
* A display frame that started 1 to 6 cycles after the previous eof was paired
  at the previous frame's end event (``repair_pairing``).
* Verdicts judged while the link was in reset were lost and not counted
  (``repair_link_reset``).
* Each reset pin cleared the other clock domain's link registers between its
  clock edges (``make check-reset-crossing``).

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
