place-3: front-end stage balance
================================

place-2 met setup, but the worst slack of each lane stage (the group of paths
ending at one lane pipeline register) spread over 4.37 ns, against the
specification's 1.9 ns. Stage 3 (squares and the full bin decision) was the
heaviest and stage 4 (four narrow root steps) the lightest.

The lane was rebalanced without adding a stage (commit 5f770dd). The
above-byte select moved into stage 1, the squares' add and three root steps
into stage 4, and the root is split 3/3/2/2 with each stage's last select
registered. The upper tangent compare uses 618 = 512 + 106, so the 618 ax
product is gone.

.. list-table::
   :header-rows: 1

   * - stage
     - place-2 slack
     - place-3 slack
   * - 1
     - 2.425
     - 2.244
   * - 2
     - 1.673
     - 2.039
   * - 3
     - 1.220
     - 1.786
   * - 4
     - 5.591
     - 2.406
   * - 5
     - 3.729
     - 2.511
   * - 6
     - 2.256
     - 2.522
   * - 7
     - 3.186
     - 2.684
   * - 8
     - 2.033
     - 1.958
   * - spread
     - 4.37
     - 0.90

WNS fell from +0.501 to +0.014 ns, now on the line buffer word registers of
lanes 0, 2 and 4 (``first_word``, ``next_word``), which are paths from SRAM
outputs and lie outside the balance. These figures are at placement with ideal
clocks. The specification's limit applies to routed paths, which the routed
database must show.
