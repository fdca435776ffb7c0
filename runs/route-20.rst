route-20: release 2.1, the floorplan held by regions
====================================================

Release 2.0's RTL taken through the flow again, with three changes: synthesis
names every cell by its unit, global placement holds each unit to a region
found from the macros (specification, Placement regions), and the flow times the
slow corner on maximum RC and the fast corner on minimum RC, extracting as
sign-off does (specification, Timing corners and hold repair). Each trial ran
the whole flow from the floorplan, about 8 minutes at 8 threads, and was judged
at placement and global routing: the layout picture, the congestion report's
edges by place and by the units of their nets, and the worst paths. route-20
was built twice from commit c1f8ea5 and gave the same final DEF byte for byte.

Synthesis
---------

Every unit is kept as a module through mapping, with logic optimised across the
borders, and the netlist is written flat with each made-up name under its
unit's path.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0 (route-19)
     - 2.1 (route-20)
   * - cells carrying no unit in their name
     - 54,341 (75%)
     - 626 (0.85%), the top's own
   * - synthesized cells
     - 72,919
     - 73,408
   * - cell area with macros
     - 3,902,656 um2
     - 3,901,364 um2
   * - registers
     - 18,268
     - 18,274

Mapping now runs module by module after the cross-border optimisation, so small
gates come out otherwise (2-input NOR +1,000, NAND2 -370, NOR3 -287, inverters
and buffers +250), for 489 cells more at 0.03% less area. Six registers more
stay apart, one per module, where flat synthesis had joined equal ones across
a border. Both netlists are proved equal to the RTL (``make equivalence``).

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - global route overflow, before and after repair
     - hold buffers
     - setup after the ECO
   * - names only
     - unit names, no regions, one RC set
     - 0, 0
     -
     -
   * - regions 1
     - regions, the sum memory's pipeline in a 63-row strip under the memory
     - 1,247 edges at the strip's west face, where the six lanes' flush words
       (about 1,300 nets) enter
     -
     -
   * - regions 2
     - the strip cut to 40 rows with the column west of the memory; RC by corner
       with OpenROAD's extractor
     - 35, 59: the strip's corner, and the mouth of the pocket between H2 and H3
     - 10,488 (0.1, 0.05, 0.12 ns margins)
     - +0.588 ns
   * - regions 3
     - placement density 0.70, routability-driven; hold margins 0.05, 0, 0.05 ns
     - 32, 40
     -
     -
   * - regions 4
     - the link and the pipeline share the east slot; the pocket left to the top
     - 68, 72: horizontal, under the third stack
     - 5,806
     - +0.488 ns, history's gated capture registers to the matcher
   * - regions 5
     - chains by clock net; hold repaired in the ECO only; setup to +0.55 ns at
       global route and in the ECO; Metal3 and Metal5 reserve 0.2 and 0.1
     - 16, 16
     - 2,420
     - +0.560 ns
   * - route-20
     - region edges on row edges, facing strips split at the middle; Metal3 0.15
     - 7, 14, one track over on each, all horizontal under the third stack
     - 3,034
     - +0.583 ns
   * - regions 7
     - Metal3 reserve 0.1
     - 8, 12
     - 3,206
     - +0.386 ns, so not kept
   * - regions 8
     - the north band split over the middle stack: matcher west, control and
       finalizer east
     - 6,315 edges: the matcher reads control's records and masks across the cut
     -
     - stopped at global routing
   * - regions 9
     - the finalizer in the east slot, beside the sum memory
     - 11, 6
     - 
     - +0.426 ns, so not kept

The overflow of route-20 is 14 gcell edges over by one track each. Detailed
routing left no marker, and sign-off's routing check passed. The nets on those
edges are mostly the sum memory's buffered outputs, which run to the finalizer
at the north band's west end, and the lanes' flush words. Neither moving the
finalizer nor splitting the north band cleared it without losing the +0.5 ns
setup target, so it stands open in the pending list (``check-route-overflow``)
and in the known issues.

Hold
----

The ECO stage used to repair hold with 0.12 ns, because the router's own
extractor gave clock nets about half the resistance of sign-off's. With
OpenROAD's extractor the flow's nominal SPEF is byte for byte sign-off's, and
with sign-off's parasitics the flow's multi-corner session reads the fast
corner's worst hold at +0.082 ns against sign-off's +0.081 ns on 2.0's layout.
The margin is 0.05 ns, the worst gap, which an input port shows. Most of the
saving came from the scan chains: a hop between two clock subtrees is
hold-checked across their skew in every mode.

.. list-table:: Hold buffers by cause (make hold-causes), fast corner, minimum RC
   :header-rows: 1

   * - cause
     - 2.0 (route-19)
     - 2.1 (route-20)
   * - SRAM inputs
     - 625
     - 788
   * - port paths
     - 463
     - 268
   * - scan hops across the fabric clock mux
     - 91
     - 24
   * - scan hops on one side of the mux
     - 4,343
     - 421
   * - D pins across the fabric clock mux
     - 16
     - 26
   * - gated against ungated registers
     - 11
     - 53
   * - gated against gated, one gate
     - 1
     - 0
   * - gated against gated, two gates
     - 1,547
     - 1,454
   * - ungated against ungated registers
     - 7
     - 0
   * - all
     - 7,104
     - 3,034

The tables themselves are ``route-19.hold_causes.rst`` and
``route-20.hold_causes.rst``.

Regions
-------

``make check-regions`` on route-20, placed and final layouts (all cells in a
region, the flow's own included):

.. code-block:: text

   region      boxes   free um2   unit um2   util    all um2   util     (final)
   lanes_0         5     453291     281644  62.1%     309905  68.4%
   lanes_1         5     452995     281651  62.2%     316847  69.9%
   lanes_2         5     452995     281364  62.1%     319013  70.4%
   back_north      7     865328     533397  61.6%     618235  71.4%
   back_east       6     470702     234185  49.8%     268540  57.1%
   history         5     107628      39064  36.3%      53436  49.6%

Every unit keeps at least 95.9% of its cell area in its region (u_history 4.1%
outside, u_matcher 1.0%, each lane 0.4% at most). The longest single tap net is
lane 0's at 1,204 um, against 1,367 um in 2.0 and a bound of 1,332 um; lane 2's
is 1,168 um against 636 um in 2.0. Both end at the stitch stage's copies of the
lane's ``input_sof`` register, which sit beside the line buffer stack.

Wire length
-----------

The aim of less wire than 2.0 was missed: 8.76 m after the ECO against 6.64 m
for route-19, the growth all on the horizontal layers (Metal3 3.14 m against
2.16 m, Metal5 2.59 m against 1.48 m). The back end's units spread over the
regions they are given, and their own nets are long: on route-20's final
layout the nets inside the sum memory's pipeline sum to 1.00 m of
half-perimeter, the matcher's 0.88 m and the link's 0.52 m, and the lanes' flush
words and the sum memory's outputs cross the columns. A trial with 2.0's
placement settings (density 0.76, not routability-driven, 4 threads, through
the route stage) gave 8.58 m after detailed routing against route-20's 8.72 m at
the same stage, and 62 overflowed gcell edges, so the placement settings are
not the cause. The regions themselves are.
