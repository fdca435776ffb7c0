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
* After a core reset a tap ignores everything up to its first ``sof``. After
  ``core_rst_n`` rises, a tap may ignore the beats of the first three
  ``core_clk`` cycles, and it takes every later beat.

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
``eof``) ends the open frame as truncated. Its last block row is discarded,
and of the row above it only the columns that the last row's first line
completed are kept. The new frame starts cleanly. A truncated display frame
gets a verdict at once, flagged truncated. The geometry flag of a truncated
display frame is not specified. A truncated camera frame restarts the
channel's history.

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
pixel count is ``N = 128 L``. A frame of fewer than 64 lines has one block row
of ``L`` lines. With ``S`` the luma sum, ``B0`` to ``B7`` the bin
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
   old frame's end carries the late flag. A frame whose vertical blanking is
   at least the minimum (Minimum vertical blanking) is never late. Below it,
   whether the frame is flagged late depends on the slot phase.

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

Frame end queue
~~~~~~~~~~~~~~~

Each tap queues the ends of its frames in the sum memory, in the order in which
they end, and hands the oldest to the finalizer in its decision cycle (the
tap's word-8 slot). A tap therefore emits at most one end a round, and none in
a round whose decision cycle has a flush pending. A frame that is cut, or
whose first line holds no whole column, pushes its end at its end event. Any
other frame pushes its end when its drain is done, or when it is closed late.
One cycle can push two ends: the draining frame's own, then the new event's.

The queue is three ends deep on every tap. The ``end_burst`` run sets that
depth: a cut followed by two one-beat frames on consecutive cycles pushes
three ends in three cycles, and no emit need fall between them. No input that
this specification names needs more.

An end that finds three ends queued, after the emit of its cycle, is lost. The
sum memory keeps no trace of it. One-beat frames can end on every cycle, so no
finite queue takes every burst. The units after the queue find a lost end from
the frame numbers (Lost frame ends).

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
``sof`` jitter between the taps then cannot move the pairing. Only the frame's
own ``eof`` can take the decision early, so a display frame that starts 1 to 6
cycles after the previous frame's ``eof`` is still paired at its own guard
line. The ``eof`` beat decides in the control stage where the guard line's
``eol`` does, so a camera ``sof`` one cycle after a short display frame's
``eof`` pairs no newer frame. A ``sof`` beat that also carries ``eof`` decides
its own one-beat frame there, as well as the frame it cuts.

If the display frame is paired with camera frame ``p``, candidate delay ``d``
(1 to 5) is camera frame ``p - d``. The slot of frame ``p`` may be in writing,
but it is never read. Camera frame ``p + 1`` overwrites the slot of ``p - 5``.

The camera and display taps of a channel must keep equal line periods (they
are genlocked). Camera frame ``p + 1`` then writes its block ``b`` at least
``GUARD_LINES`` lines after the display's block ``b`` less one round of slot
phase, so the reads of a display block are done first when a line takes 128
cycles or more at ``GUARD_LINES = 1``. Shorter lines need ``GUARD_LINES = 2``.
A display whose block rows fall behind its camera's can have delay 5 scored
against camera frame ``p + 1``.

A candidate is valid when camera frame ``p - d`` itself started no earlier than
the channel's last history restart and ended without truncation or geometry
error. Validity belongs to the frame, not to its slot, so a newer camera frame
that has taken the slot never makes ``p - d`` valid.

History restart
   The channel's history restarts when a camera frame ends truncated or with a
   geometry error (no frame is valid), when a camera frame's geometry differs
   from the previous camera frame's (that frame is the first valid one), when
   the camera lane takes a new ``EDGE_THRESHOLD`` at its ``sof`` (that frame is
   the first valid one), and when a camera end arrives after lost ones (Lost
   frame ends).

Records
   Control keeps four pairing records a channel, chosen by the display frame
   number modulo 4. Each holds the pairing (valid, camera frame number and
   slot) and the candidate validity. The deciding frame is the one whose
   number the display lane shows, less one when the decision is the ``sof``
   that cuts it. The overlay mask and ``BLOCK_THRESHOLD`` in use are kept in
   two records a channel, chosen by the frame number's parity and loaded at
   the display ``sof``. The matcher reads a frame's pairing and candidates at
   the two low bits of the frame number that comes with its blocks and its
   end, and its mask by parity. On the pairing buses records 0 and 1 keep
   2.0's places (``2c + p``) and records 2 and 3 follow them (``2C + 2c + p -
   2``), so the layout ECO keeps 3.0's registers and multiplexers for the first
   two.

   A display frame keeps its pairing until the channel decides its fourth next
   frame, whose decision takes the same record. That changes the frame's
   verdict only when the new decision pairs another camera frame. It keeps its
   mask and ``BLOCK_THRESHOLD`` until the channel's second next display
   ``sof``, so blocks of frame ``n`` scored after frame ``n + 2``'s ``sof`` use
   the mask and threshold taken at that ``sof``. A run must not judge a frame
   after its fourth next decision has paired another camera frame, nor need
   frame ``n``'s mask after a different mask has reached frame ``n + 2`` while
   ``n`` is unjudged. The matcher's scores are also kept in two records by
   parity, so frame ``n + 2`` must score no block while frame ``n`` is
   unjudged. Within the queue's depth this holds, because only a frame that is
   cut, or whose first line holds no whole column, can end within two rounds of
   the frame before it. The model refuses a run that breaks any of these
   bounds.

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
   is 0 when there is no valid candidate. The least score and the mismatched
   count are then 0, while blocks scored and the checksum still cover every
   unmasked block.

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
   Set when the display frame had a geometry error, or when its geometry
   differs from the last valid camera frame's. With no valid camera frame
   since the core reset, that comparison is not made. Also set when a camera
   frame of the channel ended with a geometry error, or its end was lost,
   since the channel's previous display frame end, whether its verdict was
   issued or not.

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
   cycles pass with no ``sof`` and starts again from that point. A count at or
   past a newly written ``WATCHDOG_CYCLES`` expires at once. The count
   starts at the end of the core reset, so a tap that is dead from reset is
   caught. When a display tap's watchdog expires, its channel issues a
   verdict at once with only the stalled and watchdog flags set. Its frame
   number is that of the display's last frame at the expiry. Expiries that
   come while the channel's watchdog verdict waits give that one verdict,
   which carries the number at the first of them.

The alarm flags are no-match, frozen, over-delay, stalled, geometry, late,
truncated and no history. A channel's alarm bit is the OR of the alarm flags
of its latest verdict. The ``alarm`` pin is the OR of the alarm bits of the
enabled channels, registered. A disabled channel issues no verdicts and runs
no watchdog.

Verdicts of one channel keep frame order. Between channels they go out in the
order they are judged (a frame once its end has reached the matcher and its
last block is scored, a watchdog expiry at once), lowest channel first within
a cycle.

Lost frame ends
~~~~~~~~~~~~~~~

Every frame of a tap has exactly one end, and frame numbers count the tap's
``sof`` modulo 1024. The ends that leave a tap's queue (Frame end queue)
therefore carry consecutive numbers unless some were lost. Every queued end
reaches control and the matcher in order over the existing end path, from the
sum memory through the finalizer to its end bus, which carries the frame
number (``fin_end_frame_number``). No wire between units is added. Control and
the matcher each keep the number of the last end they took for a channel, and
a gap in the numbers, modulo 1024, counts lost ends. A loss is acted on when
the tap's next queued end arrives, so a loss with no later end on that tap is
never reported.

Display ends
   The matcher keeps the number of each channel's last judged frame end,
   whether the channel is enabled or not. The lost count of a frame verdict is
   the gap from that number to the frame's own, saturated at 255, and 0 for the
   channel's first judged end after the core reset. The verdict's dropped field
   is the channel's dropped count plus the lost count, saturating at 255
   (Verdite-CSC interface, Outbound packets). If the link drops the verdict,
   the channel's dropped count becomes that field plus one, so the lost ends
   go out with the next verdict that is sent. A watchdog verdict adds no lost
   count.

   The channel's enable filters the count as it filters verdicts. A disabled
   channel's verdict is not issued and its lost count goes with it, while the
   last end number still follows its ends. A gap found at an end judged while
   the channel is disabled is not counted. One found after the enable is, even
   for ends lost while the channel was off.

Camera ends
   Control keeps the number that follows each channel's last camera end
   (``next_end_number``), so an arriving end with another number comes after
   lost ones. The channel's first camera end after the core reset sets that
   number and finds no loss, as the display's first judged end does. The lost frames act as one error end with its own frame number,
   taken just before the arriving end:

   * A threshold change armed on one of the lost frames is disarmed. The armed
     frame is one of them when the arriving end's number less the armed
     number, less one, modulo 1024, is below 512. That is exact for runs of
     fewer than 512 lost ends. A burst of one-beat frames loses about two
     rounds of ends at most, but a tap that keeps sending frames shorter than
     a round, each with a flush pending in its decision cycle, can lose ends
     without bound. Past 511 the armed test can miss, and past 1023 the gap,
     and with it the dropped count, wraps. The
     arriving end is then judged stale or armed against the flag as cleared.
   * The history restarts as for a camera frame with a geometry error. A clean
     arriving end that is not stale is then the first valid frame, so no
     display frame is judged against a camera frame whose end was lost.
   * The channel's next display verdict carries the geometry flag.

   The lost frames leave the previous camera geometry as it was, and the
   arriving end is compared with the last queued end. A restart by a new
   ``EDGE_THRESHOLD`` in the same cycle keeps its priority.

Corner cases
~~~~~~~~~~~~

* Candidate validity is judged with the verdict, not at the pairing. A frame
  ``p - d`` whose end has not reached control by then is not valid.
* A display frame with no paired camera frame (no camera ``sof`` yet) has no
  valid candidate. The same-camera-frame rule applies only when this frame and
  the previous one were both paired.
* The previous camera frame's geometry, for a restart, is that of the previous
  camera frame end of any kind. Geometry is the column and block row count.
* A watchdog verdict sets the channel's alarm bit. It is not the channel's
  previous verdict for the checksum, frozen, warm-up, pairing or geometry
  rules.
* No history counts the verdict being judged, so with ``WARMUP_LIMIT = 12`` it
  rises on the 13th incomplete verdict in a row, and with 255 on the 256th.
* A disabled channel's frame ends change none of its verdict state, except the
  matcher's last end number (Lost frame ends) and the camera errors and lost
  camera ends held for the geometry flag, which its display ends clear.
* A watchdog expires in the cycle its count reaches ``WATCHDOG_CYCLES``.
* A verdict judged while the link is in reset is dropped and counted.
* An outbound packet is cut by a core reset, and closed by the abort word, when
  its header or a later word was offered and its ``last`` word was not yet
  offered by the time the reset reaches the link's fabric side (Resets). A
  packet whose ``last`` word is on offer then completes.
