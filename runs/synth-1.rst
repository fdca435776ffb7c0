synth-1: first full synthesis and the channel count
===================================================

The first synthesis of the whole RTL at ``CHANNELS = 3`` (commit a9f0930, slow
corner Liberty, technology LEF for wire estimates, registers kept under their
own names) gave 76,525 cells and 15,867 registers, 1.34 mm2 of standard cells
and 2.49 mm2 of SRAMs. The estimate met 9.259 ns with 0.33 ns to spare.

After the two-record fix of the matcher and control the count rose to 86,323
cells (place-2) and, with the rebalanced lane, to 87,411 (place-3). Placement
adds about 10,400 tie, buffer and repair cells, so the placed count is about
97,800 before the clock tree and scan stitching.

Channel count
-------------

We keep ``CHANNELS = 3``. Each channel adds two lanes (about 12,500 cells with
their share of the sum memory's slots) and its control and matcher state, so
``CHANNELS = 2`` would place about 75,000 cells, further from the planned
105,000 than the 98,000 of three channels.

Outline budget
--------------

The outline budget of the plan review (finding R11) holds. The floorplan counts
each flop at the area of its scan twin: 1.786 mm2 of scan-mapped cells at 64%
is 2.79 mm2, and the macros with their 20 um halos take 2.99 mm2. The core is
then 5.78 mm2 and the die 3945 x 1578 um, 6.23 mm2, under the 7 mm2 limit.
