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

![Release 3.3 placement by unit, signoff-26](runs/signoff-26.png)

The picture is release 3.3's placement (route-26, recorded as signoff-26),
cells shaded by unit and macros outlined: history banks on the north edge (the
fifth mirrored below the fourth in the east slot), each channel's two line
buffers stacked in its column with its two lanes around and below them, the
matcher and control in the north band with the finalizer at its east end, the
sum memory at the east slot's east edge with its pipeline and the link below
it, tap and link pins along the south edge and scan pins on the west edge.

## Status

Release 3.3 is release 3.2's RTL laid out again by the whole flow in the same
outline, with global routing by congestion alone, so that detailed routing now
starts with no gcell edge over its capacity (specification, Release 3.3, and
Global routing). Function, pins, LEF shapes, obstructions, supply pins, pin
order and chain order are 3.2's; the chip takes the netlist, GDS, SPEF,
Liberty and SDC views and the LEF pins' antenna figures again (Verdite-CSC
integration, Changes for the chip from 3.2). Release 3.2 is release 3.1 with
three more repairs of its function: no reset pin clears a link FIFO's write
pointer, a display frame's eof beat decides its pairing, and every dropped
verdict leaves its own dropped field plus one, saturating at 255.

* Release 3.3's record is signoff-26 (`make signoff SIGNOFF_ARGS=--record` on
  the build of route-26, commit 289309e, [runs/signoff-26.rst](runs/signoff-26.rst)):
  SIGNOFF PASS with 31 passed and faults 16 of 16, our own checks passed, and
  [tb/pending](tb/pending) empty. Its cause and trials are in
  [runs/route-26.rst](runs/route-26.rst).
* Release 3.3 is commit ad3b44a: signoff-27, `make signoff
  SIGNOFF_ARGS=--release` on a clean clone with the lock beside it, 62
  minutes: SIGNOFF PASS with 32 passed, record 17 of 17 against signoff-26,
  faults 16 of 16, the final DEF byte for byte route-26's, our own checks
  passed
  ([runs/signoff-27.rst](runs/signoff-27.rst)). Later commits touch only
  documents and run records.
* Release 3.2 (commit 3cce4f3, signoff-25, recorded as signoff-24 on route-25)
  is the previous release.
* Earlier releases are rebuilt from their commits (tags where the clone has
  them): 3.2 from 3cce4f3, 3.1 from e8731d5, 3.0 from f54fefd (`v3.0`), 2.1
  from 072fafa (`v2.1`), 2.0 from 6c096d7 (`v2.0`), 1.0 and 1.1 from c03c6e9
  (`v1.1`). `make signoff` on a
  checkout of one rebuilds and signs off what it holds, as signoff-25,
  signoff-23, signoff-21, signoff-19, signoff-16 and signoff-13 did.
* The functional ECO of the end queue alone on 3.0's layout, tried for 3.1, is
  not part of any release. Its scripts, patch and configuration
  (`flow/eco2*.tcl`, `eco/end_queue.patch`, `signoff/verdite_csc-eco2.toml`,
  [doc/eco2.rst](doc/eco2.rst)) stay in the tree outside the build and CI, and
  run at commit 2139ed7. Releases 3.2 and 3.3 were laid out by the whole
  flow, so they add no ECO scripts.

The figures below are 3.3's, from signoff-26 and from our own checks on its
layout (route-26); run names are those of [runs/runs.rst](runs/runs.rst). This
README's figures come from commit 289309e (the record's tree) and its build,
and equal signoff-27's on ad3b44a.