* A late or truncated frame and its successor never share pairing, mask,
  threshold, scores or end record. Further frames of the channel are bounded
  as in Frame pairing: a frame keeps its pairing until the channel decides its
  fourth next frame, and its mask and threshold until the channel's second next
  display ``sof``.
* The matcher keeps a channel's pending ends in two records by frame parity. A
  third end of one parity that arrives before the first is judged replaces it,
  and the other record is then the channel's older, so verdicts keep frame
  order. The replaced frame gets no verdict and shows as a gap in the judged
  end numbers, so it is counted as a lost end. Ends of one tap reach the
  matcher at least a round apart, so this needs the judge held for two rounds
  with the first end pending.

Settings
--------

``EDGE_THRESHOLD`` changes signatures, so each lane takes the register's value
at its own ``sof`` and the camera lane's change restarts the history.
``BLOCK_THRESHOLD`` and the overlay masks are taken at each display ``sof`` of
the channel. The other settings act from the cycle after their write is
decoded.

Resets
------

Both resets are active low. Each pin asserts asynchronously in its own clock
domain (``core_rst_n`` on ``core_clk``, ``fabric_rst_n`` on ``fabric_clk``) and
clears the registers there at once. It reaches the link's side in the other
domain through a two-stage synchronizer on that domain's clock, so it clears
those registers just after a clock edge. Both pins are released through
two-stage synchronizers in every domain they reach.

Each reset must be held low for at least 50 ns with both clocks running. The
other domain's side of the link is in reset at most three of its clock periods
after the pin falls (30 ns on ``fabric_clk``, 27.8 ns on ``core_clk``), and
the pin's own side is released at least one clock period after it rises. A
50 ns reset therefore holds both sides of the link in reset together for at
least 29 ns, and every release synchronizer sees it.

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
       history, registers and masks keep running. No verdict starts while the
       link's core side is in reset, from the third ``core_clk`` edge after
       ``fabric_rst_n`` falls (the fourth at the latest) to the third, fourth
       or fifth after it rises in a zero-delay simulation (the fifth at the
       latest, below), so verdicts judged then are dropped and counted. The
       safety manager resets its own packet state on the same
       ``fabric_rst_n``, so the first word after it is a header on both
       sides.
   * - both
     - Both of the above; the fabric side starts with no open packet.

The link resets as a unit. Either reset holds both FIFOs' pointers and both
packet machines until each side has seen its release. Each pin clears its own
side at once and reaches the other side through two stages on that side's
clock (``csc_shared_reset_sync``). No pin clears a FIFO's write pointer. It is
cleared by its read side's link reset, taken through two more stages on the
write clock, so the cleared pointer only ever reaches a read side already in
reset, whatever the delays of the pins' wires. The core side's link reset
also holds until the outbound pointer's clear has ended, and the fabric side
accepts no word until the inbound pointer's clear has ended. A 50 ns reset
clears both pointers about 18 ns before the read sides are released. Verdicts already in the
encoder or the outbound FIFO when the link resets are lost and not counted. The
encoder starts a packet only when all of it fits in the outbound FIFO, and the
decoder acts on a packet only when its ``last`` word arrives well formed.

``msg_in_ready`` is low while either side is in reset. It falls with
``fabric_rst_n`` at once, since the safety manager is in reset on the same pin.
After ``core_rst_n`` falls it falls at a ``fabric_clk`` edge, within three
``fabric_clk`` cycles (two in a zero-delay simulation). After both pins have
risen it rises at the fourth or fifth ``fabric_clk`` edge after the later rise
in a zero-delay simulation, or the seventh at the latest, since the fabric side
waits for the inbound pointer's clear, which follows the core side's release.

The latest edges are counted in time. A two-stage synchronizer passes a change
at the second edge of its clock after it, or at the third when the first edge
meets the change, so always within two periods of its clock. Along a chain of
synchronizers the periods add, and so do the delays from each flop's clock pin
(or the pin) through the wires to the next flop's setup or recovery point.
Clock insertion is left out, which only makes the bound later.

* The core side's link reset ends at a ``core_clk`` edge within two
  ``fabric_clk`` periods (the fabric side's release) and two ``core_clk``
  periods (the outbound pointer's clear) of ``fabric_rst_n``'s rise, 38.5 ns,
  plus the delays: 4.05 ns on route-26 at the slow corner, 2.09 ns from the pin
  to the fabric side's synchronizer and 1.97 ns from it to the clear's. The
  sixth ``core_clk`` edge after the rise comes at least five periods, 46.3 ns,
  after it, so the core side leaves reset at the fifth edge at the latest while
  the delays stay under 7.7 ns.
* ``msg_in_ready`` rises at a ``fabric_clk`` edge within two ``fabric_clk``,
  two ``core_clk`` and two more ``fabric_clk`` periods of the later rise, 58.5
  ns, since the inbound pointer's clear waits for the core side's release,
  plus the delays: at most 6.82 ns on route-26, the same 4.05 ns when
  ``fabric_rst_n`` rises later and 2.77 ns from the outbound clear's
  synchronizer to the inbound clear's. The eighth edge after the rise comes at
  least 70 ns after it, so ``msg_in_ready`` rises at the seventh at the latest
  while the delays stay under 11.4 ns.
* The core side's link reset is asserted within two ``core_clk`` periods of
  ``fabric_rst_n``'s fall plus 3.53 ns of delays on route-26 (through the
  fabric side's clear to the outbound clear's synchronizer), so after the
  second ``core_clk`` edge, or the third at the latest.

``make check-reset-window`` holds the zero-delay edges of this section, with
the pins at 400 phases against both clocks, and ``make check-reset-delays``
measures each chain's delays on the final layout and holds its end before the
edge after the latest.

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
the fabric side from ``core_clk`` and the reset synchronizers pass the reset
pins straight through, so that shift runs on one clock.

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
after global placement. Clock gates take ``scan_en`` on their test enable
(Clock gating).

Clock gating
------------

Release 2.0 gates the clock of every register that holds its value on some
cycle. Each register group is clocked through a ``csc_clock_gate`` whose enable
is the group's load condition, and the group's D input is the loaded value
alone, with no hold multiplexer. The rules are:

* A group of fewer than 8 registers joins a gate with the same enable, or keeps
  its hold multiplexer.
* Registers that load every cycle stay ungated: synchronizers, reset
  synchronizers, free-running slot and cycle counters and pipeline valid bits.
  Every ungated group is listed below with its reason.
* An enable is made from registers and inputs with as little logic as the
  function allows. The gate's latch is clocked at the top of its subtree, so its
  enable has a shorter cycle than a flop's data. The budget is the gating check
  at every gate's enable in every mode and corner, after the gate's own earlier
  clock, which sign-off times and the run record lists. Most enables are one
  decode deep. The deep ones, and their sources, are the matcher's job, checksum
  and score enables (the lookup of one bit of the 1,530-bit mask, up to 30 cells
  from a register), the judge's priority behind its clear and dropped count, the
  link's encoder (the outbound FIFO's free count through the Gray decode) and the
  reset term below, which comes through the core reset's buffer tree.
* A synchronous clear is part of the gate's enable (enable = load or clear, and
  D selects the reset value on a clear). Asynchronous resets clear a gated
  register with its clock stopped.
* A gate whose registers take an asynchronous reset whose value reaches the
  block's pins also opens while the unit's reset is asserted. A two-state
  simulation, and a gate-level run from a random start, can begin with the reset
  already low and so see no reset edge; the open gate clocks the clear in. A
  register whose reset value is always loaded over before it is read (the link's
  ``reg_address``, which every fetch loads first) needs no term, though the unit's
  internal ports can then differ from 1.1's until that load.
* Such a gate is still open at the clock edge on which the reset is released, and
  its registers load D there if the release comes before the edge, where 1.1's
  hold multiplexer kept the reset value. In function mode the release comes from
  the reset synchronizer, and sign-off's removal check at every gated register,
  at every corner, keeps it after the edge. In ``test_mode`` the reset pins pass
  straight through, as in 1.1, so the tester must release them with the clock
  stopped (integration notes, Resets). The equivalence proof of 2.0 against 1.1
  takes the release as never falling on an edge for the same reason.
* The test enable of every gate is ``scan_en``, so that shift clocks every
  flop. In capture mode the gates follow their functional enables.
* Inbound FIFO words are gated on the fabric side's clock after
  ``csc_clock_mux``, and outbound words on ``core_clk``. A gate stays in the
  domain of the registers behind it.
* A gate is placed at the centroid of the registers behind it. A group that
  spreads over more than one region of the floorplan has a gate in each region.
  The regions are the four columns of the core (the three channels and the east
  slot), each in a south and a north half. Placement copies a gate into each
  region that holds 8 or more of its group's registers after global placement,
  and fewer join the nearest such region (in the first 2.0 placement, 120 gates
  gained 160 copies). Legalization can carry a few registers over a region
  edge, so placement splits the groups again after it. A group that then has 8
  or more registers in a second region gets a gate copy there, centred on them
  and legalized. The floorplan check fails a gate whose registers form groups
  in two regions.

The target is at least 95% of the registers behind a gate, counted on the
synthesized and on the final netlist by the gating share check, and at most
115 mW at the workload at the typical corner. Release 1.1 (commit 9e5b545,
whose function 2.0 keeps) had 8,923 of its 18,260 synthesized registers outside
any gate; the counts and the 141.0 mW breakdown of the release 2.0 plan came
from the 1.0 layout of commit 776073d, which lacks the lanes' six ``end_pending``
registers (18,254 and 8,917). Release 2.0 has 714 of 18,268, the eight more
being control's ``guard_due`` (3) and history's one-hot bank select with
``macro_valid`` (5 more in its count):

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - behind a gate
     - not behind a gate
     - 1.1 not behind a gate
   * - lanes (six)
     - 8,910
     - 8,796
     - 114
     - 540
   * - sum memory
     - 822
     - 703
     - 119
     - 603
   * - finalizer
     - 849
     - 836
     - 13
     - 101
   * - control
     - 2,853
     - 2,609
     - 244
     - 2,850
   * - history
     - 622
     - 553
     - 69
     - 617
   * - matcher
     - 2,243
     - 2,191
     - 52
     - 2,243
   * - link
     - 1,967
     - 1,866
     - 101
     - 1,967
   * - core reset synchronizer
     - 2
     - 0
     - 2
     - 2
   * - all
     - 18,268
     - 17,554 (96.1%)
     - 714
     - 8,923

Of the 714, 481 load every cycle: the lanes' valid bits and pulses (102), the
sum memory's slot counter, round address, valid bits and start line delay (71),
the finalizer's valid bits (3), control's watchdogs and candidate decode (174),
history's valid bits and bank 0's result register (69), which must follow its
macro on every cycle, the matcher's valid bits and alarm (9), the link's
synchronizers, pulses and pointers that load with them (51) and the core reset
synchronizer (2). The other 233 are groups of fewer than 8 registers that keep
their multiplexer. The share's floor is therefore 481 of 18,268 (2.6%). Each unit's gates and
ungated groups follow. Counts are registers of the synthesized netlist at
``CHANNELS = 3``.

