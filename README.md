# Verdite-CSC

Verdite-CSC is the camera-to-display content signature correlator of the camera
monitor system. For each of three mirror channels it reduces every 128x64 block
of the camera tap and of the display tap to a 64-bit signature, keeps six
camera frames of signatures, and reports for every display frame the camera
frame, one to five frames back, that it matches best, with no-match, frozen,
over-delay, stalled and geometry flags. Verdicts go to the safety manager as
packets on a 32-bit link, and the `alarm` pin rises on a faulty channel.

It is one flat block, `verdite_csc`, in IHP SG13G2 at 108 MHz, with 12 kit
SRAMs. The specification is [doc/plan.rst](doc/plan.rst), the ports, packets
and registers are in [doc/interface.rst](doc/interface.rst), what the chip team
needs is in [doc/integration.rst](doc/integration.rst), the review table is
[doc/design_review.rst](doc/design_review.rst), the known weaknesses are in
[doc/known_issues.rst](doc/known_issues.rst), the releases in
[doc/release.rst](doc/release.rst) and the views are described in
[doc/views.rst](doc/views.rst).

![Release 2.0 placement by unit, signoff-15](runs/signoff-15.png)

The picture is release 2.0's placement (route-19, recorded as signoff-15),
cells shaded by unit and macros outlined: history banks on the north edge (the
fifth mirrored below the fourth in the east slot), each channel's two line
buffers stacked in its column, the sum memory in the east slot, tap and link
pins along the south edge and scan pins on the west edge. The back end spills
from the east slot into the third column, so the lanes of channels 1 and 2 sit
west of their own columns (known issues, Layout).

## Status

Release 2.0 is release 1.1's function with clock gating throughout,
re-implemented from RTL and signed off as a drop-in for 1.1: same outline,
pins, pin order and LEF shapes, with the port budgets unchanged. Every register
group that holds its value on some cycle is clocked through a clock gate
enabled by its load, and its hold multiplexer is gone (specification, Clock
gating). 96.1% of the registers sit behind a gate, and power at the workload
falls from 141.5 mW to 95.4 mW.

* Release 2.0's record is signoff-15 (`make signoff SIGNOFF_ARGS=--record` on
  the build of route-19, commit 544836d, [runs/signoff-15.rst](runs/signoff-15.rst)):
  every check passed but faults, which could not copy the project for lack of
  disk; faults passed 14 of 14 alone on the same build (faults1), and our own
  checks passed.
* Release 2.0 (tag `v2.0`, commit 6c096d7): signoff-16, `make signoff
  SIGNOFF_ARGS=--release` on a clean clone with the lock beside it, 54
  minutes: SIGNOFF PASS with 32 passed, record 17 of 17 against signoff-15,
  faults 14 of 14, the layout byte for byte route-19's, our own checks passed
  and the `end_burst` run failing as listed ([runs/signoff-16.rst](runs/signoff-16.rst)).
  Commit f8a79f1, after it, adds stimuli to two runs for two mutants of
  signoff-15's draw; the RTL and layout are unchanged.
* Releases 1.0 and 1.1 are rebuilt from commit c03c6e9 (tag `v1.1`): `make
  signoff` on a checkout of it rebuilds 1.0, then ECO 1 on it, and signs off
  both, as signoff-13 did. Main holds 1.1's function in its base since commit
  9e5b545, and ECO 1's script, patch and configuration have left it.

The figures below are 2.0's, from signoff-15 and from our own checks on its
layout (route-19); run names are those of [runs/runs.rst](runs/runs.rst). This
README's figures come from commit 544836d and its build, and equal signoff-16's
on 6c096d7.

