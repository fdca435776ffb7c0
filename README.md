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

![Release 3.0 placement by unit, signoff-20](runs/signoff-20.png)

The picture is release 3.0's placement (route-21, recorded as signoff-20),
cells shaded by unit and macros outlined: history banks on the north edge (the
fifth mirrored below the fourth in the east slot), each channel's two line
buffers stacked in its column with its two lanes around and below them, the
matcher and control in the north band with the finalizer at its east end, the
sum memory at the east slot's east edge with its pipeline and the link below
it, tap and link pins along the south edge and scan pins on the west edge.

## Status

Release 3.0 (tag `v3.0`) is the signed-off release. Release 3.1, under way, is
3.0 with every frame end kept or counted, made as one functional ECO on 3.0's
routed layout (specification, Frame end queue, Lost frame ends and Release
3.1): each tap's end queue in the sum memory is three deep, so the `end_burst`
run keeps all its ends; an end beyond the queue's depth is found from the gap
in frame numbers, counted in the channel's next verdict when it is a display
end and taken as a camera error end otherwise; and control keeps four pairing
records a channel. Its sources are 3.0's with [eco/end_queue.patch](eco/end_queue.patch)
applied in a copy (`make eco2-src`), so `make` still rebuilds 3.0 byte for
byte, and `make check-release-def` holds the rebuilt final DEF to the
released one.

* 3.1's RTL, model and runs are done: sign-off's function check on the patched
  sources passes with its twelve runs, `end_burst` and the combined `bursts`
  run among them, coverage 97.4% of lines and 96.4% of branches, mutants 27 of
  30 and 19 of 20 ([runs/function-31.rst](runs/function-31.rst)). The four
  burst runs fail on 3.0's RTL and pass on 3.1's, and every existing case
  regenerates byte for byte.
* The ECO on route-21 (`make eco2`, [doc/eco2.rst](doc/eco2.rst), run record
  [runs/eco2.rst](runs/eco2.rst)) is not closed. The stage as landed, run by
  CI on 9e48bdd, adds 351 scan flops (6 of them register copies), 12 clock
  gates and 6,065 cells in all, removes 779 and moves no cell of 3.0, holds
  hold at +0.057 ns with no router marker, keeps the north band at 79.9%, and
  its final netlist is proved equal to 3.1's RTL (`make eco2-equivalence`);
  but it misses setup by 1.251 ns (func, slow corner), its global routing ends
  380 gcell edges over (116 after its last round) against route-21's 5, three
  lane registers drive more than 16 sinks (21 at worst), and in the tries
  that were counted the router gave 12 to 16 port nets new wires, which
  changes the LEF's antenna figures. A third round of trials, not landed,
  reached +0.078 ns ([runs/eco2-round3.patch](runs/eco2-round3.patch)).
* Until 3.1 is signed off, the chip keeps 3.0's views, and the figures below
  are 3.0's.

Release 3.0 is release 2.1's RTL re-implemented in a new outline of 3875 x 1550
um, where the synthesized cells start at the specification's 64% (63.9%) of the
core less macros and halos, with the back end placed along its data flow: the
finalizer has its own region at the north band's east end beside the east slot,
the link's mask staging registers and history's request and tag registers sit
with control and the matcher, and the sum memory keeps to the east slot's east
edge (specification, Floorplan and Placement regions). SRAM clock pins are
pulled and checked per read path as sign-off's setup check takes the skew
(specification, SRAM clocks). It is not a drop-in for 2.1: the outline, the pin
places and the LEF change, while every pin keeps its name, direction, edge,
layer and order (Verdite-CSC integration, Changes for the chip from 2.1).

* Release 3.0's record is signoff-20 (`make signoff SIGNOFF_ARGS=--record` on
  the build of route-21, commit e9b9d82, [runs/signoff-20.rst](runs/signoff-20.rst)).
  A first record run on 42b3123 was stopped after sign-off's electrical check
  refused lane 4's camera line buffer, whose stack had no row between its
  halos ([runs/route-21.rst](runs/route-21.rst)).
