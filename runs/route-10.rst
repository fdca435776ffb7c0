route-10: first layout of the lane with one capture register an output
=======================================================================

RTL of e5e6d58 (one capture register per line buffer output, lane latency 9),
flow of 713c265 with SRAM output buffers for nets over 150 um.

.. code-block:: text

   cts    setup WNS slow_func   -1.392 ns   (after the repairs: +0.048 ns)
   route  setup WNS slow_func   +0.384 ns
   eco    setup WNS slow_func   -0.077 ns   electrical misses 3 before, 4 after

Two causes:

* The tree stage moved SRAM clock pins up the tree after its hold repair. Hold
  into a line buffer's write pins had been short by 0.84 ns (fast corner), the
  repair delayed those paths, and the earlier SRAM clock then cost them 1.4 ns of
  setup. The pins now move only if the repairs leave one late, and both repairs
  then run again.
* The fourth bank's outputs (``A_DOUT[26]`` to ``A_DOUT[30]``) load 70 to 80 fF
  even with a buffer at the pin, since legalization puts the buffer at the end of
  the cell-free channel. The ECO's load repair made setup worse and fixed none.
