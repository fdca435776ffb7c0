signoff-10: ECO 1 (release 1.1), SIGNOFF PASS
==============================================

``signoff run signoff/verdite_csc-eco1.toml --record`` on the build of commit
b5014f2, with the lock beside the checkout. The configuration includes the
block's locked limits, the supply feed points and the settings it shares with
the block's own configuration; its design is the patched copy
(``eco/design.json``), ``files.synth`` the patched RTL's synthesized netlist,
and its layout eco1.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      9 of 9 items passed
   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 503 changes
           note: clock_tree: frozen.except allows 29 changes
   PASS  slack        39 of 39 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   PASS  goals        5 of 5 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS verdite_csc-eco1: 31 passed; not applicable: levels, faults, record

The frozen table names the 503 removed cells (the released cones that the ECO
left without loads) and the 29 added clock sinks and leaf buffers (6 new flops,
10 register copies and 13 leaf buffers). Its goals hold the ECO to its note:
``cells_moved`` 0, ``cells_added`` 1,029 (bound 1,150), ``nets_rerouted``
3,096 (bound 3,300).

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-10 (1.1)
     - signoff-9 (1.0)
   * - setup, func, slow
     - +0.492 ns, ``g_lane[3].u_lane.input_valid`` to ``tag_1[34]``
     - +0.960 ns
   * - hold, worst (fast)
     - +0.006 ns
     - +0.029 ns
   * - shift setup, slow
     - +1.912 ns
     - +1.911 ns
   * - power, workload, typical
     - 141.5 mW
     - 141.0 mW
   * - IR drop VDD / VSS
     - 0.070% / 0.067%
     - 0.070% / 0.067%
   * - placed cells
     - 106,263
     - 105,737

The worst setup path is a rebuilt stage-1 path of a lane: the copied cone
reads its inputs from the lane's input registers at the pins, above the line
buffer. Our own timing of the same path, with the flow's nominal extraction,
gave +1.018 ns; sign-off's slow corner takes 12% more wire capacitance.

The first attempt of this run, on the same build, ended SIGNOFF FAIL on the
mutant check alone: one bench run of a mutant could not start ("prlimit:
failed to execute ... test=stalls,cases=cases.sh: Text file busy", the check's
own script, written and started by the check). Every other check passed with
the figures above. The run was repeated unchanged and the mutant check passed;
no file of the project changed between the two.

Survivors of the mutant check are those of 1.0 (known issues, Mutants that no
test reaches) and one new draw, a display lane's ``frame_slot`` bit stuck at 1,
which the known issues already cover: only camera slots are used.

The ECO's own checks on this layout (``make eco1-checks``, ``make eco1-sim``,
``make eco1-antenna``, ``make eco1-equivalence``):

.. code-block:: text

   ok: hold of verdite_csc.capture at the slow corner is 0.143 ns
   ok: hold of verdite_csc.capture at the fast corner is 0.027 ns
   ok:   stage 1 7.562 ns against stage 6 5.861 ns, spread 1.700 ns (limit 1.9 ns)
   ok:   no front-end register drives more than 16 sinks (worst 16)
   check_chains: build/eco1/views/verdite_csc.scan_chains.txt holds the chains of build/eco1/final.v, and they shift
   ok:   8 cycles on all 6 taps
   twelve runs in Verilator and in the four-state simulator: BENCH PASS; model tests: 24 OK
   strict antenna deck: 0 gates on 0 named nets over 1.10 times the limit
   equivalence of the folded final netlist with the patched synthesis: EQUIVALENT (exit 0)

``check-end-burst`` fails as listed (BENCH FAIL: missing verdict: channel 1
frame 7).
