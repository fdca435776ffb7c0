place-1: the history capture enable
===================================

The first placement at full size (RTL of 78add02) missed setup by 1.688 ns,
TNS -16.08 ns, on a single cone:

.. code-block:: text

   Startpoint: u_history.macro_bank[2]
   Endpoint:   u_history.bank_data[3][62]
     4 0.016 0.109 0.363 0.363 v u_history.macro_bank[2]/Q
     ... 26 inverters and buffers inserted by repair ...
     1 0.147 0.924 0.786 9.969 ^ _109126_/Y (sg13g2_inv_1)
                             10.103   data arrival time
                             -1.688   slack (VIOLATED)

The output registers of the five history banks were loaded under an enable
decoded from one central bank register. That enable fans out to 320 flops
at macros spread over the 3.9 mm width of the core, and repair could only build
a long buffer chain.

Fix: the output registers load every cycle (commit 8565f2e). Only the word of
the bank that was read is ever selected, one cycle later, so the enable was
not needed.

.. list-table::
   :header-rows: 1

   * - run
     - WNS
     - TNS
     - worst endpoint
   * - place-1
     - -1.688
     - -16.08
     - ``u_history.bank_data[3][62]``
   * - place-2
     - +0.501
     - 0.00
     - ``u_history.bank_data[4][46]``

Hold (-0.63 ns) is into SRAM data inputs, as expected before the clock tree;
it is repaired after the tree.
