Verdite-CSC units
=================

These are the ports between the units of ``verdite_csc``, as the top wires
them. Every unit runs on ``core_clk`` (``clk``) with the synchronized core
reset (``rst_n``, active low, asynchronous assert), except the fabric side of
``csc_link``. Every unit takes ``scan_en``, which goes to the test enable of
every ``csc_clock_gate``.
``T = 2 x CHANNELS`` is the tap count; per-tap buses are packed, tap ``t`` in
the ``t``-th slice.

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - module
     - ports
     - contents
   * - ``csc_sram_2p512x32``
     - ``clk``; ``read_enable``, ``read_address[8:0]``, ``read_data[31:0]``;
       ``write_enable``, ``write_address[8:0]``, ``write_data[31:0]``
     - RM_IHPSG13_2P_512x32_c2_bm_bist, port A reads, port B writes, bit
       masks all ones, BIST idle, A_DLY and B_DLY tied to 1
   * - ``csc_sram_2p1024x32``
     - as above with 10-bit addresses
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
   * - ``csc_sram_1p1024x64``
     - ``clk``; ``enable``, ``write``, ``address[9:0]``, ``write_data[63:0]``,
       ``read_data[63:0]``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
   * - ``csc_clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk``
     - sg13g2_slgcp_1
   * - ``csc_sync``
     - ``#(WIDTH, STAGES = 2)``; ``clk``, ``rst_n``, ``d``, ``q``
     - plain flip-flop chain
   * - ``csc_reset_sync``
     - ``clk``, ``rst_in_n``, ``test_mode``, ``rst_out_n``
     - two-stage release; ``rst_in_n`` passes straight through in test mode
   * - ``csc_shared_reset_sync``
     - ``clk``, ``local_rst_n``, ``remote_rst_n``, ``test_mode``, ``rst_out_n``
     - ``local_rst_n`` asserts at once, ``remote_rst_n`` through two stages;
       two-stage release; the AND of both passes straight through in test mode
   * - ``csc_clock_mux``
     - ``clk_func``, ``clk_test``, ``select_test``, ``clk_out``
     - kit mux cell; ``select_test`` is ``test_mode``

Read data of an SRAM appears on ``read_data`` in the cycle after the read
cycle and must be registered at once by the user.

csc_lane
--------

One per tap, ``#(parameter int TAP = 0)``. Stage numbers are those of the
specification's lane pipeline.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``tap_valid``, ``tap_sof``, ``tap_eol``, ``tap_eof``, ``tap_pixels``
     - in
     - 1, 1, 1, 1, 48
     - the tap's pins
   * - ``edge_threshold``
     - in
     - 10
     - register value, taken at the lane's ``sof``
   * - ``frame_start``
     - out
     - 1
     - pulse in stage 1 of a ``sof`` beat that the lane takes
   * - ``line_end``
     - out
     - 1
     - pulse in stage 1 of an ``eol`` beat that the lane takes
   * - ``setting_changed``
     - out
     - 1
     - with ``frame_start``, when the threshold taken differs from the last
   * - ``frame_number``, ``frame_slot``
     - out
     - 10, 3
     - of the latest ``sof`` taken (count since reset, modulo 1024 and 6);
       valid from ``frame_start`` on
   * - ``flush_pending``
     - out
     - 1
     - the flush buffer holds a segment
   * - ``flush_luma``, ``flush_edges``, ``flush_bins``
     - out
     - 15, 8, 136
     - the segment's sums; bin ``k`` in [17k+16:17k]
   * - ``flush_column``, ``flush_row``, ``flush_row_start``
     - out
     - 4, 5, 1
     - the segment's place; row start on the first line of a block row
   * - ``flush_frame_number``, ``flush_frame_slot``
     - out
     - 10, 3
     - the segment's frame
   * - ``flush_taken``
     - in
     - 1
     - pulse: the sum memory is done with the buffer
   * - ``event_valid``
     - out
     - 1
     - pulse in stage 8 of an ``eof`` beat (end), or of a ``sof`` beat that
       cuts an open frame (truncated)
   * - ``event_truncated``, ``event_error``
     - out
     - 1, 1
     - kind of end; geometry error seen in the frame
   * - ``event_columns``, ``event_rows``, ``event_last_lines``
     - out
     - 4, 5, 7
     - the frame's column count, block row count, lines of its last row
   * - ``event_frame_number``, ``event_frame_slot``
     - out
     - 10, 3
     - the frame that ends

A segment flush that becomes pending in the same cycle as an end event
belongs before it.

csc_sum_memory
--------------

Takes the lanes' flush and event ports as packed per-tap buses (same names)
and gives:

