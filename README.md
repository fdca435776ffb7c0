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

![Release 3.1 placement by unit, signoff-22](runs/signoff-22.png)

The picture is release 3.1's placement (route-22, recorded as signoff-22),
cells shaded by unit and macros outlined: history banks on the north edge (the
fifth mirrored below the fourth in the east slot), each channel's two line
buffers stacked in its column with its two lanes around and below them, the
matcher and control in the north band with the finalizer at its east end, the
sum memory at the east slot's east edge with its pipeline and the link below
it, tap and link pins along the south edge and scan pins on the west edge.

## Status

Release 3.1 is release 3.0 with every frame end kept or counted and six repairs
of its function, laid out by the whole flow in a new outline of 3900 x 1560 um
(specification, Release 3.1). Each tap's frame end queue is three deep, a lost
end is found from the gap in frame numbers and counted, and control keeps four
pairing records a channel. The repairs: a candidate's validity is that of its
own camera frame, no history rises with `WARMUP_LIMIT` at 255, a watchdog
verdict names the display frame of its expiry, only a display frame's own end
event decides its pairing, verdicts judged during a link reset are counted,
and each reset pin reaches the link's other clock domain through a
synchronizer. The larger outline keeps the start at 64%, so 3.1 is not a
drop-in for 3.0: its pins keep their names, directions, edges, layers and
order, but their places, the LEF and the chip's grid crossings change
(Verdite-CSC integration, Changes for the chip from 3.0).

* Release 3.1's record is signoff-22 (`make signoff SIGNOFF_ARGS=--record` on
  the build of route-22, commit 102919a, [runs/signoff-22.rst](runs/signoff-22.rst)):
  SIGNOFF PASS with 31 passed and faults 16 of 16, our own checks passed, and
  the two rows of [tb/pending](tb/pending) open. Its layout and trials are in
  [runs/route-22.rst](runs/route-22.rst).
* Release 3.1 is commit e8731d5: signoff-23, `make signoff
  SIGNOFF_ARGS=--release` on a clean clone with the lock beside it, 75
  minutes: SIGNOFF PASS with 32 passed, record 17 of 17 against signoff-22,
  faults 16 of 16, the final DEF byte for byte route-22's, our own checks
  passed with `check-reset-crossing` open as listed
  ([runs/signoff-23.rst](runs/signoff-23.rst)).
* Release 3.0 (tag `v3.0`, commit f54fefd) is the previous release, signed off
  as signoff-21. Earlier releases are rebuilt from their commits (tags where
  the clone has them): 3.0 from f54fefd, 2.1 from 072fafa (`v2.1`), 2.0 from
  6c096d7 (`v2.0`), 1.0 and 1.1 from c03c6e9 (`v1.1`). `make signoff` on a
  checkout of one rebuilds and signs off what it holds, as signoff-21,
  signoff-19, signoff-16 and signoff-13 did.
* The functional ECO of the end queue alone on 3.0's layout, tried first, is not
  part of 3.1. Its scripts, patch and configuration (`flow/eco2*.tcl`,
  `eco/end_queue.patch`, `signoff/verdite_csc-eco2.toml`,
  [doc/eco2.rst](doc/eco2.rst)) stay in the tree outside the build and CI, and
  run at commit 2139ed7.

The figures below are 3.1's, from signoff-22 and from our own checks on its
layout (route-22); run names are those of [runs/runs.rst](runs/runs.rst). This
README's figures come from commit 102919a (the record's tree) and its build, and
equal signoff-23's on e8731d5.

