Verdite-CSC runs
================

Every run is at full size (``CHANNELS = 3``, 12 SRAMs) at the slow corner
(``slow_1p08V_125C``) with the functional constraints: 5% derates, 0.28 ns
setup uncertainty. Until the clock tree is built, clocks are ideal and hold
figures are not final. Setup and hold are worst slacks in ns; area is the die.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - cells
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - die mm2
     - record
   * - synth-1
     - a9f0930
     - synthesis
     - 76,525
     - 
     - 
     - 
     - 
     - 
     - 
     - `synth-1 <synth-1.rst>`_
   * - place-1
     - 78add02
     - placement
     - 86,989
     - -1.688
     - -16.08
     - -0.630
     - 
     - 
     - 6.15
     - `place-1 <place-1.rst>`_
   * - place-2
     - 8565f2e
     - placement
     - 86,323
     - +0.501
     - 0.00
     - -0.630
     - 
     - 
     - 6.15
     - `place-1 <place-1.rst>`_
   * - place-3
     - 5f770dd
     - placement
     - 87,411
     - +0.014
     - 0.00
     - -0.628
     - 
     - 
     - 6.23
     - `place-3 <place-3.rst>`_

Commits name the RTL; the flow scripts of place-1 and place-2 are those that
landed in 409cafe. Cells are synthesized cells. Placement adds about 10,400 tie, buffer and
repair cells (97,830 placed instances in place-3).
