Verdite-CSC design review
=========================

The plan was reviewed before design work from the requirements and the plan
alone, and reviewed again later by reading the plan against the requirements.
Each row is a failing case that the reviewers could show, what we changed, and
the test or run that covers it. Test names are runs of the top-level
testbench (``+test=NAME``); run names are stages of the flow or our own
scripts.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Display ``sof`` one cycle ahead of the camera's paired it with the
       previous camera frame, so the delay alternated and frozen fired.
     - serious
     - Pairing with the last camera frame whose ``sof`` is no later than the
       decision, taken on the display's ``GUARD_LINES``-th ``eol``.
     - ``jitter``
   * - R2
     - Frozen cleared during a sustained freeze, and fired during warm-up.
     - serious
     - Flags judged only with all five candidates valid in two verdicts
       running; frozen holds (now by the checksum rule of S1).
     - ``delays``, ``warmup``
   * - R3
     - The pin-to-input-register path could not meet the 1.9 ns stage
       balance.
     - serious
     - A stage is the group of paths ending at one lane pipeline register,
       stages 1 to 8; the pin path is held by the input budget.
     - stage balance script on the routed database
   * - R4
     - The first block row handed over the previous frame's last row again.
     - minor
     - No hand-off on a frame's first block row.
     - ``workload`` (blocks scored per frame)
   * - R5
     - The minimum vertical blanking was understated.
     - minor
     - Derived once in the specification, ``54 (K + 2) + 200`` cycles.
     - ``workload`` (verdict out before the next ``sof``)
   * - R6
     - A reset of one side of the link corrupted FIFOs and cut packets.
     - serious
     - The link resets as a unit; decoder acts on a well-formed ``last``;
       encoder starts a packet only when it fits.
     - ``resets``, ``reset_random``
   * - R7
     - A stalled tap never raised the alarm.
     - serious
     - Per-tap ``sof`` watchdog and the same-camera-frame rule, both reported
       as stalled.
     - ``stalls``
   * - R8
     - Warm-up raised no-match and frozen on a healthy channel.
     - serious
     - History-incomplete verdicts hold back no-match, frozen and over-delay.
     - ``warmup``
   * - R9
     - Changing the edge threshold mixed old and new signatures.
     - minor
     - The threshold is shadowed at each lane's ``sof`` and restarts the
       history.
     - ``settings``
   * - R10
     - A short vertical blanking lost row 0 sums without a flag.
     - minor
     - Drain only the columns in use; the next frame's first line hands over
       the rest and the frame is flagged late.
     - ``blanking``
   * - R11
     - The outline budget left out the scan-flop swap.
     - serious
     - The core is sized from the scan-mapped cell area.
     - floorplan script and trial synthesis count
   * - R12
     - The die came out at 2.45:1.
     - minor
     - The die is set at 2.5:1 and the core derived inside it.
     - floorplan check script
   * - R13
     - The segment-end restart drives 159 accumulator bits in every lane.
     - minor
     - Copies from placed timing before scan stitching.
     - fanout script on the final netlist
   * - R14
     - H4 in the middle tier faced away from its arbiter.
     - minor
     - H4 there is mirrored so its pins face north.
     - placement, congestion map
   * - R15
     - SRAM input hold is about 1 ns at the slow corner.
     - minor
     - Bit masks tied constant; delay cells near the macros budgeted.
     - hold at both corners after routing

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With the rule "delay is the previous plus one", a healthy display at
       delay 2 raised frozen when a static scene started to move, and kept it.
       A display at delay 5 that froze was never flagged.
     - serious
     - Frozen is raised when the display frame's checksum repeats and every
       candidate differs by more than ``FROZEN_MARGIN``, and holds until the
       checksum changes.
     - ``frozen``
   * - S2
     - A camera dead from reset kept every verdict history-incomplete, so the
       alarm never rose.
     - serious
     - Stalled, geometry, truncated and late always drive the alarm; a new
       no-history flag rises after ``WARMUP_LIMIT`` incomplete verdicts.
     - ``stalls``
   * - S3
     - Display frames cut before ``eof`` gave no verdict while the alarm kept
       its last good value.
     - serious
     - A ``sof`` in an open frame ends it as truncated, with a verdict that
       drives the alarm.
     - ``geometry``
   * - S4
     - A core reset in mid-packet cut an outbound packet so that the manager
       merged two packets; a fabric reset lost the inbound framing.
     - serious
     - The fabric side keeps its framing through a core reset and closes a cut
       packet with an abort word; ``fabric_rst_n`` also resets the manager's
       packet state.
     - ``resets``
   * - S5
     - In scan capture, the link crossings are paths inside one clock, and
       neither ``func`` nor ``shift`` checks their hold.
     - serious
     - A capture mode (``test_mode`` 1, ``scan_en`` 0, 40 ns) joins hold repair
       and our own hold check at both corners.
     - ``link`` (a capture-mode link access); ``make check-capture-hold`` on
       the routed layout at both corners
