route-11 and route-12: capture registers at their pins
======================================================

Flow of a197e7a on the RTL of e5e6d58. After global placement each SRAM output's
capture register goes back to its pin, just outside the halo, and the channel
between the fourth and fifth banks becomes a soft blockage, so that placement
keeps logic out but legalization can put the capture registers there. Route-11
has no SRAM output buffers at routing, route-12 keeps them for nets over 150 um.

.. list-table::
   :header-rows: 1

   * - figure
     - route-10
     - route-11
     - route-12
   * - SRAM output buffers at routing
     - 208
     - 0
     - 74
   * - setup WNS, routed
     - +0.384
     - +1.142
     - +0.774
   * - SRAM outputs over 64 fF (own extraction)
     - 4
     - 0
     - 0
   * - ECO
     - load repair, 12 cells
     - none needed
     - load repair, 12 cells
   * - overflow, at global route and after repair
     - 2, 3
     - 1, 1
     - 1, 1

The output buffers no longer serve: with the registers at the pins every output
meets its limit without them, and they cost 0.37 ns of setup. They are gone from
the route stage. Only 200 of 544 registers had moved, since timing-driven
placement had already buffered the other outputs' long nets (route-13).

A placement trial between these runs lowered the density to 60% over a 120 um
strip under the whole north bank row. The placer could not reach its target
density (GPL-0302), legalization moved cells by 149 um on average, and setup
after placement was -52 ns. It was stopped there.
