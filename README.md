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
[doc/known_issues.rst](doc/known_issues.rst) and the views are described in
[doc/views.rst](doc/views.rst).

![Released layout, route-16](doc/images/layout.png)

The picture is the released layout, route-16: history banks on the north edge
(the fifth mirrored below the fourth in the east slot), each channel's two line
buffers stacked in its column with three rows between them for the upper
buffer's capture registers, the sum memory in the east slot, tap and link pins
along the south edge and scan pins on the west edge.

## Status

The block is **signed off** and released as 1.0 ([doc/release.rst](doc/release.rst)).
The release run, signoff-8, is `make signoff SIGNOFF_ARGS=--release` on a clean
clone of commit c532b80 (tag `v1.0`) with the lock beside it: it rebuilt every
stage and ended `SIGNOFF PASS` with 32 checks passed in modes func and shift,
the release bars met and all 17 recorded figures matched (frozen and levels not
applicable). The record it matched is that of signoff-7 (`--record`, commit
ea0eacc), whose layout signoff-8 repeats exactly. The figures below come from
signoff-8 and from our own checks on its layout, route-16, as the run column
says. Run names are those of [runs/runs.rst](runs/runs.rst).

One own check is open and stands in [signoff/pending](signoff/pending): the slow
corner's Liberty view gives `msg_out_ready` a hold 24.9 ps more pessimistic than
flat timing, against the check's 20 ps tolerance. The view errs on the safe side.

| target | required | measured | run |
|---|---|---|---|
| core clock, setup, slow corner | 9.259 ns, 0.28 ns uncertainty, 5% OCV | +1.078 ns (history bank 2 into its capture registers) | signoff-8 |
| hold, three corners, both modes | 50 ps uncertainty | +0.039 ns worst (func, fast corner) | signoff-8 |
| fabric clock, own paths | 10 ns, 0.3 ns uncertainty | setup +1.694 ns (slow), hold +0.161 ns (fast), +0.467 ns (slow) | signoff-8 |
| scan shift mode | 40 ns | +1.946 ns setup, hold +0.039 ns | signoff-8 |
| scan capture hold | our capture mode, slow and fast corners | +0.262 ns, +0.037 ns (the flow repairs it as a scene of its own) | route-16 |
| sustained throughput | 2 pixels a cycle on all six taps, verdicts bit-exact | 2.000, every verdict equal to the model | signoff-8, bench `workload` |
| lane latency | equal on all taps, at most 12 cycles | 8 cycles on all six taps (`make check-lane-latency`) | e5e6d58 |
| front-end stage balance | worst stage paths within 1.9 ns, routed, slow corner | 0.854 ns (stage 8 at 6.714 ns, stage 6 at 5.859 ns) | route-16 |
| register fanout | at most 16 sinks in the front end | worst 16, after 281 copies | route-16 |
| scan | 16 chains within 5% | 1158 to 1159 flops, shifted through in simulation | route-16 |
| clock gating | throughout | 51.9% of the registers (9,611 of 18,535) behind 110 clock gates | route-16 |
| electrical limits | Liberty slew, capacitance, fanout | pass, every SRAM output into one register at its pin | signoff-8 |
| power | at the workload | 139.8 mW, bench `workload`, mode func, typical corner | signoff-8 |
| static IR drop | 3% per rail | 0.07% (0.8 mV), grid fed at its TopMetal1 pins | signoff-8 |
| outline | 2.5:1, long edge south, 6,300,000 um2 at most | 3950 x 1580 um, 6,241,000 um2 | signoff-8 |
| routing | no overflow, no router marker | overflow 0 at global route and after repair, 0 markers | route-16 |
| antennas | kit rules, and the kit's stricter deck | sign-off pass; strict deck 0 gates over 200, worst ratio 199.7 | signoff-8, route-16 |
| pins | taps, link, alarm, clock on the south edge in tap order; scan and test west | met ([doc/pin_order.txt](doc/pin_order.txt)) | route-16 |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, no TopMetal2 | met; nothing on TopMetal2 in the GDS | route-16 |
| DRC and LVS | kit decks, no waiver | pass, 0 markers (main rules, as a release over 10,000 cells runs them) | signoff-8 |
| equivalence | final netlist equal to the RTL | proved, in two steps through the synthesized netlist (`make equivalence`) | route-16 |
| hand-off views | LEF, Liberty slow and fast, GDS, netlist with chain order, pin order | built by `make views`, text views in [views/](views), proved current | signoff-8 |
| cells | about 105,000 placed | 105,737 placed (87,687 synthesized) | signoff-8 |

Closed: the specification, model, RTL (frozen at e5e6d58), testbench,
constraints by mode, the flow to GDS with a scripted ECO stage and hand-off
views, sign-off in both modes, our own checks and their fault cases, and CI.
Open: the Liberty view's hold at `msg_out_ready` above.

## Using it

Tools the project needs: the `signoff` sign-off command, the synthesis,
place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD and KLayout, Verilator, Python 3
with NumPy, and the IHP SG13G2 PDK in `$PDK_ROOT`.

| command | does |
|---|---|
| `make ci` | the test command: model tests, sign-off function checks with coverage and mutants, the flow to GDS, the floorplan check, the early sign-off, our own checks with their fault cases, the views and their checks, and equivalence |
| `make` | every stage to GDS, the floorplan check and the hand-off views |
| `make signoff` | every stage from a clean build to GDS and the views, the sign-off command in full (`SIGNOFF_ARGS=--record` or `--release` pass on), then `make own-checks` |
| `make eco` | the scripted ECO on the routed database, its changes in `build/eco/changes.rpt` |
| `make own-checks` | the checks that sign-off does not make, each with its fault case |
| `make views` / `make views-update` | the hand-off views in `build/views` / copied into `views/` |
| `make check-antenna-strict` | the kit's antenna deck in its stricter form on the final GDS (over half an hour) |
| `make run-record RUN=NAME` | timing excerpts of a sign-off run into `runs/NAME.timing.rst` |
| `make bench` / `make sim` | the twelve testbench runs in Verilator / in the four-state simulator |
| `make cases` | regenerates `tests/cases/` from the reference model |

`build/` may be a link to a cache folder. A stage reruns only when the content
of its inputs changes.
