ECO 1: the one-beat frame
=========================

This note describes release 1.1. ECO 1's patch, script, configuration, views
and make targets are at commit c03c6e9 (tag ``v1.1``), where ``make signoff``
rebuilds 1.0 and then ECO 1. Main holds 1.1's function in its base sources
since commit 9e5b545, and release 2.0 is built from them.

Release 1.1 is release 1.0 with one functional ECO. A beat whose ``sof`` cuts
an open frame and that also carries ``eof`` ended only the cut frame in 1.0,
and the one-beat frame's end was lost. The specification (Frame geometry) ends
the open frame as truncated and then the new frame, whose single beat is a line
of one beat and so a geometry error. A display frame then gets its own
verdict, and a camera frame restarts its channel's history.

The change is a patch, ``eco/one_beat_frame.patch``, to a copy of the released
RTL, model and testbench (``make eco1-src`` writes the copy under
``build/eco1/src``), and a script on the released routed database
(``flow/eco1.tcl``, ``make eco1``). The released sources and scripts are not
edited, so ``make`` still rebuilds 1.0 byte for byte.

RTL change
----------

Stage 0 of each lane gains one register and changes the beat tag that enters
stage 1.

.. list-table::
   :header-rows: 1

   * - register
     - change
   * - ``end_pending`` (new, one a lane)
     - Set by a taken ``sof`` with ``eof`` while a frame is open, or while an
       end is already pending. Cleared otherwise.
   * - ``valid_1``, and the enable of ``u_gate_1``
     - Also set while ``end_pending`` is set, so that a pending end enters stage
       1 in the next cycle even with no beat taken.
   * - ``tag_1.finish``, ``.error``, ``.columns``, ``.rows``, ``.last_lines``
     - With ``end_pending`` the tag carries the one-beat frame's end: finish,
       geometry error, no columns, one row of one line.
   * - ``tag_1.number``, ``.slot``
     - With ``end_pending`` the tag carries the frame counter as it stands,
       which is the one-beat frame's number and slot.

If the cycle after the cutting beat takes a ``sof``, the pending end rides on
that beat as a cut's end does on the cutting beat. A second ``sof`` with
``eof`` in that cycle ends the next one-beat frame in the cycle after.

Why latency and slots do not move
---------------------------------

* A beat that only carries a pending end is not live: it writes no line buffer
  word, adds nothing in the accumulator and loads no flush buffer. The pixel
  path from the input register to the accumulator is untouched, so the lane
  latency stays 8 cycles on every tap (``make check-lane-latency`` runs on the
  patched lane).
* The sum memory's slots are assigned by tap and column from a free-running
  counter, and a lane reaches the memory only through its flush buffer and its
  frame end. The ECO adds frame ends, one a cycle at most as before, on the same
  port. The slot schedule and the flush timing are unchanged.
* The one-beat frame's end leaves the lane one cycle after the truncation and
  the sum memory one round later, which is two ends in the tap's end queue. The
  queue is two deep, so a third end within the same round is still dropped
  (known issues, Function).

Planned size
------------

The patched RTL synthesizes to 87,697 cells against 1.0's 87,687. Synthesis
restructures the changed cones, so the ECO copies them whole from the new
netlist and removes what is left dead in the layout. ``scripts/eco_cones.py``
finds the changed endpoints by following the new registers' outputs through
the logic and by simulating both netlists on the same random leaf values (a
quarter of the values mostly 0 and a quarter mostly 1).

.. list-table::
   :header-rows: 1

   * - item
     - planned
     - built (eco1)
   * - new flops
     - 6 ``end_pending``, and a copy of each register whose copies are all at
       the front end's limit of 16 sinks (about 10)
     - 6 and 10, scan flops stitched after the nearest stitched flop
   * - changed endpoints
     - every register input that a new register reaches, and every one that
       simulation tells apart
     - 206: 186 tag bits, 6 ``valid_1``, 6 clock gate enables, and the 8 bits
       of ``u_matcher.verdict_words[63:56]``
   * - copied gates
     - about 800
     - 833
   * - buffers
     - about 150
     - 138 branch buffers, 13 clock leaf buffers, 3 on full reset and scan
       enable nets, 9 from the repair of new nets over the fanout limit
   * - cells added, removed, moved
     - about 1,000, 500, 0
     - 1,029, 503, 0
   * - rerouted nets
     - about 1,850
     - 1,849

The rerouted nets are those that the script changes. The global route of those
nets is incremental. Where its first session leaves a gcell edge over
capacity, a further session reroutes the nets around that edge. Sign-off
counts 3,111 nets rerouted against 1.0's wiring, the router's moves of
neighbouring nets included. The global route ends with no edge over (the ECO
run record, try 12).

A released net is reused only where it is proved equal to the new cone over
every value of the leaves of both, and only if it has room under the fanout
limit of 8. The reuse is taken from the layout's own netlist, because the
layout's repairs restructured some of the synthesized logic under the same
names: a first try that reused synthesized nets by name was not equivalent.
An endpoint that a new register reaches is taken as changed without
simulation, because random values missed differences that need a long carry
(the frame number bits) to show.

A lane's stage-0 registers lie on both sides of its line buffer, with the
input registers at the pins and the frame state and tag registers above the
SRAM. The copied gates sit with the registers that their cones feed, and read
released values from the nearest point of each value's buffer tree, so that
released nets keep their loads and wires. A value that is still far away, or
whose nets are full, reaches the new gates through a branch buffer of their
own. The first plan of about 700 gates had none of the buffers and copies, and
it missed timing (the ECO run record).

The matcher's bits take the dropped count of the verdict's channel. Both
netlists are correct for every channel that exists, and differ only for a
channel number of 3, which the design never produces (an index that the RTL
leaves unknown). They are copied so that the layout equals the new netlist.