| target | required | measured | run |
|---|---|---|---|
| core clock, setup, slow corner | 9.259 ns, 0.28 ns uncertainty, 5% OCV | +0.980 ns | signoff-15 |
| hold, three corners, both modes | 50 ps uncertainty | +0.081 ns worst (fast corner) | signoff-15 |
| scan shift mode | 40 ns | +1.901 ns setup | signoff-15 |
| scan capture hold | our capture mode, slow and fast corners | +0.341 ns, +0.112 ns (`make check-capture-hold`) | route-19 |
| clock gating | every group that holds on a gate, at least 95% of registers behind one | 96.1% on the synthesized (17,554 of 18,268) and final (17,831 of 18,554) netlists; 309 gates in the RTL, 469 placed (`make check-clock-gating`) | route-19 |
| gating checks | setup and hold at every gate's enable, all modes and corners | worst +1.150 ns setup, +0.138 ns hold over 469 gates; mean insertion at the slow corner 1.695 ns at the gates, 2.229 ns at gated and 2.235 ns at ungated registers | signoff-15 |
| power | at most 115 mW at the workload, typical corner (2.0's budget) | 95.4 mW (1.1: 141.5 mW); table by group in the run record | signoff-15 |
| function | 1.1's | the twelve runs pass in both simulators, bit-exact; RTL proved equal to 1.1's unit by unit (`make equivalence-rtl`) | signoff-15, route-19 |
| sustained throughput | 2 pixels a cycle on all six taps, verdicts bit-exact | 2.000, every verdict equal to the model | signoff-15, bench `workload` |
| lane latency | equal on all taps, at most 12 cycles | 8 cycles on all six taps | route-19 |
| front-end stage balance | worst stage paths within 1.9 ns, routed, slow corner | 0.901 ns | route-19 |
| register fanout | at most 16 sinks in the front end | worst 16 | route-19 |
| scan | 16 chains within 5% | 1159 to 1160 flops, shifted through the final netlist | route-19 |
| static IR drop | 3% per rail, fed at the chip's TopMetal2 crossings | VDD 0.062%, VSS 0.074% | signoff-15 |
| outline | 2.5:1, long edge south, 6,300,000 um2 at most, starting utilization 64% | 3950 x 1580 um, 6,241,000 um2, 1.1's outline; 2.0's cells start at 59.7% in it (64% sized 1.0) | signoff-15 |
| routing | no overflow, no router marker | 0 gcell edges over, 0 markers | route-19, signoff-15 |
| antennas | kit rules, and the kit's stricter deck | sign-off pass; strict deck on 2.0's GDS: no gate over 1.1 times the limit (`make check-antenna-strict`) | signoff-15, route-19 |
| pins, layers | south edge in tap order, scan west; Metal1 to Metal5, nothing on TopMetal2 | met; LEF shapes and pin order equal to 1.1's (`make check-lef-released`) | signoff-15 |
| DRC and LVS | kit decks, no waiver | pass, 0 markers (main rules, as a release over 10,000 cells runs them) | signoff-15 |
| equivalence | final netlist equal to the RTL | sign-off's equiv and rtl pass; `make equivalence` proves the final netlist, copies folded, equal to the synthesized one | signoff-15, CI |
| hand-off views | LEF, Liberty slow and fast, GDS, netlist with chain order, pin order | 2.0's Liberty, chain order and SDC in [views](views), proved current | signoff-15 |
| cells | about 105,000 placed | 95,056 placed (72,919 synthesized): the hold multiplexers are gone | signoff-15 |

Closed: the specification with its clock gating section and its review, the
RTL of 2.0 (proved equal to 1.1's unit by unit), the testbench's twelve runs
(with new stimuli in three of them for the mutants that 2.0's gates left),
constraints by mode, the flow from synthesis to GDS in 1.1's outline with gate
copies by region, the hand-off views, sign-off in both modes, our own checks
with their fault cases, the gating share and the power table by group, and
CI. Open: the `end_burst` run (`make check-end-burst`), which loses the third of three
frame ends in one round at the sum memory's two-deep end queue and stands in
[signoff/pending](signoff/pending); the lanes of channels 1 and 2 are placed
west of their own columns (known issues).

## Using it

Tools the project needs: the `signoff` sign-off command, the synthesis,
place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD and KLayout, Verilator, Python 3
with NumPy, and the IHP SG13G2 PDK in `$PDK_ROOT`.

| command | does |
|---|---|
| `make ci` | the test command: model tests, sign-off function checks with coverage and mutants, the flow to GDS, the floorplan check, the early sign-off, our own checks with their fault cases, the views and their checks, the listed `end_burst` run, and equivalence |
| `make` | every stage to GDS, the floorplan check and the hand-off views |
| `make signoff` | every stage from a clean build to GDS and the views, the sign-off command in full (`SIGNOFF_ARGS=--record` or `--release` pass on), `make own-checks` and the listed `end_burst` run |
| `make eco` | the scripted ECO stage on the routed database, its changes in `build/eco/changes.rpt` |
| `make own-checks` | the checks that sign-off does not make, each with its fault case |
| `make check-clock-gating` | the gating share by unit and group on the synthesized and final netlists, failing below 95% |
| `make equivalence-rtl` | the proof of the RTL against release 1.1's, unit by unit, with clock gates taken as load enables |
| `make power-table` | power by group and by unit from a sign-off run's instance list (`SIGNOFF_OUT=`, `POWER_NETLIST=`) |
| `make hold-causes` | hold buffers by cause on the final layout at the fast corner, in `build/record/hold_causes.rst` (`HOLD_DEF=`, `HOLD_SPEF=`, `HOLD_RUN=` for another layout) |
| `make views` / `make views-update` | the hand-off views in `build/views` / copied into `views/` |
| `make check-antenna-strict` | the kit's antenna deck in its stricter form on the final GDS (over half an hour) |
| `make run-record RUN=NAME` | timing excerpts of a sign-off run into `runs/NAME.timing.rst`, with the gating checks and clock insertion |
| `make bench` / `make sim` | the twelve testbench runs in Verilator / in the four-state simulator |
| `make check-end-burst` | the `end_burst` run, a listed miss |
| `make cases` | regenerates `tests/cases/` from the reference model |

`build/` may be a link to a cache folder. A stage reruns only when the content
of its inputs changes.
