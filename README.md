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
and registers are in [doc/interface.rst](doc/interface.rst), the review table
is [doc/design_review.rst](doc/design_review.rst) and the known weaknesses are
in [doc/known_issues.rst](doc/known_issues.rst).

![Routed layout, route-7](doc/images/layout.png)

The picture is the routed layout of run route-7: history banks on the north
edge (the fifth mirrored below the fourth in the east slot, across a cell-free
channel), each channel's two line buffers stacked in its column, the sum memory
in the east slot, tap and link pins along the south edge and scan pins on the
west edge.

## Status

The design is **not signed off**. The last full sign-off run, signoff-5 on
route-7 (commit f90a6bf), ends `SIGNOFF OPEN`: 27 checks pass and one,
`electrical`, is open with the SRAM output load below. The figures are from
that run and from our own checks on CI's clean build of the same commit. Run
names are those of [runs/runs.rst](runs/runs.rst); open items stand in
[signoff/pending](signoff/pending).

| target | required | measured | run |
|---|---|---|---|
| core clock, setup, slow corner | 9.259 ns, 0.28 ns uncertainty, 5% OCV | +0.499 ns | signoff-5 |
| hold, three corners, both modes | 50 ps uncertainty | +0.056 ns worst (func, fast corner) | signoff-5 |
| fabric clock | 10 ns, 0.3 ns uncertainty | met (within the setup figure above) | signoff-5 |
| scan shift mode | 40 ns | +1.368 ns setup, hold as above | signoff-5 |
| scan capture hold | our capture mode, slow and fast corners | +0.196 ns, +0.047 ns | route-7 |
| sustained throughput | 2 pixels a cycle on all six taps, verdicts bit-exact | 2.000, every verdict equal to the model | bench `workload` |
| lane latency | 8 cycles from the input register (stage 0) to the block accumulator (stage 8), equal on all six taps | 8 on every tap | `make check-lane-latency` |
| front-end stage balance | worst stage paths within 1.9 ns, routed, slow corner | 1.255 ns (stage 2 at 9.25 ns, stage 6 at 7.99 ns) | route-7 |
| register fanout | at most 16 sinks in the front end | worst 16, after 261 copies listed with their slack gains | route-7 |
| scan | 16 chains within 5% | 1150 to 1151 flops, shifted through in simulation | route-7 |
| clock gating | throughout | 104 clock gates, one per pipeline stage and register group | synthesis |
| electrical limits | Liberty slew, capacitance, fanout | **open**: three line buffer outputs at 65 to 67 fF against 64 | signoff-5 |
| static IR drop | 3% per rail | 0.08% at 137.6 mW, grid fed at its TopMetal1 pins | signoff-5 |
| outline | 2.5:1, long edge south, within 7 mm2 | 3945 x 1578 um, 6.23 mm2 | route-7 |
| starting utilization | 64% | 63.95% of the scan-mapped cells | route-7 |
| pins | taps, link, alarm, clock on the south edge in tap order; scan and test west | met ([doc/pin_order.txt](doc/pin_order.txt)) | route-7 |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, no TopMetal2 | met; nothing on TopMetal2 in the GDS | route-7 |
| DRC and LVS | kit decks, no waiver | pass, 0 markers (main rules, as a release over 10,000 cells runs them) | signoff-5 |
| equivalence | final netlist equal to the RTL | **open**: synthesized netlist proved; final netlist undecided | CI |
| cells | about 105,000 placed | 105,490 placed (87,399 synthesized) | signoff-5 |

Closed: the specification, model, RTL (frozen at 5f770dd), testbench,
constraints by mode, the flow to GDS with hand-off views, sign-off in both
modes, our own checks, and CI. Open: the two items above, both listed with
their cause.

## Using it

Tools the project needs: the `signoff` sign-off command, the synthesis,
place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD and KLayout, Verilator, Python 3
with NumPy, and the IHP SG13G2 PDK in `$PDK_ROOT`.

| command | does |
|---|---|
| `make ci` | the test command: model tests, sign-off function checks with coverage and mutants, the flow to GDS, the floorplan check, the early sign-off, our own checks with their fault cases, and equivalence |
| `make` | every stage to GDS, the floorplan check and the hand-off views |
| `make signoff` | every stage from a clean build to GDS, the sign-off command in full, then `make own-checks` |
| `make own-checks` | the checks that sign-off does not make, each with its fault case |
| `make views` | LEF, Liberty at the slow and fast corners, SDC, GDS, netlist with scan chain order, SPEF and pin order in `build/views` |
| `make bench` / `make sim` | the twelve testbench runs in Verilator / in the four-state simulator |
| `make cases` | regenerates `tests/cases/` from the reference model |

`build/` may be a link to a cache folder. A stage reruns only when the content
of its inputs changes.
