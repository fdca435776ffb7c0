Verdite-CSC units
=================

These are the ports between the units of ``verdite_csc``, as the top wires
them. Every unit runs on ``core_clk`` (``clk``) with the synchronized core
reset (``rst_n``, active low, asynchronous assert), except the fabric side of
``csc_link``. ``scan_en`` goes to the test enable of every ``csc_clock_gate``.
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
