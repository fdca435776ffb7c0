signoff-9: release 1.0 on the kit's current libraries
=====================================================

``signoff run signoff/verdite_csc.toml --record`` on the unchanged 1.0 layout
(route-16) at commit a3c588c, with the lock beside the checkout, 40 minutes.
Sign-off read the flow platform's standard-cell Liberty (revision 0.1.3) until
signoff-8, while synthesis, the layout flow and our own checks read the kit's
files (revision 0.1.4). The configuration now names the kit's standard-cell
Liberty for each of the three corners and the kit's SRAM views, so that
implementation and sign-off read the same files.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 376 s
   PASS  electrical   19 of 19 items passed, 361 s
   PASS  ir           2 of 2 items passed, 1910 s
   PASS  drc          3 of 3 items passed, 2207 s
   PASS  lvs          12 of 12 items passed, 2154 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS verdite_csc: 31 passed; not applicable: frozen, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-8 (0.1.3)
     - signoff-9 (0.1.4)
   * - setup slack, func, slow
     - +1.078 ns
     - +0.960 ns
   * - hold slack, worst (func, fast)
     - +0.039 ns
     - +0.029 ns
   * - shift setup, slow
     - +1.946 ns
     - +1.911 ns
   * - power (workload, func, typical)
     - 139.8 mW
     - 141.0 mW
   * - IR drop VDD / VSS
     - 0.07% (fed at every TopMetal1 pin)
     - 0.070% / 0.067% (fed at the chip's TopMetal2 crossings)

The new library costs 118 ps of setup and 10 ps of hold, inside what the known
issues gave for the gap (up to 0.16 ns and 14 ps). No class misses, so the 1.0
scripts stay as they are and nothing is repaired.

Supply feed points
------------------

Sign-off fed each rail over all of its TopMetal1 pin shapes until signoff-8. The
chip will feed the block from TopMetal2 straps, so the feed points are now the
crossings of that grid with the block's TopMetal1 straps: horizontal TopMetal2
straps 10 um wide, each rail at a 100 um pitch, VDD centred at y = 45 + k x 100
um and VSS at y = 95 + k x 100 um from the block's origin. That gives 1,248 VDD
points on 78 straps and 1,185 VSS points on 79 (``make power-sources`` writes
them from the final DEF into the configuration). The worst drop is 0.835 mV on
VDD (0.070%, at a cell near (2884, 1398) um) and 0.806 mV on VSS (0.067%),
against the specification's 3% per rail. The drop stays this low because the
Metal5 straps every 121 um and the TopMetal1 straps every 50.4 um carry the
current to the rows, and the TopMetal2 crossings feed every TopMetal1 strap at
16 points.

Liberty check
-------------

The hold miss of ``check-liberty`` at ``msg_out_ready`` came from the view
session, which timed two inputs of one gate carrying the same signal as
switching together (the record of route-16's Liberty views). With each input
timed alone the slow view's hold there is -0.6213 ns against -0.6297 ns flat
(+8.4 ps, tolerance 20 ps), and the check passes at both corners. The view
change was made after this run, so signoff-9's rebuilt check judged the views
before the fix; the release run judges the new ones.
