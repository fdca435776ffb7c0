function-31: sign-off's function check on release 3.1's RTL
===========================================================

``signoff run signoff/verdite_csc-eco2.toml --only lock,design,bench,coverage,mutants``
on the patched copy of commit 6ed7479 (``make eco2-src``), in a worktree beside
the main checkout, so the lock check had no lock to compare and read N/A. The
ECO's layout was not judged. Verdict: SIGNOFF PARTIAL, 4 passed.

The bench is 3.1's twelve runs (Verdite-CSC design review, P21): ``workload``,
``delays``, ``jitter_blanking``, ``warmup_frozen``, ``stalls``, ``settings``,
``geometry``, ``end_burst`` (the locked run, its files unchanged),
``bursts``, ``link``, ``resets`` and ``reset_random``.

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 46 s
   PASS  coverage     3 of 3 items passed, 54 s
   PASS  mutants      2 of 2 items passed, 410 s
   lines     97.413 % (at least 90), 1393 of 1430 covered
   branches  96.415 % (at least 90), 511 of 530 covered
   all       90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
   control   95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   note: the runs took 98 s in all; over 40 s makes gatesim and mutants slow

Figures: bench_tap_pixels_per_cycle 2.0 (min and max 2.0), bench_cycles 45,340.
The machine was shared with the ECO's layout runs, so the run time is high; in
Verilator alone the twelve took about 69 s of CPU.

Survivors and unreached lines
-----------------------------

The survivors are the two lane mutants that 3.0's draws also left, and two in
control's new lost-end logic that no legal input shows (Verdite-CSC known
issues, Mutants that no test reaches). Earlier draws on 3.1's first RTL
(before the change of P26) left two survivors in the sum memory's late-frame
logic, which the ``late_rows`` part now catches (P22). A second draw
(``--seed 2``), run as a probe beside sign-off's, left nine survivors, of which
four now fail (P23).

Lines and branches of the changed units left unreached:

.. list-table::
   :header-rows: 1

   * - place
     - why
   * - ``csc_matcher.sv`` ``oldest`` after a replaced end
     - a third end of one parity before the first is judged needs the judge
       held for two rounds (specification, Corner cases)
   * - ``csc_matcher.sv`` ``lost_gap > 255``
     - a burst loses about two rounds of ends at most; the unbounded source of
       P25 is not run
   * - ``csc_matcher.sv`` the end number gate's ``reset_held`` arm
     - reached only in scan mode with the gates forced open
   * - ``csc_control.sv`` ``guard_lines == 0``, ``csc_matcher.sv`` second job
     - 3.0's, unchanged

Other checks on 3.1's RTL
-------------------------

* ``make check-end-burst`` and ``make check-bursts`` pass in both simulators on
  the patched copy, and ``make check-bursts-fault`` (3.0's RTL on the
  ``bursts`` case) is refused with ``missing verdict: channel 1 frame 6`` and
  ``channel 1 frame 9: dropped count 0, but 3 verdicts were lost``.
* The separate burst runs, ``burst_depth``, ``burst_pairing``, ``burst_armed``
  and ``burst_disabled``, fail on 3.0's RTL and pass on 3.1's.
* ``make_cases.py --check`` regenerates 81 case files equal to the committed
  ones, every existing run's among them.
