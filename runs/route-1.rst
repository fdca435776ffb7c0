route-1 to route-4: the channel of the fifth history bank
=========================================================

The first routed pass (commit 0d7f912) reached GDS with setup +0.645 ns and
hold +0.018 ns at the slow corner after extraction, no router DRC marker and no
antenna fault. Global routing, though, ended 44 tracks over the adjusted
capacity on 44 gcell edges, all at the two mouths of the 40 um channel between
the fourth history bank and the mirrored fifth, whose pins both face it:

.. code-block:: text

   violation type: Horizontal congestion
       comment: capacity:33 usage:38 congestion:5
       bbox = (3002.4000, 1173.6000) - (3009.6000, 1180.8000)
       srcs: ... u_history.bank_data[3][38] u_history.bank_data[4][53] ...

Detailed routing should not start with overflow, so the floorplan changed.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - global route overflow
     - where
   * - route-1
     - 40 um channel (two halos)
     - 44 tracks on 44 edges
     - both mouths of the channel
   * - route-2
     - 120 um channel, cells allowed in it
     - 870 tracks on 653 edges
     - the west mouth and the west side of H4, now filled with cells
   * - route-3
     - 80 um channel kept free of cells
     - 3 tracks on 3 edges
     - vertical Metal2 and Metal4 at the gaps between macros
   * - route-4
     - Metal4 and Metal5 keep 0.15 of their tracks in reserve, not 0.3
     - none
     -

route-2 shows the cause: the channel's mouths lack tracks once the placer fills
the channel with logic. A wider channel kept free of cells (commit bda6673)
leaves the mouths tracks to spare. The last three edges were vertical, on
Metal2 and Metal4, with Metal4 and Metal5 about a third used, so the upper
layers keep less in reserve. Setup and hold stayed positive throughout (route-4:
+0.653 ns and +0.011 ns at the slow corner).