Release 3.1 has 18,625 registers in the synthesized netlist against 3.0's
18,274, and 324 gates against 309. Its new registers are gated like their
neighbours: the third end queue entry of each tap, control's last camera end
numbers, two more pairing records a channel and the run of valid camera frames
(on the geometry gate), and the matcher's lost count, last end numbers and
watchdog expiry numbers. The new records' candidate decode stays ungated, as
before. Control's slot valid bits go, and synthesis drops the end slot
registers of the sum memory and the finalizer, which nothing reads once
validity no longer goes by slot. The share is 96.1% (17,890 of 18,625; 3.0:
96.1%), and by unit below. Release 3.2 adds a registered ``frame_end`` to each
lane and the link's two pointer-clear synchronizers, and drops the fabric
side's synchronizer of the core side's reset: 18,633 registers, 17,890 of them
behind a gate (96.0%).

.. list-table:: Registers of release 3.1 by unit, synthesized netlist (make check-clock-gating, route-22)
   :header-rows: 1

   * - unit
     - registers
     - behind a gate
     - not behind
   * - lanes
     - 8,916
     - 8,796
     - 120
   * - control
     - 3,042
     - 2,783
     - 259
   * - matcher
     - 2,315
     - 2,263
     - 52
   * - link
     - 1,967
     - 1,866
     - 101
   * - sum memory
     - 918
     - 799
     - 119
   * - finalizer
     - 843
     - 830
     - 13
   * - history
     - 622
     - 553
     - 69
   * - core reset synchronizer
     - 2
     - 0
     - 2

The tables below give 3.1's gates and registers where they differ from 2.0's.

Lane
~~~~

The lane's pipeline stages were gated by stage valid from the first release.
In 2.0 the frame state of stages 0 and 1 and the active edge threshold of
stage 8 are gated too. These registers load only when the lane takes a beat, a
marker or a ``sof``, so each group gets a gate enabled by that condition and
loses its hold mux. Lane latency (8 cycles from the input register to the
accumulator on every tap) and the order of the flush requests do not change.

All gates are on ``core_clk`` and take ``scan_en`` on their test enable. The
lane already had a ``scan_en`` input, so no port is added. The asynchronous
resets of the frame state are kept and clear it with the clock stopped.

The five new gates also open while ``rst_n`` is low. The hardware does not need
this, but a simulator that starts from two-state values applies an
asynchronous clear only at an edge of the clock or the reset. After power-up
``rst_n`` comes out of the reset synchronizer already low, so it has no edge,
and a gate that stayed closed would leave the frame state at its power-up value
(``frame_number`` at 0 instead of 1023, for example). Without the term ten of
the twelve testbench runs fail in the two-state simulator, and the run from a
random start state (``reset_random``) fails in the four-state one. The gate is
then open at the edge where the reset ends, so these registers rely on the
reset's removal check, as every register with a reset does.

Gates
^^^^^

The first five gates are added in 2.0. Counts are registers of one lane in the
synthesized netlist. The stage 7 copy of the tag's ``sof`` bit is unused and is
removed by synthesis, so ``tag_7`` has 45 bits.

.. list-table::
   :header-rows: 1

   * - gate
     - enable
     - registers
     - count
   * - ``u_gate_beat``
     - ``taken | ~rst_n``
     - ``line_beats``, ``frame_error``
     - 11
   * - ``u_gate_line``
     - ``take_sof | take_eol | ~rst_n``
     - ``line_count``, ``frame_columns``, ``frame_open``
     - 16
   * - ``u_gate_first_length``
     - ``take_eol & first_line | ~rst_n``
     - ``first_length``
     - 11
   * - ``u_gate_frame``
     - ``take_sof | ~rst_n``
     - ``frame_number``, ``frame_slot``, ``threshold_taken``
     - 23
   * - ``u_gate_threshold``
     - ``valid_6 & tag_6.sof | ~rst_n``
     - ``threshold_active``
     - 10
   * - ``u_gate_input``
     - ``tap_valid``
     - ``input_sof``, ``input_eol``, ``input_eof``, ``input_pixels``
     - 51
   * - ``u_gate_read_word``
     - ``read_next_done | read_first_done``
     - ``read_word``
     - 32
   * - ``u_gate_next_word``
     - ``next_ready``
     - ``next_word``
     - 32
   * - ``u_gate_first_word``
     - ``first_ready``
     - ``first_word``
     - 32
   * - ``u_gate_1``
     - ``taken | end_pending``
     - stage 1
     - 74
   * - ``u_gate_2``
     - ``valid_1``
     - stage 2 except ``above_high_2``
     - 109
   * - ``u_gate_above``
     - ``valid_1 & ~odd_1``
     - ``above_high_2``
     - 16
   * - ``u_gate_pack``
     - ``valid_1 & tag_1.live & ~odd_1``
     - ``pack_low``
     - 16
   * - ``u_gate_write``
     - ``valid_1 & tag_1.live & odd_1``
     - ``buffer_write_address``, ``buffer_write_data``
     - 41
   * - ``u_gate_3`` to ``u_gate_7``
     - ``valid_2`` to ``valid_6``
     - stages 3 to 7
     - 189, 103, 117, 121, 90
   * - ``u_gate_sum``
     - ``valid_7 & tag_7.live``
     - ``sum_luma``, ``sum_edges``, ``sum_bins``
     - 159
   * - ``u_gate_flush``
     - ``valid_7 & tag_7.live & tag_7.segment_last``
     - flush buffer
     - 182
   * - ``u_gate_finish``
     - ``valid_7 & tag_7.finish``
     - frame end event fields
     - 31

Here ``taken`` is ``input_valid & (input_sof | frame_open)``, ``take_sof`` and
``take_eol`` are ``taken`` with ``input_sof`` and with ``input_eol | input_eof``,
and ``first_line`` is ``input_sof | (line_count == 0)``.

Ungated registers
^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - reason
   * - ``input_valid``, ``valid_1`` to ``valid_7``
     - 8
     - pipeline valid bits
   * - ``read_next_done``, ``read_first_done``, ``next_ready``,
       ``first_ready``, ``buffer_write``
     - 5
     - valid bits of the line buffer read and write
   * - ``frame_start``, ``event_valid``, ``end_pending``, and ``line_end`` or
       ``setting_changed``
     - 4
     - pulses that load every cycle
   * - ``first_pending``, ``flush_pending``
     - 2
     - single set and clear flags with no gate of their own enable, so they
       keep their muxes

``line_end`` is read only on the display taps and ``setting_changed`` only on
the camera taps, so synthesis keeps one of them in each lane.

Counts
^^^^^^

.. list-table::
   :header-rows: 1

   * -
     - registers
     - gated
     - ungated
   * - one lane, 1.1
     - 1,485
     - 1,395
     - 90
   * - one lane, 2.0
     - 1,485
     - 1,466
     - 19
   * - six lanes (``CHANNELS = 3``), 1.1
     - 8,910
     - 8,370
     - 540
   * - six lanes (``CHANNELS = 3``), 2.0
     - 8,910
     - 8,796
     - 114

Enables
^^^^^^^

The new enables come from the input and frame registers through one level of
decode, and from ``rst_n``, which leaves the reset synchronizer's register. The
deepest is that of ``u_gate_first_length``, which adds the zero compare of the
11-bit ``line_count`` to the marker decode. Its paths start at registers, so
it has a full cycle less the gate's subtree delay.

The gates add one sink to the nets of ``taken``, ``take_sof``, ``first_line``
and ``valid_6 & tag_6.sof``, and ``take_sof | take_eol`` is a new net with one
sink. The hold muxes that they replace took 71 select loads from the same nets.
``rst_n`` gains five sinks in each lane. In the synthesized netlist the
registers behind the enables drive these sinks:

.. list-table::
   :header-rows: 1

   * - register
     - sinks in 1.1
     - sinks in 2.0
   * - ``input_valid``
     - 1 to 3
     - 2 to 5
   * - ``input_sof``
     - 25 to 27
     - 25 to 30
   * - ``input_eol``
     - 1 to 2
     - 1
   * - ``input_eof``
     - 2 to 4
     - 2 to 5
   * - ``frame_open``
     - 4 to 5
     - 3 to 4
   * - ``line_count`` (each bit)
     - 3 to 5
     - 2 to 3
   * - ``valid_6``, ``tag_6.sof``
     - 3, 1
     - 3, 1

``input_sof`` was over the front end's limit of 16 sinks before the change and
is still copied from placed timing. No other register behind an enable comes
near the limit.

Sum memory and finalizer
~~~~~~~~~~~~~~~~~~~~~~~~

In 1.1 the sum memory's shared pipeline and the finalizer's datapath were
already gated by stage. Release 2.0 adds gates for the state that 1.1 clocked on
every cycle: the frame fields of each tap's last row, the entries of each tap's
end queue (two in 2.0, three in 3.1), the round's flags, the finalizer's two
waiting rows and its end output. We also move the finalizer's bin sums, divider
setup and bin steps onto gates of their own load, because 1.1 clocked them on
the wider capture and divide enables and kept a hold multiplexer behind the
gate. Every gate is on ``core_clk``. No port is added, since both units already
take ``scan_en``.

A tap's last row is split in two. Its frame fields (``row_frame``) load only
from a frame end event that opens a drain, so their gate has an exact enable
and D is the event's fields alone. Its progress bits (``row_active``,
``row_late``, ``row_drained``) and the queue's count stay ungated.

The queue entries are enabled in the cycles in which they can change: the
tap's decision cycle (``my_turn``) while a row drains or an end waits, and its
end event (``event_valid``). Whether an end is pushed is settled in the
decision cycle itself, from the lane's flush registers, through the frame
number compare and the drain count, about a dozen gate levels. It cannot be
decoded a cycle earlier, because the flush may arrive in the decision cycle.
The queue gates therefore keep the queue's next-state logic as D, which holds
the value in an enabled cycle where nothing moves. Every other gate below is
enabled by its exact load, and its D is the loaded value alone.

In 2.0 the tail's gate opened only on an event or while a row drained. That was
enough at depth 2, where the tail never shifts. At depth 3 an emit moves the
third entry into the tail and the tail into the head, and with three ends
queued and no drain the tail would keep the end that it had just handed on, so
the head would send it twice. In 3.1 ``u_gate_queue_tail`` therefore takes the
head's enable, which contains every emit, and clocks both ``queue_tail`` and
the new ``queue_third``. The gate cells keep their names and no gate is added,
because the layout ECO matches them by name.

Counts are registers of the synthesized netlist, which drops the bits that
nothing reads (for example 9 of the 10 frame number bits of the round, data
and hand registers). Per-tap gates are ``g_tap[t]`` of the sum memory,
``t = 0`` to ``2C - 1``.