.. list-table::
   :header-rows: 1

   * - port
     - width
     - meaning
   * - ``hand_valid``
     - 1
     - a block word is handed over
   * - ``hand_index``
     - 4
     - word 0 to 8; a block's nine words come in nine consecutive cycles
   * - ``hand_word``
     - 32
     - the word, as stored
   * - ``hand_tap``, ``hand_block``, ``hand_lines``
     - 3, 8, 7
     - the block's tap, index ``15 row + column`` and line count
   * - ``hand_frame_number``, ``hand_frame_slot``
     - 10, 3
     - the block's frame
   * - ``end_valid``
     - 1
     - a frame of ``end_tap`` has ended; comes after all its blocks
   * - ``end_tap``, ``end_truncated``, ``end_late``, ``end_error``
     - 3, 1, 1, 1
     - kind of end
   * - ``end_columns``, ``end_rows``
     - 4, 5
     - geometry
   * - ``end_frame_number``, ``end_frame_slot``
     - 10, 3
     - the frame that ended

csc_finalizer
-------------

Takes the ``hand_*`` and ``end_*`` ports and gives the same ``end_*`` fields
with the prefix ``fin_end_``, and:

.. list-table::
   :header-rows: 1

   * - port
     - width
     - meaning
   * - ``sig_valid``
     - 1
     - a signature
   * - ``sig_tap``, ``sig_block``
     - 3, 8
     - its tap and block
   * - ``sig_frame_number``, ``sig_frame_slot``
     - 10, 3
     - its frame
   * - ``sig_data``
     - 64
     - the signature

A frame's end comes out in a later cycle than its last signature. Latency from
the last hand-off word to ``sig_valid`` is at most 24 cycles.

csc_link
--------

The link takes the raw ``core_rst_n`` and ``fabric_rst_n`` pins and makes its
own resets. In each domain a ``csc_shared_reset_sync`` makes the link's reset,
which holds both FIFOs' pointers, the decoder and the encoder. That domain's
own pin clears it at once, and the other domain's pin reaches it through two
stages on that domain's clock, so it lands just after a clock edge. A third
``csc_reset_sync`` releases ``fabric_rst_n`` alone in the fabric domain; it
resets the outbound word register and the packet framing of both directions,
which therefore survive a core reset. The core side's link reset reaches the
fabric side through a ``csc_sync``, and ``msg_in_ready`` stays low until it is
seen released.

Each direction has a ``csc_link_fifo`` of 16 words of 33 bits (data and
``last``). The write side keeps the words in flip-flops and a Gray pointer,
which the read side synchronizes. The read side reads the word at its pointer
and only takes it when the synchronized write pointer shows it written.

Besides the pins of the top, the core side has these ports:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``reg_write_valid``
     - out
     - 1
     - pulse: write ``reg_write_data`` to ``reg_address``
   * - ``reg_address``
     - out
     - 16
     - address of the last register packet, held until the next one
   * - ``reg_write_data``
     - out
     - 32
     - write data
   * - ``reg_read_data``
     - in
     - 32
     - value of the register at ``reg_address``, without delay
   * - ``mask_write_valid``, ``mask_write_channel``, ``mask_write_bits``
     - out
     - 1, 2, 255
     - pulse with a whole overlay mask, bit ``b`` for block ``b``
   * - ``verdict_valid``, ``verdict_words``
     - in
     - 1, 128
     - a verdict is offered, word ``k`` in [32k+31:32k]
   * - ``verdict_taken``, ``verdict_dropped``
     - out
     - 1, 1
     - pulse: the offered verdict is sent, or dropped for lack of room or a
       link reset

The decoder takes one word a cycle. A read response or an error packet waits
in the decoder until the encoder starts it, and the decoder takes no word
meanwhile. The encoder is idle between packets for at least one cycle, starts
a waiting response first, and otherwise starts or drops the offered verdict in
the same cycle as it decides. A verdict is dropped when the outbound FIFO has
fewer than four free words while the encoder is idle, or at once while the
link is in reset.

After a core reset that cut an outbound packet, the fabric side sends
0xF0000000 with ``last`` as soon as the word in its output register (if any)
is taken. A fabric reset leaves both directions closed.

csc_control
-----------

The register file, the overlay masks, the pairing of display frames and the
history bookkeeping. It takes the link's register ports, the lanes'
``frame_start``, ``line_end`` and ``setting_changed`` (all taps), the camera
lanes' ``frame_number`` and ``frame_slot`` (``camera_frame_number``,
``camera_frame_slot``), the display lanes' ``frame_number``
(``display_frame_number``) and ``event_frame_number``, all lanes'
``event_valid`` and ``event_truncated``, and the finalizer's ``fin_end_*``
ports.
``reg_write_data`` is 24 bits wide, the widest register.

