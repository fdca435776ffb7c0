Verdite-CSC specification
=========================

Verdite-CSC checks that the mirror displays of the camera monitor system show
what the cameras see. Each channel has a camera tap, taken after the ISP's crop
and mirror, and a display tap, taken ahead of the panel. The block reduces every
128x64 block of every frame of every tap to a 64-bit signature, keeps six camera
frames of signatures per channel, and finds for each display frame the camera
frame, one to five frames back, that it matches best. Verdicts go to the safety
manager as packets on a 32-bit link, and the ``alarm`` pin rises while a
channel's latest verdict carries a fault.

The block is one flat level, ``verdite_csc``, hardened in IHP SG13G2 at
108 MHz. The sizing parameter ``CHANNELS`` (2 or 3, planned 3) sets the number
of channels; there are ``2 x CHANNELS`` taps. Ports, packets and registers are
specified in the interface document (Verdite-CSC interface). This document
specifies the arithmetic, the behaviour around it, the floorplan and the
clocking.

Data flow
---------

.. code-block:: text

   tap pins -> csc_lane (x 2C) -> csc_sum_memory -> csc_finalizer -+-> csc_history (camera)
                line buffer       2P 1024x32                       |        1P 1024x64 x 5
                2P 512x32                                          +-> csc_matcher (display)
                                                                            |
   msg_in  -> csc_link (fabric | core) -> csc_control -----------------------+
   msg_out <- csc_link <------------------ verdicts <- csc_matcher -> alarm

Taps are numbered ``t = 2c`` for the camera of channel ``c`` and ``t = 2c + 1``
for its display.

Video input
-----------

A tap delivers a beat of two pixels on every cycle in which ``*_valid`` is high.
Pixel 0 is the left one. There is no ready; every valid beat is taken.

* ``sof`` marks the first beat of a frame, ``eol`` the last beat of a line, and
  ``eof`` (always with ``eol``) the last beat of a frame. Markers are ignored
  on a beat whose ``valid`` is low.
* Beats may come with gaps inside a line. Horizontal and vertical blanking have
  no minimum, except the vertical blanking below.
* After a core reset a tap ignores everything up to its first ``sof``.

Frame geometry
~~~~~~~~~~~~~~

The geometry is taken from the markers.

* A line is a whole number of block columns of 128 pixels (64 beats), 1 to 15
  columns. The first line of a frame sets the frame's column count.
* A frame has at most 1088 lines (17 block rows of 64 lines). Only the last
  block row can be partial. At 1080p it has 56 lines.
* Block ``(row, column)`` has the index ``b = 15 x row + column`` (0 to 254)
  whatever the column count. Overlay mask bit ``b`` belongs to that block.

A geometry error is raised for the frame when any of these happens:

* the first line is not a multiple of 64 beats, or is over 960 beats
  (the line is cut at its last whole column, at most 15);
* a later line differs in length from the first;
* the frame has more than 1088 lines (further lines are ignored).

Signatures and scores of a frame with a geometry error are not specified; only
its flags are. A camera frame with a geometry error restarts its channel's
history.

A ``sof`` that arrives while a frame is open (after its ``sof``, before its
``eof``) ends the open frame as truncated. Its partial block row is discarded
and the new frame starts cleanly. A truncated display frame gets a verdict at
once, flagged truncated. A truncated camera frame restarts the channel's
history.

Front end arithmetic
--------------------

Each lane computes, for each pixel at column ``x`` and line ``y`` of the frame:

Luma
   ``Y = (54 R + 183 G + 19 B + 128) >> 8``, 8 bits.

Gradient
   With ``Y(x, y)`` the pixel, ``Y(x - 1, y)`` its left neighbour and ``y - 1``
   the line above:

   ``Gx = Y(x, y) - Y(x - 1, y) + Y(x, y - 1) - Y(x - 1, y - 1)``

   ``Gy = Y(x, y) + Y(x - 1, y) - Y(x, y - 1) - Y(x - 1, y - 1)``

   Both are 0 on the first line of a frame (``y = 0``) and in its first column
   (``x = 0``). The range is -510 to +510.

Magnitude
   ``M = floor(sqrt(Gx^2 + Gy^2))``, 0 to 721 (10 bits).

