Verdite-CSC interface
=====================

This is what is seen at the ports of ``verdite_csc``: the pins, the video tap
protocol, the packets on the message link, the registers and the overlay
masks. Arithmetic and timing rules are in the specification (Verdite-CSC
specification). ``C`` is the parameter ``CHANNELS``.

Ports
-----

Bit ``i`` of a per-channel vector belongs to channel ``i``. In a 48-bit pixel
field, pixel 0 (the left one) is in [23:0] and pixel 1 in [47:24]; each pixel
has R in [23:16], G in [15:8] and B in [7:0].

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - south
     - core clock, 108 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``cam_valid``, ``cam_sof``, ``cam_eol``, ``cam_eof``
     - in
     - C each
     - core_clk
     - south
     - camera beat valid, first beat of frame, last beat of line, last beat of
       frame (with ``eol``)
   * - ``cam_pixels``
     - in
     - 48 C
     - core_clk
     - south
     - two RGB888 pixels a beat; channel ``i`` in [48i+47:48i]
   * - ``disp_valid``, ``disp_sof``, ``disp_eol``, ``disp_eof``, ``disp_pixels``
     - in
     - as camera
     - core_clk
     - south
     - display taps, same format
   * - ``fabric_clk``
     - in
     - 1
     -
     - south
     - link clock, 100 MHz, asynchronous
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - south
     - link reset, active low
   * - ``msg_in_valid``, ``msg_in_data[31:0]``, ``msg_in_last``
     - in
     - 34
     - fabric_clk
     - south
     - inbound word
   * - ``msg_in_ready``
     - out
     - 1
     - fabric_clk
     - south
     - inbound word taken
   * - ``msg_out_valid``, ``msg_out_data[31:0]``, ``msg_out_last``
     - out
     - 34
     - fabric_clk
     - south
     - outbound word
   * - ``msg_out_ready``
     - in
     - 1
     - fabric_clk
     - south
     - outbound word taken
   * - ``alarm``
     - out
     - 1
     - core_clk
     - south
     - registered level, OR of the enabled channels' alarm bits
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - 0 in function; 1 in scan
   * - ``scan_en``
     - in
     - 1
     - static
     - west
     - scan shift enable
   * - ``scan_in[15:0]``
     - in
     - 16
     - core_clk
     - west
     - scan chain inputs, stitched by the flow
   * - ``scan_out[15:0]``
     - out
     - 16
     - core_clk
     - west
     - scan chain outputs; tied low in the RTL, stitched by the flow, so their
       value outside shift is not specified

South pins are placed in tap order: cam0, disp0, cam1, disp1, cam2, disp2
(each tap's 52 pins under its own lane), then ``core_clk`` and ``core_rst_n``,
then the link with ``fabric_clk`` and ``fabric_rst_n``, then ``alarm``.

Link
----

Both directions carry packets of 32-bit words, header first, with ``last`` on
the final word. A word moves in a cycle of ``fabric_clk`` where ``valid`` and
``ready`` are both high. Once ``msg_out_valid`` is high, the word and ``last``
hold until taken, and ``msg_out_data`` and ``msg_out_last`` are 0 while
``msg_out_valid`` is low. ``msg_in_ready`` is low while either side of the link is in
reset, and while the inbound FIFO is full. It changes only at ``fabric_clk``
edges, except that it falls at once with ``fabric_rst_n`` (Verdite-CSC
specification, Resets).

Header
~~~~~~

Bits [31:28] of a header give the packet type. Reserved header bits are sent
as 0 and ignored on receipt.

Inbound packets
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - type
     - name
     - words
     - header
     - body
   * - 0x1
     - register write
     - 2
     - [15:0] register address
     - word 1: data
   * - 0x2
     - register read
     - 1
     - [15:0] register address
     -
   * - 0x3
     - mask write
     - 9
     - [17:16] channel
     - words 1 to 8: mask bits, word ``k`` bit ``j`` for block ``32 (k - 1) + j``

The decoder acts on a packet when its ``last`` word arrives and the packet is
well formed. Otherwise it sends one error packet and changes nothing.

.. list-table::
   :header-rows: 1

   * - fault
     - error code
   * - unknown type
     - 1
   * - ``last`` before or after the type's word count (the packet is taken up
       to its ``last``)
     - 2
   * - register address not in the map, or a write to a read-only register
     - 3
   * - mask write to a channel at or above C
     - 4

