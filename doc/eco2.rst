ECO 2: every frame end kept or counted
======================================

This ECO is not part of release 3.1's layout, which is a new implementation run
of the whole design (specification, Release 3.1). Its scripts, patch and
sign-off configuration stay in the tree, outside the build and CI, and run at
commit 2139ed7, whose make targets this note names.

Release 3.1 is release 3.0 with one functional ECO on route-21's routed
database. The sum memory keeps three frame ends a tap instead of two, control
and the matcher count the ends that are still lost from the gap in the frame
numbers, and control keeps four pairing records a channel instead of two. The
rules are those of the release 3.1 design note, and the specification states
them.

The change is a patch, ``eco/end_queue.patch``, to a copy of the released
sources (``make eco2-src`` writes the copy under ``build/eco2/src``), and a
script on the released routed database (``flow/eco2.tcl``, ``make eco2``). The
released sources and layout scripts are not edited, so ``make`` still rebuilds
3.0, and ``make check-release-def`` checks that its final DEF is route-21's
byte for byte.

Flow
----

.. list-table::
   :header-rows: 1

   * - target
     - what it does
     - output
   * - ``eco2-src``
     - copies the released RTL, testbench, model and cases and applies the patch
     - ``build/eco2/src``
   * - ``eco2-synth``
     - synthesizes the patched RTL with the project's synthesis script
     - ``build/eco2/synth/verdite_csc.v``
   * - ``build/eco2/patch.tcl``
     - ``scripts/eco_cones.py``: new registers and gates, copied gates and
       changed endpoints, each net given as a reference into the layout
     - ``build/eco2/patch.tcl``, ``cones.rpt``
   * - ``eco2-global``
     - the ECO stage up to global routing, to judge it before routing
     - ``place.odb``, ``global_route.odb``, their timing reports
   * - ``eco2``
     - the whole stage, then GDS and picture
     - ``final.def``, ``final.gds``, ``changes.rpt``, ``summary.txt``
   * - ``eco2-views``
     - LEF, Liberty, SDC, chain order and the frozen table from the ECO
     - ``build/eco2/views``
   * - ``eco2-checks``
     - the own checks pointed at the ECO, and its LEF against 3.0's
     -
   * - ``eco2-equivalence``
     - patched RTL against its netlist, then the folded final netlist against
       that netlist
     - ``build/equivalence/eco2``

The stage has four steps: place, global route, detailed route and finish.
Each step saves its database (``place.odb``, ``global_route.odb``,
``detailed_route.odb``) with the variables that later steps need, and a key
over its inputs. A run starts at the first step whose key changed, from the
database of the step before, so a change to the detailed route step does not
place the ECO again. ``ECO2_STOP`` ends a run after the named step.

Cones
-----

Synthesis restructures the changed cones, so the ECO copies them from the new
netlist and removes what the layout is left with unloaded. Every register,
clock gate input, macro input and output port of the new netlist is an
endpoint. An endpoint has changed when a new register reaches it through logic
or when the two netlists differ at it. Endpoints with up to 16 leaves are
compared for every value of the leaves, and wider ones on the random leaf
values and on a second set of check words with eight densities from 1/32 to
31/32. Random values alone took the dropped gate enable of the matcher's
channel 0 as unchanged, because it differs only with all eight bits of the
dropped count set. A changed endpoint's cone is copied gate by gate until it
meets a net of the released layout's own netlist that computes the same value:

* A net with up to 16 leaves is reused only when both nets are equal for every
  value of the leaves.
* A net with 17 to 64 leaves is copied. The layout's repair restructured most
  of these cones (inverter pairs and complement nets under the synthesized
  names), and the proof could not relate the late flag's cones built on them to
  the synthesized ones.
* A wider net is reused when its leaves are the same and its values agree on
  every random word and on every check word. The proof of the final netlist
  against the patched RTL decides. The check words are needed because reuse
  is matched on the random words: a net of 62 leaves under tap 2's late flag
  agreed on all of them and differed with three ends queued. Without wide
  reuse the cone finder copied 5,715 gates, among them the block mask select
  of the matcher's job registers (2,157 gates under ``job_pair_slot``), which
  did not change.
* Nets of the top's ports are never reused, and a dead cell on a port's net
  stays with its output left open, so that the stage never routes a port net
  again. The detailed router can still move a port net's wires while it clears
  its markers, which changes the abstract's antenna figures on that pin.