.. list-table:: Gates of the sum memory and finalizer
   :header-rows: 1

   * - gate
     - enable
     - registers
     - a tap
     - C = 3
   * - ``u_sum_memory.u_gate_round``
     - ``decide`` (``slot_word == 8``)
     - ``round_*`` except ``round_address``, ``end_*`` except ``end_valid``
     -
     - 52
   * - ``u_sum_memory.u_gate_data``
     - ``round_read | round_write``
     - ``data_*`` except the three valid bits
     -
     - 69
   * - ``u_sum_memory.u_gate_sum_read``
     - ``data_read``
     - ``stored``
     -
     - 32
   * - ``u_sum_memory.u_gate_write``
     - ``data_read | data_write``
     - ``write_*``, ``sum_write_address``, ``hand_*`` except ``hand_valid``
     -
     - 70
   * - ``g_tap[t].u_gate_row_frame``
     - ``event_valid[t] & ~event_short`` (short: truncated, or no rows or
       columns)
     - ``row_frame``
     - 30
     - 180
   * - ``g_tap[t].u_gate_queue_head``
     - ``event_valid[t] | my_turn & (row_active | queue_count != 0)``
     - ``queue_head``
     - 25
     - 150
   * - ``g_tap[t].u_gate_queue_tail``
     - ``event_valid[t] | my_turn & (row_active | queue_count != 0)`` (2.0:
       ``event_valid[t] | my_turn & row_active``)
     - ``queue_tail``, ``queue_third`` (3.1)
     - 50 (2.0: 25)
     - 300 (2.0: 150)
   * - ``u_finalizer.u_gate_header``
     - ``hand_valid & hand_index == 0``
     - ``luma_sum``, ``edge_sum``, ``lines``, ``tap``, ``block``,
       ``frame_number``, ``frame_slot``
     -
     - 48
   * - ``u_finalizer.u_gate_capture``
     - ``hand_valid``
     - ``total``
     -
     - 26
   * - ``u_finalizer.g_bin[k].u_gate_bin_sum``
     - ``hand_valid & hand_index == k + 1``
     - ``g_bin[k].sum``, 23 each
     -
     - 184
   * - ``u_finalizer.u_gate_setup``
     - ``collected``
     - ``line_divisor``, ``energy_full``, ``bin_divisor``, ``no_total``,
       ``edge_byte``, ``work_*``
     -
     - 71
   * - ``u_finalizer.u_gate_divide``
     - ``collected | busy``
     - ``mean_*`` and ``energy_*`` remainders and quotients, ``busy``, ``step``
     -
     - 48
   * - ``u_finalizer.u_gate_bin_divide``
     - ``collected | busy & step < 5``
     - ``bin_remainder``, ``bin_quotient``
     -
     - 296
   * - ``u_finalizer.u_gate_signature``
     - ``busy & step == 7``
     - ``sig_*`` except ``sig_valid``
     -
     - 79
   * - ``u_finalizer.u_gate_waiting_head``
     - ``release_end | end_valid & wait_count == 0``
     - ``waiting_head``
     -
     - 28
   * - ``u_finalizer.u_gate_waiting_tail``
     - ``end_valid & (release_end ? wait_count[1] : wait_count[0])``
     - ``waiting_tail``
     -
     - 28
   * - ``u_finalizer.u_gate_release``
     - ``release_end`` (``wait_count != 0 & wait_time[0] == 0``)
     - ``fin_end_*`` except ``fin_end_valid``
     -
     - 28

``round_read``, ``round_write``, ``round_hand`` and ``round_flush`` join the
round's gate, and ``busy`` and ``step`` join the divider's, because each is a
group of fewer than 8 with the same enable. They keep their asynchronous reset.

.. list-table:: Registers of the sum memory and finalizer that stay ungated
   :header-rows: 1

   * - registers
     - a tap
     - C = 3
     - reason
   * - ``slot_tap``, ``slot_word``
     -
     - 7
     - free-running slot counter, which sets the slot schedule
   * - ``round_address``
     -
     - 10
     - loads or steps on every cycle
   * - ``end_valid``, ``data_read``, ``data_write``, ``data_hand``,
       ``sum_write``, ``hand_valid``, ``flush_taken``
     -
     - 12
     - pipeline valid bits and per-tap taken pulses
   * - ``g_tap[t].start_line``
     - 7
     - 42
     - delay line of the lane's start pulse, shifts on every cycle
   * - ``g_tap[t].row_active``, ``row_late``, ``row_drained``,
       ``queue_count``
     - 8
     - 48
     - fewer than 8 in each group, and they must clear from any start state
       (below). ``queue_count`` counts 0 to 3 in 3.1 on the same 2 bits.
   * - ``collected``, ``sig_valid``, ``fin_end_valid``
     -
     - 3
     - pipeline valid bits
   * - ``wait_time[0]``, ``wait_time[1]``
     -
     - 8
     - countdowns that step on every cycle while an end waits, 4 each
   * - ``wait_count``
     -
     - 2
     - fewer than 8, and no gate has its enable

.. list-table:: Totals at C = 3
   :header-rows: 1

   * - unit
     - gated
     - ungated
     - 1.1 ungated
   * - sum memory, shared pipeline
     - 223
     - 29
     - 33
   * - sum memory, per-tap state
     - 480 (3.1: 630)
     - 90
     - 570
   * - finalizer
     - 836
     - 13
     - 101
   * - both
     - 1,539 (3.1: 1,689)
     - 132
     - 704

The progress bits and the count are kept on the plain clock because a gated
flop with an asynchronous reset is not cleared in simulation when the reset
starts low: there is no falling edge, and its clock does not run. With the
count behind the head entry's gate, the ``reset_random`` run in the simulator
reported verdicts for ends that were never queued (seeds 1 and 2 of four). The
other gated registers with an asynchronous reset are safe. The round's flags
and ``busy`` are clocked during reset, since the slot counter's reset value
holds ``decide`` high and a set ``busy`` opens its own gate, and the rest are
not read before a load that the cleared registers allow.

Control and history
~~~~~~~~~~~~~~~~~~~

Control holds the registers, the overlay masks, the frame pairing and the
history bookkeeping, and history holds the request, macro and result stages of
the signature banks. In 1.1 none of their registers was behind a gate. In 2.0
each group that holds its value on some cycle gets a gate enabled by its load
condition and loses its hold mux: a configuration register at its decoded
write, a channel's mask written word at the link's mask write for that
channel, a record's mask and ``BLOCK_THRESHOLD`` at the display ``sof`` of its
parity, a record's pairing at its decision, the camera geometry and restart
state at a camera frame end or restart, and the history stages at the access
that feeds them. From a reset on, and given the same inputs, the ports of both
units show the same values as in 1.1 on every cycle.

All gates are on ``core_clk`` and take ``scan_en`` on their test enable. Both
units gain a ``scan_en`` input for this, connected to the top's ``scan_en`` at
``u_control`` and ``u_history``. The asynchronous resets are kept and clear a
gated register with its clock stopped.

A gate whose registers have a reset also opens while ``rst_n`` is low, so its
enable is the load condition in the table OR ``~rst_n``. A simulation that
starts with ``rst_n`` already low sees no falling edge, and its gated
registers would keep their start values until the first load. The term makes
them take their reset values on the clock edges during the reset. In hardware
the release of ``rst_n`` comes from its synchronizer after the clock edge, so
the release edge does not load them.

Gates
^^^^^

Counts are registers behind one gate, and the design's total at
``CHANNELS = 3``. A gate in ``g_channel[c]`` is repeated for each channel, one
in ``g_record[p]`` for each record of a channel, and one in
``g_bank[b].g_gated`` for each of banks 1 to 4. In 3.1 a channel has four
pairing records: ``g_record[p]`` for ``p = 0`` and 1 as in 2.0, with the mask
and threshold, and ``g_pair[p]`` for ``p = 2`` and 3, with the pairing and its
candidate decode alone, so every 2.0 register keeps its name.
History counts are at the top's ``TAG_WIDTH`` of 70. Registers are named as in the synthesized netlist. The
records and the camera geometry drive the output ports of the same meaning
(``pair_valid``, ``mask``, ``camera_columns`` and so on).

