eco2: release 3.1's frame-end ECO on route-21
=============================================

``make eco2`` on route-21's routed database (``build/eco/eco.odb``, the one
that 3.0's finish stage reads), with ``eco/end_queue.patch`` from the RTL of
release 3.1. The patched RTL synthesizes to 75,643 cells against 3.0's 73,408.
``scripts/eco_cones.py`` finds 277 changed endpoints, 345 new flops and 12 new
clock gates, with 2,466 gates to copy. Every try kept the released cells in
place and was judged at placement and global route before it was routed.

Trials
------

.. list-table::
   :header-rows: 1

   * - try
     - change
     - result
   * - 1
     - sum memory part only (150 flops, 1,880 copied gates), gates at the mean
       of all released loads of their cone
     - global route 27 gcell edges over, setup -4.48 ns and hold -0.69 ns at
       global route; a new flop's scan input behind a link flop on another
       clock tree, 1.3 ns apart
   * - 2
     - branch buffers from 40 um, repair at placement
     - 2,553 edges over: the legalizer kept the branch buffers out of the
       new cells' regions and moved them up to 1,348 um
   * - 3
     - the whole patch
     - 5,715 gates to copy, 2,157 of them under ``job_pair_slot`` (the block
       mask select, which did not change but has 255 leaves); wide nets reused
       on equal leaves and random words: 2,466
   * - 4
     - cells of no unit join the region they start in
     - 286 edges over, piled up around control's new cones; new gates clocked
       at a leaf were 1.2 ns late (hold -0.48 ns)
   * - 5
     - copied gates spread over three rounds, new flops at their siblings, new
       gates clocked where the nearest released gate is
     - 293 edges over, 100 of them at the east slot's west edge; recovery
       -0.85 ns at released reset pins whose nets new flops had joined
   * - 6
     - no new cells within 60 um of the east slot's west edge beside the lanes
     - 312 edges over at global route, 0 router markers; setup -2.74 ns on the
       routed wires, two repair rounds gained little
   * - 7
     - reset and scan enable through branch buffers beyond 80 um
     - setup -0.96 ns on the new logic, -1.11 ns in all, hold -0.30 ns in
       capture at ``queue_tail`` scan inputs on leaves that the new flops made
       later, 38 electrical misses, ``back_north`` at 81.6%
   * - 8
     - every reset and scan enable pin through a branch, branches from the top
       of a value's buffers
     - setup -4.02 ns on the routed wires: taken back
   * - 9
     - hold ends behind the later leaves may take hold buffers, repairs never
       place the die again
     - setup -0.54 ns on the new logic, -0.77 ns in all, hold +0.051 ns;
       equivalence refused a loop through two copied inverters, each taken as
       the other's tap
   * - 10
     - only copied inverter pairs left out of a value's taps, the ECO's own
       reset and scan enable branches kept as taps
     - the layout below

