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

![Release 2.1 placement by unit, signoff-18](runs/signoff-18.png)

The picture is release 2.1's placement (route-20, recorded as signoff-18),
cells shaded by unit and macros outlined: history banks on the north edge (the
fifth mirrored below the fourth in the east slot), each channel's two line
buffers stacked in its column with its two lanes around and below them, the
matcher, control and finalizer in the north band, the link and the sum
memory's pipeline in the east slot, tap and link pins along the south edge and
scan pins on the west edge.

## Status

Release 2.1 is release 2.0's RTL re-implemented as a drop-in for 2.0: same
outline, pins, pin order, LEF shapes and obstructions, with the port budgets
unchanged. Synthesis names every cell by its unit, global placement holds each
unit to a region found from the placed macros, so every lane sits in its own
channel's column (specification, Placement regions), and the flow times the
slow corner on maximum RC and the fast corner on minimum RC as sign-off does
(specification, Timing corners and hold repair). Hold buffers fall from 7,104
to 3,034, mostly because the scan chains now visit each clock net's flops in a
row.

* Release 2.1's record is signoff-18 (`make signoff SIGNOFF_ARGS=--record` on
  the build of route-20, [runs/signoff-18.rst](runs/signoff-18.rst)).
  signoff-17, on the same layout, failed on two fault cases whose checks
  failed without the fault: the route check on the residual global-route
  overflow, now listed, and the stage-balance fault, which damaged the nominal
  SPEF that the check no longer reads.
* Release 2.1 (tag `v2.1`, commit 072fafa): signoff-19, `make signoff
  SIGNOFF_ARGS=--release` on a clean clone with the lock beside it, 54
  minutes: SIGNOFF PASS with 32 passed, record 17 of 17 against signoff-18,
  faults 15 of 15, the layout byte for byte route-20's, our own checks passed,
  and the `end_burst` run and route-20's global-route overflow open as listed
  ([runs/signoff-19.rst](runs/signoff-19.rst)).
* Release 2.0 is rebuilt from commit 6c096d7 (tag `v2.0`), and releases 1.0
  and 1.1 from commit c03c6e9 (tag `v1.1`): `make signoff` on a checkout of
  either rebuilds and signs off what it holds, as signoff-16 and signoff-13 did.

The figures below are 2.1's, from signoff-18 and from our own checks on its
layout (route-20); run names are those of [runs/runs.rst](runs/runs.rst). This
README's figures come from commit 7cd45e8 (the record's tree) and its build, and equal signoff-19's on 072fafa.

