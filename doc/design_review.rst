Verdite-CSC design review
=========================

The plan was reviewed before design work from the requirements and the plan
alone, and reviewed again later by reading the plan against the requirements.
Each row is a failing case that the reviewers could show, what we changed, and
the test or run that covers it. Test names are runs of the top-level
testbench (``+test=NAME``); run names are stages of the flow or our own
scripts.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Display ``sof`` one cycle ahead of the camera's paired it with the
       previous camera frame, so the delay alternated and frozen fired.
     - serious
     - Pairing with the last camera frame whose ``sof`` is no later than the
       decision, taken on the display's ``GUARD_LINES``-th ``eol``.
     - ``jitter``
   * - R2
     - Frozen cleared during a sustained freeze, and fired during warm-up.
     - serious
     - Flags judged only with all five candidates valid in two verdicts
       running; frozen holds (now by the checksum rule of S1).
     - ``delays``, ``warmup``
   * - R3
     - The pin-to-input-register path could not meet the 1.9 ns stage
       balance.
     - serious
     - A stage is the group of paths ending at one lane pipeline register,
       stages 1 to 8; the pin path is held by the input budget.
     - stage balance script on the routed database
   * - R4
     - The first block row handed over the previous frame's last row again.
     - minor
     - No hand-off on a frame's first block row.
     - ``workload`` (blocks scored per frame)
   * - R5
     - The minimum vertical blanking was understated.
     - minor
     - Derived once in the specification, ``54 (K + 2) + 200`` cycles.
     - ``workload`` (verdict out before the next ``sof``)
   * - R6
     - A reset of one side of the link corrupted FIFOs and cut packets.
     - serious
     - The link resets as a unit; decoder acts on a well-formed ``last``;
       encoder starts a packet only when it fits.
     - ``resets``, ``reset_random``
   * - R7
     - A stalled tap never raised the alarm.
     - serious
     - Per-tap ``sof`` watchdog and the same-camera-frame rule, both reported
       as stalled.
     - ``stalls``
   * - R8
     - Warm-up raised no-match and frozen on a healthy channel.
     - serious
     - History-incomplete verdicts hold back no-match, frozen and over-delay.
     - ``warmup``
   * - R9
     - Changing the edge threshold mixed old and new signatures.
     - minor
     - The threshold is shadowed at each lane's ``sof`` and restarts the
       history.
     - ``settings``
   * - R10
     - A short vertical blanking lost row 0 sums without a flag.
     - minor
     - Drain only the columns in use; the next frame's first line hands over
       the rest and the frame is flagged late.
     - ``blanking``
   * - R11
     - The outline budget left out the scan-flop swap.
     - serious
     - The core is sized from the scan-mapped cell area.
     - floorplan script and trial synthesis count
   * - R12
     - The die came out at 2.45:1.
     - minor
     - The die is set at 2.5:1 and the core derived inside it.
     - floorplan check script
   * - R13
     - The segment-end restart drives 159 accumulator bits in every lane.
     - minor
     - Copies from placed timing before scan stitching.
     - fanout script on the final netlist
   * - R14
     - H4 in the middle tier faced away from its arbiter.
     - minor
     - H4 there is mirrored so its pins face north.
     - placement, congestion map
   * - R15
     - SRAM input hold is about 1 ns at the slow corner.
     - minor
     - Bit masks tied constant; delay cells near the macros budgeted.
     - hold at both corners after routing

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With the rule "delay is the previous plus one", a healthy display at
       delay 2 raised frozen when a static scene started to move, and kept it.
       A display at delay 5 that froze was never flagged.
     - serious
     - Frozen is raised when the display frame's checksum repeats and every
       candidate differs by more than ``FROZEN_MARGIN``, and holds until the
       checksum changes.
     - ``frozen``
   * - S2
     - A camera dead from reset kept every verdict history-incomplete, so the
       alarm never rose.
     - serious
     - Stalled, geometry, truncated and late always drive the alarm; a new
       no-history flag rises after ``WARMUP_LIMIT`` incomplete verdicts.
     - ``stalls``
   * - S3
     - Display frames cut before ``eof`` gave no verdict while the alarm kept
       its last good value.
     - serious
     - A ``sof`` in an open frame ends it as truncated, with a verdict that
       drives the alarm.
     - ``geometry``
   * - S4
     - A core reset in mid-packet cut an outbound packet so that the manager
       merged two packets; a fabric reset lost the inbound framing.
     - serious
     - The fabric side keeps its framing through a core reset and closes a cut
       packet with an abort word; ``fabric_rst_n`` also resets the manager's
       packet state.
     - ``resets``
   * - S5
     - In scan capture, the link crossings are paths inside one clock, and
       neither ``func`` nor ``shift`` checks their hold.
     - serious
     - A capture mode (``test_mode`` 1, ``scan_en`` 0, 40 ns) joins hold repair
       and our own hold check at both corners.
     - ``link`` (a capture-mode link access); ``make check-capture-hold`` on
       the routed layout at both corners

