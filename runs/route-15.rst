route-15: rows inside the line buffer stacks
============================================

Flow of 95363a9 on the RTL of e5e6d58. Each stack keeps three rows between the
halos of its two line buffers, so the upper buffer's capture registers sit under
its pins too (484 registers at their pins, 230 placement buffers removed), no
mouth blockages, no SRAM output buffers.

.. code-block:: text

   global route overflow        0 gcell edges
   overflow after repair        0 gcell edges
   setup WNS slow_func          1.089 ns
   hold WNS fast_func           -0.009 ns
   wiring faults: 1             Loop net8458 Metal1 (2118.24, 142.8)

Both routes end with a stated zero; the router writes its congestion report only
when an edge overflows, and wrote none. Hold after extraction missed by 9 ps at
the fast corner, and the router left one loop. The ECO repaired hold (1,014
buffers, 65 cells resized, 2,126 nets rerouted, 0 overflow, 0 router markers)
to +0.065 ns, and the rerouted wiring has no fault. Setup stays at +1.089 ns.
The ECO now also reroutes every net with a wiring fault.