| target | required | measured | run |
|---|---|---|---|
| core clock, setup, slow corner | 9.259 ns, 0.28 ns uncertainty, 5% OCV, at least +0.5 ns kept | +0.831 ns (3.2: +0.648) | signoff-26 |
| hold, three corners, both modes | 50 ps uncertainty | +0.048 ns worst (fast corner) | signoff-26 |
| scan shift mode | 40 ns | +1.318 ns setup (a path from `core_rst_n` under its 9.259 ns bound) | signoff-26 |
| scan capture hold | our capture mode, slow and fast corners | +0.196 ns, +0.048 ns (`make check-capture-hold`) | route-26 |
| clock gating | every group that holds on a gate, at least 95% of registers behind one | 96.0% on the synthesized (17,890 of 18,633) and 96.0% on the final (18,154 of 18,908) netlists; 398 gates placed (`make check-clock-gating`) | route-26 |
| power | at most 115 mW at the workload, typical corner | 95.9 mW (3.2: 95.8 mW, 3.1: 92.6 mW), 23.4 mW of it in a clock tree of buffers where 3.1's of inverters drew 19.9 mW; by group and by unit in the run record | signoff-26 |
| hold buffers | aim at most 2.1's 3,034 | 3,149, missed (3.2: 3,138); by cause in the run record (`make hold-causes`) | route-26 |
| starting utilization | 63.5% to 64.5% of the core less macros and halos, 2.5:1 | 63.6% (75,250 cells, 1,721,456 um2 over 2,707,278 um2) (`make check-floorplan`) | route-26 |
| placement regions | each under 80% after the flow; at most 5% of a unit's cell area outside its region; tap nets within the region's depth plus the tap's pin span | 78.5% fullest (the band), lanes 70.7% to 76.3%, finalizer 76.5%; 2.4% worst outside (history); longest tap net 768 um against 1,292 um (`make check-regions`) | route-26 |
| SRAM clocks | no read path's setup skew above zero, pessimism removed, func, slow corner, maximum RC | -0.309 ns closest (lane 5's line buffer), every read path at or below zero (`make check-sram-clocks`) | route-26 |
| wire length | aim: below 2.1's 8.76 m, toward 2.0's 6.64 m | 8.70 m (3.2: 8.60 m) | signoff-26 |
| function | the specification, with the model bit-exact | the twelve runs pass in both simulators; the burst runs and the seven repair runs fail on the RTL before their change and pass on 3.2's; coverage 97.4% of lines, 96.3% of branches; mutants 27 of 30 and 18 of 20 | signoff-26, CI |
| link resets | each reset alone safe in mid-traffic, with wire delay and reset tree skew | 863 of 863 trials pass, the words through each FIFO counted (`make check-reset-crossing`); 3.1's RTL fails 3 | CI |
| reset windows | the edges of the specification's Resets section | zero delay, 400 phases: the core side leaves reset at core_clk edge 3, 4 or 5 after `fabric_rst_n` rises, `msg_in_ready` rises at fabric_clk edge 4 or 5 (`make check-reset-window`); latest edges held with 4.05 ns and 6.82 ns of delays where 7.7 ns and 11.4 ns would still hold them (`make check-reset-delays`) | CI, route-26 |
| sustained throughput | 2 pixels a cycle on all six taps, verdicts bit-exact | 2.000, every verdict equal to the model | signoff-26, bench `workload` |
| lane latency | equal on all taps, at most 12 cycles | 8 cycles on all six taps | route-26 |
| front-end stage balance | worst stage paths within 1.9 ns, routed, slow corner | 1.173 ns (3.2: 1.616 ns) | route-26 |
| register fanout | at most 16 sinks in the front end | worst 16 | route-26 |
| scan | 16 chains within 5% | 1181 to 1182 flops, shifted through the final netlist | route-26 |
| static IR drop | 3% per rail, fed at the chip's TopMetal2 crossings | VDD 0.061%, VSS 0.076% | signoff-26 |
| outline | 2.5:1, long edge south, 6,300,000 um2 at most (locked goal, within the 7 mm2 budget) | 3900 x 1560 um, 6,084,000 um2 | signoff-26 |
| routing | no overflow, no router marker | 0 markers; no gcell edge over at global route, after its repair or in the ECO stage (`make check-route`; 3.2: 1 edge, listed) | route-26, signoff-26 |
| antennas | kit rules, and the kit's stricter deck | sign-off pass; the strict deck on route-26's GDS found no violation (`make check-antenna-strict`, 40 minutes) | signoff-26, route-26 |
| pins, layers | south edge in tap order, scan west; Metal1 to Metal5, nothing on TopMetal2 | met; every pin's name, direction, edge, layer and order equal to 3.0's (`make check-lef-pins`), places, shapes and obstructions equal to 3.1's | signoff-26 |
| DRC and LVS | kit decks, no waiver | pass, 0 markers | signoff-26 |
| equivalence | synthesized and final netlists equal to the RTL | sign-off's equiv and rtl pass; `make equivalence-synth` and `make equivalence` prove the synthesized netlist equal to the RTL and the final netlist, copies folded, equal to the synthesized one | signoff-26, CI |
| hand-off views | LEF, Liberty slow and fast, GDS, netlist with chain order, pin order | 3.3's in [views](views), proved current (rebuilt 9 of 9) | signoff-26 |
| cells | about 105,000 placed | 98,314 placed (75,250 synthesized) | signoff-26 |