Try 10 is the ECO as committed (``build/eco2/summary.txt``, our own timing on
the flow's extraction, six scenes):

.. code-block:: text

   run time                     673 s
   setup WNS (all scenes)       -1.391 ns
   hold WNS (all scenes)        0.052 ns
   new flops                    345
   new clock gates              12
   new clock buffers            63
   cells added                  5542
   cells resized                0
   cells removed                700
   cells moved                  0
   nets rerouted                7261
   new logic at placement       -1.188 ns, hold -0.323 ns
   new logic at global route    0.162 ns, hold 0.082 ns
   new logic after routing      -1.378 ns, hold 0.007 ns
   new logic final              -1.391 ns, hold 0.058 ns
   electrical misses: 23
   antenna faults after detailed route: 0, 0 repair rounds
   router DRC markers: 0
   chains: 1160 to 1216 flops

Global routing of the ECO's nets left 314 gcell edges over their adjusted
capacity, and 225 after its repair, against route-21's 5. The detailed router
took them all and ended with 0 markers, and the later incremental sessions of
the repair rounds left 4 and then 70 edges in the regions they rerouted. The
hot spots are the north band where control's and the matcher's new cones meet
(x = 1,500 to 1,650 um, y = 900 to 1,050 um) and the sum memory's column
beside the fifth and sixth lanes (x = 2,950 to 3,100 um, y = 100 to 450 um).

The setup misses are all on the new lost-end logic of control. Each
channel's ``slot_ok`` and geometry gate enable take two 10-bit differences of
frame numbers and their comparison in the cycle in which the finalizer's end
arrives (``u_finalizer.fin_end_frame_number[1]`` to
``u_control.g_channel[1].slot_ok[3]``, -1.39 ns). Synthesis left the copied
cones as ripple chains, because the whole clock was out of its reach (FLOW-042
at -2.18 ns). The estimates of the global route saw +0.16 ns on the same
paths, and the extracted wires 1.5 ns less, and the repair rounds on the
routed wires gained nothing on them.

Checks on the ECO
-----------------

``make eco2-checks`` on this layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-regions``
     - fails: ``back_north`` at 81.0% (591,084 of 729,443 um2) against the 80%
       ceiling, 76.3% before the ECO; every other region keeps its ceiling, and
       every unit has under 5% of its area outside its region
   * - ``check-sram-clocks``
     - passes, every read path of the 12 SRAM ports at or below zero skew
   * - ``check-clock-gating``
     - passes, 96.0% of 18,619 synthesized and 18,904 final registers behind a
       gate
   * - ``check-capture-hold``
     - passes, +0.084 ns slow and +0.034 ns fast
   * - ``check-stage-balance``
     - passes, spread 1.495 ns (limit 1.9 ns)
   * - ``check-fanout``
     - passes, worst 16 sinks
   * - ``check-scan-shift`` on the ECO netlist
     - passes, 16 chains of 1,160 to 1,216 flops (4.83%)
   * - ``check-lane-latency``
     - passes, 8 cycles on all 6 taps
   * - ``eco2-check-lef`` and its fault case
     - passes, size, 423 pins, shapes and obstructions equal to 3.0's; the
       fault case is refused
   * - ``check-release-def`` and its fault case
     - passes on the rebuilt route-21 DEF; the fault case is refused

The LEF built from the ECO is not byte for byte 3.0's: the antenna figures of
6 pins (``disp_pixels[101]``, ``disp_pixels[143]``, ``msg_in_data[1]``, ``[2]``,
``[3]``, ``[8]``) follow the wires of their nets, which the incremental global
route rerouted around its congestion. Pin order is 3.0's.

Sign-off's slack and electrical groups (``signoff run
signoff/verdite_csc-eco2.toml --only slack,electrical --out
build/signoff-eco2-trial``) fail on the same paths:

.. code-block:: text

   fail recovery/func/slow_1p08V_125C: -0.096376 ns (at least 0), u_core_reset.second$_DFF_PN0_/Q to u_control.g_channel[2].g_pair[3].record_number[6]$_DFF_PP0_/RESET_B; 5 of 7352 endpoints miss, by 0.4116 ns in all
   fail setup/func/slow_1p08V_125C: -1.3878 ns (at least 0), u_finalizer.fin_end_frame_number[1]$_DFF_PP0_/Q to u_control.g_channel[1].slot_ok[3]$_DFFE_PP0P_/D; 37 of 38862 endpoints miss, by 29.42 ns in all
   fail slew/func/slow_1p08V_125C: 22 pins over; worst u_control.g_channel[1].last_end_number[1]$_DFF_PP0_/SCE 3.434 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 4 pins over; worst rebuffer13385/X 417.6 fF (at most 300)
   fail fanout/func/slow_1p08V_125C: 2 pins over; worst u_sum_memory._04672_/X 9 (at most 8)

The capacitance and fanout misses are on released cells whose nets the new
cells joined within the branch reach, which the repair may not touch. The
slew misses are on a new scan enable branch.

Equivalence
-----------

``make eco2-equivalence`` runs the project's two steps. The patched RTL
against its synthesized netlist is proved (``build/equivalence/eco2/synth``):

