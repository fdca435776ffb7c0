route-21: release 3.0, the outline at 64% and the back end along its data flow
==============================================================================

Release 2.1's RTL taken through the flow again in release 3.0's outline of
3875 x 1550 um, where the synthesized cells start at 63.9% of the core less
macros and halos (specification, Floorplan). The finalizer has a region of its
own at the north band's east end, and the region, SRAM clock and pin checks are
those of 3.0. Each trial was judged at placement and global routing with ``make
global-route``, which stops after global routing and its repair, and ``make
congestion-picture``, which marks the overflowed gcell edges on the placement.
The nets on the edges were then sorted by the units at their ends. Trials that
passed there ran through the flow, about 9 minutes at 8 threads, and the region
check judged their final layout. route-21 is commit e9b9d82.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 6 40 18 12 24

   * - trial
     - change
     - overflow after repair (gcell edges)
     - setup after repair
     - outcome
   * - 1
     - 3.0's outline, the finalizer in its own region
     - 145
     - +0.814 ns
     - overflow in a column at H2's west corner, where the band narrows under
       H2: 759 nets crossed there, 208 of them the link's 255-bit mask bus to
       control
   * - 2
     - the link's mask staging registers (481) in control's region
     - 17
     - +0.918 ns
     - kept; the rest at the sum memory's south-west corner, where the flush
       words come in and the block sums leave north
   * - 3
     - the channel beside the sum memory left to the top level
     - 25
     - +0.696 ns
     - taken back: the pipeline was pushed south onto the flush words
   * - 4
     - the sum memory at the east slot's east edge
     - 6
     - +0.136 ns
     - kept; the router's repair was taken back whole for the hold slack its pin
       swaps cost (log excerpt in tools/), and without pin swaps reached +0.813 ns
   * - 5
     - the repaired placement routed again whole, not incrementally
     - 6
     - +0.743 ns
     - taken back
   * - 6
     - trial 4 through the flow
     - 6
     - +0.813 ns
     - north band 83.0% after the flow, history 5.5% outside its strips
   * - 7
     - stacks 4 rows lower (lanes 52.5% of the height), 8-row history strips,
       finalizer sized with a growth of 1.20
     - 6
     - +0.728 ns
     - band 76.8%, but history 6.7% outside and one tap net of 1,534 um
   * - 8
     - history's request and tag registers in the band, 7-row strips, stacks one
       row lower still, tap register copies placed halfway to their loads
     - 15
     - +0.560 ns
     - the copies crowded the flush-word corridor under the third stack
   * - 9
     - trial 8 with the stacks back at 52.5%
     - 20
     - +0.796 ns
     - as trial 8
   * - 10
     - trial 9 with the copies back at their loads
     - 6
     - +0.745 ns
     - band 79.8% after the flow, the 1,534 um tap net again
   * - 11
     - a wire limit of 1,000 um in the route stage's repair, 6-row strips
     - 51
     - +0.814 ns
     - taken back: 2,226 buffers
   * - 12
     - a buffer halfway on each tap net beyond 1,000 um, 6-row strips
     - 13
     - +0.634 ns
     - 7-row strips instead
   * - 13
     - trial 12 with 7-row strips
     - 4
     - +0.620 ns
     - band 80.6% after the flow, over the ceiling
   * - 14
     - the pocket's upper half joins the band, its lower half at the mouth stays
       empty
     - 8 (9 before repair)
     - +0.661 ns
     - every region under 80% after the flow; sign-off's electrical check
       refused lane 4's camera buffer (aborted record run on 42b3123)
   * - route-21
     - each stack's pitch in whole rows from the lower buffer's place, so that
       its 3 rows lie between the halos; lanes at 51.9% of the height, the
       stacks' tops unchanged
     - 5 (4 before repair)
     - +0.630 ns
     - every region under 80% after the flow

Small changes of the floorplan moved the overflow between 4 and 20 edges, all
of one or two tracks, most of them in the flush-word corridor under the third
stack and at the east slot's edge, where the six lanes' words (about 1,300
nets) cross into the sum memory's pipeline. route-21 ends with 5 edges over by
one track each. Detailed routing started with them through the flow setting
``route_overflow_allowed`` (8, the figure of trial 14) and left no marker, so
``check-route-overflow`` stays in the pending list. The layouts with 4 and 6
edges left the north band over its ceiling.