Closed for 3.3: the global-route overflow (`check-route-overflow`, open
since 3.0) by global routing for congestion alone, with detailed routing now
held to a route with no overflow; the layout by the whole flow, sign-off with
its record and the release run, our own checks with their fault cases, the
views, the integration and release notes. Issue 37: the specification's
and the integration notes' reset windows as 3.2 has them, with the latest
edges derived along each synchronizer chain, a zero-delay bench of the link's
reset windows (`make check-reset-window`) and a check of the latest edges on
the layout (`make check-reset-delays`), each failing on its fault case.
CI: `.ci/run` on a clean clone of ad3b44a with an empty HOME and only PATH in
the environment passed 57 steps with none failed and none open, in 35 minutes
beside the release run, and built route-26's final DEF byte for byte. Open: nothing in [tb/pending](tb/pending). The hold buffers (3,149
against the aim of 3,034) and the wire (8.70 m against 2.0's 6.64 m) are
missed aims. The known issues list the rest.

## Using it

Tools the project needs: the `signoff` sign-off command, the synthesis,
place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD and KLayout, Verilator, Python 3
with NumPy, and the IHP SG13G2 PDK in `$PDK_ROOT`.

| command | does |
|---|---|
| `make ci` | the test command: model tests, sign-off function checks with coverage and mutants, the end burst, burst and repair runs, the reset crossing and reset window benches, the flow to GDS, the floorplan check, the early sign-off, our own checks with their fault cases, the views and their checks, and equivalence |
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
| `make check-end-burst` / `make check-bursts` / `make check-repairs` | the `end_burst` run / the four burst runs / the seven repair runs, in both simulators (`make check-bursts-fault` and `make check-repairs-fault` run a two-deep queue and a link that starts verdicts in reset, which must fail) |
| `make check-reset-crossing` | the link's reset crossing bench with wire delay, reset tree skew and a count of the words through each FIFO, in the four-state simulator (`make check-reset-crossing-fault` runs it on a link whose reset pins clear both sides at once) |
| `make check-reset-window` | the link alone in zero delay, its pins at 400 phases against both clocks: the edges at which its sides enter and leave reset, against the specification's Resets (`make check-reset-window-fault` runs it on a link whose core side leaves reset without waiting for the outbound pointer's clear) |
| `make check-reset-delays` | the latest of those edges on the final layout: each chain of reset synchronizers, its clock periods and its delays at the slow corner, ends before the edge after the latest (the fault case makes every data path delay five times as long) |
| `make cases` | regenerates `tests/cases/` from the reference model |

`build/` may be a link to a cache folder. A stage reruns only when the content
of its inputs changes.