Orientation bin
   The gradient is folded into 0 to 180 degrees and split into eight bins of
   22.5 degrees. With ``ax = |Gx|``, ``ay = |Gy|`` and the tangent constants
   ``T1 = 106`` and ``T3 = 618`` (tan 22.5 and tan 67.5 degrees in units of
   1/256):

   .. list-table::
      :header-rows: 1

      * - sector ``s``
        - condition, first that holds
      * - 0
        - ``256 ay < T1 ax``
      * - 1
        - ``ay < ax``
      * - 2
        - ``256 ay < T3 ax``
      * - 3
        - otherwise

   The gradient is mirrored when both components are non-zero and of opposite
   sign. The bin is ``s`` when not mirrored and ``7 - s`` when mirrored. So a
   purely horizontal gradient (``Gy = 0``) is in bin 0, a purely vertical one
   (``Gx = 0``, ``Gy != 0``) in bin 3, and a zero gradient in bin 0 with
   magnitude 0.

Edge
   A pixel is an edge when ``M >= EDGE_THRESHOLD``.

Segment sums
~~~~~~~~~~~~

A lane sums one 128-pixel column segment (64 beats) of one line:

.. list-table::
   :header-rows: 1

   * - sum
     - bits
     - range
   * - luma sum
     - 15
     - 0 to 32,640
   * - bin sums, eight, of ``M`` by bin
     - 17 each
     - 0 to 92,288
   * - edge count
     - 8
     - 0 to 128

These 159 bits move to the lane's flush buffer on the segment's last beat, and
the accumulator restarts with the next beat.

Block sums
~~~~~~~~~~

The shared sum memory adds segments over the lines of a block row. Each tap and
column owns nine 32-bit words at address ``9 x (15 t + column) + w``:

.. list-table::
   :header-rows: 1

   * - word ``w``
     - bits
     - content
   * - 0
     - [20:0]
     - luma sum, 0 to 2,088,960
   * - 0
     - [31:21]
     - edge count, saturating at 2047
   * - 1 to 8
     - [22:0]
     - sum of bin ``w - 1``, 0 to 5,906,432; [31:23] are 0

Signature
~~~~~~~~~

For a block of ``L`` lines (``L = 64``, or fewer in a partial last row) the
pixel count is ``N = 128 L``. With ``S`` the luma sum, ``B0`` to ``B7`` the bin
sums, ``T = B0 + ... + B7`` and ``E`` the edge count:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - value
   * - [63:56]
     - mean luma
     - ``floor((S + N/2) / N)``
   * - [55:16]
     - bins, five bits each, bin 0 in [55:51] down to bin 7 in [20:16]
     - ``floor((62 Bk + T) / (2 T))``, and 0 for every bin when ``T = 0``
   * - [15:8]
     - edge count
     - ``min(E, 255)``
   * - [7:0]
     - energy
     - ``min(255, floor((T + N/2) / N))``

The distance between two signatures is the L1 distance over the eleven fields
(mean, eight bins, edge count, energy), 0 to 1013.

Block sum timing
----------------

Lane latency
   From a tap's input register (stage 0) to the lane's block accumulator
   (stage 8) is 8 cycles on every tap.

Slots
   A free-running counter of ``9 x 2C`` cycles (54 at C = 3) gives slot
   ``9 t + w`` to word ``w`` of tap ``t``. In its slot a word is read on port A;
   two cycles later the sum is written back on port B. A word is revisited only
   after a whole round, so reads never see a pending write.

Flush
   A segment's flush buffer waits for the tap's word-0 slot, at most one round,
   and drains in 9 cycles. A round plus 9 is 63 cycles, under the 64 beats of
   the next segment, so a lane never waits for the memory.

Row start
   On the first line of a block row the segment's sums are written without
   adding. The read in that slot returns the finished sums of the block row
   above, which are handed to the finalizer. On a frame's first block row that
   read is stale and nothing is handed over.

Drain after eof
   After the flush of a frame's last segment, the tap's slots read the columns
   in use, one column a round, and hand over the frame's last block row. When
   the drain is done the frame ends normally.

Late frame
   If the next ``sof`` arrives before the drain is done, the drain stops. The
   first-line reads of the new frame hand over the remaining columns, and the
   old frame's end carries the late flag.

Minimum vertical blanking
~~~~~~~~~~~~~~~~~~~~~~~~~

The vertical blanking is the time from a tap's ``eof`` beat to its next ``sof``
beat. We derive its minimum from the worst slot phase, for a frame of ``K``
columns:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - lane latency to the accumulator
     - 8
   * - wait for the tap's word-0 slot
     - 54
   * - last flush
     - 9
   * - drain, one round a column
     - 54 K
   * - finalizer, from last word to signature
     - 24 at most
   * - history read and score of the last block
     - 40 at most
   * - verdict: encoder, outbound FIFO, synchronizer and four words at 100 MHz
     - 65 at most
   * - total
     - ``54 K + 200``