* Release 3.0 (tag `v3.0`, commit f54fefd): signoff-21, `make signoff
  SIGNOFF_ARGS=--release` on a clean clone with the lock beside it, 62
  minutes: SIGNOFF PASS with 32 passed, record 17 of 17 against signoff-20,
  faults 15 of 15, the final DEF byte for byte route-21's, our own checks
  passed, and the `end_burst` run and the global-route overflow open as listed
  ([runs/signoff-21.rst](runs/signoff-21.rst)).
* Earlier releases are rebuilt from their commits (tags where the clone has
  them): 2.1 from 072fafa (`v2.1`), 2.0 from 6c096d7 (`v2.0`), 1.0 and 1.1 from
  c03c6e9 (`v1.1`). `make signoff` on a checkout of one rebuilds and signs off
  what it holds, as signoff-19, signoff-16 and signoff-13 did.

The figures below are 3.0's, from signoff-20 and from our own checks on its
layout (route-21); run names are those of [runs/runs.rst](runs/runs.rst). This
README's figures come from commit e9b9d82 (the record's tree) and its build, and equal signoff-21's on f54fefd.

| target | required | measured | run |
|---|---|---|---|
| core clock, setup, slow corner | 9.259 ns, 0.28 ns uncertainty, 5% OCV, at least +0.5 ns kept | +0.591 ns (2.1: +0.582) | signoff-20 |
| hold, three corners, both modes | 50 ps uncertainty | +0.049 ns worst (fast corner) | signoff-20 |
| scan shift mode | 40 ns | +1.090 ns setup | signoff-20 |
| scan capture hold | our capture mode, slow and fast corners | +0.242 ns, +0.049 ns (`make check-capture-hold`) | route-21 |
| clock gating | every group that holds on a gate, at least 95% of registers behind one | 96.1% on the synthesized (17,554 of 18,274) and 96.0% on the final (17,824 of 18,559) netlists; 390 gates placed (`make check-clock-gating`) | route-21 |
| gating checks | setup and hold at every gate's enable, all modes and corners | worst +0.880 ns setup, +0.132 ns hold over 390 gates; mean insertion at the slow corner 2.136 ns at the gates, 2.631 ns at gated and 2.632 ns at ungated registers | signoff-20 |
| power | at most 115 mW at the workload, typical corner; aim at most 2.1's 94.9 mW | 91.3 mW; tables by group and by unit in the run record | signoff-20 |
| hold buffers | aim at most 2.1's 3,034 | 3,565, missed; by cause in the run record (`make hold-causes`) | route-21 |
| starting utilization | 63.5% to 64.5% of the core less macros and halos, 2.5:1 | 63.9% (73,408 cells, 1,679,037 um2 over 2,627,359 um2) (`make check-floorplan`) | route-21 |
| placement regions | each under 80% after the flow; at most 5% of a unit's cell area outside its region; tap nets within the region's depth plus the tap's pin span | 77.8% fullest (the finalizer), band 76.3%, lanes 70.0% to 77.4%; 5.0% worst outside (history's registers in the band); longest tap net 860 um against 1,289 um (`make check-regions`) | route-21 |
| SRAM clocks | no read path's setup skew above zero, pessimism removed, func, slow corner, maximum RC | -0.087 ns closest (bank 1), every read path at or below zero (`make check-sram-clocks`) | route-21 |
| wire length | aim: below 2.1's 8.76 m, toward 2.0's 6.64 m | 8.31 m | signoff-20 |
| function | 2.1's | the twelve runs pass in both simulators, bit-exact; the RTL is 2.1's, unchanged since its release | signoff-20 |
| sustained throughput | 2 pixels a cycle on all six taps, verdicts bit-exact | 2.000, every verdict equal to the model | signoff-20, bench `workload` |
| lane latency | equal on all taps, at most 12 cycles | 8 cycles on all six taps | route-21 |
| front-end stage balance | worst stage paths within 1.9 ns, routed, slow corner | 1.474 ns (2.1: 0.863 ns) | route-21 |
| register fanout | at most 16 sinks in the front end | worst 16 | route-21 |
| scan | 16 chains within 5% | 1159 to 1160 flops, shifted through the final netlist | route-21 |
| static IR drop | 3% per rail, fed at the chip's TopMetal2 crossings | VDD 0.083%, VSS 0.067%, at 1,155 crossings each | signoff-20 |
| outline | 2.5:1, long edge south, 6,300,000 um2 at most (locked goal, within the 7 mm2 budget) | 3875 x 1550 um, 6,006,250 um2 (2.1: 6,241,000) | signoff-20 |
| routing | no overflow, no router marker | 0 markers; global routing 5 gcell edges over by one track, open (pending list, `check-route-overflow`) | route-21, signoff-20 |
| antennas | kit rules, and the kit's stricter deck | sign-off pass; the strict deck on route-21's GDS found no violation (`make check-antenna-strict`, 47 minutes) | signoff-20, route-21 |
| pins, layers | south edge in tap order, scan west; Metal1 to Metal5, nothing on TopMetal2 | met; every pin's name, direction, edge, layer and order equal to 2.1's (`make check-lef-pins`), positions moved by 74.88 um at most ([doc/pin_moves.rst](doc/pin_moves.rst)) | signoff-20 |
| DRC and LVS | kit decks, no waiver | pass, 0 markers (main rules, as a release over 10,000 cells runs them) | signoff-20 |
| equivalence | synthesized and final netlists equal to the RTL | sign-off's equiv and rtl pass; `make equivalence` proves the synthesized netlist equal to the RTL and the final netlist, copies folded, equal to the synthesized one | signoff-20, CI |
| hand-off views | LEF, Liberty slow and fast, GDS, netlist with chain order, pin order | 3.0's in [views](views), proved current (rebuilt 9 of 9) | signoff-20 |
| cells | about 105,000 placed | 95,807 placed (73,408 synthesized, 626 of them without a unit) | signoff-20 |