Regions
-------

``make check-regions`` on route-21, all cells in a region, the flow's own
included:

.. code-block:: text

   region      boxes   free um2   unit um2   util    all um2   util  ceiling 80%   (final)
   lanes_0         5     404751     281355  69.5%     307416  76.0%  ok
   lanes_1         5     404862     279967  69.2%     313434  77.4%  ok
   lanes_2         5     450745     281609  62.5%     315424  70.0%  ok
   back_north      6     729443     482405  66.1%     556718  76.3%  ok
   finalizer       3     150816      96807  64.2%     117384  77.8%  ok
   back_east       6     355336     201897  56.8%     233731  65.8%  ok
   history         5     107628      20659  19.2%      36410  33.8%  ok

The band holds the matcher, control, the link's 481 mask staging registers and
history's 302 request and tag registers. The finalizer's region was sized by
bisection for 150,635 um2, its west edge at 2,443.20 um. Every unit and register
group keeps at least 95% of its cell area in its region (u_history's group in
the band 5.0% outside, at the limit; u_history 4.3%).

Back-end nets, from the same check on the final layouts, against route-20:

.. list-table::
   :header-rows: 1

   * - figure
     - route-20 (2.1)
     - route-21 (3.0)
   * - longest net, sum memory pipeline to finalizer, alone
     - 1,426 um
     - 1,458 um
   * - the same through the flow's buffers, driver to finalizer pins
     - 4,230 um
     - 1,954 um
   * - sum memory pipeline's nets with their buffers (half-perimeter)
     - 1.00 m
     - 0.99 m
   * - matcher's
     - 0.89 m
     - 0.86 m
   * - control's
     - 0.35 m
     - 0.29 m
   * - finalizer's
     - 0.35 m
     - 0.26 m
   * - link's
     - 0.53 m
     - 0.57 m
   * - longest tap net (bound 1,289 um in 3.0)
     - 1,204 um
     - 860 um
   * - total wire after the ECO
     - 8.76 m
     - 8.31 m
   * - Metal3, Metal5
     - 3.14 m, 2.59 m
     - 2.90 m, 2.57 m

The wire fell by 5% against 2.1, short of 2.0's 6.64 m. The back end now
follows its data flow, but the lanes' flush words still cross the columns to
the east slot, and the band's units spread over its full width.

SRAM clocks
-----------

The clock tree stage pulls SRAM clock pins until every read path's setup skew,
with the common path pessimism removed, is at most -0.05 ns
(specification, SRAM clocks); it made 22 moves on route-21. ``make
check-sram-clocks`` reads the final layout at the slow corner on maximum RC:
every read path of the 12 SRAM ports has its skew at or below zero. The table is
in signoff-20's record, beside route-20's (``route-20.sram_clocks.rst``).

Tap nets
--------

A copy of lane 0's ``input_sof`` register beside its line buffer stack left a
tap net of 1,534 um in trials 7 and 10, over the lane's reach of 1,289 um. The
stitch stage now gives each tap net whose loads lie beyond 1,000 um of the
port's buffer a buffer halfway to them: 3 on route-21.

Stack gap
---------

Until trial 14 the upper buffer's place was rounded on its own from the
unsnapped stack bottom, so each stack kept 8.61 um between its halos and no
row, where the floorplan rule asks for 3 (2.1 kept 2). Lane 4's camera buffer
then had its capture registers and the ties of its BIST pins beside the stack:
sign-off's electrical check found 29 BIST pins over their slew limit behind one
tie and ``A_DOUT[19]`` at 78.6 fF against 64 fF, and the record run on 42b3123
was stopped. The stack's pitch is now counted in whole rows from the lower
buffer's place (73 rows), and the lanes take 51.9% of the free height so that
the stacks' tops stay where they were. ``make check-floorplan`` counts the rows
between each stack's halos, and its fault case moves lane 0's camera buffer two
rows down (1 row, 8.61 um).