Release 2.0 review
------------------

The release 2.0 plan, clock gating throughout, was reviewed from the
requirements and the plan (R16, R17). The specification's clock gating section
and the RTL of 2.0 were then reviewed by one reviewer who had no part in the
change, with the requirements, the specification's change and the RTL, working
configuration writes, FIFO traffic across the clocks, matcher jobs, end queue
entries, each reset in mid-traffic, shift and capture, enable timing and hold
between gated and ungated registers at the fast corner, with lockstep
simulations of 2.0 against 1.1, an equivalence run and a placement of 2.0 to
the clock tree (T1 to T7).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R16
     - The register counts did not support the 95% target: 977 registers lay in
       no unit and the finalizer's and sum memory's gates were left out, so the
       allowance of about 910 ungated registers could not be checked against
       what must stay ungated.
     - serious
     - Counts by unit, gated and ungated, and the registers that load every
       cycle counted (specification, Clock gating).
     - ``make check-clock-gating`` on the synthesized and final netlists, every
       ungated group listed with its size, failing below 95%
   * - R17
     - The 1.1 power breakdown summed to 140.0 mW against 141.0 mW: hold
       buffers (0.6 mW) and clock gates (0.5 mW) were left out.
     - minor
     - Every group in the breakdown, and the 115 mW budget taken after the new
       gates' own power.
     - ``make power-table`` from the sign-off power report's instance list, for
       1.1 and 2.0 in the run record
   * - T1
     - A gate with the reset term is open at the edge where the reset is
       released. A release just before that edge lets its registers load D,
       where 1.1's hold multiplexer kept the reset value. With the gated clocks
       0.3 ns late in that cycle only, a simulation of ``workload`` came out of
       reset with the lane's frame state and control's settings loaded and sent
       watchdog verdicts.
     - serious
     - The release is kept after the edge: in function mode by the reset
       synchronizer and sign-off's removal check at every gated register and
       corner, in ``test_mode`` by the tester, which must release the reset pins
       with the clock stopped (integration notes). The specification says so,
       and the proof's release assumption names that reason.
     - sign-off removal slack at every corner; the equivalence proof of 2.0
       against 1.1 with the release taken after the edge
   * - T2
     - None of the link's gates has the reset term. From a random start,
       ``reg_address`` kept its start value through reset in 7 of 40 seeds, so
       control's read data port differed from 1.1 until the first packet.
     - minor
     - The term is needed only where a reset value reaches the pins; every
       fetch loads ``reg_address`` first, so no pin differs. The specification
       says that unit ports may differ until such a load.
     - ``reset_random`` and ``resets`` at the pins
   * - T3
     - The rule of one level of decode is not kept: the matcher's checksum and
       job enables run up to 30 cells from a register, the link's encoder 15,
       and the reset term brings the core reset's buffer tree into 105 enables.
     - minor
     - A budget instead of the rule: the gating check at every enable in every
       mode and corner, with the deep enables and their sources named.
     - sign-off's gating slack; the run record's gating check table
   * - T4
     - A group spreading over several regions kept one gate: the sum memory's
       data gate clocked 69 registers over 2,700 um, and each record mask
       group 265 registers over 1,820 by 1,100 um.
     - minor
     - Placement copies a gate into each floorplan region that holds 8 or more
       of its registers; the floorplan check fails a group in two regions.
     - ``make check-floorplan`` and its fault case
   * - T5
     - The specification put the registers that load every cycle at about 300,
       where its own tables list 481.
     - minor
     - The split from the tables: 481 that load every cycle and 233 in small
       groups.
     - ``make check-clock-gating`` report
   * - T6
     - The counts mixed two baselines for 1.1: 776073d (18,254 registers,
       8,917 ungated) and 9e5b545 (18,260 and 8,923, with the one-beat frame
       patch).
     - minor
     - 9e5b545 is the baseline of every count; the plan's 141.0 mW breakdown is
       named as 776073d's.
     - ``make check-clock-gating`` on both commits' synthesized netlists
   * - T7
     - No target proves 2.0 equal to 1.1; a whole-design proof ended undecided
       after 1,500 s with the renamed register groups unpaired.
     - serious
     - A unit-by-unit proof of 2.0's RTL against 1.1's, each unit synthesized
       alone on both sides, with the top's wiring shown unchanged.
     - ``make equivalence-rtl`` and its fault case against 1.0's lane