A late or truncated display frame is judged after the next frame of its
channel has started, so each channel keeps a record for each of two display
frames. Record ``2c + p`` belongs to the display frame of channel ``c`` whose
frame number has parity ``p``. It holds the frame's pairing, candidates,
``BLOCK_THRESHOLD`` and mask, and is only written again by the frame two
later.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - meaning
   * - ``channel_enable``, ``edge_threshold``, ``match_limit``, ``max_delay``,
       ``frozen_margin``, ``warmup_limit``
     - C, 10, 8, 3, 20, 8
     - register values
   * - ``block_threshold``, ``mask``
     - 20 C, 510 C
     - by record, taken at the display ``frame_start`` of the record's frame
   * - ``pair_valid``, ``pair_number``, ``pair_slot``
     - 2 C, 20 C, 6 C
     - by record, the paired camera frame; ``pair_valid`` is low while the
       camera has taken no ``sof``
   * - ``candidate_valid``
     - 10 C
     - by record, bit ``d - 1`` for delay ``d``, registered
   * - ``camera_stalled``
     - C
     - the camera watchdog expired and no camera ``sof`` came since
   * - ``camera_geometry_known``, ``camera_columns``, ``camera_rows``
     - C, 4 C, 5 C
     - geometry of the last camera frame that ended valid
   * - ``camera_error_seen``
     - C
     - a camera frame ended with a geometry error since the last judged frame
       verdict; cleared by ``verdict_judged``
   * - ``display_watchdog``
     - C
     - pulse: the display watchdog expired
   * - ``verdict_judged``
     - C, in
     - pulse from the matcher when it takes a display frame end
   * - ``alarm_bits``
     - C, in
     - read back as ``ALARM_STATUS``

The pairing is decided on the display's ``GUARD_LINES``-th ``line_end``, on its
lane ``event_valid`` of an ``eof`` whose ``event_frame_number`` is the frame's
own, or on the next ``frame_start`` if the frame is cut before either. The camera's ``frame_start`` in the same cycle counts.
The lane shows the new frame number in the cycle of its ``frame_start``, so a
decision taken on a ``frame_start`` goes to the other record.

Validity is that of camera frame ``p - d`` itself, kept from the camera ends
since the channel's last history restart, so a newer frame in its slot never
counts for it. A clean camera end adds its frame, and a geometry change or lost
ends make the ending frame the first valid one. A truncated or faulty end
leaves no frame valid. A new ``EDGE_THRESHOLD`` at a camera ``sof`` leaves no
frame valid and ignores the ends of older frames until that frame ends.

Each watchdog counts from the release of the core reset, restarts on its tap's
``frame_start`` and on expiry, and is held at 0 while its channel is disabled.
It expires in the cycle in which the count would reach ``WATCHDOG_CYCLES``.

csc_history
-----------

``ceil(6 x 256 x C / 1024)`` ``csc_sram_1p1024x64`` banks with address
``(6 c + slot) x 256 + block``, bank ``A[12:10]``.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - meaning
   * - ``write_valid``, ``write_channel``, ``write_slot``, ``write_block``,
       ``write_data``
     - 1, 2, 3, 8, 64
     - camera signature write, always taken
   * - ``read_valid``, ``read_channel``, ``read_slot``, ``read_block``,
       ``read_tag``
     - 1, 2, 3, 8, ``TAG_WIDTH``
     - read request, held until accepted
   * - ``read_accept``
     - 1
     - the read is taken; low when a write is requested in the same cycle
   * - ``result_valid``, ``result_data``, ``result_tag``
     - 1, 64, ``TAG_WIDTH``
     - read data, three cycles after ``read_accept``, with its tag

The request is registered before the macros. Each bank's output goes into a
register of its own, and the result is the selected bank's register.

csc_matcher
-----------

The matcher takes the finalizer's ``sig_*`` and ``fin_end_*`` ports (without
``fin_end_frame_slot``), the settings and channel
state of ``csc_control``, the display lanes' ``frame_number``
(``display_frame_number``), the history ports under the names
``history_write_*``, ``history_read_*`` and ``history_result_*``, and the
link's verdict ports. It gives ``alarm_bits`` (C) and ``alarm``.

A camera signature is written to the history two cycles after ``sig_valid``.
A display signature selects its record by the parity of
``sig_frame_number``. If the record's mask does not skip the block, it
becomes a job with the record's pair slot, in a queue of two. A job issues
five reads, delays 1 to 5, one a cycle when accepted. The read tag carries
the display signature, the record and the delay (70 bits). Two registered
stages give the distance, and the next adds it to the score and mismatched
count of its record and delay, against the record's ``BLOCK_THRESHOLD``. The
checksum and block count are also kept by record.

A display frame end goes to the record of its ``fin_end_frame_number`` and
is judged when no job of that record is queued or in flight. The older of a
channel's two ends is judged first. Judges run one at a time over five
cycles, lowest channel first, and only while the verdict register is empty. A display watchdog expiry is judged
the same way, after a frame end of the same channel that is ready. The verdict
register holds one verdict until the link takes or drops it. Word 1 [31:24]
carries the channel's dropped count when the verdict is judged.
