Verdite-CSC releases
====================

Release 3.3
-----------

Release 3.3 is release 3.2's RTL laid out again by the whole flow in the same
outline, with global routing by congestion alone, so that detailed routing
starts with no gcell edge over its capacity (specification, Release 3.3 and
Global routing). It is a drop-in for 3.2 in function, outline, pins, LEF
shapes, obstructions, supply pins, pin order and chain order (run record
route-26).

Release 3.3's record run is signoff-26, ``make signoff SIGNOFF_ARGS=--record``
on the build of route-26 at commit 289309e. Sign-off passed with 31 checks and
faults 16 of 16, and our own checks passed with nothing open, 67 minutes in
all while the strict antenna deck shared the machine. Release 3.3 is commit
ad3b44a. It was built from a clean clone with the lock beside it by ``make
signoff SIGNOFF_ARGS=--release`` (signoff-27), which passed with 32 checks, the
record 17 of 17 and faults 16 of 16, with the final DEF byte for byte
route-26's, in 62 minutes.

.. list-table:: Release 3.3 figures
   :header-rows: 1

   * - figure
     - 3.3
     - 3.2
   * - setup, func, slow corner
     - +0.831 ns
     - +0.648 ns
   * - hold, worst (fast corner)
     - +0.048 ns
     - +0.052 ns
   * - shift, slow corner
     - +1.318 ns (a path from ``core_rst_n``)
     - +0.912 ns (a path from ``core_rst_n``)
   * - capture hold, slow / fast (own check)
     - +0.196 / +0.048 ns
     - +0.239 / +0.052 ns
   * - registers behind a clock gate, synthesized / final netlist
     - 96.0% / 96.0% (17,890 of 18,633 / 18,154 of 18,908)
     - 96.0% / 96.0% (17,890 of 18,633 / 18,154 of 18,908)
   * - stage balance, spread of the worst stage paths (own check, limit 1.9 ns)
     - 1.173 ns
     - 1.616 ns
   * - fanout, worst front-end register (own check)
     - 16 sinks
     - 16 sinks
   * - scan chains
     - 16, 1181 to 1182 flops
     - 16, 1181 to 1182 flops
   * - power, workload, typical
     - 95.9 mW
     - 95.8 mW
   * - hold buffers (SRAM inputs, port paths, scan hops, gated against gated
       at two gates, other causes)
     - 3,149 (632, 188, 504, 1,803, 22)
     - 3,138 (635, 282, 494, 1,708, 19)
   * - wire length after the ECO stage
     - 8.70 m
     - 8.60 m
   * - IR drop VDD / VSS, chip grid feed
     - 0.061% / 0.076%
     - 0.059% / 0.076%
   * - die area
     - 6,084,000 um2 (3900 x 1560 um)
     - 6,084,000 um2 (3900 x 1560 um)
   * - starting utilization, core less macros and halos
     - 63.6%
     - 63.6%
   * - synthesized / placed cells
     - 75,250 / 98,314
     - 75,250 / 97,796
   * - global route overflow, first pass / after repair / ECO stage
     - 0 / 0 / 0
     - 1 / 1 / 0 gcell edges, one track (listed)
   * - fullest region after the flow (own check, ceiling 80%)
     - 78.5% (north band)
     - 77.3% (north band)
   * - SRAM read skew, closest read port (own check)
     - -0.309 ns (lane 5's line buffer)
     - -0.299 ns (sum memory)
   * - longest tap net, one net
     - 768 um (lane 4, bound 1,292 um)
     - 768 um (lane 4, bound 1,292 um)
   * - antennas, the kit's stricter deck (own check)
     - no violation
     - no violation
   * - reset chain delays, core side / ``msg_in_ready`` (own check)
     - 4.05 / 6.82 ns, under 7.7 / 11.4 ns
     - 4.08 / 6.42 ns, under 7.7 / 11.4 ns

The 3.3 figures come from signoff-26 and from our own checks on route-26 that
ran with it, and the hold buffers by cause from ``make hold-causes`` on
route-26's final layout. The 3.2 reset chain delays were measured on route-25
with the same check once it was written.

What the chip sees change is in Verdite-CSC integration, section Changes for
the chip from 3.2: the netlist, GDS, SPEF, Liberty views, the LEF pins'
antenna figures and the SDC views with new reference registers, and a new
clock insertion.

Open items of 3.3
~~~~~~~~~~~~~~~~~

* None in the pending list.
* More hold buffers than 2.1 (3,149 against the aim of 3,034), most of them
  between two gated groups, and more wire than 2.0 (8.70 m against 6.64 m)
  (known issues, Layout, and Power and hold).

Release 3.2
-----------

Release 3.2 is release 3.1 with three more repairs of its function, and it is
a drop-in for 3.1 in outline, pins, LEF shapes, obstructions and supply pins.
No reset pin clears a link FIFO's write pointer any more. The read side's own
link reset, brought over on the write clock, clears it, so neither direction
of the link can act on a pointer cleared before its own reset lands. A display
frame's eof beat decides its pairing, and every dropped verdict leaves its own
dropped field plus one, saturating at 255 (specification, Release 3.2). The RTL
was taken through the whole flow again in 3.1's outline, with each lane's tap
input registers kept beside their pins during global placement (run record
route-25).

Release 3.2's record run is signoff-24, ``make signoff SIGNOFF_ARGS=--record``
on the build of route-25 at commit 5215ab7. Sign-off passed with 31 checks and
faults 16 of 16, and our own checks passed with the global-route overflow open
as listed, 39 minutes for the sign-off command. Release 3.2 is commit
3cce4f3. It was built from a clean clone with the lock beside it by ``make
signoff SIGNOFF_ARGS=--release`` (signoff-25), which passed with 32 checks, the
record 17 of 17 and faults 16 of 16, with the final DEF byte for byte
route-25's.

.. list-table:: Release 3.2 figures
   :header-rows: 1

   * - figure
     - 3.2
     - 3.1
   * - setup, func, slow corner
     - +0.648 ns
     - +0.911 ns
   * - hold, worst (fast corner)
     - +0.052 ns
     - +0.057 ns
   * - shift, slow corner
     - +0.912 ns (a path from ``core_rst_n``)
     - +1.549 ns (a recovery path from ``core_rst_n``)
   * - capture hold, slow / fast (own check)
     - +0.239 / +0.052 ns
     - +0.265 / +0.057 ns
   * - registers behind a clock gate, synthesized / final netlist
     - 96.0% / 96.0% (17,890 of 18,633 / 18,154 of 18,908)
     - 96.1% / 96.0% (17,890 of 18,625 / 18,142 of 18,891)
   * - stage balance, spread of the worst stage paths (own check, limit 1.9 ns)
     - 1.616 ns
     - 1.008 ns
   * - fanout, worst front-end register (own check)
     - 16 sinks
     - 16 sinks
   * - scan chains
     - 16, 1181 to 1182 flops
     - 16, 1180 to 1181 flops
   * - power, workload, typical
     - 95.8 mW
     - 92.6 mW
   * - hold buffers (SRAM inputs, port paths, scan hops, gated against gated
       at two gates, other causes)
     - 3,138 (635, 282, 494, 1,708, 19)
     - 3,845 (682, 625, 459, 2,068, 11)
   * - wire length after the ECO stage
     - 8.60 m
     - 8.66 m
   * - IR drop VDD / VSS, chip grid feed
     - 0.059% / 0.076%
     - 0.065% / 0.087%
   * - die area
     - 6,084,000 um2 (3900 x 1560 um)
     - 6,084,000 um2 (3900 x 1560 um)
   * - starting utilization, core less macros and halos
     - 63.6%
     - 63.6%
   * - synthesized / placed cells
     - 75,250 / 97,796
     - 75,653 / 99,354
   * - global route overflow, first pass / after repair
     - 1 / 1 gcell edge, one track (listed)
     - 0 / 1 gcell edge, one track (listed)
   * - fullest region after the flow (own check, ceiling 80%)
     - 77.3% (north band)
     - 77.1% (north band)
   * - SRAM read skew, closest read port (own check)
     - -0.299 ns (sum memory)
     - -0.057 ns (history bank 0)
   * - longest tap net, one net
     - 768 um (lane 4, bound 1,292 um)
     - 815 um (lane 4, bound 1,292 um)
   * - antennas, the kit's stricter deck (own check)
     - no violation
     - no violation
   * - reset crossing bench
     - 863 of 863 trials
     - 861 of 863 trials

The 3.2 figures come from signoff-24 and from our own checks on route-25 that
ran with it, and the hold buffers by cause from ``make hold-causes`` on
route-25's final layout. The power rises by 3.2 mW in the clock tree, which the
tree builder built of buffers where 3.1's was mostly of inverters
(signoff-24's record). The stage balance stays within its limit with stage 1
slowest.

What the chip sees change is in Verdite-CSC integration, sections Changes for
the chip from 3.1 and History: every view but the LEF's shapes again, a new
clock insertion, ``msg_in_ready`` up to one ``fabric_clk`` edge later after a
reset, and the three repaired functions.

Open items of 3.2
~~~~~~~~~~~~~~~~~

* ``check-route-overflow`` (in the pending list): global routing leaves one
  gcell edge over by one track in lane 4's rows below lane 5's line buffer
  halo. Detailed routing starts with it through ``route_overflow_allowed``
  and is clean.
* More hold buffers than 2.1 (3,138 against the aim of 3,034), most of them
  between two gated groups, and more wire than 2.0 (8.60 m against 6.64 m)
  (known issues, Layout, and Power and hold).

Release 3.1
-----------

Release 3.1 is release 3.0 with every frame end kept or counted and six
repairs of its function, and it is not a
drop-in for 3.0. Each tap's frame end queue in the sum memory is three deep, a
frame end lost beyond it is found from the gap in frame numbers and counted in
the channel's next verdict or taken as a camera error end, and control keeps
four pairing records a channel. Candidate validity, no history at a
``WARMUP_LIMIT`` of 255, the watchdog verdict's frame number, early pairing,
verdicts during a link reset and the link's reset crossings are repaired
(specification, Release 3.1). The RTL was taken through the whole flow again
in an outline of 3900 x 1560 um, which starts the synthesized cells at 63.6%
of the core less macros and halos, where 3.0's outline would start them at
65.5% (specification, Floorplan). The link's mask staging registers are placed
10 rows inside the north band's edge, so that they stay in the band, and the
clock tree stage lets an SRAM clock pin climb past a full parent net and pulls
the read paths 0.25 ns below zero (run record route-22). The pins keep their
names, directions, edges, layers and order, and the port budgets are 3.0's.

Release 3.1's record run is signoff-22, ``make signoff SIGNOFF_ARGS=--record``
on the build of route-22 at commit 102919a, whose layout is commit 0581152's
and whose views were committed at 102919a. Sign-off passed with 31 checks and
faults 16 of 16, and our own checks passed with ``check-reset-crossing`` open
as listed, 66 minutes in all. Release 3.1 is commit e8731d5. It was built from
a clean clone with the lock beside it by ``make signoff SIGNOFF_ARGS=--release``
(signoff-23), which passed with 32 checks, the record 17 of 17 and faults 16 of
16, with the final DEF byte for byte route-22's.

.. list-table:: Release 3.1 figures
   :header-rows: 1

   * - figure
     - 3.1
     - 3.0
   * - setup, func, slow corner
     - +0.911 ns
     - +0.591 ns
   * - hold, worst (fast corner)
     - +0.057 ns
     - +0.049 ns
   * - shift setup, slow corner
     - +1.549 ns (a recovery path from ``core_rst_n``)
     - +1.090 ns (a recovery path from ``core_rst_n``)
   * - capture hold, slow / fast (own check)
     - +0.265 / +0.057 ns
     - +0.242 / +0.049 ns
   * - registers behind a clock gate, synthesized / final netlist
     - 96.1% / 96.0% (17,890 of 18,625 / 18,142 of 18,891)
     - 96.1% / 96.0% (17,554 of 18,274 / 17,824 of 18,559)
   * - stage balance, spread of the worst stage paths (own check, limit 1.9 ns)
     - 1.008 ns
     - 1.474 ns
   * - fanout, worst front-end register (own check)
     - 16 sinks
     - 16 sinks
   * - scan chains
     - 16, 1180 to 1181 flops
     - 16, 1159 to 1160 flops
   * - power, workload, typical
     - 92.6 mW
     - 91.3 mW
   * - hold buffers (SRAM inputs, port paths, scan hops, gated against gated
       at two gates, other causes)
     - 3,845 (682, 625, 459, 2,068, 11)
     - 3,565 (741, 317, 612, 1,856, 39)
   * - wire length after the ECO stage
     - 8.66 m
     - 8.31 m
   * - IR drop VDD / VSS, chip grid feed
     - 0.065% / 0.087%
     - 0.083% / 0.067%
   * - die area
     - 6,084,000 um2 (3900 x 1560 um)
     - 6,006,250 um2 (3875 x 1550 um)
   * - starting utilization, core less macros and halos
     - 63.6%
     - 63.9%
   * - synthesized / placed cells
     - 75,653 / 99,354
     - 73,408 / 95,807
   * - global route overflow, first pass / after repair
     - 0 / 1 gcell edge, one track (listed)
     - 4 / 5 gcell edges, one track each (listed)
   * - fullest region after the flow (own check, ceiling 80%)
     - 77.1% (north band)
     - 77.8% (finalizer)
   * - SRAM read skew, closest read port (own check)
     - -0.057 ns (history bank 0)
     - -0.087 ns (history bank 1)
   * - longest tap net, one net
     - 815 um (lane 4, bound 1,292 um)
     - 860 um (lane 4, bound 1,289 um)
   * - antennas, the kit's stricter deck (own check)
     - no violation
     - no violation

The 3.1 figures come from signoff-22 and from our own checks on route-22 that
ran with it, and the hold buffers by cause from ``make hold-causes`` on
route-22's final layout. The shift figure is sign-off's worst over setup,
recovery and output paths at the slow corner. In 3.1 as in 3.0 a reset
recovery path sets it, and the worst shift setup path proper has +2.730 ns
(3.0: +1.532 ns). Sign-off counts the placed cells without the 12 SRAMs.

What the chip sees change is in Verdite-CSC integration, sections Changes for
the chip from 3.0 and History: a new outline and LEF, with new pin places, one
VSS pin more and the crossings of VDD's row at y = 1545 um again, a new chain
order and clock insertion, every other view, and the dropped-verdict field
that also counts lost display frame ends. Pin names, directions, edges, layers
and order, the port budgets and the test procedure are unchanged.

Open items of 3.1
~~~~~~~~~~~~~~~~~

* ``check-route-overflow`` (in the pending list): global routing's repair
  leaves one gcell edge over by one track in lane 4's rows south of the third
  line buffer stack. Detailed routing starts with it through
  ``route_overflow_allowed`` and is clean.
* ``check-reset-crossing`` (in the pending list): a reset pin that clears its
  own side's write pointer before it reaches the other side's synchronizer
  lets the other side offer one stale word (known issues, Function).
* More hold buffers than 2.1 (3,845 against the aim of 3,034), most of them
  between two gated groups, and more wire than 2.0 (8.66 m against 6.64 m),
  though less than 2.1's 8.76 m (known issues, Layout, and Power and hold).

Release 3.0
-----------

Release 3.0 is release 2.1's RTL in a new outline, and it is not a drop-in for
2.1. The die of 3875 x 1550 um starts the synthesized cells at 63.9% of the
core less macros and halos, where 2.1's 3950 x 1580 um started them at 58.8%
(specification, Floorplan). The back end is placed along its data flow. The
sum memory sits at the east slot's east edge, the finalizer has a region of its
own at the north band's east end, and the link's mask staging registers and
history's request and tag registers sit in the band beside control and the
matcher (specification, Placement regions). Each line buffer stack keeps 3
whole rows between its halos. The clock tree stage pulls SRAM clock pins up the
tree, and our own check holds the setup skew of every SRAM read path at or
below zero on the final layout (specification, SRAM clocks). The pins keep
their names, directions, edges, layers and order, and the port budgets are
2.1's. The RTL under ``rtl/`` is unchanged since 2.1's commit 072fafa, the
testbench is the locked one, and the final netlist is proved equal to the RTL.

Release 3.0 is commit f54fefd, tagged ``v3.0``. It was built from a clean clone
with the lock beside it by ``make signoff SIGNOFF_ARGS=--release`` (signoff-21),
which passed with the final DEF byte for byte route-21's. Its record run is signoff-20 (``--record`` on the build of route-21,
commit e9b9d82). An earlier record run on commit 42b3123 was stopped after
sign-off's electrical check refused lane 4's camera line buffer: that layout
left no row between a stack's halos, and 29 BIST pins behind one tie and
``A_DOUT[19]`` (78.6 fF against 64 fF) were over their limits (route-21 run
record, Stack gap).

.. list-table:: Release 3.0 figures
   :header-rows: 1

   * - figure
     - 3.0
     - 2.1
   * - setup, func, slow corner
     - +0.591 ns
     - +0.582 ns
   * - hold, worst (fast corner)
     - +0.049 ns
     - +0.047 ns
   * - shift setup, slow corner
     - +1.090 ns (a recovery path from ``core_rst_n``)
     - +1.792 ns
   * - capture hold, slow / fast (own check)
     - +0.242 / +0.049 ns
     - +0.092 / +0.047 ns
   * - registers behind a clock gate, synthesized / final netlist
     - 96.1% / 96.0%
     - 96.1% / 96.0%
   * - stage balance, spread of the worst stage paths (own check, limit 1.9 ns)
     - 1.474 ns
     - 0.863 ns
   * - fanout, worst front-end register (own check)
     - 16 sinks
     - 16 sinks
   * - scan chains
     - 16, 1159 to 1160 flops
     - 16, 1159 to 1160 flops
   * - IR drop VDD / VSS, chip grid feed
     - 0.083% / 0.067%
     - 0.073% / 0.091%
   * - power, workload, typical
     - 91.3 mW
     - 94.9 mW
   * - hold buffers (SRAM inputs, port paths, scan hops, gated against gated
       at two gates, other causes)
     - 3,565 (741, 317, 612, 1,856, 39)
     - 3,034 (788, 268, 445, 1,454, 79)
   * - wire length after the ECO stage
     - 8.31 m
     - 8.76 m
   * - die area
     - 6,006,250 um2 (3875 x 1550 um)
     - 6,241,000 um2 (3950 x 1580 um)
   * - starting utilization, core less macros and halos
     - 63.9%
     - 58.8%
   * - global route overflow after repair
     - 5 gcell edges, one track each (listed)
     - 14 gcell edges, one track each (listed)
   * - SRAM read skew, closest read port (own check)
     - -0.087 ns (history bank 1)
     - -0.095 ns (sum memory)
   * - longest tap net, one net
     - 860 um (lane 4, bound 1,289 um)
     - 1,204 um
   * - synthesized / placed cells
     - 73,408 / 95,807
     - 73,408 / 94,606

The 3.0 figures come from signoff-20 and from our own checks on route-21 that
ran with it, and the hold buffers by cause from ``make hold-causes`` on
route-21's final layout. The shift figure is sign-off's worst over setup,
recovery and output paths at the slow corner, and in 3.0 a reset recovery
path sets it. The worst shift setup path proper has +1.532 ns.

What the chip sees change is in Verdite-CSC integration, section History: a
new outline and LEF, with new pin places, supply pins and obstructions, the
grid crossings without VDD's row at y = 1545 um, a new chain order and clock
insertion, and every other view. Pin names, directions, edges, layers and
order, the port budgets and the test procedure are unchanged.

Open items of 3.0
~~~~~~~~~~~~~~~~~

* ``check-end-burst`` (in the pending list): a cut followed by two one-beat
  frames loses the third frame end at the sum memory's two-deep end queue, as
  in 2.1.
* ``check-route-overflow`` (in the pending list): global routing ends 5 gcell
  edges over by one track each, four at the east slot's west edge where the
  lanes' flush words enter the sum memory's pipeline and one under the third
  stack. Detailed routing starts with them through ``route_overflow_allowed``
  and is clean.
* More wire than 2.0 (8.31 m against 6.64 m), which still misses the aim of
  less (known issues, Layout).

Release 2.1
-----------

Release 2.1 is release 2.0's RTL, re-implemented as a drop-in for 2.0. It
changes the layout only. Synthesis names every cell by its unit, global
placement holds each unit to a region found from the placed macros, so every
lane sits in its own channel's column (specification, Placement regions), and
the flow times the slow corner on maximum RC and the fast corner on minimum RC,
extracting as sign-off does (specification, Timing corners and hold repair).
The scan chains visit each clock net's flops in a row, which removes most of
2.0's hold buffers. The RTL under ``rtl/`` is unchanged since 2.0's commit, the
testbench is the locked one, and the final netlist is proved equal to the RTL.

Release 2.1 is commit 072fafa, tagged ``v2.1``. It was built from a
clean clone with the lock beside it by ``make signoff SIGNOFF_ARGS=--release``
(signoff-19). Its record run is signoff-18 (``--record`` on the build of
route-20). signoff-17, on the same layout, failed on two fault cases whose
checks failed without the fault.

.. list-table:: Release 2.1 figures
   :header-rows: 1

   * - figure
     - 2.1
     - 2.0
   * - setup, func, slow corner
     - +0.582 ns
     - +0.980 ns
   * - hold, worst (fast corner)
     - +0.047 ns
     - +0.081 ns
   * - shift setup, slow corner
     - +1.792 ns
     - +1.901 ns
   * - hold buffers
     - 3,034
     - 7,104
   * - power, workload, typical
     - 94.9 mW
     - 95.4 mW
   * - IR drop VDD / VSS, chip grid feed
     - 0.073% / 0.091%
     - 0.062% / 0.074%
   * - synthesized / placed cells
     - 73,408 / 94,606
     - 72,919 / 95,056
   * - cells without a unit in their name, synthesized
     - 626
     - 54,341
   * - starting utilization, core less macros and halos
     - 58.8%
     - 58.9% on the same basis (59.7% as 2.0 counted it)
   * - wire length after the ECO stage
     - 8.76 m
     - 6.64 m
   * - longest tap net, one net
     - 1,204 um
     - 1,367 um
   * - global route overflow
     - 14 gcell edges, one track each (listed)
     - 0

What the chip sees change is in Verdite-CSC integration, section History: new
netlist, Liberty views, chain order, SDC views with new reference registers,
power and IR drop, and the pins' antenna figures in the LEF; LEF shapes and
obstructions, pins, pin order, outline and port budgets unchanged.

Open items of 2.1
~~~~~~~~~~~~~~~~~

* ``check-end-burst`` (in the pending list): a cut followed by two one-beat
  frames loses the third frame end at the sum memory's two-deep end queue, as
  in 2.0.
* ``check-route-overflow`` (in the pending list): global routing ends 14 gcell
  edges over by one track under the third line buffer stack; detailed routing
  is clean.
* More wire than 2.0, which misses the aim (known issues, Layout).

Release 2.0
-----------

Release 2.0 is release 1.1's function with clock gating throughout,
re-implemented from RTL as a drop-in for 1.1. Every register group that holds
its value on some cycle is clocked through a clock gate enabled by its load,
and its hold multiplexer is gone (specification, Clock gating). The RTL is
proved equal to 1.1's unit by unit with the gates taken as load enables, and
the testbench is 1.1's, with new stimuli in three of its twelve runs for the
mutants that the gates left. The whole flow ran from synthesis in 1.1's
outline, with the macros, pins and LEF shapes in 1.1's places.

Release 2.0 is commit 6c096d7, tagged ``v2.0``. It was built from a clean
clone with the lock beside it by ``make signoff SIGNOFF_ARGS=--release``
(signoff-16). Its record run is signoff-15 (``--record`` on the build of
commit 544836d), whose faults could not run for lack of disk; signoff-14, the
same layout, failed only on a fault case whose damage script could not find a
scan connection written on a continuation line. After the release, commit
f8a79f1 added stimuli to the ``link`` and ``settings`` runs for the two
survivors of signoff-15's mutant draw that change function; the RTL and
layout are unchanged.

.. list-table:: Release 2.0 figures
   :header-rows: 1

   * - figure
     - 2.0
     - 1.1 (ECO 1)
   * - registers behind a clock gate, synthesized / final netlist
     - 96.1% / 96.1% (17,554 of 18,268 / 17,831 of 18,554)
     - 51.1% (9,337 of 18,260)
   * - clock gates, synthesized / placed
     - 309 / 469 (copies by region)
     - 110
   * - power, workload, typical
     - 95.4 mW
     - 141.5 mW
   * - setup, func, slow corner
     - +0.980 ns
     - +0.474 ns
   * - hold, worst (fast corner)
     - +0.081 ns
     - +0.004 ns
   * - shift setup, slow corner
     - +1.901 ns
     - +1.912 ns
   * - IR drop VDD / VSS, chip grid feed
     - 0.062% / 0.074%
     - 0.070% / 0.068%
   * - synthesized / placed cells
     - 72,919 / 95,056
     - 87,697 / 106,263
   * - starting utilization in 3950 x 1580 um
     - 59.7%
     - 63.8%
   * - scan chains
     - 16, 1159 to 1160 flops
     - 16, 1158 to 1164 flops
   * - stage balance, fanout, capture hold (own checks)
     - 0.901 ns; worst 16 sinks; +0.341 / +0.112 ns
     - 1.714 ns; 16; +0.142 / +0.026 ns
   * - coverage, mutants
     - 97.5% lines, 96.6% branches; 28 of 30, 17 of 20
     - 97.6%, 96.5%; 27 of 30, 18 of 20

What the chip sees change is in Verdite-CSC integration, section History:
new netlist, Liberty views, chain order, SDC views with new reference
registers, power and IR drop, and the pins' antenna figures in the LEF; LEF
shapes, pins, pin order, outline and port budgets unchanged.

Releases 1.0 and 1.1 are rebuilt from commit c03c6e9 (tag ``v1.1``): ``make
signoff`` on a checkout of it rebuilds 1.0 and signs it off, then builds ECO 1
on it and signs that off, as signoff-13 did.

Open items of 2.0
~~~~~~~~~~~~~~~~~

* ``check-end-burst`` (in the pending list): a cut followed by two one-beat
  frames loses the third frame end at the sum memory's two-deep end queue, as
  in 1.1.
* The lanes of channels 1 and 2 are placed west of their own columns, and
  their tap and line buffer nets run up to about 1.5 mm (known issues,
  Layout).
* The known issues list the rest, among them the clock gating weaknesses that
  the review found and the mutants that change only when registers are
  clocked.

Release 1.1
-----------

Release 1.1 is release 1.0 with ECO 1, which ends a one-beat frame whose
``sof`` cuts an open frame as the specification asks (Verdite-CSC ECO 1). The
1.0 sources and scripts are unchanged. The change is the patch
``eco/one_beat_frame.patch`` to a copy of the RTL, model and testbench, and the
script ``flow/eco1.tcl`` on 1.0's routed database, which ``make eco1`` runs.
These files are at commit c03c6e9; main no longer holds them.

Release 1.1 is commit c03c6e9, tagged ``v1.1``. It was built from a clean
clone with the lock beside it by ``make signoff SIGNOFF_ARGS=--release``, which
rebuilt 1.0 and signed it off with the release bars, then built ECO 1 on 1.0's
routed database and signed it off with the ECO's configuration and the release
bars, with our own checks on both layouts. That run is signoff-13, 71 minutes.

* 1.0 half: SIGNOFF PASS, 32 checks passed, record 17 of 17 (signoff-9's
  figures, each equal), faults 13 of 13; final DEF and layout picture byte for
  byte route-16's; own checks passed.
* ECO half: SIGNOFF PASS in func and shift, 32 checks passed, frozen, equiv
  and rtl judged, goals 5 of 5, record 17 of 17 (signoff-12's figures, each
  equal). The configuration's name is ``verdite_csc-eco1``, so the block's
  locked limits bind. Its frozen table holds ports, pins, pin order, outline,
  placement and clock tree to 1.0's, with the removed cells and the added flops
  and clock buffers named as exceptions. Our own checks on the ECO's layout,
  the patched copy's model tests and twelve runs in both simulators passed; the
  ``end_burst`` run failed as listed.
* The ECO's record run is signoff-12 (``--record`` on the build of dc3fb3e),
  after the ECO script's global route was made to end with no gcell edge over
  (the ECO run record, try 12). signoff-10 was the same ECO before that change.

.. list-table:: Release 1.1 figures
   :header-rows: 1

   * - figure
     - 1.1 (ECO 1)
     - 1.0
   * - setup, func, slow corner
     - +0.474 ns
     - +0.960 ns
   * - hold, worst (fast corner)
     - +0.004 ns
     - +0.029 ns
   * - shift setup, slow corner
     - +1.912 ns
     - +1.911 ns
   * - power, workload, typical
     - 141.5 mW
     - 141.0 mW
   * - IR drop VDD / VSS, chip grid feed
     - 0.070% / 0.068%
     - 0.070% / 0.067%
   * - placed cells
     - 106,263
     - 105,737
   * - ECO: cells added, removed, moved; nets rerouted
     - 1,029, 503, 0; 3,111 as sign-off counts them
     -
   * - global route overflow
     - 0 gcell edges
     - 0
   * - stage balance, fanout, capture hold (own checks)
     - 1.714 ns; worst 16 sinks; +0.142 / +0.026 ns
     - 0.854 ns; 16; +0.262 / +0.037 ns

What the chip sees change is in Verdite-CSC integration, section History:
new netlist, Liberty views and chain order, SDC views whose port budgets keep
their values but take another reference register; LEF, pins, pin order and
outline unchanged.

Open items of 1.1
~~~~~~~~~~~~~~~~~

* ``check-end-burst`` (in the pending list): a cut followed by two one-beat
  frames loses the third frame end at the sum memory's two-deep end queue.
* Hold at the fast corner is +4 ps on the ECO (a line buffer's write data in
  the third lane, a path that the ECO did not list) against +29 ps on 1.0. It
  passes; no hold repair runs, since repair runs only where a class misses.

Release 1.0
-----------

Release 1.0 of ``verdite_csc`` is commit c532b80, tagged ``v1.0``. It was
built from a clean clone with the lock beside it by ``make signoff
SIGNOFF_ARGS=--release``, which ran every stage from synthesis to GDS, the ECO
and the views, the sign-off command with its release bars, and our own checks.
That run is signoff-8. It ended ``SIGNOFF PASS`` with 32 checks passed, the
release bars met and the record of signoff-7 matched in all 17 figures.

What it holds
~~~~~~~~~~~~~

* The RTL frozen at e5e6d58, where each SRAM output goes into one capture
  register at the macro, the reference model, the generated cases and the
  twelve-run testbench.
* Constraints for ``func`` and ``shift``, which sign-off judges, and our
  ``capture`` mode, which the flow repairs and our own check times.
* The flow to GDS: synthesis, floorplan, grid, scan swap, placement with the
  SRAM capture registers at their pins, stitching, clock trees, routing, the
  scripted ECO on the routed database and the finish stage.
* The hand-off views under ``views/``: LEF with antenna areas, Liberty at the
  slow and fast corners, SDC for the three modes, pin order and chain order,
  proved current by sign-off's rebuilt check. ``make views`` also builds the
  GDS, the scan netlist and SPEF at both corners.
* Our own checks, each with its fault case, twelve of them registered with
  sign-off's fault check.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - setup, func, slow corner
     - +1.078 ns
     - signoff-8
   * - setup, shift, slow corner
     - +1.946 ns
     - signoff-8
   * - hold, worst over modes and corners
     - +0.039 ns (func, fast)
     - signoff-8
   * - capture hold, slow and fast
     - +0.262, +0.037 ns
     - route-16
   * - power at the workload (func, typical corner)
     - 139.8 mW
     - signoff-8
   * - static IR drop
     - 0.07%
     - signoff-8
   * - placed cells
     - 105,737
     - signoff-8
   * - die
     - 3950 x 1580 um, 6,241,000 um2
     - signoff-8
   * - DRC markers, LVS
     - 0, clean
     - signoff-8
   * - throughput
     - 2 pixels a cycle on all six taps
     - signoff-8, bench ``workload``
   * - coverage, mutants
     - 97.6% lines, 96.5% branches; 27 of 30, 18 of 20
     - signoff-8

The layout of signoff-8 repeats route-16 exactly, and the timing record of
signoff-7 holds its worst paths.

Open items
~~~~~~~~~~

* ``check-liberty`` (in the pending list): the slow Liberty view gives
  ``msg_out_ready`` a hold 24.9 ps more pessimistic than flat timing of the
  routed block, against the check's 20 ps tolerance. The cause is not found,
  and the view errs on the safe side. Its sign-off fault entry waits until the
  check passes.
* The sign-off DRC ran the kit's main rules with the SRAMs as black boxes, as a
  release over 10,000 cells does; the extra rules and density were not run.
* The final netlist's proof goes through the synthesized netlist with the
  register copies folded, and rests on the argument given in the known issues.
* The known issues list the rest, among them the function weaknesses and the
  mutants that no legal input reaches.