.. list-table::
   :header-rows: 1

   * - gate
     - enable
     - registers
     - count
     - at C = 3
   * - ``u_gate_edge_threshold``
     - ``reg_write_valid & (reg_address == 16'h0002)``
     - ``edge_threshold``
     - 10
     - 10
   * - ``u_gate_block_threshold``
     - ``reg_write_valid & (reg_address == 16'h0003)``
     - ``block_threshold_setting``
     - 10
     - 10
   * - ``u_gate_match_limit``
     - ``reg_write_valid & (reg_address == 16'h0004)``
     - ``match_limit``
     - 8
     - 8
   * - ``u_gate_frozen_margin``
     - ``reg_write_valid & (reg_address == 16'h0006)``
     - ``frozen_margin``
     - 20
     - 20
   * - ``u_gate_watchdog_cycles``
     - ``reg_write_valid & (reg_address == 16'h0008)``
     - ``watchdog_cycles``
     - 24
     - 24
   * - ``u_gate_warmup_limit``
     - ``reg_write_valid & (reg_address == 16'h0009)``
     - ``warmup_limit``
     - 8
     - 8
   * - ``g_channel[c].u_gate_armed``
     - ``restart``
     - ``armed_number``
     - 10
     - 30
   * - ``g_channel[c].u_gate_previous``
     - ``camera_take``
     - ``previous_known``, ``previous_columns``, ``previous_rows``
     - 10
     - 30
   * - ``g_channel[c].u_gate_geometry``
     - ``camera_take & camera_clean & ~end_is_stale``
     - ``geometry_known``, ``geometry_columns``, ``geometry_rows``
     - 10
     - 30
   * - ``g_channel[c].u_gate_last_end`` (3.1)
     - ``camera_end | ~rst_n``
     - ``next_end_number``, ``last_end_known``
     - 11
     - 33
   * - ``g_channel[c].u_gate_mask_written``
     - ``mask_write_valid & (mask_write_channel == c)``
     - ``mask_written``
     - 255
     - 765
   * - ``g_record[p].u_gate_pair``, ``g_pair[p].u_gate_pair`` (3.1)
     - ``decide`` and the deciding frame's number modulo 4 equal to ``p``,
       or ``decide_own`` and the display number modulo 4 equal to ``p``
       (2.0: ``decide & (decide_parity == p)``)
     - ``record_valid``, ``record_number``, ``record_slot``
     - 14
     - 168 (2.0: 84)
   * - ``g_record[p].u_gate_mask``, ``p`` = 0 and 1
     - ``frame_start[2c+1] & (display_parity == p)``
     - ``record_mask``, ``record_threshold``
     - 265
     - 1,590
   * - ``u_gate_access``
     - ``write_valid | read_valid``
     - ``access_bank``, ``access_word``, ``access_tag``
     - 83
     - 83
   * - ``u_gate_access_data``
     - ``write_valid``
     - ``access_data``
     - 64
     - 64
   * - ``u_gate_macro``
     - ``access_valid``
     - ``macro_bank``, ``macro_select``, ``macro_tag``
     - 77
     - 77
   * - ``u_gate_captured``
     - ``macro_valid``
     - ``captured_bank``, ``captured_tag``
     - 73
     - 73
   * - ``g_bank[b].g_gated.u_gate_bank``
     - ``macro_select[b]``
     - ``g_bank[b].data``
     - 64
     - 256

The terms of a channel ``c`` are:

* ``restart`` is ``frame_start[2c] & setting_changed[2c]``, a new
  ``EDGE_THRESHOLD`` at the camera ``sof``.
* ``camera_end`` is ``fin_end_valid & (fin_end_tap == 2c)``, and
  ``camera_take`` is ``camera_end & ~restart``.
* ``camera_clean`` is ``~fin_end_truncated & ~fin_end_error``, and
  ``end_is_stale`` is ``armed & (fin_end_frame_number != armed_number)``. In
  3.1 ``armed`` is replaced there by ``armed & ~armed_lost``, where
  ``armed_lost`` is set when the armed frame is one of the lost frames before
  the arriving end (Lost frame ends).
* ``decide`` is ``undecided & (frame_start[2c+1] | line_end[2c+1] & guard_due
  | frame_end[2c+1])``, where the lane registers ``frame_end`` from its taken
  ``eof`` beside ``line_end``, and ``decide_own`` is ``frame_start[2c+1] &
  frame_end[2c+1]`` (3.2).
* ``display_parity`` is bit 0 of the display lane's ``frame_number``, and
  ``decide_parity`` is ``display_parity ^ frame_start[2c+1]``. In 3.1 the
  deciding frame's number is the display lane's ``frame_number``, less one
  with ``frame_start[2c+1]``.

Ungated registers
^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - at C = 3
     - reason
   * - ``g_watchdog[t].count``
     - 24 a tap
     - 144
     - watchdog counters, which count or clear on every cycle
   * - ``candidate_valid``
     - 5 a record
     - 60 (2.0: 30)
     - registered candidate decode, loaded on every cycle
   * - ``channel_enable``, ``max_delay``, ``guard_lines``
     - 3, 3, 4
     - 10
     - fewer than 8 registers on their own write decode, so they keep their
       muxes
   * - ``camera_started``, ``armed``, ``history_valid``, ``camera_error_seen``,
       ``camera_stalled``
     - 5 a channel
     - 15
     - set and clear flags, each with a load condition of its own and fewer
       than 8 registers, so they keep their muxes
   * - ``undecided``, ``lines_seen``, ``lines_needed``, ``guard_due``
     - 10 a channel
     - 30
     - pairing state, each with a load condition of its own and fewer than 8
       registers, so they keep their muxes
   * - ``access_valid``, ``access_write``, ``macro_read``, ``macro_valid``,
       ``captured_read``
     - 5
     - 5
     - pipeline valid bits of the history
   * - ``g_bank[0].data``
     - 64
     - 64
     - result register of bank 0, which a reset selects at once, so it
       follows its macro on every cycle

``candidate_valid`` could be gated by a registered flag of the previous
cycle's record and slot validity loads, but at 5 registers a record that
saves little and adds a register a channel, so it stays a plain register.

Counts
^^^^^^

Control and history are one instance each.

.. list-table::
   :header-rows: 1

   * -
     - registers
     - gated
     - ungated
   * - control, 1.1
     - 2,850
     - 0
     - 2,850
   * - control, 2.0
     - 2,853
     - 2,609
     - 244
   * - control, 3.1
     - 3,000
     - 2,726
     - 274
   * - history, 1.1
     - 617
     - 0
     - 617
   * - history, 2.0
     - 622
     - 553
     - 69

The new registers are ``guard_due`` in each channel, and ``macro_select`` (4)
and ``macro_valid`` in history.

Enables
^^^^^^^

Every enable comes from registers through one level of decode. Two load
conditions of 1.1 were restructured for this.

* The pairing decision of 1.1 compared ``lines_seen + 1`` with
  ``lines_needed`` in the same cycle. ``guard_due`` holds that compare,
  computed a line earlier, so ``decide`` is an AND-OR of registers.
* A bank's result register is read on the cycle after ``macro_bank`` names it,
  since ``captured_bank`` follows ``macro_bank``. It must load on every cycle
  in which ``macro_bank`` names its bank, read or not, for ``result_data`` to
  match 1.1 whatever the macro drives. The enable comes from
  ``macro_select``, a decode of ``macro_bank`` with a register for each bank,
  rather than from a decode of the central ``macro_bank``, which reached the
  banks late in 1.1.

A reset sets ``captured_bank`` to 0 at once, so ``result_data`` shows bank 0's
register in the same cycle. That register stays ungated, and at most two of
the five result registers are clocked in a cycle.

The deepest enable is that of ``u_gate_geometry``, which adds the 10-bit
compare of ``fin_end_frame_number`` with ``armed_number`` to the frame end
decode. Both are registers, and the frame end cannot be decoded a cycle
earlier, since it arrives with ``fin_end_valid``. In 3.1 ``armed_lost`` joins
that enable through ``end_is_stale``, with the equality compare of
``fin_end_frame_number`` with ``next_end_number`` and the top bit of one 10-bit
difference, so the gating check must cover it.
``u_gate_last_end`` has a one-level enable.

Matcher
~~~~~~~

The matcher holds 812 + 477 C registers, 2,243 at C = 3, all on ``core_clk``.
We clock 2,191 of them (97.7%) through 58 gates and leave 52 on the free clock.
Every group that holds on some cycle gets a gate enabled by its load, with the
loaded value alone on its D pins. Each job entry and each record has its own
gate, and the pipeline stages load on their valid. Release 3.1 adds 42 gated
registers and 3 gates, which makes 2,285 registers, 2,233 of them behind 61
gates.

``csc_matcher`` gains the input ``scan_en``, which drives the test enable of
every gate and is connected to the pin of the same name at the top.

Gates
^^^^^

All gates are on ``core_clk``. Indices run over the records ``r`` (0 to
2C - 1), the delays ``d`` (0 to 4, for delay d + 1) and the channels ``c``.

.. list-table::
   :header-rows: 1

   * - gate
     - enable
     - registers
     - a gate
     - at C = 3
   * - ``u_gate_signature``
     - ``sig_valid``
     - ``in_tap``, ``in_block``, ``in_parity``, ``in_slot``, ``in_data``
       (3.1: bit 1 of the frame number joins them, for the pairing record)
     - 80 (2.0: 79)
     - 80
   * - ``u_gate_end``
     - ``fin_end_valid``
     - ``in_end_tap``, ``in_end_info``
     - 25
     - 25
   * - ``u_gate_job``
     - ``take_push | take_next``
     - ``job_record``, ``job_block``, ``job_pair_slot``, ``job_data``
     - 78
     - 78
   * - ``u_gate_next``
     - ``push & !take_push``
     - ``next_record``, ``next_block``, ``next_pair_slot``, ``next_data``
     - 78
     - 78
   * - ``u_gate_difference``
     - ``history_result_valid``
     - ``difference_record``, ``difference_delay``, ``difference``
     - 94
     - 94
   * - ``u_gate_distance``
     - ``difference_valid``
     - ``distance_record``, ``distance_delay``, ``distance``
     - 16
     - 16
   * - ``g_accumulate[r].u_gate_checksum``
     - ``record_push | judge_clear[r] | !rst_n``
     - ``record_checksum``, ``record_blocks``
     - 40
     - 240
   * - ``g_accumulate[r].g_delay[d].u_gate_score``
     - ``judge_clear[r] | distance_valid & distance_record == r &
       distance_delay == d + 1 | !rst_n``
     - ``delay_score``, ``delay_mismatched``
     - 28
     - 840
   * - ``g_end[c].g_parity[p].u_gate_end_info``
     - ``in_end_valid & in_end_tap == 2c + 1 & in_end_info[0] == p``
     - ``record_end_info``
     - 22
     - 132
   * - ``u_gate_judge``
     - ``judge_start``
     - ``j_*``, the judged record and channel state
     - 243
     - 243
   * - ``u_gate_compare``
     - ``judge_stage[0]``
     - ``k_*``, with ``k_lost`` (8) in 3.1
     - 29 (2.0: 21)
     - 29
   * - ``u_gate_winner``
     - ``judge_stage[2]``
     - ``n_delay``, ``n_score``, ``n_mismatched``
     - 31
     - 31
   * - ``u_gate_verdict``
     - ``judge_stage[3] & channel_enable[j_channel]``
     - ``verdict_words``
     - 128
     - 128
   * - ``g_channel[c].u_gate_previous``
     - ``judge_stage[3] & channel_enable[j_channel] & j_frame &
       j_channel == c | !rst_n``
     - ``channel_checksum``, ``channel_checksum_known``,
       ``channel_all_valid``, ``channel_pair_valid``,
       ``channel_pair_number``, ``channel_frozen``,
       ``channel_incomplete_run``
     - 54
     - 162
   * - ``g_channel[c].u_gate_end_number`` (3.1)
     - ``judge_stage[3] & j_frame & j_channel == c | !rst_n``
     - ``channel_end_number``, ``channel_end_known``
     - 11
     - 33
   * - ``g_channel[c].u_gate_dropped``
     - ``verdict_valid & verdict_words[27:26] == c & (verdict_taken |
       verdict_dropped & verdict_words[63:56] != 8'hFF) | !rst_n`` (2.0:
       ``channel_dropped != 8'hFF`` in place of the field)
     - ``channel_dropped``
     - 8
     - 24

Registers inside a generate block keep the name of the block in the netlist
(``g_accumulate[2].g_delay[4].delay_score[7]``). The module's arrays
(``score``, ``checksum``, ``end_info``, ``previous_checksum``, ``dropped`` and
the rest) are wires onto them, so that no array is written on two clocks.

The judge's clear of a record is part of the enables of its checksum, block
count, scores and mismatched counts. D then takes zero, or the first block's
values when a push of the same record comes in the judging cycle. A taken
verdict clears ``channel_dropped`` the same way. A dropped verdict loads its
own dropped field (``verdict_words[63:56]``) plus one, which equals 2.0's
increment whenever the verdict carries no lost count.

``u_gate_end_number`` leaves out ``channel_enable``, because the last end
number must follow a disabled channel's ends (Lost frame ends). ``k_lost`` is
computed in the first compare stage from ``j_*`` and the channel's last end
number, and is 0 on a watchdog verdict.

The gates of the accumulators and of the channel state also open while
``rst_n`` is low. In silicon the reset clears these registers with the clock
stopped, but their reset values are read by the first frame and the first
verdict, and a simulation that starts with ``rst_n`` already low sees no edge
on it. They must therefore see clock edges during the reset, as in 1.1. While
``rst_n`` is low their D is the reset value, so an edge that meets the release
of the reset changes nothing. The channel state and the dropped count select
the reset value whenever they do not load, and the accumulators add nothing
because the registers before them are in reset.

Ungated registers
^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - registers
     - count at C = 3
     - reason
   * - ``in_valid``, ``in_end_valid``, ``difference_valid``,
       ``distance_valid``, ``judge_stage``
     - 8
     - pipeline valid bits, load every cycle
   * - ``alarm``
     - 1
     - the pin's register, loads every cycle
   * - ``job_valid``, ``job_delay``, ``next_valid``
     - 5
     - queue state under three load conditions, fewer than 8
   * - ``in_flight[r]``
     - 18
     - 3 a record, a counter that keeps its mux
   * - ``end_pending[r]``
     - 6
     - 1 a record
   * - ``oldest[c]``, ``watchdog_pending[c]``
     - 6
     - 2 a channel
   * - ``m_winner_valid``, ``m_winner_delay``
     - 4
     - stage 1 data, fewer than 8 and no other group loads on
       ``judge_stage[1]``
   * - ``verdict_valid``, ``alarm_bits[c]``
     - 4
     - 1 each, set and cleared under different conditions

Per instance this is 19 + 11 C registers on the free clock.

Enable depth
^^^^^^^^^^^^

Most enables are registers or one decode of them. The deeper ones stay as
they are, because the load must match release 1.1 on every cycle at the
unit's ports:

* ``push``, and with it the enables of the job entries and of
  ``u_gate_checksum``, contains the mask lookup, one bit of the 1,530-bit
  ``mask`` port selected by the registered record and block. The port may
  change in the cycle of the lookup, so the bit cannot be taken a cycle
  early.
* ``judge_start`` and ``judge_clear`` are decoded from the matcher's own
  registers over about six levels (ready, priority by channel, stage and
  verdict register free).
* The ``u_gate_dropped`` enables take ``verdict_taken`` and
  ``verdict_dropped``, which the link decodes in the same cycle from its
  outbound FIFO's synchronized read pointer. This is the longest enable.
* ``!rst_n`` reaches 42 enables, so the core reset's buffer tree is also
  timed into these gates.

Link
~~~~

Every register group of ``csc_link`` that can hold its value is clocked
through a ``csc_clock_gate`` enabled by its load, and its D is the loaded value
alone. Each FIFO word has its own gate, enabled by a push at its address. The
inbound FIFO's words are written on the fabric side, so their gates take the
clock after ``csc_clock_mux`` and decode their enable from the write side's
own registers and its synchronized read pointer. The outbound FIFO's words are
written on ``core_clk``. Every gate takes ``scan_en`` on its test enable, and
the asynchronous resets are kept as they are.

The Gray pointers stay as in 1.1, each a plain register with a hold mux that
loads on a push or a pop, since they are the sources of the FIFO crossings.
The binary pointers share their load and keep their mux beside them, because
five registers are too few for a gate of their own.

``csc_link`` and ``csc_link_fifo`` gain the input ``scan_en``. The top connects
it to its own ``scan_en``.

Gates
^^^^^

In the enables, ``push`` is ``write_enable && !write_full`` and ``last word``
is ``word_valid && word_last``. The FIFO rows are for one instance, and the
link has two.

.. list-table::
   :header-rows: 1

   * - gate
     - enable
     - registers
     - count
     - clock
   * - ``u_inbound.g_word[i].u_gate_word``, i = 0 to 15
     - ``push && write_pointer[3:0] == i``
     - ``store[i]``
     - 16 x 33
     - fabric side
   * - ``u_outbound.g_word[i].u_gate_word``, i = 0 to 15
     - as above
     - ``store[i]``
     - 16 x 33
     - ``core_clk``
   * - ``u_gate_out_word``
     - ``!out_valid || msg_out_ready``
     - ``out_valid``, ``out_data``, ``out_last``
     - 34
     - fabric side
   * - ``u_gate_word``
     - ``inbound_read && inbound_valid``
     - ``word_data``, ``word_last``
     - 33
     - ``core_clk``
   * - ``u_gate_header``
     - ``word_valid && word_count == 0``
     - ``header``
     - 22
     - ``core_clk``
   * - ``u_gate_mask_buffer``
     - ``word_valid && word_count != 0``
     - ``mask_buffer``
     - 224
     - ``core_clk``
   * - ``u_gate_reg_address``
     - last word
     - ``reg_address``
     - 16
     - ``core_clk``
   * - ``u_gate_reg_write_data``
     - last word and ``write_accepted``
     - ``reg_write_data``
     - 32
     - ``core_clk``
   * - ``u_gate_mask_write``
     - last word and ``mask_accepted``
     - ``mask_write_channel``, ``mask_write_bits``
     - 257
     - ``core_clk``
   * - ``u_gate_response_header``
     - last word, neither ``write_accepted`` nor ``mask_accepted``
     - ``response_long``, ``response_header``
     - 33
     - ``core_clk``
   * - ``u_gate_response_data``
     - ``response_state == RESPONSE_FETCH``
     - ``response_data``
     - 32
     - ``core_clk``
   * - ``u_gate_encoder``
     - ``encoder_busy || response_start || verdict_start``
     - ``encoder_busy``, ``encoder_left``, ``encoder_words``
     - 135
     - ``core_clk``

A packet is only acted on when its length is right, and the length fixes
which register holds the header on its last word. We therefore decode the
accepted packets from ``header`` and ``word_count`` alone, rather than through
the header select and the error code:

* ``write_accepted`` needs ``word_count == 1``, type 1 in ``header`` and an
  address from 1 to 9.
* ``mask_accepted`` needs ``word_count == 8``, type 3 in ``header`` and a
  channel below ``CHANNELS``.
* ``fetch_accepted`` needs ``word_count == 0``, type 2 in ``word_data`` and an
  address up to 10.

Each is the same function as the 1.1 decode, so the enables are exact. The
encoder's enable is the one deep enable of the link, since both starts compare
the outbound FIFO's free words, which come from the synchronized read pointer
through its Gray decode. It cannot be decoded a cycle earlier without reading
the synchronizer's first stage or changing when a verdict is taken. The
inbound word gates and ``u_gate_out_word`` take a pin into their enables
(``msg_in_valid``, ``msg_out_ready``), after that port's input delay, as the
1.1 hold muxes did.

Ungated registers
^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - group
     - count
     - reason
   * - ``write_pointer``, ``write_gray``, ``read_pointer``, ``read_gray``
       (each FIFO)
     - 4 x 5
     - crossing sources with their binary pointers, kept as in 1.1
   * - ``u_read_sync``, ``u_write_sync`` (each FIFO)
     - 2 x 10
     - synchronizers
   * - ``u_fabric_reset``, ``u_link_fabric_reset``, ``u_link_core_reset``
     - 6
     - reset synchronizers
   * - ``u_core_active_sync``
     - 2
     - synchronizer
   * - ``word_valid``, ``reg_write_valid``, ``mask_write_valid``
     - 3
     - valid bit and pulses, loaded every cycle
   * - ``inbound_open``, ``inbound_drop``, ``out_open``, ``out_cut``
     - 4
     - framing bits, each with its own load, kept with their mux
   * - ``word_count``
     - 4
     - fewer than 8 and no gate with its load (``word_valid``)
   * - ``response_state``
     - 2
     - fewer than 8, kept with its mux

Counts
^^^^^^

.. list-table::
   :header-rows: 1

   * - part
     - gated
     - ungated
     - total
   * - one FIFO
     - 528
     - 40
     - 568
   * - link RTL (two FIFOs)
     - 1,874
     - 101
     - 1,975
   * - link in the design at CHANNELS = 3
     - 1,866
     - 101
     - 1,967

``CHANNELS`` does not change the link's registers. The design's count is lower
by the 8 upper bits of ``reg_write_data``, which ``csc_control`` does not read
and synthesis removes. Of the 101 ungated registers, 51 load every cycle.


Floorplan
---------

The die is a rectangle of exactly 2.5:1 with its long edge south, within 7 mm2.
Utilization throughout this specification is the scan-mapped standard cell
area over the core less the macros and their 20 um halos, each halo taken
inside the core only.

Releases 3.1 and 3.2 size the core from a start of 64% on that basis, and the
die from the core with a 40 um margin for the ring, as release 1.0 did.
Synthesis of 3.2 gives 75,250 cells of 1,721,456 um2 (3.1: 75,653 of 1,720,929 um2) with every flop at its scan twin's area, so the
free area must be 2.67 to 2.71 mm2 for a start of 63.5% to 64.5%. The macros
with their halos take 2,937,659 um2 of the core. A die of 3900 x 1560 um
(6.084 mm2) meets this. Its core of 3820 x 1480 um snaps to the rows at
(40.32, 41.58) and (3859.68, 1519.56) um, which is 3819.36 x 1477.98 um
(5.645 mm2). That leaves 2,707,278 um2 free, where the synthesized cells start
at 63.6%. Release 3.0's die of 3875 x 1550 um would start them at 65.5%.

The outline is fixed in the flow settings (``die_width``, ``die_height``) as the
chip's floorplan will hold it. The floorplan check (``make check-floorplan``)
fails any other outline, an aspect more than 1e-6 away from 2.5, a start
outside 63.5% to 64.5% counted from the synthesized netlist, and a placed
design outside 63.5% to 75%. Its fault case must be refused on each.

Release 2.1's outline of 3950 x 1580 um (6.241 mm2) started the same cells at
58.8%. Release 3.0 is therefore not a drop-in for 2.1: the outline, the pin
places and the LEF change. The pins keep their names, directions, edges, layers
and order along each edge, and the supply pins their names and layers. The pin
check (``make check-lef-pins``) compares 3.0's LEF with 2.1's on these
and has a fault case, and ``make pin-moves`` tabulates how far each pin moved.

.. code-block:: text

   north +---------------+---------------+-------------+   +-------------+
         |      H0       |      H1       |     H2      |   |     H3      |  history, pins south
         |---------------+---------------+-------------+   +-------------|
         |  matcher, control and the link's    | final-  | +-----------+ |
         |  mask staging registers             | izer    | |    H4     | |  pins north
         |                                               | +-----------+ |
         |  [ LB c0 ]       [ LB c1 ]       [ LB c2 ]    |               |
         |  [ LB d0 ]       [ LB d1 ]       [ LB d2 ]    |  [sum memory] |
         |  lanes 0, 1   |  lanes 2, 3   |  lanes 4, 5   | pipeline, link|
   south +-cam0---disp0--+-cam1---disp1--+-cam2---disp2--+-clk-msg-alarm-+
   west: scan_in, scan_out, scan_en, test_mode

The macros are placed by queries on their sizes and the core, never at typed
coordinates. A line buffer is 685.49 x 219.77 um, the sum memory 685.49 x
385.37 um and a history bank 784.48 x 336.46 um.

* The history banks H0 to H3 sit on the north edge at a pitch of a quarter of
  the core width (948.60 um), each centred in its quarter, with their pins
  facing south. They block Metal1 to Metal4 and nothing needs to cross them.
  Five banks with their halos would need 4,122 um of the 3,794 um, so H4 sits
  80 um under H3, mirrored (MX) so that its pins face north. The two banks
  share the channel between them for their pins, and no other cells go there.
* Each channel has a column a quarter of the core wide. Its two line buffers
  are stacked in the column's centre, display below and camera above, with
  their pins facing south. The rule is 3 whole rows between their halos
  (``stack_gap_rows``), for the camera buffer's capture registers. The
  stack's pitch is therefore counted in rows from the display buffer's
  snapped place: 64 rows for the buffer and its halo, the 3 rows and 6 for
  the camera buffer's halo, which makes 73 rows (275.94 um). The bottom of the
  stacks lies at 51.9% (``lane_share``) of the height that the banks and the
  stack leave free (590.73 um), and the lanes take the column south of the
  stack, beside it and between its buffers. At 55% the north band stood over
  its ceiling after the flow (Placement regions).
* The sum memory sits in the east slot under H4, at the slot's east edge (the
  core's east edge less its halo and its width), with its pins south towards
  its read-add-write pipeline. The channel between the third stack's halo and
  the memory's is 334 um wide. The lanes' flush words come in through it, and
  the pipeline's block sums leave through it for the finalizer.
* Every SRAM output goes straight into a register at the macro's pin edge.
* Signals route on Metal1 to Metal5. The power grid is on Metal5 and TopMetal1
  with a core ring. TopMetal2 carries nothing.

The arrangement fits the core from north to south and from west to east as
follows. The banks stand on the highest row that holds them, 3.74 um under the
core edge, and the other macros are worked out from there before they snap to
the nearest row and site.

.. list-table:: Heights from north to south (um), core 1,466.64
   :header-rows: 1

   * - channel column
     - um
     - east slot
     - um
   * - core edge to the bank
     - 3.74
     - core edge to H3
     - 3.74
   * - H0, H1 or H2
     - 336.46
     - H3
     - 336.46
   * - halos and the north band
     - 20 + 284.14 + 20
     - channel between H3 and H4
     - 80.00
   * - camera line buffer
     - 219.77
     - H4
     - 336.46
   * - halos and the gap of 3 rows between the buffers
     - 20 + 16.17 + 20
     - halos between H4 and the sum memory
     - 40.00
   * - display line buffer
     - 219.77
     - sum memory
     - 385.37
   * - halo and lanes to the south edge
     - 20 + 286.59
     - halo, pipeline and link to the south edge
     - 20 + 264.61

.. list-table:: Widths from west to east (um), core 3,794.40
   :header-rows: 1

   * - tier
     - each of the three channel quarters
     - east quarter
   * - north edge
     - 62.06 + 20 + 784.48 (bank) + 20 + 62.06
     - 62.06 + 20 + 784.48 (H3) + 20 + 62.06
   * - under the banks
     - 948.60 of the north band
     - 62.06 + 20 + 784.48 (H4) + 20 + 62.06
   * - line buffers and sum memory
     - 111.55 + 20 + 685.49 (stack) + 20 + 111.56
     - 223.11 + 20 + 685.49 (sum memory) + 20

Snapped to the rows, the display buffers stand 81 rows above the core's south
edge (306.18 um, at y = 347.76 um) and the camera buffers 154 rows
(at y = 623.70 um). A stack's halos are 16.17 um apart, a gap that holds
exactly 3 rows, and the north band is 284.55 um between the halos, 4 rows
taller than in 3.0's first layout at 55%. The floorplan check counts the whole
rows between each stack's halos and fails a stack with fewer than 3. Its fault
case for this rule moves lane 0's camera buffer two rows down, which leaves 1
row (8.61 um), and must be refused. The camera buffer was first rounded to a
row on its own from the stack's unsnapped bottom, which left 8.61 um between
the halos and no row. Lane 4's camera buffer then had its capture registers and
the ties of its BIST pins beside the stack, and sign-off's electrical check
refused it (Verdite-CSC design review, Release 3.0 review).

Placement regions
~~~~~~~~~~~~~~~~~

Global placement holds each unit to a region, so that the placement follows the
floorplan above. The regions are found from the placed macros' boxes, never
typed as coordinates:

* Column edges lie halfway between neighbouring line buffer stacks, and the
  east slot starts halfway between the third stack and the sum memory (at
  x = 2,942.0 um).
* Each channel's two lanes take their column from the core's south edge up to
  the top of the stacks' halos, south of the stack, beside it and in the 3
  rows between its halos, which are kept for the camera buffer's capture
  registers.
* The finalizer takes the east end of the north band, from a west edge to the
  east slot, less the halos, the history strips and the pocket's mouth. The west
  edge is found by bisection so that the finalizer's cells, grown by
  ``region_growth`` (1.20) for the cells that the flow adds among them, fill the
  region to ``region_ceiling`` (0.80). The growth is the one measured on 3.0's
  first layout, 1.19 from placement to the end of the flow. On route-21 the
  cells need 150,635 um2, and the edge lies at x = 2,443.20 um, which leaves
  the region 3 boxes. The east slot cannot take the finalizer as well, because
  it would then stand far over the ceiling.
* The matcher and control take the rest of the north band of the three
  columns, above the stacks, with the gaps between and beside the north banks.
  The link's mask staging registers join control's region: ``mask_buffer``
  (224 bits), ``mask_write_bits`` (255) and ``mask_write_channel`` (2), 481
  registers of 30,547 um2. They load 32 bits a message word and drive 255 bits
  into control's three mask registers, so that only the narrow side crosses the
  band. The region check tests them against ``back_north`` and lists them apart
  from the link.
* History's request and tag registers also sit in the band, beside the matcher
  and the finalizer that they serve. They feed all five banks, so a strip holds
  them only at its ends, where they left 5.5% of history's cell area outside
  its region after the flow (limit 5%). The region check tests them against
  ``back_north`` as one group and lists them apart from history's strips.
* The link and the sum memory's pipeline share the east slot beside and below
  the sum memory and H4. Sharing lets the six lanes' flush words (about 1,300
  nets) enter the pipeline over the slot's whole west edge. A strip of the sum
  memory's own was tried first, and global routing overflowed at its west face.
* History takes a strip of 7 rows at each bank's pin edge, at all five banks,
  for the bank's output registers. H3 and H4 face each other across the 43 um
  between their halos and share it at its middle.
* The pocket between H2 and H3 is left to the top level in its lower half, at
  the mouth beside the banks (x = 2,824 to 2,949 um, y = 1,149 to 1,331 um).
  With cells there, the wires of history's H3 and H4 and of control's own cells
  overflowed at the mouth. The upper half belongs to the band, where the
  finalizer's region reaches into it. Without it the band's cells stood at
  80.6% after the flow.

.. list-table:: History's registers in ``back_north``
   :header-rows: 1

   * - registers
     - bits
     - load
   * - ``access_valid``, ``access_write``
     - 2
     - every cycle
   * - ``access_bank``, ``access_word``, ``access_tag``
     - 83
     - on a read or write request
   * - ``access_data``
     - 64
     - on a write request
   * - ``macro_valid``, ``macro_read``
     - 2
     - every cycle
   * - ``macro_bank``, ``macro_select``, ``macro_tag``
     - 77
     - with the macro's access
   * - ``captured_read``
     - 1
     - every cycle
   * - ``captured_bank``, ``captured_tag``
     - 73
     - a cycle after the macro's access
   * - total
     - 302
     - 19,184 um2 on route-21

Region edges across the rows lie on row edges. Cells without a unit, which are
the top's own 626 cells and the repeaters, clock, hold and repair buffers that
later stages add, belong to no region. While global placement runs, each of the
top's cells joins the region of most of its neighbours, since the placer
refuses a top level without cells of its own in the rows left to it. The regions
are released after global placement, so that every later stage may put its
cells where their loads are. Long nets, such as channel 0's flush words to the
sum memory and the alarm from the matcher to the south-east pin, then get
repeaters along their route. The link's mask staging registers are placed at
least 10 rows (37.8 um) inside the band's north edge, because the legalization
of later stages moves them by up to 32 um, and beyond that edge lie the history
strips' free rows.

A tap's input registers have copies beside their loads, some of them beside the
line buffer stack. At scan stitching, the loads of a tap port's buffer that lie
further than ``tap_reach`` (1,000 um) from it share a buffer placed halfway to
them. Route-21 has 3 such buffers, one on each camera's ``sof``.

.. list-table:: Regions of route-22, release 3.1's layout (make check-regions), with route-21's after the flow
   :header-rows: 1

   * - region
     - units
     - free area (um2)
     - placed, unit cells
     - placed, all cells
     - after the flow
     - route-21 after the flow
   * - lanes_0
     - lanes 0 and 1
     - 410,091
     - 67.3%
     - 69.7%
     - 76.0%
     - 76.0%
   * - lanes_1
     - lanes 2 and 3
     - 409,806
     - 67.1%
     - 70.4%
     - 76.0%
     - 77.4%
   * - lanes_2
     - lanes 4 and 5
     - 457,073
     - 60.4%
     - 63.5%
     - 69.9%
     - 70.0%
   * - back_north
     - matcher, control, the link's mask staging registers, history's request and tag registers
     - 775,560
     - 66.8%
     - 74.0%
     - 77.1%
     - 76.3%
   * - finalizer
     - finalizer
     - 150,004
     - 64.4%
     - 73.5%
     - 76.8%
     - 77.8%
   * - back_east
     - link, sum memory pipeline
     - 372,037
     - 57.5%
     - 62.8%
     - 65.2%
     - 65.8%
   * - history
     - history, at all five banks
     - 107,628
     - 19.5%
     - 33.2%
     - 35.9%
     - 33.8%

The utilizations count every cell whose centre lies in the region, the flow's
own included, on the placed layout and on the final one before fill. Every
region must stay at or under the ceiling of 80% on both, which keeps room for
the hold and repair buffers of an ECO. The own check ``make check-regions``
measures each region on the placed and the final layout, fails a region over
the ceiling and a unit with more than 5% of its cell area outside its own
region, and bounds each tap net by its lane region's depth plus the tap's pin
span.

Each lane's tap input registers (``input_*``) are held in the 20 rows above
the core's south edge (``tap_register_depth``) while global placement runs, in
a region nested in their lanes' region, so that they stay beside their pins.
Their fan-out otherwise pulls them into the lane, and on route-23 it took lane
4's ``input_valid`` 840 um east and 470 um north of its pin, past the tap net
bound.

Route-26 keeps these limits. Its fullest region after the flow is the band
(``back_north``) at 78.5%. Of the units and register groups, history has the
largest share outside its region, 2.4% of its strip cells, and the link's mask
staging registers have 0.4% outside the band. The longest tap net is 768 um,
lane 4's, against its lane's bound of 1,292 um.

SRAM clocks
~~~~~~~~~~~

Only the A ports carry read data. The B ports of the line buffers and of the
sum memory only write. A read path runs from an SRAM's clock pin through a
``DOUT`` pin to its capture register, and its skew is taken as sign-off's setup
check takes it: the late arrival at the SRAM clock pin less the early arrival
at the capture register's clock pin, with the common path pessimism removed,
in func at the slow corner on maximum RC. No read path may have a skew above
zero on the final layout, so that no SRAM is clocked later than its capture
registers.

The clock tree stage pulls SRAM clock pins up the tree until every read path's
skew is at most -0.25 ns on its own estimates (``sram_clock_lead``). A pin whose
parent net is at the fanout limit climbs on to the first net above it with room.
Such a pin can get a long wire, and the margin covers what routing adds, which
came to 0.196 ns on one of route-22's trials. An earlier SRAM clock costs the
SRAM's inputs setup slack, and they keep over 1.6 ns of it. The own check ``make
check-sram-clocks`` reads the final layout and fails any read path with a skew
above zero and any read port without a path. Its fault case moves lane 2's line
buffer clock pin behind a buffer on the leaf of its capture registers. On
route-26 every read path keeps the rule, and the closest port is lane 5's line
buffer at -0.309 ns. The read path with the least setup slack is the sum
memory's, at 1.103 ns.

Global routing
~~~~~~~~~~~~~~

Detailed routing starts only when global routing, after its repair, leaves no
gcell edge over its adjusted capacity. ``make global-route`` stops there with
the database saved, so that a layout is judged before detailed routing. The
setup repair at global route makes no pin swaps, because they cost hold slack
that is only repaired later on extracted wires.

Global routing weighs every net alike, by congestion alone
(``route_critical_nets`` 0 in the flow settings), and the setup repair after it
makes up what detours cost. Weighed by slack, nets of the setup repair's
buffers kept their straight paths east to the sum memory, and route-25's
global route left one gcell edge over by one track in lane 4's rows below lane
5's line buffer halo, where the other lanes' flush words pass. Route-26, release
3.3's layout, has no gcell edge over at global route, after its repair or in
the ECO stage, and detailed routing leaves no marker. The flow stops before
detailed routing at any overflow (``route_overflow_allowed`` 0).

Timing corners and hold repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off times the slow corner on maximum RC and the fast corner on minimum RC.
IHP's extraction rules are nominal only, so both take the nominal extraction
with every capacitance scaled, by 1.12 and 0.88. The flow does the same in every
stage that repairs or reports timing. Placement and global-route estimates
scale the platform's wire capacitance per scene. Routed stages extract with
OpenROAD's own extractor from the stage's DEF, as sign-off does, and read a
scaled copy for each corner. The router's built-in extractor gave clock nets
about half the resistance, which hid up to 74 ps of fast-corner hold on 2.0's
layout. The flow's nominal extraction is byte for byte sign-off's.

Measured on 2.0's final layout (route-19) against signoff-15, endpoint by
endpoint over 38,083 hold checks in func at the fast corner, the flow's session
with sign-off's own parasitics read the worst hold at +0.082 ns against
sign-off's +0.081 ns. The median gap was 0, and 98% of endpoints lay within
-0.017 and +0.002 ns. The most optimistic endpoint was an input port path
(+0.043 ns), where the port's reference-pin latency differs with several
corners in one session. The ECO stage therefore repairs hold with a margin of
0.05 ns, which covers that worst gap, against 2.0's 0.12 ns. Hold is repaired
mainly there, on extracted wires: the clock tree stage repairs only what its
placement estimates show negative, and global routing repairs no hold. The gap
on 2.1's own layout is in its run record (``make hold-gap``).

Scan chains visit the flops of one clock net in a row along each half of their
band. A scan hop between two subtrees of the clock is hold-checked across their
skew in every mode, since the scan flop's scan-input hold check does not depend
on the scan enable. Such hops took 4,434 of 2.0's 7,104 hold buffers.

Release 3.1
-----------

Release 3.1 is release 3.0 with every frame end kept or counted and six
repairs of its function, taken through the flow again in a new outline.

* Every frame end is either queued by its tap or found lost and counted (Frame
  end queue, Lost frame ends), and every queued display end keeps its own
  pairing in one of four records (Frame pairing).
* A candidate's validity is that of camera frame p - d itself (Frame pairing).
  Control keeps, a channel, the run of camera frames that ended clean since the
  last history restart (its newest frame number and how many frames before it),
  in place of one valid bit a history slot.
* No history rises with ``WARMUP_LIMIT`` = 255 (Corner cases).
* A watchdog verdict carries the display's frame number at the expiry
  (Watchdog).
* Only a display frame's own end event decides its pairing early (Frame
  pairing).
* No verdict starts while the link is in reset, so a verdict judged then is
  dropped and counted (Resets).
* Each reset pin clears its own side of the link at once and reaches the other
  side through a synchronizer on that side's clock (Resets).

.. list-table:: Units in release 3.1
   :header-rows: 1

   * - unit
     - change
   * - sum memory
     - third end queue entry a tap, tail gate on the head's enable
   * - control
     - four pairing records a channel, last camera end number, lost camera
       ends, the run of valid camera frames in place of the slot valid bits,
       the early decision by the display lane's own end event
   * - matcher
     - lost count, last judged end numbers, pairing read by frame number
       modulo 4, the incomplete run compared before its increment, the
       display frame number held at a watchdog expiry
   * - link
     - the two reset synchronizers of the link take the other side's pin as
       data (``csc_shared_reset_sync``), and the verdict start waits for the
       core side's link reset to end
   * - top
     - pairing buses (``pair_valid``, ``pair_number``, ``pair_slot``,
       ``candidate_valid``) from 2C to 4C records, the display lanes' end
       event frame numbers to control
   * - lanes, finalizer, history, link FIFO, SRAM wrappers, clock gate, mux,
       synchronizers
     - none

Release 3.1 is laid out by the whole flow from its RTL. Its outline of 3900 x
1560 um keeps the start at 64% (Floorplan), so 3.1 is not a drop-in for 3.0:
the pin places and the LEF change, while every pin keeps its name, direction,
edge, layer and order.

* Every existing run passes, with its case regenerated by the model. The
  ``end_burst`` run joins sign-off's function runs. The burst runs and one run
  a repair (``repair_validity``, ``repair_warmup``, ``repair_watchdog``,
  ``repair_pairing``, ``repair_link_reset``) fail on the RTL before the change
  and pass after it. The link's reset crossing bench (``make
  check-reset-crossing``) covers the reset synchronizers with wire delay and
  reset tree skew.
* Every target of 3.0 holds on 3.1's layout, as the README's table gives.

Release 3.2
-----------

Release 3.2 is release 3.1 with three more repairs of its function, taken
through the flow again in 3.1's outline.

* A link FIFO's write pointer is cleared only by its read side's link reset,
  brought over on the write clock, in both directions of the link (Resets).
* A display frame's ``eof`` beat decides its pairing in the stage where the
  guard line's ``eol`` does (Frame pairing).
* Every dropped verdict leaves its own dropped field plus one, saturating at
  255, so lost ends that took a dropped verdict's field to 255 stay counted.

.. list-table:: Units in release 3.2
   :header-rows: 1

   * - unit
     - change
   * - lanes
     - ``frame_end``, the taken ``eof`` registered beside ``line_end``
   * - control
     - the early decision by the display lane's ``frame_end`` in place of its
       end event, and the one-beat frame's own decision at its ``sof``
   * - matcher
     - the dropped count loaded at every drop, saturating
   * - link
     - each FIFO's write pointer cleared by its read side's link reset through
       a synchronizer on the write clock (``u_outbound_clear``,
       ``u_inbound_clear``), which replaces the fabric side's synchronizer of
       the core side's reset
   * - top
     - ``frame_end`` to control, the display end event numbers no longer
   * - sum memory, finalizer, history, link FIFO, SRAM wrappers, clock gate,
       mux, synchronizers
     - none

* Every existing run passes unchanged. Two repair runs
  (``repair_short_frame``, ``repair_dropped_saturation``) fail on 3.1's RTL
  and pass after the change, and the reset crossing bench counts the words
  through each FIFO, which fails 3.1's RTL in both directions.
* Every target of 3.1 holds on 3.2's layout, as the README's table gives. The
  pins keep 3.1's places.

Release 3.3
-----------

Release 3.3 is release 3.2's RTL laid out again by the whole flow in the same
outline, with global routing by congestion alone (Global routing). Its layout,
route-26, is the first of this outline that detailed routing starts with no
gcell edge over its capacity. Pins, LEF shapes, obstructions, supply pins,
scan chains and pin order are 3.2's. The port nets' antenna figures in the LEF
and the timing views change with the wires.

* Every target of 3.2 holds on 3.3's layout, as the README's table gives.

RTL freeze
----------

Release 3.3 keeps release 3.2's RTL. Release 3.2 changes the RTL of the
lanes, control, the matcher, the link and the top (Release 3.2). Release 3.1
changed the RTL of the sum memory, control, the matcher, the link and the top,
and added the link's shared reset synchronizer (Release 3.1).

Release 3.0 keeps release 2.1's RTL, unchanged since commit 072fafa (tag
v2.1), in a new outline with the back end placed along its data flow.

Release 2.1 keeps release 2.0's RTL unchanged and changes only its
implementation.

Release 2.0's RTL is 1.1's function with clock gating throughout. It was
written after the clock gating section of this specification (commit 9606501),
reviewed with it, and frozen at commit 0acc2c2, after sign-off's RTL reader
asked for the link's FIFO words as one packed array. It is proved equal to
1.1's unit by unit. Releases 1.0 and 1.1 are rebuilt from commit c03c6e9.

Release 1.0's RTL was frozen at commit e5e6d58, which gives each line buffer output one
capture register at the macro. The freeze was first set at 5f770dd, the lane
rebalance, and was moved because the sign-off report's electrical check found
line buffer read-data pins loaded over the SRAM's limit, which called for one
capture register per SRAM output. The first full sign-off passes called for no
other RTL change: their misses lay in the testbench, the constraints and the
flow. An RTL change to a released layout was an ECO from there: a patch under
``eco/`` that make applied to a copy, with its own sign-off configuration, as
ECO 1 made release 1.1. A change to release 2.0's RTL after its sign-off is an ECO in the
same way. The south-edge pin
order for hand-off is written from the final layout into the pin order file
(``doc/pin_order.txt``): cam0, disp0, cam1, disp1, cam2, disp2, then
``core_clk`` and ``core_rst_n``, the link with ``fabric_clk`` and
``fabric_rst_n``, then ``alarm``.