The specification's minimum vertical blanking is ``54 (K + 2) + 200`` core
cycles: 416 at 256-pixel lines and 1118 at 1920. It leaves two rounds of
margin. With ``msg_out_ready`` high, every verdict has left ``msg_out`` before
the display's next ``sof`` when the blanking is at least this.

Finalizer
---------

The finalizer takes the nine words of a block over nine cycles, with the tap,
block index and line count ``L``, and produces the signature. It accepts one
block every nine cycles and keeps the order of blocks and frame ends.

History
-------

Camera signatures are kept for six frames a channel, in
``ceil(6 x 256 x C / 1024)`` single-port 1024x64 banks (5 at C = 3).

* A camera frame's slot is its frame number modulo 6. The frame number counts
  the camera's ``sof`` since reset.
* Address ``A = (6 c + slot) x 256 + b``. The bank is ``A[12:10]`` and the word
  ``A[9:0]``.
* One access a cycle over all banks. Camera writes have priority over matcher
  reads, so a write never waits more than the read in flight.

Frame pairing
-------------

A display frame is paired with the last camera frame of its channel whose
``sof`` came no later than the pairing decision. The decision is taken on the
display's ``GUARD_LINES``-th ``eol`` after its ``sof`` (or its ``eof`` if that
comes first), with ``GUARD_LINES`` sampled at the display ``sof``. One cycle of
``sof`` jitter between the taps then cannot move the pairing.

If the display frame is paired with camera frame ``p``, candidate delay ``d``
(1 to 5) is camera frame ``p - d``. The slot of frame ``p`` may be in writing,
but it is never read. Camera frame ``p + 1`` overwrites the slot of ``p - 5``.
Its block ``b`` is written at least ``GUARD_LINES`` lines after the display's
block ``b`` less one round of slot phase, so the reads of a display block are
done first when a line takes 128 cycles or more at ``GUARD_LINES = 1``. Shorter
lines need ``GUARD_LINES = 2``.

A candidate is valid when camera frame ``p - d`` started no earlier than the
channel's last history restart and ended without truncation or geometry error.

History restart
   The channel's history restarts when a camera frame ends truncated or with a
   geometry error (no frame is valid), when a camera frame's geometry differs
   from the previous camera frame's (that frame is the first valid one), and
   when the camera lane takes a new ``EDGE_THRESHOLD`` at its ``sof`` (that
   frame is the first valid one).

Matching and verdicts
---------------------

For each display block that the channel's active overlay mask does not skip,
the matcher reads block ``b`` of camera frames ``p - 1`` to ``p - 5`` and adds
the distance to the score of each delay. A block whose distance is over
``BLOCK_THRESHOLD`` counts as mismatched at that delay. The mask and
``BLOCK_THRESHOLD`` in use are taken at the display ``sof``.

The display frame's checksum is the sum, modulo 2^32, of
``sig[63:32] XOR sig[31:0]`` over the blocks scored.

When the display frame ends, the verdict is judged from the valid candidates,
with ``MATCH_LIMIT``, ``MAX_DELAY``, ``FROZEN_MARGIN`` and ``WARMUP_LIMIT``
as they are then:

Delay
   The valid candidate with the least score; ties go to the smaller delay. It
   is 0 when there is no valid candidate, and the score and count are then 0.

History incomplete
   Set unless all five candidates are valid in this verdict and in the
   channel's previous verdict.

No-match
   The mismatched-block count at the delay is over ``MATCH_LIMIT``.

Over-delay
   The delay is over ``MAX_DELAY``.

Frozen
   Raised when the checksum equals that of the channel's previous display
   frame and the least score is over ``FROZEN_MARGIN``. It then holds on every
   verdict until a checksum differs from the one before it. A display that
   repeats its frame while the camera moves is flagged as soon as the repeated
   frame leaves the five-frame window, whatever its delay was. A static scene
   repeats checksums too, but some candidate then matches.

No-match, over-delay and frozen are held back (reported 0) while history is
incomplete. The frozen state is still kept.

Stalled
   Set when the camera tap's watchdog has expired and no camera ``sof`` has
   come since, or when the display frame is paired with the same camera frame
   as the channel's previous display frame.

Geometry
   Set when the display frame had a geometry error, when its geometry differs
   from the last valid camera frame's, or when a camera frame of the channel
   ended with a geometry error since the previous verdict.

Late
   The display frame ended late.

Truncated
   The display frame was cut by a ``sof``.