The proof ends equivalent (exit 0), with the scan inputs held at 0 (excerpt
in the tools' README, Log excerpts).

The folded final netlist (285 register copies of 219 registers and 81 clock
gate copies folded) against that netlist is not (``build/equivalence/eco2/final``):

The proof ends not equivalent (exit 1) at 12 points that differ: the
matcher's ``g_channel[0].u_gate_dropped`` enable and the ``queue_tail[23]``
data of several taps (excerpt in the tools' README, Log excerpts).

Bit 23 of a queue entry is its ``late`` flag. A scratch try in
``build/eco2_fix`` reused no wide net whose random words are less than an
eighth ones or zeros (2,588 copied gates, the cone of ``g_tap[1]``'s
``queue_tail[23]`` grew from 12 to 30 gates) and ended with the same 12
points, so a wide net matched on random words is not their cause. The matcher's
reads past the end of a table (channel 3), whose values the two syntheses
chose apart, remain to be looked at, with the late flag's cone. The try before
this one ended on a loop instead, so this is the first proof of the ECO's
layout.

Second round
------------

The RTL changed after try 10 (``eco/end_queue.patch`` with control's next
expected end number, and pairing records 0 and 1 at 3.0's places on the
pairing and candidate buses). The patched RTL synthesizes to 75,205 cells,
and the proof of that netlist against the patched RTL is EQUIVALENT (exit 0).
With the released cone finder the patch needs 257 changed endpoints, 345 new
flops, 12 new clock gates and 2,233 copied gates (try 11).

We found two faults in the cone finder by simulating the patch on the layout's
netlist against the patched netlist, on leaf values drawn apart from the
cone finder's own:

* A wide net was reused when its leaves were the same and it agreed on the
  random words, but reuse is matched on those same words. The net under
  tap 2's ``queue_tail[23]`` (the late flag, 62 leaves) agreed on every random
  word and differed on 4 of 4,096 check words, with three ends queued. Wide
  nets must now also agree on a second set of check words with densities
  from 1/32 to 31/32.
* The dropped gate enable of the matcher's channel 0 was taken as unchanged,
  because it differs only with all eight bits of the dropped count set.
  Endpoints with up to 16 leaves are now compared exhaustively, and wider ones
  on the check words too. Two endpoints were added (the dropped gate of
  channel 0 and tap 1's ``u_gate_queue_tail``).

With both fixed (try 12) the patch agrees with the patched netlist at every
endpoint, but the proof of try 12's final netlist gave no verdict:

The proof then ends undecided (exit 2) at 6 points of the ``queue_tail[23]``
data, with a repair buffer named as a suspect (excerpt in the tools' README,
Log excerpts).

The late flag's cones were built on the layout's restructured nets (repair
inverter pairs such as ``rebuffer12159`` under the synthesized names), which
the proof could not relate to the synthesized cones. Try 13 copies every wide
net of 64 leaves or fewer instead of reusing it, which takes 3,058 copied
gates. Its placed netlist and its final netlist are both proved.

.. list-table::
   :header-rows: 1

   * - figure
     - try 10
     - try 11
     - try 12
     - try 13
     - try 14
   * - changed endpoints, copied gates
     - 277, 2,466
     - 257, 2,233
     - 259, 2,236
     - 259, 3,058
     - 259, 3,058
   * - cells added, removed
     - 5,542, 700
     - 4,790, 701
     - 4,733, 723
     - 6,270, 779
     - 6,527, 779
   * - new logic setup at placement, after its repair
     - -1.19 ns
     - -6.57 ns, +0.34 ns
     - -6.84 ns, +0.47 ns
     - -8.37 ns, -4.02 ns
     - -6.12 ns, -1.36 ns
   * - setup at global route, after its repair (all paths)
     - +0.16 ns
     - +0.36 ns, +0.63 ns
     - +0.36 ns, +0.63 ns
     - -2.46 ns, -2.95 ns
     - -1.00 ns, -0.12 ns
   * - final setup, slow func (all paths)
     - -1.39 ns
     - +0.036 ns
     - -0.253 ns
     - -5.424 ns
     - -1.463 ns
   * - final setup, slow shift
     -
     - +0.286 ns
     - +0.235 ns
     - -1.752 ns
     - -1.329 ns
   * - final hold, all scenes
     - +0.052 ns
     - +0.055 ns
     - +0.056 ns
     - +0.060 ns
     - +0.050 ns
   * - global route overflow, after its repair (edges)
     - 314, 225
     - 476, 403
     - 415, 329
     - 512, 629
     - 380, 403
   * - overflow after the last repair round (edges)
     - 70
     - 23
     - 0
     - 478
     - 102
   * - router markers
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``back_north`` after the ECO
     - 81.0%
     -
     - 79.9%
     - 79.8%
     - 79.9%
   * - port nets whose wires changed
     - 6
     -
     - 7
     - 12
     - 16
   * - electrical misses
     - 23
     - 12
     - 18
     - 12
     - 14
   * - equivalence of the final netlist
     - NOT-EQUIVALENT (12 points)
     - not run
     - INCONCLUSIVE (6 points)
     - EQUIVALENT (exit 0)
     - EQUIVALENT (exit 0)

Try 11 is the released cone finder on the new RTL, so its proof would fail
as try 10's did. Route-21 alone has +0.583 ns of setup and 5 edges over.

Try 14 is try 13's patch with the placer moving the new cells before
legalization (every released cell fixed, the new cells in their region
groups, target density 0.92), run beside the ECO in ``build/eco2_try14``. Its
placed and final netlists are both proved. Its worst setup paths run to tap
1's ``queue_tail`` data (-1.24 ns), and its worst check is the recovery of
``g_lane[1].u_lane.event_valid$_DFF_PN0__copy2/RESET_B`` (-1.46 ns), a register
copy that the ECO added. The placer is now the stage's default, so
``build/eco2`` still holds try 13 until the stage runs again.

The setup of try 13 is lost in the copied cones. The worst path runs from
``u_sum_memory.g_tap[4].row_frame[4]`` through the copied frame number
comparison of the late flag to ``g_tap[4].queue_tail[21]`` (-5.42 ns). These
cones were the layout's own fast structure in try 12, and copied from the
synthesized netlist they are ripple chains placed at the mean of their pins.
In try 12 the worst paths were control's ``slot_ok[1]`` of channels 1 and 2
(-0.25 ns) and the released ``u_history.u_gate_macro`` enable (+0.05 ns, +0.58
ns in route-21), whose nets the new cells joined.

No port net is in the ECO's list of nets to route (the stage now reports it,
and a dead cell on a port's net would stay with its output open, which did not
occur). The port nets whose wires changed (``msg_in_data[1]``, ``[2]``,
``[3]``, ``[8]``, ``disp_pixels[143]`` and more) keep their pins and loads.
The detailed router rerouted them while it cleared its markers near the south
edge, so the abstract's antenna figures on those pins can change.

``make eco2-checks`` on try 13 passes every check but one. ``check-regions``
passes with ``back_north`` at 79.8%, the clock gating check at 95.9% of 18,910
registers, capture hold at +0.114 ns slow and +0.031 ns fast, stage balance at
a spread of 1.523 ns, scan shift with 16 chains of 1,160 to 1,216 flops
(4.83%), and the lane latency at 8 cycles on all 6 taps. The LEF check passes
and its fault case is refused. ``check-fanout`` fails:

.. code-block:: text

   FAIL: 2 of 9207 front-end registers drive more than 16 sinks, the worst g_lane[3].u_lane.event_valid$_DFF_PN0__copy2 drives 21

The six register copies that try 13 added for lane registers at the sink
limit take the loads of the copied cones, and the electrical repair then adds
more loads beside them.

The LEF of try 13 differs from 3.0's in the antenna figures of 12 pins
(``cam_pixels[105]``, ``disp_pixels[94]``, ``[130]``, ``[143]`` and
``msg_in_data[1]``, ``[2]``, ``[3]``, ``[5]``, ``[6]``, ``[8]``, ``[9]``,
``[15]``).

Open
----

* Setup of try 14 (-1.46 ns at the slow corner, -1.33 ns in shift) is still
  far from the +0.5 ns aim. The copied queue cones need sizing on their worst
  paths, and the ECO's register copies need their reset from a nearer branch.
  Neither was tried.
* Global routing overflow (380 edges, 102 after the last round in try 14)
  against route-21's 5.
* The detailed router changes the wires of up to 12 port nets, so the LEF's
  antenna figures on those pins change.
* 12 electrical misses, and ``check-fanout`` on two lane register copies.
* Sign-off's groups were not run on this round.

Third round, not landed
-----------------------

The changes of tries 15 to 17 were made after the stage above landed, and
are not in it. They stand in ``runs/eco2-round3.patch``, the ``git diff`` of
the stage's scripts from the landed ones, so the next round can start from
them. The landed stage makes try 14's placement its default.

Tries 15 and 16 start from try 14's patch in ``build/eco2_try15`` and
``build/eco2_try16``, with the layout tool at 6 threads.

The recovery miss of try 14 was a wire, not a cone. The register copy
``g_lane[1].u_lane.event_valid$_DFF_PN0__copy2`` had taken its reset beside
its register (x = 3,213 um), and the placer then moved it to its loads at
x = 878 um. The repair built a chain of 40 buffers along the way, and the last
one drove 0.53 pF:

.. code-block:: text

   2    0.532    1.591    0.993   11.277 ^ load_slew20962/X (sg13g2_buf_2)
                 2.263    0.867   12.144 ^ g_lane[1].u_lane.event_valid$_DFF_PN0__copy2/RESET_B (sg13g2_sdfrbpq_1)
                                  -1.463   slack (VIOLATED)

Every reset pin of the lanes and the sum memory hangs from one tree (the
reset mux ``_5161_``), so each copy now takes its reset again after placement,
from the net of that tree with room whose loads are nearest to its placed
point (6 to 135 um in try 16). A copy also takes at most 12 sinks, and the
loads are shared out in the order of their x (9 copies against 6).

The worst setup path of try 14 ran from ``g_lane[1].u_lane.flush_frame_number[2]``
through a repair buffer that drove 0.31 pF at 0.97 ns of slew into the copied
queue cone of tap 1. The routed repair sizes only new cells, so drivers on the
200 worst routed paths with a slew over 0.25 ns now take the next drive of
their cell, released ones too. In try 15 the legalizer moved 17 sized cells
over 12 rows (up to 289 um), so a sized cell that moves more than 10 um keeps
its old size from try 16 on.

The overflow of try 14 lies in two places. At the global route 189 of the 380
edges are in back_east at x = 2,920 to 3,190 um and y = 90 to 430 um, just
east of the corridor kept free beside the lanes, where the placer packed the
sum memory's new cones at density 0.92 (147 of them vertical), and 174 are in
back_north's control and matcher band at x = 1,340 to 1,500 um and y = 840 to
1,090 um. After the last round 94 of the 102 are in the back_east column.
Try 16 makes the placer routability driven, so that it swells the new cells in
congested gcells.

Port nets are marked dont_touch (``setDoNotTouch`` on every net with a port)
in both routing steps, set again after each repair, since the repair clears
every net's mark. The detailed router still moved wires of 7 port nets in try
15 (marked in the detailed route only) and 8 in try 16 (``msg_in_data[0]``,
``[2]``, ``[8]``, ``[25]``, ``[28]`` to ``[31]``). Each left 0 router markers.
The counts compare the routing of every port net in the final DEF with
route-21's, and 421 port nets are compared.

A scratch try 17 on try 16 also gave the port nets to the detailed router as
``-first_nets``, which routes them first and lets them give way last. It
moved 7 of them (``msg_in_data[25]`` kept its wires), with setup +0.077 ns,
hold +0.052 ns and 0 markers, so the option is not kept. Every moved port net
enters at the south edge near x = 3,006 um, below the congested back_east
column.

.. list-table::
   :header-rows: 1

   * - figure
     - try 14
     - try 15
     - try 16
   * - change
     - default of round 2
     - copies split and reset again, sizing, port nets held in detailed route
     - try 15, sizing within 10 um, port nets held in both routing steps,
       placer routability driven
   * - new logic setup at placement, after its repair
     - -6.12 ns, -1.36 ns
     - -4.72 ns, -1.90 ns
     - -9.09 ns, -0.88 ns
   * - setup at global route, after its repair (all paths)
     - -1.00 ns, -0.12 ns
     - -0.22 ns, -0.33 ns
     - +0.03 ns, +0.51 ns
   * - setup on the routed wires, before repair
     - -1.76 ns
     - -2.04 ns
     - -0.91 ns
   * - final setup, slow func, slow shift
     - -1.463 ns, -1.329 ns
     - -1.906 ns, +0.366 ns
     - +0.170 ns, +0.078 ns
   * - worst recovery at a register copy
     - -1.46 ns
     - +0.18 ns
     - +0.26 ns
   * - final hold, all scenes
     - +0.050 ns
     - +0.021 ns
     - +0.054 ns
   * - global route overflow, after its repair (edges)
     - 380, 403
     - 400, 393
     - 460, 289
   * - overflow after the last repair round (edges)
     - 102
     - 169
     - 264
   * - router markers
     - 0
     - 0
     - 0
   * - cells sized on the worst paths (released)
     - 0
     - 117 (32) in round 1
     - 4 (4)
   * - lane registers over 16 sinks
     - 2, worst 21
     -
     - 1, worst 18
   * - port nets whose wires changed
     - 16
     - 7
     - 8
   * - electrical misses
     - 14
     - 20
     - 28
   * - equivalence of the final netlist
     - EQUIVALENT (exit 0)
     - not run
     - EQUIVALENT (exit 0)

The proof of its folded final netlist (294
register copies of 219 registers and 81 clock gate copies) against the patched
RTL's netlist:

The proof ends equivalent (exit 0), with the scan inputs held at 0.

``check-fanout`` on try 16 still fails on a copy of the stitch stage:

.. code-block:: text

   FAIL: 1 of 9210 front-end registers drive more than 16 sinks, the worst g_lane[5].u_lane.event_valid$_DFF_PN0__copy1 drives 18

The copy had room when the new gates took it as a tap, and the setup repair
then rebuilt the cone behind the branch buffer ``eco2_branch_577``, where one
inverter now reads it for five gates. The routability-driven placer spread the
new cells. That cost setup at placement but gave the routed wires 0.85 ns
back. The overflow after the global route's repair fell, and the last round's
rose (264 edges, 112 of them at x = 1,350 to 1,500 um). The other own
checks, sign-off's groups, the views and the LEF were not run on tries 15 and
16, and ``build/eco2`` still holds try 13.

Open
----

* Setup of try 16 is +0.078 ns (shift) and +0.170 ns (func), still short of
  the +0.5 ns aim.
* The detailed router moves the wires of 8 port nets although they are marked
  dont_touch, so the LEF's antenna figures on those pins can still change.
* Global routing overflow (264 edges after the last round in try 16, 102 in
  try 14) against route-21's 5, most of it in back_north's band and the
  column east of the corridor.
* 28 electrical misses, and ``check-fanout`` on one stitch copy whose cone the
  repair rebuilt.
* Try 16's change list counts 1 released cell moved (4 resized): a sized cell
  that the legalizer moved within the 10 um that the sizing allows. The ECO
  may move no cell of 3.0, so the sizing must legalize without moving
  released cells, or undo every move.
* Sign-off's groups, the views and the own checks other than the fanout were
  not run on this round.

The landed stage in CI
----------------------

CI's run of commit 9e48bdd from a clean clone (``make eco2``, 437 s of the
stage, then ``make eco2-check-route``, ``make eco2-checks`` and ``make
eco2-equivalence``) is the stage as it landed, with try 14's placement:

.. list-table::
   :header-rows: 1

   * - figure
     - CI on 9e48bdd
   * - new flops, clock gates, clock leaf buffers
     - 351 (6 register copies), 12, 66
   * - cells added, removed, resized, moved
     - 6,065, 779, 0, 0
   * - new logic setup at placement after repair, at global route after repair, final
     - -1.357 ns, +0.095 ns, -1.043 ns
   * - setup, slow corner, func and shift
     - -1.251 ns, -1.053 ns
   * - hold, all scenes
     - +0.057 ns
   * - gcell edges over at global route, after its repair, after the last round
     - 380, 393, 116
   * - router markers, antenna faults
     - 0, 0
   * - back_north after the ECO
     - 79.9%
   * - ``check-fanout``
     - 3 lane registers over 16 sinks, the worst
       ``g_lane[3].u_lane.event_valid`` copy at 21
   * - equivalence, both steps
     - equal (exit 0)