Cases worked without a fault: a configuration register write and a mask
write; a FIFO push and pop in both directions, where the tree balanced the
gated words with the ungated Gray pointers (1.69 and 1.70 ns at the slow
corner); a matcher job from the push to the score gates; an end queue entry
through the sum memory's and the finalizer's gates; each reset alone and both
together in mid-traffic, with no difference from 1.1 in a lockstep run of
eleven runs; shift and capture with every gate on ``scan_en`` and the inbound
words clocked after ``csc_clock_mux``; hold between gated and ungated registers
at the fast corner (gated leaves at a mean of 1.31 ns, ungated 1.30 ns, gates'
clock pins 1.00 ns, worst hold 0.071 ns at the clock tree).

Release 2.1 review
------------------

The release 2.1 plan, the floorplan held by regions and hold repair at
sign-off's corners, was reviewed from the requirements and the plan by one
reviewer, who worked the region areas from the macro sizes, core and halos,
the distances between regions against the period, the hold plan against the
corners and modes, the drop-in promises, and the region check against bad and
good layouts (R18 to R23). The region trials on the way to 2.1's layout showed
further faults, listed as P1 to P6 with their fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R18
     - The plan used two bases for utilization: the floorplan section sized the
       core on cells plus macros, where the specification's figures are over
       the core less macros and halos.
     - serious
     - One basis, stated once in the specification's floorplan section: cells
       over the core less macros and halos, each halo clipped to the core
       (58.8% at the start, where the floorplan line had counted the north
       banks' halos past the core and read 59.7%).
     - the floorplan stage's utilization line, ``make check-floorplan`` (58% to
       70%), and each region's figure in ``make check-regions``
   * - R19
     - The region table left out what the flow adds (14% of the cell area in
       2.0), so the lane regions would stand at 72%, not 64%.
     - serious
     - Regions from the placed macro boxes, each with its utilization after the
       flow and a ceiling of 80% (specification, Placement regions).
     - ``make check-regions`` on the placed and final layouts, which counts
       every cell in a region, the flow's own included
   * - R20
     - The regions held the interface registers of H3, H4 and the camera line
       buffers away from their macros: history only in the north band, and
       the lane region without the channel between its two buffers.
     - serious
     - A strip at every macro's pin edge in the region of the unit reading it:
       history at all five banks, the sum memory's pipeline in the east slot
       around the memory, each lane's region with the channel between its
       buffers.
     - setup at the slow corner on every SRAM output register (sign-off), and
       the region check on those registers
   * - R21
     - The region check would pass a lane placed in its column's north band,
       and nothing tested the back end's units.
     - minor
     - Each unit is tested against its own region, and each tap net is bounded
       by its lane region's depth plus the tap's pin span.
     - ``make check-regions`` and its fault case, which moves lane 4 into the
       north band over its column
   * - R22
     - Long nets cross other units' regions (channel 0's flush words, about
       2.5 mm, and the alarm), so their repeaters cannot sit with their loads.
     - minor
     - Cells that the flow adds and that carry no unit belong to no region,
       and the regions are released after global placement.
     - setup on those paths at the slow corner (sign-off), and the region
       check, which counts only unit cells against the 5% limit
   * - R23
     - The hold buffer causes had no place for scan shift, where chain hops
       across the fabric clock mux are checked across its delay.
     - minor
     - The count by cause has scan hops in two rows, across the mux or not.
     - ``make hold-causes`` in 2.1's run record, and for 2.0's route-19
   * - P1
     - The placer refused regions that covered the whole core (GPL-0303): the
       top level had no rows of its own.
     - serious
     - The pocket between H2 and H3 is left to the top level, and the top's
       own cells join a neighbour's region while global placement runs.
     - the place stage, which stops on the refusal
   * - P2
     - History's region was too small (110%, GPL-0301): the soft blockage
       over the H3 and H4 channel took its rows.
     - serious
     - The channel's blockage went, since the region now keeps other cells out
       of it during placement.
     - the place stage's region lines and the region check
   * - P3
     - A strip of the sum memory's own under the memory made the six lanes'
       flush words enter at its 238 um west face, and global routing
       overflowed there on 1,247 gcell edges.
     - serious
     - The link and the pipeline share the east slot.
     - the route stage's overflow lines (1,247 edges then; 14 of one track
       each on route-20, listed as ``check-route-overflow``)
   * - P4
     - With cells in the pocket between H2 and H3, global routing overflowed at
       its mouth (control's and history's wires to H3 and H4).
     - minor
     - The pocket is left to the top level.
     - the route stage's overflow lines
   * - P5
     - The two history strips in the H3 and H4 channel overlapped by 9.8 um,
       and strips whose edges missed the row grid left a split row, where
       placed cells stood 0.8 um outside the region (u_history 6.5% outside).
     - minor
     - Region edges on row edges, and facing strips sharing the channel at its
       middle.
     - ``make check-regions``, whose derivation is written apart from the
       flow's and compares its free areas with the flow's
   * - P6
     - Scan hops between clock subtrees took 61% of 2.0's hold buffers (4,434),
       since the scan input's hold check holds in every mode.
     - serious
     - Chains visit each clock net's flops in a row along each half band.
     - ``make hold-causes`` on 2.1's layout

