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
* ``csc_matcher`` ``take_next`` stuck: the second job entry never fills at the
  finalizer's rate of one block every nine cycles.
* ``csc_sum_memory`` emit while a flush is pending: moves a camera frame end
  by up to one round, inside the bound that the specification gives.

Layout
------

* After placement, 12 slew and 39 capacitance violations remain on SRAM pins.
* Only 11 of 348 history bank pins lie on the Metal2 track grid, which may
  hurt pin access at routing.
* The fifth history bank sits directly under the fourth, mirrored, so both
  banks' pins face the same 40 um channel. The routed congestion there must be
  checked.
* Equivalence of the synthesized netlist to the RTL is undecided: the checker
  ran out of its budget without a proof three times.