* A register whose cell suffix changed keeps its name
  (``camera_started$_DFF_PP0_`` became ``camera_started$_DFFE_PP0P_`` in
  channels 0 and 1), so the new netlist's register takes the released name.

Copied cells and nets keep their unit's path (``u_control.eco2_01911_``), so
that the regions, the region check and the power table find their unit.

New registers
-------------

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - clock
   * - ``u_sum_memory``
     - ``queue_third`` (25 bits, 6 taps)
     - ``u_gate_queue_tail``, as ``queue_tail``
   * - ``u_control``
     - ``g_pair[2]`` and ``g_pair[3]`` pairing records (valid, number, slot)
       and their candidate bits, ``last_end_number``, ``last_end_known``
     - new gates ``g_pair[p].u_gate_pair`` and ``u_gate_last_end``
   * - ``u_matcher``
     - ``channel_end_number``, ``channel_end_known``, ``k_lost``,
       ``in_number_high``
     - new gates ``u_gate_end_number``, and ``u_gate_compare`` for ``k_lost``
   * - sum memory, finalizer
     - bit 1 of the frame number along the end path, which 3.0 never read
     - as the other bits

Each new register is the scan twin of its synthesized flop and starts at its
sibling, the released register of its module on the same reset. A new flop on
a released gate joins the nearest leaf of that gate's tree with room under the
fanout limit of 8, or a leaf buffer of its own that copies the chain of buffers
above the nearest leaf, so that it keeps the leaves' sense and depth. A new
gate joins the core clock where the nearest released gate does, since a leaf
would put its own tree's delay on top of it. A new gate drives up to 8 flops
itself and more through leaf buffers, one for each group of nearby flops.

Reset and scan enable come from the sibling's tree, at the nearest net with
room. A released net further than 80 um away is read through a branch buffer
beside its driver, so that its own wire stays as it was. Copied gates read
released values the same way: from the nearest point of the value's tree
with room, and through a branch buffer beyond 80 um. A copied inverter pair is
never taken as a tap of a value, since each inverter of a pair could then read
the other's output and close a loop.

Placement and scan
------------------

The new cells start where the rules above put them. The placer then moves only
the new cells (every released cell fixed, target density 0.92), each inside
its region group, and the legalizer follows with the released cells locked.
In try 13 the starts alone left the copied cones of the late flag spread at
the mean of their pins, at -2.95 ns of setup after the global route's repair,
and with the placer the same patch had -0.12 ns there.

Every new cell of a unit with a region is placed inside its region. The
regions are found from the macros as placement found them, and hold only the
new cells. A new cell of no unit joins the region that it starts in, because
the legalizer keeps all other cells out of a group's region. The new cells of
the sum memory keep 60 um away from the east slot's west edge beside the lanes,
where the lanes' flush words enter and route-21 already had its overflowed
gcell edges. Released cells are held in place throughout, and the change list
counts the released cells that moved.

Each new flop enters the chain of the nearest stitched flop on its own clock
root, next to it, while the chain has fewer than 56 new flops. The chains are
1,159 and 1,160 flops long, so they stay within 5% of each other.

Repair
------

The new logic is repaired on placement estimates for setup and the electrical
limits, on the global route for setup and hold, and on the extracted routed
wires in up to two rounds. Each round holds the released cells and nets, so
that it buffers and sizes only the ECO's own gates and nets, and the new clock
leaves are held as well. New flops on released clock leaves make those leaves
later, so the nets into hold ends that miss may take hold buffers too. The
repair is told not to place the die again, which would move released cells.
The stage aims at 0.55 ns of setup on the paths through the new logic and at
``eco_hold_margin`` of hold. What still misses after the last round is kept in
the stage's summary.

Size
----

.. list-table::
   :header-rows: 1

   * - item
     - built
   * - new flops
     - 345: 153 in the sum memory, 147 in control, 42 in the matcher, 3 in the
       finalizer
   * - register copies for registers at the sink limit
     - 6
   * - new clock gates and clock buffers
     - 12 and 66
   * - changed endpoints
     - 259
   * - copied gates
     - 3,058 planned by the cone finder
   * - cells added, removed, resized, moved
     - 6,527, 779, 0, 0
   * - nets rerouted
     - 9,022

The change list by unit and region is committed as ``runs/eco2.changes.rpt``,
and the run record eco2 gives the trials, the timing and the checks.
