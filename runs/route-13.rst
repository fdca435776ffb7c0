route-13 and route-14: placement buffers, channel mouths
=========================================================

Route-13 removes the buffers that timing-driven placement put on SRAM output nets
before moving the capture registers (392 moved, 192 buffers removed) and keeps
the output buffers at routing. The upper line buffer of each stack faces the
lower one across the two halos, with no row between. Its registers and buffers
end up at the ends of that gap, up to 340 um from the pins, and the worst path is
now the camera line buffer of channel 1 into its capture register:

.. code-block:: text

   g_lane[2].u_lane.read_word[16]$_DFF_P_/D   10.75   10.49   0.26 (MET)

Route-14 adds lower density (50%) at every channel mouth: the gaps between the
north banks where they open south, and both ends of each stack's gap. The placer
raised its target density to fit (0.77), and global routing overflowed on 52
edges. Mouth blockages are out.

.. list-table::
   :header-rows: 1

   * - figure
     - route-13
     - route-14
   * - setup WNS, routed
     - +0.261
     - +0.398
   * - overflow, at global route and after repair
     - 2, 3
     - 52, 53
   * - wiring faults
     - 1 (a loop on Metal1)
     - 0
