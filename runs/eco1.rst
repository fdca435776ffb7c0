eco1: the one-beat frame ECO on the released routed database
=============================================================

``make eco1`` on route-16's routed database (``build/eco/eco.odb``, the one
that 1.0's finish stage reads). The patched RTL synthesizes to 87,697 cells
against 1.0's 87,687, and ``scripts/eco_cones.py`` finds 190 changed endpoints
and 6 new flops, with about 700 gates to copy. Every try below used that same
patch and kept the released cells in place. They were judged on the routed,
extracted ECO before sign-off.

.. list-table::
   :header-rows: 1

   * - try
     - placement of the new gates
     - result
     - next
   * - 1
     - at the mean of the pins they join, padded one site a side
     - 165 gates over 45 um from their target (375 um at most), one vertical
       gcell edge over by a track beside the third lane's line buffer
     - the overflow came from gates that the legalizer sent across the line
       buffer stack
   * - 2
     - as 1, smaller reserve on the upper layers
     - the same edge, its capacity unchanged (the routed wires around set it)
     - taken back
   * - 3
     - on the sites that the removed cells left
     - 40 edges over
     - taken back
   * - 4
     - flops at a sibling flop, gates at the mean of their released pins
     - setup -3.9 ns: a lane's input registers sit at the pins and its frame
       state above the line buffer, so cones spread over 500 um
     - place each gate with the registers that its cone feeds
   * - 5
     - with the registers that the cone feeds, inputs taken from the nearest
       register copy or buffer of the same sense
     - 65 um at most; setup met after a repair round of 717 buffers, but 24
       released cells moved by a site in the repair's own legalization
     - released cells FIRM before the repair
   * - 6
     - as 5
     - 0 released cells moved, setup +0.260 ns and hold +0.060 ns in our own
       timing, 0 markers, one edge over; sign-off (signoff-10 on this layout)
       saw setup -0.189 ns on a stage-1 path, and our own checks failed stage
       balance (stage 1 at 8.33 ns against stage 6 at 5.86 ns) and fanout
       (``input_sof`` copies up to 20 sinks)
     - see below

The stage-1 paths of try 6 ran through buffers that the repair had put on
released nets which a new gate joined, in front of released loads too (three
buffers on ``input_sof`` of the third lane, 0.7 ns), and the input taps had
piled loads onto register copies. The script was changed in these steps, each
judged on the routed ECO and, from try 9 on, by our own equivalence proof of
the ECO's final netlist against the patched RTL's synthesized netlist
(``make eco1-equivalence``).

.. list-table::
   :header-rows: 1

   * - try
     - change
     - result
   * - 7
     - released nets kept as they are: taps from the nearest point of a
       value's buffer tree with room, branch buffers for far values, repair on
       new nets only, aiming at 1.3 ns of setup on the changed endpoints
     - setup +1.086 ns, hold -0.403 ns on a new flop's scan input: its clock
       leaf had been chosen before it was placed, 1 ns late
   * - 8
     - clock leaf and then reset and scan enable chosen after placement;
       no tap onto a full net
     - setup +1.085 ns, hold +0.024 ns, 0 gcell edges over, but
       ``input_sof`` copies up to 23 sinks (fanout check)
   * - 9
     - copies of registers at the sink limit; sinks counted through new
       buffers and inverters
     - fanout met, but not equivalent: tag bits of the frame number
   * - 10
     - reuse proved on the layout's own netlist, and every endpoint that a new
       register reaches taken as changed (206 in place of 190)
     - equivalent, but one ``input_sof`` copy at 17 sinks through a reused
       buffer of its tree
   * - 11
     - the sink limit judged at the register above a reused buffer, and a copy
       that serves a complement gets its own inverter
     - equivalent (exit 0), setup +1.018 ns, hold +0.051 ns, stage balance
       1.700 ns, fanout worst 16, 0 markers, 0 antenna faults, 0 released
       cells moved; 2 gcell edges over by one track at global route

Try 11's global route ended with 2 gcell edges over by one track each. They
were vertical, in the first and second lanes' stage-0 logic (capacity 3 and
13, usage 4 and 14), on ECO nets among released ones. A session's passes rip
up the nets around a crowded edge, but the first session, with 1,845 nets
to route, ran out of its passes there. A scratch session on try 11's placed
database showed the cause and the cure: more rounds in the same session
(``-congestion_iterations 100``) left the same 2 edges, while a second
incremental session, with no new edits, rerouted the nets around them and
ended with 0 over on every layer. The router's congestion report had also
hidden this: a session that stores no markers keeps the last session's in
the report, so the script now clears the global route markers before each
session and counts the markers that the session stored.

.. list-table::
   :header-rows: 1

   * - try
     - change
     - result
   * - 12
     - after a session that leaves edges over, further sessions (up to 4 in
       all) reroute the nets around them; overflow counted from the markers
       that the last session stored
     - 0 gcell edges over after 2 sessions (and after the one session of the
       repair), equivalent (exit 0), setup +1.006 ns, hold +0.051 ns, 0
       markers, 0 antenna faults, 0 released cells moved

Try 12 is the ECO as committed. Its figures in our own timing (extraction with
the flow's nominal rules, six scenes; ``build/eco1/summary.txt``):

.. code-block:: text

   setup WNS (all scenes)       1.006 ns
   hold WNS (all scenes)        0.051 ns
   cells added: 1029
   cells removed: 503
   cells moved: 0
   nets rerouted: 1849
   ECO route overflow           0 gcell edges
   repairs: electrical
   antenna faults after detailed route: 0, 0 repair rounds
   router DRC markers: 0
   chains: 1158 to 1164 flops

The script's own lines on the two sessions (``build/eco1/eco1.log``); the
router's congestion table gave 2 edges over on Metal2 after the first and 0 on
every layer after the second:

.. code-block:: text

   ECO route session 1 left 2 gcell edges over capacity; rerouting around them
   ECO route: 0 gcell edges over capacity after 2 session(s)