| target | required | measured | run |
|---|---|---|---|
| core clock, setup, slow corner | 9.259 ns, 0.28 ns uncertainty, 5% OCV, at least +0.5 ns kept | +0.911 ns (3.0: +0.591) | signoff-22 |
| hold, three corners, both modes | 50 ps uncertainty | +0.057 ns worst (fast corner) | signoff-22 |
| scan shift mode | 40 ns | +1.549 ns setup (a recovery path from `core_rst_n`) | signoff-22 |
| scan capture hold | our capture mode, slow and fast corners | +0.265 ns, +0.057 ns (`make check-capture-hold`) | route-22 |
| clock gating | every group that holds on a gate, at least 95% of registers behind one | 96.1% on the synthesized (17,890 of 18,625) and 96.0% on the final (18,142 of 18,891) netlists; 404 gates placed (`make check-clock-gating`) | route-22 |
| power | at most 115 mW at the workload, typical corner | 92.6 mW (3.0: 91.3 mW); by group and by unit in the run record | signoff-22 |
| hold buffers | aim at most 2.1's 3,034 | 3,845, missed (3.0: 3,565); by cause in the run record (`make hold-causes`) | route-22 |
| starting utilization | 63.5% to 64.5% of the core less macros and halos, 2.5:1 | 63.6% (75,653 cells, 1,720,929 um2 over 2,707,278 um2) (`make check-floorplan`) | route-22 |
| placement regions | each under 80% after the flow; at most 5% of a unit's cell area outside its region; tap nets within the region's depth plus the tap's pin span | 77.1% fullest (the band), lanes 69.9% to 76.0%, finalizer 76.8%; 2.5% worst outside (history); longest tap net 815 um against 1,292 um (`make check-regions`) | route-22 |
| SRAM clocks | no read path's setup skew above zero, pessimism removed, func, slow corner, maximum RC | -0.057 ns closest (bank 0), every read path at or below zero (`make check-sram-clocks`) | route-22 |
| wire length | aim: below 2.1's 8.76 m, toward 2.0's 6.64 m | 8.66 m (3.0: 8.31 m) | signoff-22 |
| function | the specification, with the model bit-exact | the twelve runs pass in both simulators; the burst runs and one run a repair fail on the RTL before the change and pass on 3.1's; coverage 97.4% of lines, 96.3% of branches; mutants 28 of 30 and 18 of 20 | signoff-22, CI |
| link resets | each reset alone safe in mid-traffic, with wire delay and reset tree skew | 861 of 863 trials pass; 2 fail where a reset pin reaches the other side's FIFO pointer 0.2 ns before its synchronizer, open (`make check-reset-crossing`, pending list) | CI |
| sustained throughput | 2 pixels a cycle on all six taps, verdicts bit-exact | 2.000, every verdict equal to the model | signoff-22, bench `workload` |
| lane latency | equal on all taps, at most 12 cycles | 8 cycles on all six taps | route-22 |
| front-end stage balance | worst stage paths within 1.9 ns, routed, slow corner | 1.008 ns (3.0: 1.474 ns) | route-22 |
| register fanout | at most 16 sinks in the front end | worst 16 | route-22 |
| scan | 16 chains within 5% | 1180 to 1181 flops, shifted through the final netlist | route-22 |
| static IR drop | 3% per rail, fed at the chip's TopMetal2 crossings | VDD 0.065%, VSS 0.087% | signoff-22 |
| outline | 2.5:1, long edge south, 6,300,000 um2 at most (locked goal, within the 7 mm2 budget) | 3900 x 1560 um, 6,084,000 um2 (3.0: 6,006,250) | signoff-22 |
| routing | no overflow, no router marker | 0 markers; global routing 0 gcell edges over, 1 after its repair by one track, open (pending list, `check-route-overflow`) | route-22, signoff-22 |
| antennas | kit rules, and the kit's stricter deck | sign-off pass; the strict deck on route-22's GDS found no violation (`make check-antenna-strict`, 49 minutes) | signoff-22, route-22 |
| pins, layers | south edge in tap order, scan west; Metal1 to Metal5, nothing on TopMetal2 | met; every pin's name, direction, edge, layer and order equal to 3.0's (`make check-lef-pins`), positions moved by 24.96 um at most ([doc/pin_moves.rst](doc/pin_moves.rst)) | signoff-22 |
| DRC and LVS | kit decks, no waiver | pass, 0 markers | signoff-22 |
| equivalence | synthesized and final netlists equal to the RTL | sign-off's equiv and rtl pass; `make equivalence-synth` and `make equivalence` prove the synthesized netlist equal to the RTL and the final netlist, copies folded, equal to the synthesized one | signoff-22, CI |
| hand-off views | LEF, Liberty slow and fast, GDS, netlist with chain order, pin order | 3.1's in [views](views), proved current (rebuilt 9 of 9) | signoff-22 |
| cells | about 105,000 placed | 99,354 placed (75,653 synthesized) | signoff-22 |

