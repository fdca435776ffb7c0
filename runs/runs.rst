Verdite-CSC runs
================

Every run is at full size (``CHANNELS = 3``, 12 SRAMs). Setup and hold are worst
slacks in ns at the slow corner (``slow_1p08V_125C``) with the functional
constraints (5% derates, 0.28 ns setup uncertainty), except for sign-off runs,
whose hold is the worst over both modes and all three corners. Until the clock
tree is built, clocks are ideal and hold is not final. Overflow is tracks over
the adjusted capacity at the end of global routing; DRC counts router markers
(and, for sign-off runs, the kit's deck). Area is the die.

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
   * - route-1
     - 0d7f912
     - GDS
     - 102,837
     - +0.645
     - 0.00
     - +0.018
     - 44
     - 0
     - 6.23
     - `route-1 <route-1.rst>`_
   * - signoff-1
     - 0d7f912
     - sign-off, 21 of 29 checks pass
     - 102,825
     - +0.635
     - 0.00
     - -0.047
     - 
     - 0
     - 6.23
     - `signoff-1 <signoff-1.rst>`_
   * - route-2
     - bda6673 (120 um channel)
     - GDS
     - 102,353
     - +0.703
     - 0.00
     - -0.021
     - 870
     - 0
     - 6.23
     - `route-1 <route-1.rst>`_
   * - route-3
     - bda6673 (80 um, no cells)
     - GDS
     - 101,713
     - +0.655
     - 0.00
     - +0.019
     - 3
     - 0
     - 6.23
     - `route-1 <route-1.rst>`_
   * - route-4
     - bda6673
     - GDS
     - 101,715
     - +0.653
     - 0.00
     - +0.011
     - 0
     - 0
     - 6.23
     - `route-1 <route-1.rst>`_
   * - signoff-2
     - 87a08cd
     - sign-off, 27 of 28 checks pass
     - 106,085
     - +0.640
     - 0.00
     - +0.082
     - 0
     - 0
     - 6.23
     - `signoff-2 <signoff-2.rst>`_
   * - route-5
     - 2428f36
     - GDS
     - 105,220
     - +0.835
     - 0.00
     - +0.073
     - 0
     - 0
     - 6.23
     - `signoff-2 <signoff-2.rst>`_
   * - signoff-3
     - fc3ad1c
     - sign-off, 27 of 28 checks pass
     - 105,208
     - +0.816
     - 0.00
     - +0.088
     - 0
     - 0
     - 6.23
     - `signoff-3 <signoff-3.rst>`_
   * - route-6
     - 4de022b
     - GDS
     - 104,424
     - +0.237
     - 0.00
     - +0.058
     - 0
     - 0
     - 6.23
     - `signoff-3 <signoff-3.rst>`_
   * - signoff-4
     - e107ee1
     - sign-off, 27 of 28 checks pass
     - 104,412
     - +0.109
     - 0.00
     - +0.049
     - 0
     - 0
     - 6.23
     - `signoff-4 <signoff-4.rst>`_
   * - route-7
     - 091a6e1
     - GDS
     - 105,502
     - +0.557
     - 0.00
     - +0.062
     - 2, 2 after repair
     - 0
     - 6.23
     - `signoff-4 <signoff-4.rst>`_
   * - route-8
     - 091a6e1 (60 um reach)
     - GDS
     - 105,040
     - +0.560
     - 0.00
     - +0.056
     - 0
     - 0
     - 6.23
     - `signoff-4 <signoff-4.rst>`_
   * - signoff-5
     - f90a6bf
     - sign-off OPEN, 27 pass, electrical open
     - 105,490
     - +0.499
     - 0.00
     - +0.056
     - 0
     - 0
     - 6.23
     - `signoff-5 <signoff-5.rst>`_
   * - route-9
     - 713c265 on 5f770dd RTL (mouth blockages)
     - ECO
     - 104,430
     - -0.049 (+0.395 routed)
     - 
     - +0.072
     - 3, 2 after repair
     - 0
     - 6.23
     - `route-9 <route-9.rst>`_
   * - route-10
     - 713c265 on e5e6d58
     - ECO
     - 
     - -0.077 (+0.384 routed)
     - 
     - +0.052
     - 2, 3 after repair
     - 0
     - 6.23
     - `route-10 <route-10.rst>`_
   * - route-11
     - a197e7a, no SRAM output buffers
     - GDS
     - 104,353
     - +1.142
     - 0.00
     - +0.041
     - 1, 1 after repair
     - 0
     - 6.23
     - `route-11 <route-11.rst>`_
   * - route-12
     - a197e7a, SRAM output buffers
     - GDS
     - 104,446
     - +0.605 (+0.774 routed)
     - 0.00
     - +0.042
     - 1, 1 after repair
     - 0
     - 6.23
     - `route-11 <route-11.rst>`_
   * - route-13
     - a197e7a with buffer removal
     - GDS
     - 105,795
     - +0.261
     - 0.00
     - +0.074
     - 2, 3 after repair
     - 0
     - 6.23
     - `route-13 <route-13.rst>`_
   * - route-14
     - a197e7a with mouth blockages
     - GDS
     - 105,122
     - +0.398
     - 0.00
     - +0.078
     - 52, 53 after repair
     - 0
     - 6.23
     - `route-13 <route-13.rst>`_
   * - route-15
     - 95363a9
     - GDS
     - 105,749
     - +1.089
     - 0.00
     - +0.065
     - 0, 0 after repair
     - 0
     - 6.23
     - `route-15 <route-15.rst>`_
   * - signoff-6
     - 0cec8a8
     - sign-off FAIL, 29 pass, rebuilt and record failed
     - 105,737
     - +1.078
     - 0.00
     - +0.039
     - 0, 0 after repair
     - 0
     - 6.24
     - `signoff-6 <signoff-6.rst>`_
   * - route-16
     - cca4bab
     - GDS and views
     - 105,737
     - +1.089
     - 0.00
     - +0.065
     - 0, 0 after repair
     - 0
     - 6.24
     - `signoff-7 <signoff-7.rst>`_
   * - signoff-7
     - ea0eacc
     - sign-off PASS, 31 pass
     - 105,737
     - +1.078
     - 0.00
     - +0.039
     - 0, 0 after repair
     - 0
     - 6.24
     - `signoff-7 <signoff-7.rst>`_
   * - signoff-8
     - c532b80 (v1.0)
     - release, sign-off PASS, 32 pass
     - 105,737
     - +1.078
     - 0.00
     - +0.039
     - 0, 0 after repair
     - 0
     - 6.24
     - `signoff-8 <signoff-8.rst>`_
   * - signoff-9
     - a3c588c
     - sign-off PASS, 31 pass, kit Liberty 0.1.4, chip grid feed
     - 105,737
     - +0.960
     - 0.00
     - +0.029
     - 0, 0 after repair
     - 0
     - 6.24
     - `signoff-9 <signoff-9.rst>`_
   * - eco1, try 11
     - b5014f2
     - ECO 1 routed, 1,029 added, 503 removed, 0 moved, equivalent
     - 106,275
     - +1.018
     - 0.00
     - +0.051
     - 2 gcell edges (one track each)
     - 0
     - 6.24
     - `eco1 <eco1.rst>`_
   * - signoff-10
     - b5014f2
     - ECO 1 sign-off, verdite_csc-eco1, frozen, equiv and rtl judged
     - 106,263
     - +0.492
     - 0.00
     - +0.006
     - 2 gcell edges (one track each)
     - 0
     - 6.24
     - `signoff-10 <signoff-10.rst>`_
   * - signoff-11
     - 0081234
     - release bars, 1.0 on the kit's libraries, sign-off PASS, 32 pass
     - 105,737
     - +0.960
     - 0.00
     - +0.029
     - 0, 0 after repair
     - 0
     - 6.24
     - `signoff-11 <signoff-11.rst>`_
   * - eco1
     - dc3fb3e
     - ECO 1 (try 12) routed, 1,029 added, 503 removed, 0 moved, equivalent
     - 106,275
     - +1.006
     - 0.00
     - +0.051
     - 0 (2 edges after the first session, 0 after the second)
     - 0
     - 6.24
     - `eco1 <eco1.rst>`_
   * - signoff-12
     - dc3fb3e
     - ECO 1 sign-off (try 12), verdite_csc-eco1, sign-off PASS, 31 pass
     - 106,263
     - +0.474
     - 0.00
     - +0.004
     - 0
     - 0
     - 6.24
     - `signoff-12 <signoff-12.rst>`_
   * - signoff-13
     - c03c6e9
     - release 1.1: make signoff --release, 1.0 and ECO 1, both sign-off PASS, 32 pass each
     - 105,737 / 106,263
     - +0.960 / +0.474
     - 0.00
     - +0.029 / +0.004
     - 0 / 0
     - 0
     - 6.24
     - `signoff-13 <signoff-13.rst>`_
   * - route-17
     - 6bf0149
     - release 2.0 from RTL, gated; partial sign-off: hold -5 ps at the fast corner, 95.9 mW
     - 93,324
     - +1.141
     - 0.00
     - -0.005
     - 0, 0 after repair
     - 0
     - 6.24
     - `route-17 <route-17.rst>`_
   * - route-18
     - a7d0db3
     - ECO stage repairs hold on every scene's worst with 0.12 ns; partial sign-off passes
     - 98,292
     - +1.132
     - 0.00
     - +0.045
     - 0, 0 after repair
     - 0
     - 6.24
     - `route-17 <route-17.rst>`_
   * - route-19
     - 8cdc6c8
     - gates copied by region (160 copies), FIFO words packed
     - 95,068
     - +1.045
     - 0.00
     - +0.120
     - 0, 0 after repair
     - 0
     - 6.24
     - `route-17 <route-17.rst>`_
   * - signoff-14
     - 0043588
     - 2.0 with --record: faults 13 of 14 (a fault's damage script failed), 30 pass
     - 95,056
     - +0.980
     - 0.00
     - +0.081
     - 0
     - 0
     - 6.24
     - `signoff-15 <signoff-15.rst>`_
   * - signoff-15
     - 544836d
     - 2.0 with --record: 30 pass, faults not run (disk full while copying the project 14 times)
     - 95,056
     - +0.980
     - 0.00
     - +0.081
     - 0
     - 0
     - 6.24
     - `signoff-15 <signoff-15.rst>`_
   * - signoff-16
     - 6c096d7
     - release 2.0: make signoff --release on a clean clone, sign-off PASS, 32 pass, record 17 of 17, faults 14 of 14
     - 95,056
     - +0.980
     - 0.00
     - +0.081
     - 0
     - 0
     - 6.24
     - `signoff-16 <signoff-16.rst>`_
   * - route-20
     - c1f8ea5
     - release 2.1: unit names, placement regions, RC by corner with sign-off's extraction, chains by clock net; 3,034 hold buffers
     - 94,606
     - +0.583
     - 0.00
     - +0.047
     - 7, 14 after repair (one track each, listed)
     - 0
     - 6.24
     - `route-20 <route-20.rst>`_
   * - signoff-17
     - e8dd6b5
     - 2.1 with --record: 30 pass, faults 13 of 15 (two checks failed without their fault)
     - 94,606
     - +0.582
     - 0.00
     - +0.047
     - 0
     - 0
     - 6.24
     - `signoff-17 <signoff-17.rst>`_
   * - signoff-18
     - 7cd45e8
     - 2.1 with --record: sign-off PASS, 31 pass, faults 15 of 15
     - 94,606
     - +0.582
     - 0.00
     - +0.047
     - 0
     - 0
     - 6.24
     - `signoff-18 <signoff-18.rst>`_
   * - signoff-19
     - 072fafa
     - release 2.1: make signoff --release on a clean clone, sign-off PASS, 32 pass, record 17 of 17, faults 15 of 15
     - 94,606
     - +0.582
     - 0.00
     - +0.047
     - 0
     - 0
     - 6.24
     - `signoff-19 <signoff-19.rst>`_
   * - route-21
     - e9b9d82
     - release 3.0: the outline at 64%, the finalizer's region, the register groups in the band, row-exact stacks; through the ECO and GDS
     - 95,807
     - +0.583
     - 0.00
     - +0.049
     - 5
     - 0
     - 6.01
     - `route-21 <route-21.rst>`_
   * - signoff-20
     - e9b9d82
     - 3.0 with --record: sign-off PASS, 31 pass, faults 15 of 15 (a first run on 42b3123 was stopped at its electrical check)
     - 95,807
     - +0.591
     - 0.00
     - +0.049
     - 5
     - 0
     - 6.01
     - `signoff-20 <signoff-20.rst>`_
   * - signoff-21
     - f54fefd
     - release 3.0: make signoff --release on a clean clone, sign-off PASS, 32 pass, record 17 of 17, faults 15 of 15
     - 95,807
     - +0.591
     - 0.00
     - +0.049
     - 5
     - 0
     - 6.01
     - `signoff-21 <signoff-21.rst>`_
   * - eco2 (CI)
     - 9e48bdd
     - release 3.1's ECO on route-21, the stage as landed, run by CI from a clean clone: setup missed, overflow over route-21's, final netlist proved equal to 3.1's RTL
     - 101,105
     - -1.251
     - -42.89
     - +0.057
     - 116 (380 at global route)
     - 0
     - 6.01
     - `eco2 <eco2.rst>`_
   * - function-31
     - 6ed7479
     - release 3.1's RTL: sign-off's function check (design, bench, coverage, mutants) on the patched copy, 4 passed
     -
     -
     -
     -
     -
     -
     -
     - `function-31 <function-31.rst>`_
   * - route-22
     - 0581152
     - release 3.1 (the end queue and seven repairs), the whole flow in the 3900 x 1560 um outline, after eight trials
     - 99,366
     - +0.911
     - 0
     - +0.057
     - 1 (0 at global route)
     - 0
     - 6.08
     - `route-22 <route-22.rst>`_
   * - signoff-22
     - 102919a
     - release 3.1 recorded: sign-off in full on route-22, SIGNOFF PASS, 31 passed, faults 16 of 16, own checks passed, the reset crossing bench open as listed
     - 99,354
     - +0.911
     - 0
     - +0.057
     - 1 (0 at global route)
     - 0
     - 6.08
     - `signoff-22 <signoff-22.rst>`_
   * - signoff-23
     - e8731d5
     - release 3.1: make signoff --release on a clean clone with the lock beside it, SIGNOFF PASS, 32 passed, record 17 of 17, faults 16 of 16, final DEF byte for byte route-22's, own checks passed, the reset crossing bench open as listed
     - 99,354
     - +0.911
     - 0
     - +0.057
     - 1 (0 at global route)
     - 0
     - 6.08
     - `signoff-23 <signoff-23.rst>`_
   * - route-23
     - 48ab8aa
     - release 3.2's repairs with a read stop from the first synchronizer stage, 3.1's flow; a tap net over its bound at placement
     - 98,127
     - +0.890
     - 0
     - +0.051
     - 5 (4 at global route)
     - 0
     - 6.08
     - `route-25 <route-25.rst>`_
   * - route-24
     - 706dbba
     - the tap input registers kept near the south edge during global placement
     - 
     - +0.775
     - 0
     - +0.050
     - 5 (7 at global route)
     - 0
     - 6.08
     - `route-25 <route-25.rst>`_
   * - route-25
     - 9693baa
     - release 3.2: the FIFO write pointers cleared by their read side's reset, the whole flow
     - 97,808
     - +0.648
     - 0
     - +0.052
     - 1 (1 at global route)
     - 0
     - 6.08
     - `route-25 <route-25.rst>`_
   * - signoff-24
     - 5215ab7
     - release 3.2 recorded: sign-off in full on route-25, SIGNOFF PASS, 31 passed, faults 16 of 16, own checks passed
     - 97,796
     - +0.648
     - 0
     - +0.052
     - 1 (1 at global route)
     - 0
     - 6.08
     - `signoff-24 <signoff-24.rst>`_
   * - signoff-25
     - 3cce4f3
     - release 3.2: make signoff --release on a clean clone with the lock beside it, SIGNOFF PASS, 32 passed, record 17 of 17, faults 16 of 16, final DEF byte for byte route-25's, own checks passed
     - 97,796
     - +0.648
     - 0
     - +0.052
     - 1 (1 at global route)
     - 0
     - 6.08
     - `signoff-25 <signoff-25.rst>`_
   * - route-26
     - a486718
     - release 3.3: 3.2's RTL, global routing by congestion alone, no overflow allowed before detailed routing, the whole flow
     - 98,326
     - +0.829
     - 0
     - +0.048
     - 0 (0 at global route)
     - 0
     - 6.08
     - `route-26 <route-26.rst>`_
   * - signoff-26
     - 289309e
     - release 3.3 recorded: sign-off in full on route-26, SIGNOFF PASS, 31 passed, faults 16 of 16, own checks passed, nothing pending
     - 98,314
     - +0.831
     - 0
     - +0.048
     - 0 (0 at global route)
     - 0
     - 6.08
     - `signoff-26 <signoff-26.rst>`_
   * - signoff-27
     - ad3b44a
     - release 3.3: make signoff --release on a clean clone with the lock beside it, SIGNOFF PASS, 32 passed, record 17 of 17, faults 16 of 16, final DEF byte for byte route-26's, own checks passed
     - 98,314
     - +0.831
     - 0
     - +0.048
     - 0 (0 at global route)
     - 0
     - 6.08
     - `signoff-27 <signoff-27.rst>`_

Commits name the tree that was built; the flow scripts of place-1 and place-2
are those that landed in 409cafe. Cells are synthesized cells to place-3 and
placed cells (without fill) from route-1 on. Slack of route runs is after
extraction with the flow's own RC rules; sign-off extracts afresh.
