route-9: channel mouths and the ECO on the old RTL
=================================================

Flow of 713c265 on the frozen RTL of 5f770dd, with the capture scenes and the
new ECO stage, lower placement density (50%) in the gaps between the north banks
and their mouths, and no SRAM output buffers at routing.

An earlier try with 40 um mouths moved the overflow rather than removing it:
global routing overflowed by 1 edge and by 5 after repair, now under the east end
of the third bank (2780 to 2865 um, 1087 to 1145 um), where the logic beside the
blocked mouth was packed tighter. That try also showed the repair padding every
narrow hold endpoint when asked for any margin at all (1,243 buffers on a layout
that met hold by 0.077 ns), so the ECO now repairs only a class that misses.

.. list-table::
   :header-rows: 1

   * - figure
     - route-7
     - route-9
   * - overflow at global route, after repair (gcell edges)
     - 2, 2
     - 3, 2
   * - setup WNS, routed
     - +0.557
     - +0.395
   * - SRAM outputs over 64 fF (own extraction)
     - 3 (line buffers)
     - 2 (fourth bank)

Without buffers, two outputs of the fourth history bank load 80 fF
(``A_DOUT[30]``, ``A_DOUT[31]``). The ECO's load repair added 7 cells, left both
over the limit and cost 0.44 ns of setup (-0.049 ns). Their capture registers sit
at the ends of the cell-free channel between the fourth and fifth banks, up to
390 um from the pins. The cure is at placement (route-11).