Cases worked without a fault: the macro area of 2.49 mm2, the SRAM read budgets
of 0.8 to 1.7 ns, the flush timing in its slots, the register copies for the
accumulator restart, and the pairing of the fast corner with minimum RC and the
slow corner with maximum RC.

Release 3.0 review
------------------

The release 3.0 plan, 2.1's RTL in a new outline sized for a start of 64% with
the back end placed along its data flow, was reviewed from the requirements
and the plan. The review worked the plan by arithmetic in the new core: the
outline and its aspect, the macro arrangement, the region areas and their
utilization after the flow, and the SRAM clock rule (R24 to R27). It worked
these cases without a fault: the macro arrangement row by row, the lane regions
at 74% to 76% after the flow, the north band at 77.3%, the tap pin pitch of
9.12 um, the port budgets, the margin from history to the matcher, the IR drop
and the scan chains. The global-route trials on the way to 3.0's layout, and
the trials taken through the flow, then showed further faults, listed as P7 to
P17 with their fixes. Two of the fixes tried were taken back (P15, P16), and
one fault stays open on route-21 (P11).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R24
     - The finalizer cannot go in the east slot: beside the link and the sum
       memory's pipeline it would stand at 91.4%.
     - serious
     - A region of its own at the north band's east end, whose west edge is
       bisected so that its cells with the flow's share (1.20, as measured
       in 3.0) fill it to 80% (specification, Placement regions).
     - ``make check-regions`` on the placed and final layouts (route-21:
       71.9% and 77.8%), and setup at the slow corner at sign-off
   * - R25
     - The SRAM clock rule as the clock tree stage measured it, against the
       earliest capture register and without CRPR, failed good layouts and
       passed late ones. On route-20 it read bank 4 0.243 ns and lane 1
       0.042 ns late, where the setup check's skew is -0.238 and -0.259 ns,
       and it judged only the stage's estimates, while route-20's sum memory
       came out 0.048 ns later on the final layout.
     - serious
     - The skew of every read path as sign-off's setup check takes it (CRPR
       removed, func, slow corner, maximum RC). The clock tree stage pulls
       SRAM clock pins up the tree to -0.05 ns, and our own check fails a read
       path above zero on the final layout (specification, SRAM clocks).
     - ``make check-sram-clocks`` on route-21 (closest: bank 1 at -0.087 ns,
       and the least setup slack at bank 0, 0.591 ns) and route-20 (sum
       memory at -0.095 ns), and its fault case, lane 2's clock pin behind a
       buffer on its capture registers' leaf (32 read paths fail, worst
       +0.127 ns on route-20)
   * - R26
     - Two region figures were wrong: the east slot stands at 64.4%, not 62%,
       and the history strips lose no area in the new core (107,628 um2 in
       both cores).
     - minor
     - The region table restated from the new core.
     - ``make check-regions`` on 3.0's placed and final layouts (route-21)
   * - R27
     - 3874 x 1549 um is not 2.5:1 (2.50097), and the floorplan check passed
       it within its tolerance of 0.001.
     - minor
     - A die of 3875 x 1550 um, and the check holds 2.5:1 within 1e-6.
     - ``make check-floorplan``'s outline and utilization lines (route-21:
       3875.00 x 1550.00 um, 2.5:1, start 63.9%) and its fault case
   * - P7
     - With the new outline and the finalizer's region, global routing left
       145 gcell edges over after repair (setup +0.814 ns), in a column at H2's
       west corner (x = 2,000 to 2,100 um, y = 850 to 1,150 um), where the
       north band narrows under H2. Of the 759 nets that crossed there, 208
       were the link's 255-bit mask bus to control.
     - serious
     - The link's mask staging registers join control's region, so that the
       32-bit side crosses the band.
     - ``make global-route`` (17 edges, +0.918 ns), and ``make check-regions``,
       which tests those registers against ``back_north``
   * - P8
     - The 17 edges left after P7 lay at the sum memory's south-west corner,
       where the lanes' flush words come in and the pipeline's block sums go
       north. Leaving the channel west of the memory to the top level, as the
       pocket is, raised them to 25 at +0.696 ns, since the pipeline was pushed
       south and the flush words came in worse.
     - minor
     - The channel stays with the east slot and is widened: the sum memory
       sits at the slot's east edge, which leaves 223 um of the east quarter
       west of its halo instead of 112 um.
     - ``make global-route`` (6 edges)
   * - P9
     - With the sum memory at the east edge, the repair after global routing
       took the setup repair back whole, because its pin swaps cost hold
       slack, and setup stood at +0.136 ns.
     - serious
     - The setup repair at global route makes no pin swaps. Hold is repaired
       later on extracted wires.
     - the route stage's setup line after repair (+0.813 ns on the trial
       with 6 edges, +0.630 ns on route-21 with 5)
   * - P10
     - Legalization carried registers of two gated groups over a region edge
       (lane 2's gate 4 with 8 registers in column 0, the link's encoder gate
       with 9 in the north half), and the floorplan check refused the first
       3.0 placement.
     - minor
     - Placement splits gated groups again after legalization, with a gate
       copy for a group that has 8 or more registers in a second region.
     - ``make check-floorplan`` and its fault case (route-21: no copy after
       legalization, 380 gates, each with its registers in one region)
   * - P11
     - Global routing of route-21 leaves 4 gcell edges over by one track each,
       and 5 after repair (route-20: 14), where detailed routing may only start
       with none. Over the trials the count moved between 4 and 20 with small
       changes of the floorplan, near the capacity of the flush-word corridor
       under the third stack and of the east slot's edge, where the lanes'
       flush words cross to the sum memory's pipeline.
       A whole new global route after repair, in place of the incremental
       one, left 6 edges at +0.743 ns where the incremental route left 6 at
       +0.813 ns, and was taken back.
     - minor
     - Closed in release 3.3. Global routing weighs every net by congestion
       alone (``route_critical_nets`` 0): the last over edge, on route-25, was
       held by repair buffers' nets to the sum memory that kept their straight
       paths by slack. Route-26 has no edge over at global route, after repair
       or in the ECO stage, and the flow now stops before detailed routing at
       any overflow (``route_overflow_allowed`` 0).
     - ``make check-route`` (global route, repair and ECO overflow lines), the
       route stage's overflow lines (route-26: none), run record route-26
   * - P12
     - With the sum memory at the east edge and the setup repair without pin
       swaps, the layout taken through the flow left ``back_north`` at 83.0%,
       over the ceiling of 80%, against the review's 77.3% for the north band.
       Its unit cells at placement already came to 81.4% with the growth of
       1.16, and the clock tree added 26,848 um2 of buffers there. Later, with
       the stacks 4 rows lower and history's registers in the band, the band
       still stood at 80.6%.
     - serious
     - The stacks' tops sit 4 rows lower (``lane_share`` 0.525, was 0.55,
       and 0.519 with the stack pitch of P17), which makes the band 4 rows
       taller, and the pocket's upper half joins the band, so that only the
       lower half at its mouth is left to the top level. The finalizer's
       region is sized with a growth of 1.20.
     - ``make check-regions`` on route-21's placed and final layouts
       (``back_north`` 72.8% and 76.3%, the finalizer 71.9% and 77.8%, every
       region under 80%)
   * - P13
     - History's request and tag registers (``access_*``, ``macro_*`` and
       ``captured_*``, 302 registers of 19,184 um2) serve all five banks and
       sat at the strips' ends. After the flow they left 5.5% of history's
       cell area outside its region (limit 5%, 2.6% when placed), and 6.7%
       with strips of 8 rows.
     - serious
     - Those registers join ``back_north``, beside the matcher and the
       finalizer that they serve. The strips stay 7 rows.
     - ``make check-regions``, which tests them against ``back_north`` as one
       group (route-21 after the flow: 4.3% of the strip cells and 5.0% of
       the registers outside their regions, the registers at the limit)
   * - P14
     - With the stacks 4 rows lower, a copy of lane 0's ``input_sof``
       register beside the stack left a tap net of 1,534 um, over the lane's
       bound of 1,289 um.
     - serious
     - At scan stitching, the loads of a tap port's buffer that lie further
       than ``tap_reach`` (1,000 um) from it get a buffer halfway to them
       (3 on route-21, one on each camera's ``sof``).
     - ``make check-regions``' tap net bound (route-21: longest 860 um,
       against 1,289 um)
   * - P15
     - Placing the tap register copies halfway to their loads, to shorten the
       tap net of P14, crowded the flush-word corridor under the third stack:
       global routing left 15 gcell edges (+0.560 ns), and 20 with the lanes
       at 52.5%.
     - minor
     - Taken back. The copies stay at their loads (6 edges, +0.745 ns), and
       the tap net gets the buffer of P14.
     - ``make global-route`` (route-21: 5 edges)
   * - P16
     - A wire limit of 1,000 um in the route stage's repair, tried for the tap
       net of P14, added 2,226 buffers and left 51 gcell edges.
     - minor
     - Taken back. Only the tap nets get a buffer, at scan stitching (P14).
     - the route stage's overflow lines (route-21: 5 edges)
   * - P17
     - The camera buffer's place was rounded from the stack's unsnapped
       bottom, so the gap between a stack's halos was 8.61 um and held no
       row, against the floorplan's 3 rows (release 2.1 kept 2). Lane 4's
       camera buffer had its capture registers and the ties of its BIST pins
       beside the stack, and sign-off's electrical check found 29 BIST pins
       over their slew limit behind one tie and ``A_DOUT[19]`` at 78.6 fF
       against 64 fF. The record run on 42b3123 was stopped.
     - serious
     - The stack's pitch is counted in whole rows from the display buffer's
       snapped place, 73 rows (275.94 um), so that 3 rows (16.17 um) lie
       between the halos. The lanes take 51.9% of the free height, which
       keeps the stacks' tops and the north band where they were
       (specification, Floorplan).
     - ``make check-floorplan``, which counts the rows between each stack's
       halos (route-21: 3 in each), and its fault case, lane 0's camera
       buffer two rows down (1 row, 8.61 um), and sign-off's electrical
       check (signoff-20)

