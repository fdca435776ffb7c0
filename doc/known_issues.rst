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
  cycles is such a case: the own check ``check-end-burst`` runs it on the
  patched copy (the ``end_burst`` run, outside the twelve that sign-off runs),
  fails on the lost third end, and stands in the pending list.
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
the patched copy of 1.1 in signoff-10, signoff-12 and signoff-13), but these
survivors change nothing that the specification defines:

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
and tap 2), and the arguments hold for its RTL. The lane's column test and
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

* The fourth and fifth history banks face each other across an 80 um channel
  that placement keeps free of logic. Their capture registers are placed at
  their pins, inside the channel, after global placement, and the register
  outputs then run to the channel's ends.
* The router leaves a loop on one net (a ring on Metal1 beside its pins,
  route-15 and every later route of that layout). The router does not count it
  as a violation and the sign-off routing check passes. Rerouting the net
  brings the same loop back, so it is counted apart from the wiring faults.

Equivalence
-----------

The final netlist is proved equal to the RTL in two steps: the synthesized
netlist against the RTL, then the final netlist against the synthesized one.
For the second step the 261 register copies that the stitch stage makes are
folded into their 201 originals, because the equivalence checker found no
relation for them on its own.

* The fold is sound once each copy has loaded. A copy is folded only if it is
  its original's cell apart from drive strength, and its D, clock, reset and
  scan enable come from the same sources as the original's (through buffers,
  and through inverters of the same parity) or from tie cells of the same
  value. With scan enable low, as the proof holds it, both then load the same
  value at the same edges and are cleared by the same reset, so they stay
  equal from the first load or reset on. Before that, a copy of a register
  without a reset holds its own power-up value, and 253 of the 261 copies are
  such registers behind a clock gate. The RTL leaves these registers undefined
  until their first load as well, but no check shows that a copy and its
  original are not read apart in that window.
* The scan data pins of copies differ by chain order and are not compared.
  Scan shift is checked by simulation instead.
* The two steps are two certificates. Their composition is not checked by the
  tool.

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