Closed for 3.0: the outline at 64% with its floorplan check, the finalizer's
region and the register groups in the band, every region under its ceiling
after the flow, the row-exact line buffer stacks, the SRAM clock rule per read
path in the clock tree stage and in its own check on the final layout (also
run on route-20), the pin check against 2.1's LEF, the specification and review
of 3.0, the integration notes' changes for the chip, sign-off in both modes,
our own checks with their fault cases, and CI. Closed for 3.1: the
specification and review (R28 to R31, P18 to P26), the RTL, the model, the
burst runs and the combined runs, sign-off's function check on the patched
sources, and the `end_burst` run, which leaves the pending list. Open, in
[tb/pending](tb/pending): the residual global-route overflow of
route-21, 5 gcell edges by one track (`check-route-overflow`), and the ECO of
3.1 on route-21 (its slack, its checks and its equivalence). The aims missed for 3.0 are listed in the known issues: the hold buffers
(3,565 against 2.1's 3,034) and the wire, which fell to 8.31 m against 2.1's
8.76 m but stays above 2.0's 6.64 m.

## Using it

Tools the project needs: the `signoff` sign-off command, the synthesis,
place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD and KLayout, Verilator, Python 3
with NumPy, and the IHP SG13G2 PDK in `$PDK_ROOT`.

| command | does |
|---|---|
| `make ci` | the test command: model tests, sign-off function checks with coverage and mutants, the flow to GDS, the floorplan check, the early sign-off, our own checks with their fault cases, the views and their checks and equivalence for release 3.0; then release 3.1's model tests, sign-off function checks, end burst and burst runs, the ECO on route-21 with its checks, views and equivalence |
| `make` | every stage to GDS, the floorplan check and the hand-off views |
| `make signoff` | every stage from a clean build to release 3.0's GDS and views, the check that its final DEF is the released one, release 3.1's ECO and views, the sign-off command in full on the ECO's layout (`SIGNOFF_ARGS=--record` or `--release` pass on) and `make own-checks` |
| `make signoff-30` | release 3.0's sign-off alone, on route-21 |
| `make eco` | the scripted ECO stage on the routed database, its changes in `build/eco/changes.rpt` |
| `make eco2-src` / `make eco2` | release 3.1's sources, 3.0's with `eco/end_queue.patch` applied, in `build/eco2/src` / the functional ECO on route-21, its changes in `build/eco2/changes.rpt` (`make eco2-global` stops after global routing) |
| `make eco2-checks` / `make eco2-check-route` / `make eco2-equivalence` | 3.0's own checks on the ECO's layout and its LEF against 3.0's / its routing and slack figures / its final netlist against 3.1's RTL in two steps |
| `make eco2-views` / `make eco2-views-update` | 3.1's views in `build/eco2/views` / copied into `views/eco2` |
| `make eco2-bench` / `make eco2-sim` / `make eco2-model-test` | 3.1's twelve sign-off runs and the four burst runs in Verilator / in the four-state simulator / 3.1's model tests |
| `make own-checks` | the checks that sign-off does not make, each with its fault case |
| `make check-clock-gating` | the gating share by unit and group on the synthesized and final netlists, failing below 95% |
| `make equivalence-rtl` | the proof of the RTL against release 1.1's, unit by unit, with clock gates taken as load enables |
| `make power-table` | power by group and by unit from a sign-off run's instance list (`SIGNOFF_OUT=`, `POWER_NETLIST=`) |
| `make hold-causes` | hold buffers by cause on the final layout at the fast corner, in `build/record/hold_causes.rst` (`HOLD_DEF=`, `HOLD_SPEF=`, `HOLD_RUN=` for another layout) |
| `make check-regions` | each unit's and register group's cell area outside its placement region, each region's utilization against its 80% ceiling, each lane's longest tap and line buffer net beside 2.0's, and the back end's nets beside 2.1's, on the placed and final layouts |
| `make check-sram-clocks` | every SRAM read path's setup skew with common path pessimism removed, its slack and the setup slack at the SRAM's inputs, on the final layout at the slow corner |
| `make check-lef-pins` | the built LEF's pins against 2.1's: names, directions, edges, layers and order along each edge |
| `make global-route` / `make congestion-picture` | global routing and its repair alone, stopping before detailed routing / the placement with the overflowed gcell edges marked |
| `make pin-moves` | every pin's place in 2.1's LEF and the built one, into `doc/pin_moves.rst` |
| `make hold-gap` | the ECO stage's fast-corner hold against a sign-off run's, endpoint by endpoint (`SIGNOFF_OUT=`) |
| `make views` / `make views-update` | the hand-off views in `build/views` / copied into `views/` |
| `make check-antenna-strict` | the kit's antenna deck in its stricter form on the final GDS (over half an hour) |
| `make run-record RUN=NAME` | timing excerpts of a sign-off run into `runs/NAME.timing.rst`, with the gating checks and clock insertion |
| `make bench` / `make sim` | the twelve testbench runs in Verilator / in the four-state simulator |
| `make check-end-burst` / `make check-bursts` | the `end_burst` run / the four burst runs, on 3.1's sources in both simulators (`make check-bursts-fault` runs 3.0's RTL on the `bursts` case, which must fail) |
| `make check-release-def` | the rebuilt final DEF against release 3.0's, byte for byte |
| `make cases` | regenerates `tests/cases/` from the reference model |

`build/` may be a link to a cache folder. A stage reruns only when the content
of its inputs changes.