No history
   History has been incomplete for more than ``WARMUP_LIMIT`` verdicts in a
   row. It covers a camera that is dead from reset and a source whose geometry
   keeps changing.

Watchdog
   Each tap has a ``sof`` watchdog, which expires when ``WATCHDOG_CYCLES``
   cycles pass with no ``sof`` and starts again from that point. The count
   starts at the end of the core reset, so a tap that is dead from reset is
   caught. When a display tap's watchdog expires, its channel issues a
   verdict at once with only the stalled and watchdog flags set.

The alarm flags are no-match, frozen, over-delay, stalled, geometry, late,
truncated and no history. A channel's alarm bit is the OR of the alarm flags
of its latest verdict. The ``alarm`` pin is the OR of the alarm bits of the
enabled channels, registered. A disabled channel issues no verdicts and runs
no watchdog.

Verdicts are issued in the order their frames end; verdicts that end in the
same cycle go out lowest channel first.

Corner cases
~~~~~~~~~~~~

* Candidate validity is judged with the verdict, not at the pairing.
* A display frame with no paired camera frame (no camera ``sof`` yet) has no
  valid candidate. The same-camera-frame rule applies only when this frame and
  the previous one were both paired.
* The previous camera frame's geometry, for a restart, is that of the previous
  camera frame end of any kind. Geometry is the column and block row count.
* A watchdog verdict sets the channel's alarm bit. It is not the channel's
  previous verdict for the checksum, frozen, warm-up or pairing rules.
* No history counts the verdict being judged, so with ``WARMUP_LIMIT = 12`` it
  rises on the 13th incomplete verdict in a row.
* A disabled channel's frame ends change no state.
* A watchdog expires in the cycle its count reaches ``WATCHDOG_CYCLES``.
* A verdict judged while the link is in reset is dropped and counted.
* An outbound packet is cut by a core reset, and closed by the abort word, when
  its header or a later word was offered and its ``last`` word was not yet
  offered. A packet whose ``last`` word is on offer completes.
* Each channel keeps two display-frame records, so a late or truncated frame
  and its successor never share pairing, mask, threshold or scores. Three
  display frames of one channel open at once are not supported; that needs a
  frame cut within a few lines of its ``sof``.

Settings
--------

``EDGE_THRESHOLD`` changes signatures, so each lane takes the register's value
at its own ``sof`` and the camera lane's change restarts the history.
``BLOCK_THRESHOLD`` and the overlay masks are taken at each display ``sof`` of
the channel. The other settings act from the cycle after their write is
decoded.

Resets
------

Both resets are active low, asserted asynchronously and released through
``csc_reset_sync`` in each clock domain. Each must be held low for at least
50 ns, five cycles of either clock. Asynchronous assertion clears every
control register at once; the minimum length lets both two-stage release
synchronizers see the reset in each domain.

.. list-table::
   :header-rows: 1

   * - event
     - effect
   * - ``core_rst_n`` alone
     - All core logic restarts: registers and masks to reset values, history
       and pairing empty, taps ignored until their first ``sof``. Memory
       contents are don't care. The link resets as a unit (below), but the
       fabric side keeps its packet framing: an outbound packet cut by the
       reset is closed by an abort word, and the tail of an inbound packet
       that was open is dropped up to its ``last``.
   * - ``fabric_rst_n`` alone
     - The fabric side restarts and the link resets as a unit. Video logic,
       history, registers and masks keep running. Verdicts judged while the
       link is in reset are dropped and counted. The safety manager resets its
       own packet state on the same ``fabric_rst_n``, so the first word after
       it is a header on both sides.
   * - both
     - Both of the above; the fabric side starts with no open packet.

The link resets as a unit. Either reset, synchronized into both domains, holds
both FIFOs' pointers and both packet machines until each side has seen its
release. ``msg_in_ready`` is low while either side is in reset. The encoder
starts a packet only when all of it fits in the outbound FIFO, and the decoder
acts on a packet only when its ``last`` word arrives well formed.

Front-end stage balance
-----------------------

A front-end stage is the group of timing paths that end at one pipeline
register of the lane, stages 1 to 8. The path from a tap pin into the input
register (stage 0) is held by the tap's 3.7 ns input budget and is not a
stage. Paths that start at an SRAM output are left out. The worst routed path
of each stage, at the slow corner, must lie within 1.9 ns of every other
stage's.

