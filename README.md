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

![Release 1.1 layout, eco1](runs/eco1.png)

The picture is release 1.1's layout, eco1, which keeps route-16's placement: history banks on the north edge
(the fifth mirrored below the fourth in the east slot), each channel's two line
buffers stacked in its column with three rows between them for the upper
buffer's capture registers, the sum memory in the east slot, tap and link pins
along the south edge and scan pins on the west edge.

## Status

Release 1.1 is release 1.0 with one functional ECO, which ends a one-beat
frame whose `sof` cuts an open frame as the specification asks (the ECO note,
[doc/eco1.rst](doc/eco1.rst)). The RTL and scripts of 1.0 are unchanged, and
`make` rebuilds the 1.0 database byte for byte. The fix is a patch in
[eco/](eco) that make applies to a copy of the sources, and a script on the
released routed database (`make eco1`). Both are signed off on the kit's
current standard-cell Liberty (0.1.4) at all three corners, with the supplies
fed where the chip's TopMetal2 grid lands ([doc/release.rst](doc/release.rst)).

* Release 1.1 (tag `v1.1`, commit c03c6e9): signoff-13, `make signoff
  SIGNOFF_ARGS=--release` on a clean clone with the lock beside it. It rebuilt
  1.0 byte for byte and signed it off (SIGNOFF PASS, 32 passed, record 17 of
  17, faults 13 of 13), then built ECO 1 and signed it off with its own
  configuration [signoff/verdite_csc-eco1.toml](signoff/verdite_csc-eco1.toml)
  (SIGNOFF PASS in func and shift, 32 passed, frozen, equiv and rtl judged,
  record 17 of 17), and ran our own checks on both layouts
  ([runs/signoff-13.rst](runs/signoff-13.rst)).
* The ECO's record is signoff-12 (`--record` on the build of dc3fb3e,
  [runs/signoff-12.rst](runs/signoff-12.rst)); 1.0's on these libraries is
  signoff-9.

The figures below are 1.1's, from signoff-12 (equal in signoff-13) and from
our own checks on the ECO's layout (eco1); run names are those of
[runs/runs.rst](runs/runs.rst). This README's figures come from commit c03c6e9
and its build.

| target | required | measured | run |
|---|---|---|---|
| core clock, setup, slow corner | 9.259 ns, 0.28 ns uncertainty, 5% OCV | +0.474 ns (a rebuilt stage-1 path of the third lane) | signoff-12 |
| hold, three corners, both modes | 50 ps uncertainty | +0.004 ns worst (fast corner, a line buffer's write data) | signoff-12 |
| scan shift mode | 40 ns | +1.912 ns setup | signoff-12 |
| scan capture hold | our capture mode, slow and fast corners | +0.142 ns, +0.026 ns (`make eco1-checks`) | eco1 |
| sustained throughput | 2 pixels a cycle on all six taps, verdicts bit-exact | 2.000, every verdict equal to the patched model | signoff-12, bench `workload` |
| lane latency | equal on all taps, at most 12 cycles | 8 cycles on all six taps of the patched lane | eco1 |
| front-end stage balance | worst stage paths within 1.9 ns, routed, slow corner | 1.714 ns (stage 1 at 7.575 ns, stage 6 at 5.861 ns) | eco1 |
| register fanout | at most 16 sinks in the front end | worst 16, with 10 new register copies | eco1 |
| scan | 16 chains within 5% | 1158 to 1164 flops, shifted through the ECO's final netlist | eco1 |
| power | at the workload | 141.5 mW, bench `workload`, mode func, typical corner | signoff-12 |
| static IR drop | 3% per rail, fed at the chip's TopMetal2 crossings | VDD 0.070%, VSS 0.068% | signoff-12 |
| outline | 2.5:1, long edge south, 6,300,000 um2 at most | 3950 x 1580 um, 6,241,000 um2, as 1.0 | signoff-12 |
| ECO size | the note's plan, no released cell moved | 1,029 cells added, 503 removed, 0 moved, 3,111 nets rerouted | signoff-12 |
| routing | no overflow, no router marker | 0 gcell edges over at global route (after a second incremental session), 0 markers | eco1, signoff-12 |
| antennas | kit rules, and the kit's stricter deck | sign-off pass; strict deck on the ECO's GDS: no gate over 1.1 times the limit (`make eco1-antenna`) | signoff-12, eco1 |
| pins, layers | south edge in tap order, scan west; Metal1 to Metal5, nothing on TopMetal2 | met, LEF and pin order equal to 1.0's ([doc/pin_order.txt](doc/pin_order.txt)) | signoff-12 |
| DRC and LVS | kit decks, no waiver | pass, 0 markers (main rules, as a release over 10,000 cells runs them) | signoff-12 |
| equivalence | final netlist equal to the RTL | sign-off's equiv and rtl pass; `make eco1-equivalence` proves the final netlist equal to the patched synthesis | signoff-12, eco1 |
| hand-off views | LEF, Liberty slow and fast, GDS, netlist with chain order, pin order | 1.1's Liberty, chain order and SDC in [views/eco1](views/eco1), proved current | signoff-12 |
| cells | about 105,000 placed | 106,263 placed (87,697 synthesized) | signoff-12 |

Closed: the specification, model, RTL (frozen at e5e6d58), testbench,
constraints by mode, the flow to GDS with a scripted ECO stage and hand-off
views, sign-off in both modes on the kit's libraries, the Liberty check, our
own checks and their fault cases, ECO 1 with no global-route overflow, release
1.1 and CI. Open: the `end_burst` run (`make check-end-burst`), which loses the
third of three frame ends in one round at the sum memory's two-deep end queue
and stands in [signoff/pending](signoff/pending); hold at the fast corner is
+4 ps on the ECO's layout (a pass, with no margin to spare).

## Using it

Tools the project needs: the `signoff` sign-off command, the synthesis,
place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD and KLayout, Verilator, Python 3
with NumPy, and the IHP SG13G2 PDK in `$PDK_ROOT`.

| command | does |
|---|---|
| `make ci` | the test command: model tests, sign-off function checks with coverage and mutants, the flow to GDS, the floorplan check, the early sign-off, our own checks with their fault cases, the views and their checks, and equivalence |
| `make` | every stage to GDS, the floorplan check and the hand-off views |
| `make signoff` | every stage from a clean build to GDS and the views, the sign-off command in full (`SIGNOFF_ARGS=--record` or `--release` pass on) and `make own-checks`; then ECO 1, its sign-off and its own checks |
| `make eco` | the scripted ECO on the routed database, its changes in `build/eco/changes.rpt` |
| `make eco1` / `make eco1-views` | ECO 1 (release 1.1) on the released routed database, its change list in `build/eco1/changes.rpt` / its views in `build/eco1/views` |
| `make eco1-checks` / `make eco1-sim` / `make eco1-antenna` | our own checks on the ECO's layout / the twelve runs in both simulators on the patched copy / the strict antenna deck on the ECO's GDS |
| `make own-checks` | the checks that sign-off does not make, each with its fault case |
| `make views` / `make views-update` | the hand-off views in `build/views` / copied into `views/` |
| `make check-antenna-strict` | the kit's antenna deck in its stricter form on the final GDS (over half an hour) |
| `make run-record RUN=NAME` | timing excerpts of a sign-off run into `runs/NAME.timing.rst` |
| `make bench` / `make sim` | the twelve testbench runs in Verilator / in the four-state simulator |
| `make cases` | regenerates `tests/cases/` from the reference model |

`build/` may be a link to a cache folder. A stage reruns only when the content
of its inputs changes.