| target | required | measured | run |
|---|---|---|---|
| core clock, setup, slow corner | 9.259 ns, 0.28 ns uncertainty, 5% OCV, at least +0.5 ns kept | +0.582 ns (2.0: +0.980) | signoff-18 |
| hold, three corners, both modes | 50 ps uncertainty | +0.047 ns worst (fast corner) | signoff-18 |
| scan shift mode | 40 ns | +1.792 ns setup | signoff-18 |
| scan capture hold | our capture mode, slow and fast corners | +0.092 ns, +0.047 ns (`make check-capture-hold`) | route-20 |
| clock gating | every group that holds on a gate, at least 95% of registers behind one | 96.1% on the synthesized (17,554 of 18,274) and 96.0% on the final (17,824 of 18,559) netlists; 309 gates in the RTL, 379 placed (`make check-clock-gating`) | route-20 |
| gating checks | setup and hold at every gate's enable, all modes and corners | worst +1.536 ns setup, +0.169 ns hold over 379 gates; mean insertion at the slow corner 1.991 ns at the gates, 2.637 ns at gated and 2.654 ns at ungated registers | signoff-18 |
| power | at most 115 mW at the workload, typical corner; aim 2.0's 95.4 mW | 94.9 mW; tables by group and by unit in the run record | signoff-18 |
| hold buffers | aim at most 1.1's 3,432 | 3,034 (2.0: 7,104), by cause in the run record (`make hold-causes`) | route-20 |
| placement regions | at most 5% of a unit's cell area outside its region; tap nets within the region's depth plus the tap's pin span | 4.1% worst (history), lanes 0.4%; longest tap net 1,204 um against a bound of 1,332 um (2.0: 1,367 um) (`make check-regions`) | route-20 |
| wire length | aim: below 2.0's 6.64 m | 8.76 m, missed (known issues, Layout) | signoff-18 |
| function | 2.0's | the twelve runs pass in both simulators, bit-exact; the RTL is 2.0's, unchanged since its release | signoff-18 |
| sustained throughput | 2 pixels a cycle on all six taps, verdicts bit-exact | 2.000, every verdict equal to the model | signoff-18, bench `workload` |
| lane latency | equal on all taps, at most 12 cycles | 8 cycles on all six taps | route-20 |
| front-end stage balance | worst stage paths within 1.9 ns, routed, slow corner | 0.863 ns | route-20 |
| register fanout | at most 16 sinks in the front end | worst 16 | route-20 |
| scan | 16 chains within 5% | 1159 to 1160 flops, shifted through the final netlist | route-20 |
| static IR drop | 3% per rail, fed at the chip's TopMetal2 crossings | VDD 0.073%, VSS 0.091% | signoff-18 |
| outline | 2.5:1, long edge south, 6,300,000 um2 at most | 3950 x 1580 um, 6,241,000 um2, 2.0's outline; the cells start at 58.8% of the core less macros and halos | signoff-18 |
| routing | no overflow, no router marker | 0 markers; global routing 14 gcell edges over by one track, open (pending list, `check-route-overflow`) | route-20, signoff-18 |
| antennas | kit rules, and the kit's stricter deck | sign-off pass; strict deck on 2.1's GDS: no gate over 1.1 times the limit (`make check-antenna-strict`) | signoff-18, route-20 |
| pins, layers | south edge in tap order, scan west; Metal1 to Metal5, nothing on TopMetal2 | met; LEF shapes and pin order equal to 2.0's (`make check-lef-released`) | signoff-18 |
| DRC and LVS | kit decks, no waiver | pass, 0 markers (main rules, as a release over 10,000 cells runs them) | signoff-18 |
| equivalence | synthesized and final netlists equal to the RTL | sign-off's equiv and rtl pass; `make equivalence` proves the synthesized netlist equal to the RTL and the final netlist, copies folded, equal to the synthesized one | signoff-18, CI |
| hand-off views | LEF, Liberty slow and fast, GDS, netlist with chain order, pin order | 2.1's Liberty, chain order and SDC in [views](views), proved current | signoff-18 |
| cells | about 105,000 placed | 94,606 placed (73,408 synthesized, 626 of them without a unit) | signoff-18 |

Closed: the specification's region plan and hold repair at sign-off's corners
with their review, unit names through synthesis, the placement regions and
their own check, the flow's corners and extraction matched to sign-off's, the
hold buffers by cause and the power by unit, the hand-off views, sign-off in
both modes, our own checks with their fault cases, and CI. Open: the `end_burst`
run (`make check-end-burst`), which loses the third of three frame ends in one
round at the sum memory's two-deep end queue; route-20's residual global-route
overflow (`check-route-overflow`), both in [signoff/pending](signoff/pending);
and the wire length aim, missed (known issues).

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
| `make check-regions` | each unit's cell area outside its placement region, the regions' utilization and each lane's longest tap and line buffer net beside 2.0's, on the placed and final layouts |
| `make hold-gap` | the ECO stage's fast-corner hold against a sign-off run's, endpoint by endpoint (`SIGNOFF_OUT=`) |
| `make views` / `make views-update` | the hand-off views in `build/views` / copied into `views/` |
| `make check-antenna-strict` | the kit's antenna deck in its stricter form on the final GDS (over half an hour) |
| `make run-record RUN=NAME` | timing excerpts of a sign-off run into `runs/NAME.timing.rst`, with the gating checks and clock insertion |
| `make bench` / `make sim` | the twelve testbench runs in Verilator / in the four-state simulator |
| `make check-end-burst` | the `end_burst` run, a listed miss |
| `make cases` | regenerates `tests/cases/` from the reference model |

`build/` may be a link to a cache folder. A stage reruns only when the content
of its inputs changes.