Closed for 3.1: the specification and interface (end queue, lost ends, the six
repairs and the gaps a reader could not settle), the review table (R28 to R31,
P18 to P35), the RTL, the model and the runs, the reset crossing bench, the
outline at 64% and its floorplan, every region under its ceiling, the SRAM
clock rule, sign-off in both modes with its record and the release run, our own
checks with their fault cases, the views, the integration and release notes,
and CI (`.ci/run` on a clean clone of e8731d5 with an empty HOME: 52 passed, 0
failed, 1 open, 44 minutes beside the release run). Open, in
[tb/pending](tb/pending): the residual global-route overflow of 1 gcell edge
after repair (`check-route-overflow`) and the two failing trials of the reset
crossing bench (`check-reset-crossing`). The hold buffers (3,845 against the
aim of 3,034) are missed, as in 3.0. The known issues list the rest.

## Using it

Tools the project needs: the `signoff` sign-off command, the synthesis,
place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD and KLayout, Verilator, Python 3
with NumPy, and the IHP SG13G2 PDK in `$PDK_ROOT`.

| command | does |
|---|---|
| `make ci` | the test command: model tests, sign-off function checks with coverage and mutants, the end burst, burst and repair runs and the reset crossing bench, the flow to GDS, the floorplan check, the early sign-off, our own checks with their fault cases, the views and their checks, and equivalence |
| `make` | every stage to GDS, the floorplan check and the hand-off views |
| `make signoff` | every stage from a clean build to GDS and the views, the sign-off command in full (`SIGNOFF_ARGS=--record` or `--release` pass on) and `make own-checks` |
| `make eco` | the scripted ECO stage on the routed database, its changes in `build/eco/changes.rpt` |
| `make own-checks` | the checks that sign-off does not make, each with its fault case |
| `make check-clock-gating` | the gating share by unit and group on the synthesized and final netlists, failing below 95% |
| `make equivalence-synth` / `make equivalence` | the synthesized netlist against the RTL / the final netlist, register copies folded, against the synthesized one |
| `make power-table` | power by group and by unit from a sign-off run's instance list (`SIGNOFF_OUT=`, `POWER_NETLIST=`) |
| `make hold-causes` | hold buffers by cause on the final layout at the fast corner, in `build/record/hold_causes.rst` (`HOLD_DEF=`, `HOLD_SPEF=`, `HOLD_RUN=` for another layout) |
| `make check-regions` | each unit's and register group's cell area outside its placement region, each region's utilization against its 80% ceiling, each lane's longest tap and line buffer net beside 2.0's, and the back end's nets beside 2.1's, on the placed and final layouts |
| `make check-sram-clocks` | every SRAM read path's setup skew with common path pessimism removed, its slack and the setup slack at the SRAM's inputs, on the final layout at the slow corner |
| `make check-lef-pins` | the built LEF's pins against 3.0's: names, directions, edges, layers and order along each edge |
| `make global-route` / `make congestion-picture` | global routing and its repair alone, stopping before detailed routing / the placement with the overflowed gcell edges marked |
| `make pin-moves` | every pin's place in 3.0's LEF and the built one, into `doc/pin_moves.rst` |
| `make hold-gap` | the ECO stage's fast-corner hold against a sign-off run's, endpoint by endpoint (`SIGNOFF_OUT=`) |
| `make views` / `make views-update` | the hand-off views in `build/views` / copied into `views/` |
| `make check-antenna-strict` | the kit's antenna deck in its stricter form on the final GDS (over half an hour) |
| `make run-record RUN=NAME` | timing excerpts of a sign-off run into `runs/NAME.timing.rst`, with the gating checks and clock insertion |
| `make bench` / `make sim` | the twelve testbench runs in Verilator / in the four-state simulator |
| `make check-end-burst` / `make check-bursts` / `make check-repairs` | the `end_burst` run / the four burst runs / the five repair runs, in both simulators (`make check-bursts-fault` and `make check-repairs-fault` run a two-deep queue and a link that starts verdicts in reset, which must fail) |
| `make check-reset-crossing` | the link's reset crossing bench with wire delay and reset tree skew, in the four-state simulator (`make check-reset-crossing-fault` runs it on a link whose reset pins clear both sides at once) |
| `make cases` | regenerates `tests/cases/` from the reference model |

`build/` may be a link to a cache folder. A stage reruns only when the content
of its inputs changes.
