route-22: release 3.1, the end queue and seven repairs through the whole flow
==============================================================================

Release 3.1's RTL (3.0's with the three-deep end queue, lost-end counting, four
pairing records and the seven function repairs) taken through the flow from
synthesis, at 8 threads, about 7 minutes a run. The ECO of the end queue alone
on route-21 had missed setup by 1.25 ns and left 380 gcell edges over (run
record eco2), so release 3.1 is a new implementation. Each trial was judged on
its final layout with the floorplan, region, SRAM clock, fanout, stage balance,
gating, capture hold and route checks. route-22 is commit 0581152.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 5 30 12 12 12 29

   * - trial
     - change
     - setup / hold after the ECO stage (ns)
     - overflow at global route / after repair
     - start
     - outcome
   * - 1
     - the end queue alone, 3.0's flow and outline (660e199)
     - +0.807 / +0.056
     - 5 / 6
     - 65.3%
     - the start is over 64.5%; the link's mask staging registers 6.2% outside
       the band, the band at 79.7%
   * - 2
     - the repairs, the outline 3900 x 1560 um (42242fd)
     - +0.671 / +0.060 (route)
     - 4 / 3
     - 63.6%
     - the band at 81.1%, over its ceiling; the staging registers 6.9% outside
   * - 3
     - the lanes' share of the height 0.519 to 0.507, two rows more for the band
     - +0.549 / +0.056
     - 4 / 4
     - 63.6%
     - the band at 76.1%; the staging registers 5.8% outside; bank 4's clock
       pin 0.022 ns late, because the tree stage stopped pulling it at a full
       parent net (+0.354 ns there)
   * - 4
     - the staging registers' region kept through the flow
     - 
     - 
     - 
     - the legalizer refused the kept region at placement (DPL-0036, 119,852
       sites short), taken back
   * - 5
     - the staging registers locked and marked untouchable after placement
     - 
     - 
     - 
     - the scan stitch may not reconnect an untouchable register (ODB-0370),
       taken back
   * - 6
     - the staging registers locked; an SRAM clock pin climbs past full nets
     - +0.551 / +0.054
     - 4 / 7
     - 63.6%
     - every region within its limits; lane 4's read path 0.142 ns late on the
       final layout against -0.054 ns at the tree
   * - 7
     - SRAM read paths pulled to 0.25 ns below zero at the tree
     - -0.602 / +0.055
     - 4 / 4
     - 63.6%
     - the reset to the locked staging registers ran through a chain of about
       50 buffers (recovery, ``u_link.mask_write_bits[67]``), so the lock was
       taken back
   * - 8
     - the registers placed by name kept 10 rows inside the band's north edge
       at global placement
     - +0.879 / +0.034
     - 4 / 8
     - 63.6%
     - history's request and tag registers 12.6% outside the band, pulled to
       the banks
   * - 9
     - only the staging registers kept 10 rows inside (0581152), route-22
     - +0.911 / +0.057
     - 0 / 1
     - 63.6%
     - every own check passes

Causes and fixes
----------------

The repairs and the end queue add about 7,500 um2 of cells, most of it in
control's candidate decode and the matcher, both in the north band. In 3.0's
outline the synthesized cells would start at 65.3% and 65.5%, outside the
specification's 63.5% to 64.5%, so the die grows to 3900 x 1560 um (63.6%).
The band then stood over its ceiling, and moving the line buffer stacks two
rows south gave it 22,000 um2 while the lanes stay at or under 76%.

The link's mask staging registers sit in the band with control, and the regions
are released after global placement. Legalization after the tree and the
repairs moves them by up to 32 um, and beyond the band's north edge lie the
history strips' free rows, so 5.8% to 6.9% of their area ended outside. Holding
them in place kept them in, but the repairs then strung the reset to them
through about 50 buffers. Placing them 10 rows inside the band's north edge at
global placement leaves room for the later moves (0.6% outside after the flow).
History's own band registers must stay free, since the banks pull them north.

The tree stage moves an SRAM's clock pin up the tree until its read paths lead
their capture registers. Bank 4's pin hung from a net whose parent was at the
fanout limit of 8, and the pull stopped there. The pin now climbs on to the
first net above with room. Such a pin gets a long wire, and lane 4's read path
came out 0.196 ns later on the final layout than the tree's estimate, so the
pull now aims at 0.25 ns below zero. The SRAMs' input pins keep over 1.6 ns of
setup slack, so the earlier clock costs nothing there.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - route-21 (3.0)
     - route-22 (3.1)
   * - die
     - 3875 x 1550 um
     - 3900 x 1560 um
   * - synthesized cells, start
     - 73,408, 63.9%
     - 75,653, 63.6%
   * - placed cells without fill
     - 95,807
     - 99,366
   * - setup at the end of the flow, slow corner
     - +0.630 ns
     - +0.911 ns
   * - global routing overflow, at global route / after repair
     - 4 / 5 gcell edges
     - 0 / 1 gcell edges
   * - fullest region after the flow
     - finalizer 77.8%
     - band 77.1%
   * - scan chains
     - 1159 to 1160
     - 1180 to 1181
   * - clock gating share, synthesized / final
     - 96.1% / 96.0%
     - 96.1% / 96.0%

From ``make check-regions`` on the final layout::

    back_north      6     775560     515159  66.4%     598026  77.1%  ok
    u_link (back_north)        back_north     481      30554         192   0.6% ok

From ``make check-route``::

    ok: global route overflow 0
    pending: overflow after repair 1, listed under check-route-overflow
    ok: setup WNS (all scenes) 0.911
    ok: hold WNS (all scenes) 0.057

Global routing's repair leaves one gcell edge over by one track, which the
pending row ``check-route-overflow`` holds, and detailed routing leaves no
marker. Sign-off's figures for this layout are in its record (signoff-22).