Release 3.1 review
------------------

The release 3.1 plan, every frame end kept or counted as a functional ECO on
3.0's layout, was reviewed by one reviewer with the requirements, the plan and
release 3.0's specification, interface and RTL. The review worked frame end
bursts through the sum memory's queue, control's pairing records and armed
frame and the matcher's dropped-verdict count, and the ECO's room, gating and
scan (R28 to R31). The work on 3.1 found further faults, P18 to P26, with
their fixes. The runs of R28 to R31 pass on 3.1's RTL and fail on 3.0's
(function-31). Their runs on the ECO's final netlist, and P26, stay open while
the ECO on route-21 is not closed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R28
     - The dropped-verdict count is not in the sum memory. A cut and four
       one-beat frames on display 1 make five ends in five cycles, so at depth
       3 two are not queued and channel 1's next verdict must say 2. The count
       is the matcher's per-channel register, loaded only from the link's
       taken and dropped verdicts, and the sum memory reaches the rest only
       through its ends to the finalizer. It does not see the channel's
       enable, so a disabled channel's lost ends would be counted.
     - serious
     - Lost ends are found after the queue from the gap in the frame numbers,
       which the existing end path carries. The matcher adds a display gap to
       the channel's next frame verdict, behind the channel's enable. The plan
       names each unit that changes (sum memory, control, the matcher and the
       top's pairing buses) with its room, and the finalizer does not change
       (specification, Lost frame ends and Release 3.1).
     - the ``burst_depth`` and ``burst_disabled`` parts of the ``bursts`` run,
       and each alone, pass on 3.1's RTL (function-31, ``make
       check-bursts``); 3.0's RTL fails ``bursts`` (``make
       check-bursts-fault``)
   * - R29
     - A third entry gated as the present ones are repeats an end. The tail's
       gate opens only on an event or a drain, which sufficed at depth 2,
       where the tail never shifts. With three ends queued and no drain, the
       first emit moves the second end into the head but leaves it in the
       tail, and the second emit sends it again. In the ``end_burst`` run
       channel 1 would get frame 6 twice and frame 7 never.
     - serious
     - ``u_gate_queue_tail`` takes the head's enable, which contains every
       emit, and clocks ``queue_tail`` and the new ``queue_third``. The gate
       cells keep their names (specification, Clock gating).
     - the ``end_burst`` run passes on 3.1's RTL in sign-off's bench
       (function-31) and in both simulators (``make check-end-burst``); on
       the ECO's final netlist open
   * - R30
     - Three display ends of one channel share two pairing records. Display
       frame n is paired with camera frame p at its guard line, and the
       camera's next ``sof`` comes in n's last line, which is then cut by two
       one-beat frames. The second one's decision overwrites n's record
       (chosen by frame parity) with p + 1 before n's end leaves the queue, so
       n is judged against p + 1 and the next frame is flagged stalled, while
       the model judges each frame with its own pairing.
     - serious
     - Four pairing records a channel, chosen by the display frame number
       modulo 4, with the mask and threshold kept in two by parity. The
       statement that three open display frames are unsupported is replaced
       by the exact bounds: the pairing until the fourth next decision, the
       mask and threshold until the second next ``sof`` (specification, Frame
       pairing and Corner cases).
     - the ``burst_pairing`` part of ``bursts``, and the run alone, pass on
       3.1's RTL (function-31); 3.0's RTL flags the cut frame's successor
       stalled
   * - R31
     - A restart alone leaves a lost camera frame armed. If a threshold write
       arms the fourth one-beat camera frame of a burst and that frame's end
       is not queued, control's armed flag clears only on an end with the
       armed number, which never comes. Every later camera end is then stale,
       the channel stays history-incomplete, and the no-history flag raises
       the alarm until the 10-bit frame number wraps, about 17 s at 60
       frames/s.
     - serious
     - Control keeps each channel's last camera end number. The lost frames
       before an arriving end act as one error end with its own frame number,
       which disarms a threshold change armed on a lost frame, restarts the
       history and sets the geometry flag of the next display verdict
       (specification, Lost frame ends).
     - the ``burst_armed`` part of ``bursts``, and the run alone, pass on
       3.1's RTL (function-31); on 3.0's RTL channel 1 keeps no valid
       candidate and raises no history

   * - P18
     - With three ends of one parity, 3.0's matcher judges the replacing end
       in the replaced one's turn, before the end between them, so verdicts
       leave out of frame order and the middle end's gap wraps to 1022.
     - serious
     - An arrival while the other record waits makes the other record the
       older (``oldest``), so verdicts keep frame order and a replaced end
       is counted once (specification, Corner cases).
     - reasoning and the RTL's review; no legal input reaches it (coverage
       leaves that arm unreached, Verdite-CSC known issues)
   * - P19
     - A generate ``if`` for the mask part of four pairing records renames
       about 1,590 mask and threshold registers in synthesis, which the
       layout ECO would have to copy.
     - minor
     - Records 2 and 3 are a loop of their own (``g_pair``), so every 3.0
       register keeps its name.
     - synthesis of 3.1's RTL (every 3.0 register name present)
   * - P20
     - Read strictly, "a frame keeps its pairing until the channel decides its
       fourth next frame" makes two lost display ends impossible, since frame
       n is always unjudged when n + 4 is decided.
     - minor
     - The bound counts only a fourth next decision that pairs another camera
       frame (specification, Frame pairing).
     - the ``burst_depth`` part (two lost ends, dropped count 2)
   * - P21
     - Sign-off's function check takes twelve runs at most, and 3.1 adds
       ``end_burst`` and four burst runs to 3.0's twelve.
     - serious
     - Combined runs: ``bursts`` (the four burst runs and further parts),
       ``jitter_blanking`` and ``warmup_frozen``. Each part keeps its own
       checks, and every separate case still regenerates byte for byte.
     - function-31 (12 runs), ``make_cases.py --check``
   * - P22
     - Two mutants of sign-off's draw on 3.1 survive in the sum memory: the
       late frame's first-line skip on tap 4 and its drain on tap 3.
     - minor
     - The ``late_rows`` part of ``bursts`` with late frames on display 1 and
       camera 2.
     - function-31 (both caught)
   * - P23
     - A second mutant draw (``--seed 2``) leaves nine survivors, under the
       26 of 30 that sign-off asks of its own draw.
     - minor
     - Parts ``shape_mismatch``, ``disabled_watchdog``, ``far_delay`` and
       ``full_fifo`` catch four. Three are argued equivalent, and two change
       function out of the locked testbench's reach (Verdite-CSC known
       issues).
     - the second draw again on 3.1's RTL before the change of P26, 2 of 2
       items passed; not repeated since
   * - P24
     - The model compares geometry by line count where the RTL compares block
       rows, and takes stale camera ends into its last valid geometry.
     - minor
     - The model compares columns and block rows, as the RTL does. Stale
       camera ends in its last valid geometry stay open (Verdite-CSC known
       issues).
     - reasoning, and a first pairing of runs that failed on both RTLs
   * - P25
     - By reasoning, a tap that keeps sending frames shorter than a round,
       each with a flush pending in its decision cycle, loses ends without
       bound, so the gap modulo 1024 and the armed test within 512 can miss.
     - minor
     - Stated as the bound (specification, Lost frame ends).
     - reasoning; no run sends such a source
   * - P26
     - The first layout ECO of the change missed setup by 1.39 ns on
       control's lost-end paths (two 10-bit differences and a compare on the
       geometry gate's enable), overflowed global routing and left the north
       band over its ceiling.
     - serious
     - Control compares the arriving number with a registered next expected
       one and tells a lost armed frame from one difference's top bit, and
       pairing records 0 and 1 keep 3.0's bus places, so 3.0's candidate
       registers and multiplexers stay. Release 3.1 is laid out by the
       whole flow instead, in a larger outline.
     - the ECO's run record (runs/eco2.rst); route-22
   * - P27
     - Control keeps one valid bit a history slot and reads the bit of slot
       (p - d) mod 6, whatever frame now holds it. With a geometry change at
       camera frame 10, display frame 9 gets valid 0x10 and delay 5 from
       frame 10's bit. Restarts by ``EDGE_THRESHOLD``, start-up where p - 5
       does not exist and a held judge do the same.
     - serious
     - Control keeps the run of camera frames that ended clean since the last
       restart (newest number, frames before it), and delay d is valid when
       p - d lies in that run.
     - ``repair_validity``
   * - P28
     - The matcher's 8-bit incomplete count saturates at 255 and no history
       needs count > ``WARMUP_LIMIT``, so it never rises at 255.
     - minor
     - The flag compares the run before this verdict with ``>=``.
     - ``repair_warmup``
   * - P29
     - A watchdog verdict takes the display's frame number when the judge
       starts, which can follow a new ``sof``.
     - minor
     - The matcher holds the number at the expiry.
     - ``repair_watchdog``
   * - P30
     - The display lane's end event decides pairing whichever frame it ends,
       so a frame that starts 1 to 6 cycles after the previous eof is decided
       at the previous frame's end, with an older camera frame.
     - serious
     - Only a frame's own end decides it early: in 3.1 an end event whose
       frame number is the display lane's current one, in 3.2 the frame's
       ``eof`` beat (P34).
     - ``repair_pairing``
   * - P31
     - During a link reset the outbound FIFO reads 16 free, so verdicts start
       and are counted as sent while the encoder is held clear.
     - serious
     - A verdict starts only when the core side of the link is out of reset.
     - ``repair_link_reset``
   * - P32
     - The link ANDs the two reset pins ahead of each domain's synchronizer,
       which asserts asynchronously, so each pin clears the other domain's
       registers between its clock edges (a word taken on one side only, a
       stale outbound word, a register write loaded with cleared data).
     - serious
     - Each pin clears its own side at once and reaches the other side
       through a two-stage synchronizer on that side's clock
       (``csc_shared_reset_sync``).
     - ``make check-reset-crossing`` with wire delay and reset tree skew, and
       its fault case
   * - P33
     - The reset synchronizer and the FIFOs' pointer synchronizers are both
       two stages deep. Where a reset pin clears its own side's write pointer
       0.2 ns before it reaches the other side's synchronizer, the other side
       sees the cleared pointer one edge before its own reset and offers a
       stale word (2 of 863 trials).
     - serious
     - No pin clears a FIFO's write pointer. Its read side's link reset,
       taken through two stages on the write clock, clears it, so the cleared
       pointer only reaches a read side in reset (3.2). A read stop from the
       first stage of the other pin's synchronizer also removed the stale
       word, but sign-off's crossing check refuses logic on a first stage.
     - ``make check-reset-crossing``, whose count of words through each FIFO
       fails 3.1's RTL in both directions (3 of 863 trials)
   * - P34
     - A display frame shorter than ``GUARD_LINES`` is decided at its end
       event, 7 cycles after its eof beat, so a camera ``sof`` in those
       cycles pairs the newer camera frame.
     - minor
     - The display lane's ``eof`` beat decides in the stage where the guard
       line's ``eol`` does (3.2).
     - ``repair_short_frame``
   * - P35
     - A camera frame that starts before an earlier frame's geometry-error end
       reaches control stays valid, where the specification restarts the
       history at that end.
     - minor
     - Open (Verdite-CSC known issues).
     - reasoning and a run outside the committed cases
   * - P36
     - A dropped verdict whose own dropped field is 255 leaves the channel's
       count as it was, so lost ends that took the field to 255 are lost
       again and the next verdict sent can show less than 255.
     - minor
     - Every drop leaves the field plus one, saturating at 255 (3.2).
     - ``repair_dropped_saturation``

Cases worked without a fault: about 150 entry registers in ``back_east`` at
65.8% with about 50,500 um2 below the ceiling, the clock gating share (about
96%), the finalizer's own end queue (ends at least 9 cycles apart, each
waiting 12), and scan balance, where 5% of 1,160 allows about 58 more flops in
one chain, so the new registers must be spread over several chains.