Lane pipeline
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - 0
     - input register at the pin; line buffer read address
   * - 1
     - luma of both pixels; line buffer write packing, four lumas a word, one
       write every second beat
   * - 2
     - above word select; gradient of both pixels, absolute values and signs
   * - 3
     - ``Gx^2 + Gy^2``; orientation compares and mirror
   * - 4 to 7
     - square root, 10 result bits spread over four stages
   * - 8
     - block accumulator: bin sum, luma sum, edge count; segment end moves the
       sums to the flush buffer

Each even beat reads the line buffer word of the next beat pair in stage 0.
The word is captured at the macro's pins in the cycle after the read and moves
to the next-word register a cycle later, which with back-to-back beats is the
cycle in which the pair's first beat enters stage 1. Stage 2 selects the above
word from that register, or for a line's first beat from the first-word
register, which is read back once the line above has written word 0. The
capture and word registers carry no stage number and are not part of the
stage balance.

Every stage's registers sit behind a ``csc_clock_gate`` enabled by that
stage's valid. The segment-end restart selects load instead of add on the
accumulator's 159 bits; copies of its register are made from placed timing so
that no front-end register drives more than 16 sinks.

Clocks, modes and test
----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``core_clk``
     - 9.259 ns (108 MHz)
     - all video logic, memories, registers, the link's core side
   * - ``fabric_clk``
     - 10 ns (100 MHz), asynchronous to ``core_clk``
     - the link's fabric side only

There are no generated clocks. In ``test_mode`` the ``csc_clock_mux`` feeds
the fabric side from ``core_clk`` and ``csc_reset_sync`` passes the reset pins
straight through, so that shift runs on one clock.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``core_clk``
   * - ``func``
     - 0
     - 0
     - 9.259 ns
   * - ``shift``
     - 1
     - 1
     - 40 ns
   * - ``capture``
     - 1
     - 0
     - 40 ns

The capture mode is our own: the link's crossings become paths inside one
clock there, and their hold is checked at both corners by the project's own
timing script.

Scan has 16 chains of lengths within 5% of each other, stitched by location
after global placement. Clock gates take ``scan_en`` on their test enable.

Floorplan
---------

The die is a rectangle of 2.5:1 with its long edge south, within 7 mm2. In
release 1.0 the core was sized from 64% starting utilization of the
scan-mapped cells plus the macros, and the die from the core with a 40 um
margin for the ring, which gave 3950 x 1580 um. The chip's floorplan holds that
outline, so release 2.0 keeps it as a fixed die with the same macro and pin
places, and its fewer cells start at a lower utilization (Clock gating).

.. code-block:: text

   north +--------+--------+--------+--------+--------+
         |   H0   |   H1   |   H2   |   H3   |   H4   |   history, pins south
         +--------+--------+--------+--------+--------+
         |   finalizer, matcher, history arbiter, control    |
         | [LB c0] [LB c1] [LB c2]  [ sum memory ]           |
         | [LB d0] [LB d1] [LB d2]   read-add-write    link  |
         | lanes 0,1 | lanes 2,3 | lanes 4,5 |          link  |
   south +--cam0-disp0-+-cam1-disp1-+-cam2-disp2-+-clk-+-msg-alarm-+
   west: scan_in, scan_out, scan_en, test_mode

* History banks sit on the north edge with their pins facing south. They block
  Metal1 to Metal4 and nothing needs to cross them. If five banks do not fit
  the core width, H4 moves to the middle tier beside the sum memory, mirrored
  so that its pins face north.
* Each channel has a column holding its two lanes at the pin edge and its two
  line buffers stacked above them, pins facing south.
* The sum memory sits east of the three columns, with its read-add-write
  pipeline on its pin side.
* Every SRAM output goes straight into a register at the macro's pin edge.
  SRAM clock pins must not be clocked later than their capture registers.
* Signals route on Metal1 to Metal5. The power grid is on Metal5 and TopMetal1
  with a core ring. TopMetal2 carries nothing.

RTL freeze
----------

The RTL is frozen at commit e5e6d58, which gives each line buffer output one
capture register at the macro. The freeze was first set at 5f770dd, the lane
rebalance, and was moved because the sign-off report's electrical check found
line buffer read-data pins loaded over the SRAM's limit, which called for one
capture register per SRAM output. The first full sign-off passes called for no
other RTL change: their misses lay in the testbench, the constraints and the
flow. From here an RTL change is an ECO: a patch under ``eco/`` that make
applies to a copy, with its own sign-off configuration. The south-edge pin
order for hand-off is written from the final layout into the pin order file
(``doc/pin_order.txt``): cam0, disp0, cam1, disp1, cam2, disp2, then
``core_clk`` and ``core_rst_n``, the link with ``fabric_clk`` and
``fabric_rst_n``, then ``alarm``.