A packet with several faults gets the lowest of their codes.

Outbound packets
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - type
     - name
     - words
     - content
   * - 0x8
     - verdict
     - 4
     - below
   * - 0x9
     - read response
     - 2
     - header [15:0] register address; word 1 the data
   * - 0xE
     - error
     - 1
     - [23:16] error code, [15:0] bits [15:0] of the faulty packet's header
   * - 0xF
     - abort
     - 1
     - all other bits 0; closes an outbound packet cut by a core reset

Verdict packet:

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - [31:28]
     - 0x8
   * - 0
     - [27:26]
     - channel
   * - 0
     - [25:16]
     - display frame number, the display ``sof`` count since the core reset,
       modulo 1024; the first frame is 0
   * - 0
     - [15:0]
     - flags
   * - 1
     - [31:24]
     - verdicts of this channel dropped, and its display frames whose end
       was lost, since the last verdict sent, saturating at 255 (below)
   * - 1
     - [23:19]
     - valid candidates, bit 19 for delay 1 up to bit 23 for delay 5
   * - 1
     - [18:16]
     - delay, 0 when no candidate is valid
   * - 1
     - [15:8]
     - blocks scored
   * - 1
     - [7:0]
     - mismatched blocks at the delay
   * - 2
     - [19:0]
     - least score (the score at the delay); [31:20] are 0
   * - 3
     - [31:0]
     - display checksum

Verdict flags, word 0:

.. list-table::
   :header-rows: 1

   * - bit
     - flag
     - in the alarm
   * - 0
     - no-match
     - yes
   * - 1
     - frozen
     - yes
   * - 2
     - over-delay
     - yes
   * - 3
     - stalled
     - yes
   * - 4
     - geometry
     - yes
   * - 5
     - late
     - yes
   * - 6
     - truncated
     - yes
   * - 7
     - history incomplete
     - no
   * - 8
     - no history
     - yes
   * - 9
     - watchdog (issued by the display watchdog, with no frame)
     - no
   * - [15:10]
     - 0
     -

A watchdog verdict has flags stalled and watchdog, and every other field 0
but the channel, the frame number (that of the display's last frame when the
watchdog expired, or 1023 when the display has had no frame since the core
reset) and the dropped count.

The dropped count has two sources:

* Verdicts that the link dropped, because the outbound FIFO had no room for
  them or the link was in reset.
* Display frames whose end was lost before it entered the sum memory's frame
  end queue (Verdite-CSC specification, Frame end queue). The matcher finds
  them from the gap in display frame numbers at the channel's next judged
  frame end (Verdite-CSC specification, Lost frame ends), and the next frame
  verdict reports them.

A watchdog verdict adds no lost ends and carries the count that the channel
holds. Only the link's drops raise that count, and each drop leaves the dropped
verdict's own count plus one, so lost ends that a dropped frame verdict carried
stay in it. A disabled channel sends no verdicts. A gap found at an end judged
while the channel is disabled is not counted. One found after the enable is,
even for ends lost while the channel was off. A lost end with no later end on
its tap is never reported.

Ordering on the link
~~~~~~~~~~~~~~~~~~~~

* Packets never interleave, in either direction.
* The encoder starts a packet only when all its words fit in the outbound
  FIFO. A verdict that does not fit is dropped and counted in the channel's
  next verdict. Read responses and error packets wait for room instead, and
  hold the decoder, so back-pressure on ``msg_out`` reaches ``msg_in``.
