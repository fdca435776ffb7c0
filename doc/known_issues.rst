Verdite-CSC known issues
========================

These are weaknesses found by tests, by reasoning or by the tools, that are not
fixed yet. Each stays listed until a change removes it.

Function
--------

* A beat that carries a ``sof`` cutting an open frame and also ``eof`` is taken
  as the truncation only, so that one-beat frame's end is lost.
* Frames a few beats long can queue more than two frame ends in a tap of the
  sum memory; further ends are dropped. Such frames always have a geometry
  error, so their signatures are unspecified, but their verdicts can be lost.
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

The sign-off mutant check passes (27 of 30 and 18 of 20), but these survivors
change nothing that the specification defines:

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

Layout
------

* Each line buffer output drives one capture register, but a camera line
  buffer's pins face the display buffer stacked below it across a 40 um gap
  that the two halos fill. Neither the capture registers nor the route stage's
  pin buffers can be placed at those pins, so the nets run around the macro. A
  trial route of this RTL left twelve outputs of the camera buffers
  (bits 16 to 19, in the middle of the pin edge) over the SRAM's 64 fF, the
  worst at 131.5 fF, and the miss stays listed as pending. Six rows between the
  stacked buffers let the registers sit at the pins, and a trial route with
  them left no line buffer output over the limit.
* Hold in scan capture is checked at both corners and met, but the flow's hold
  repair times only ``func`` and ``shift``.

* The capture registers of the fourth and fifth history banks sit beyond the
  cell-free channel that both banks' pins face, so each of those outputs has a
  buffer at its pin, and the read paths of the east-slot banks are the slowest
  setup paths (+0.237 ns in route-6).
* Global routing ends with no overflow, but the incremental route after repair
  reports a small local overflow that it reroutes without saying how it ended;
  detailed routing then leaves no marker.
* The static IR drop is taken with the grid fed over all its TopMetal1 supply
  pins. A chip grid that lands on fewer points will show more drop.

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