* Between packets ready at the same cycle, read responses and errors go first,
  then verdicts, lowest channel first.
* Responses come in the order of their requests.
* A register write acts in the core cycle after its ``last`` word is decoded.
  A verdict judged in that cycle or later uses the new value; one judged
  earlier uses the old. A read returns the value after every write decoded
  before it.

Registers
---------

Addresses are word addresses. All registers are 32 bits; unused bits read 0
and are ignored on write.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
     - meaning
   * - 0x0000
     - ``ID``
     - RO
     - [31:0]
     - 0x4353_4310 + C
     - block identity and channel count
   * - 0x0001
     - ``CHANNEL_ENABLE``
     - RW
     - [C-1:0]
     - all ones
     - channels that issue verdicts and drive the alarm
   * - 0x0002
     - ``EDGE_THRESHOLD``
     - RW
     - [9:0]
     - 64
     - magnitude at which a pixel is an edge; taken by each lane at its ``sof``
   * - 0x0003
     - ``BLOCK_THRESHOLD``
     - RW
     - [9:0]
     - 64
     - distance over which a block is mismatched; taken at each display ``sof``
   * - 0x0004
     - ``MATCH_LIMIT``
     - RW
     - [7:0]
     - 16
     - no-match when the mismatched count is over this
   * - 0x0005
     - ``MAX_DELAY``
     - RW
     - [2:0]
     - 3
     - over-delay when the delay is over this
   * - 0x0006
     - ``FROZEN_MARGIN``
     - RW
     - [19:0]
     - 256
     - least score over which a repeated display frame is frozen
   * - 0x0007
     - ``GUARD_LINES``
     - RW
     - [3:0]
     - 1
     - pairing guard in display lines; 0 acts as 1
   * - 0x0008
     - ``WATCHDOG_CYCLES``
     - RW
     - [23:0]
     - 2,250,000
     - ``sof`` watchdog, about 1.25 frames at 60 frames/s; 0 acts as 1
   * - 0x0009
     - ``WARMUP_LIMIT``
     - RW
     - [7:0]
     - 12
     - verdicts in a row with history incomplete that are allowed; no history
       rises on the next one
   * - 0x000A
     - ``ALARM_STATUS``
     - RO
     - [C-1:0]
     - 0
     - each channel's alarm bit, enabled or not

Overlay masks
-------------

Each channel has 255 mask bits, one a block. A set bit skips the block in
scoring and in the checksum. A mask write replaces all 255 bits of a channel
(bit 31 of word 8, block 255, is ignored). The new mask is taken at the
channel's next display ``sof``. Masks reset to 0, so every block is scored.

Shared resources
----------------

Where requests can meet on one address or resource, the outcome is fixed.

Sum memory
   Each word has its own slot, so no two taps meet on a word. A word is read
   on port A and written on port B two cycles later, and the next access to
   it is a round later. Drain reads and flush reads of one tap take the same
   slots. A new ``sof`` stops the drain, and the flushes of the first line
   hand over what was left.

History banks
   One access a cycle over all banks. A camera write goes first; a matcher
   read waits. A write never meets a read of the same word, since the slot in
   writing is never read.

Link FIFOs
   The inbound FIFO holds 16 words, the outbound FIFO 16. Words leave in the
   order they came. When the outbound FIFO lacks room for a whole verdict, the
   verdict is dropped and counted.

Register writes against verdicts
   As in Ordering on the link. ``EDGE_THRESHOLD`` is taken at each lane's
   ``sof``, and ``BLOCK_THRESHOLD`` and the masks at each display ``sof``, so
   a write in mid-frame never mixes old and new values within a frame. A
   display frame keeps its mask and threshold until the channel's second next
   ``sof``, which bounds this rule (Verdite-CSC specification, Frame pairing).

Tap markers
   A ``sof`` in an open frame ends it as truncated before it starts the new
   frame. ``eof`` without ``eol`` is taken as ``eol`` and ``eof``.
