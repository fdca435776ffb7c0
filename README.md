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
and registers are in [doc/interface.rst](doc/interface.rst), and the review
table is [doc/design_review.rst](doc/design_review.rst).

![Placed layout, place-3](doc/images/placed.png)

The picture is the placed design of run place-3: history banks on the north
edge (the fifth mirrored beside the sum memory in the east slot), each
channel's two line buffers stacked in its column, tap pins along the south
edge and scan pins on the west edge.

## Status

The design is **not signed off**. The figures below come from commit 5f770dd
(RTL) with the flow as of commit 8325279; the run names are those of
[runs/runs.rst](runs/runs.rst).

| target | required | measured | run |
|---|---|---|---|
| core clock, slow corner, setup | 9.259 ns, 0.28 ns uncertainty, 5% OCV | WNS +0.014 ns at placement, ideal clocks | place-3 |
| fabric clock, setup | 10 ns, 0.3 ns uncertainty | WNS +0.97 ns at placement | place-3 |
| hold, slow and fast corners | 50 ps | not yet: no clock tree (-0.63 ns into SRAM inputs before the tree) | place-3 |
| sustained throughput | 2 pixels a cycle on all six taps, verdicts bit-exact | 2.000, all verdicts equal to the model | bench `workload` |
| front-end stage balance | worst stage paths within 1.9 ns, routed | 0.90 ns at placement (not yet routed) | place-3 |
| outline | rectangle 2.5:1, long edge south, within 7 mm2 | 3945 x 1578 um, 6.23 mm2 | place-3 |
| starting utilization | 64% | 63.95% of scan-mapped cells | place-3 |
| pins | taps, link, alarm, clock on the south edge in tap order; scan and test west | met, floorplan check | place-3 |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, no TopMetal2 | met at placement, floorplan check | place-3 |
| scan | 16 chains within 5% | flops swapped (18,146); chains not yet stitched | place-3 |
| clock gating | throughout | 104 clock gates, one per pipeline stage and register group | synthesis |
| register fanout | at most 16 sinks in the front end | not yet measured | |
| static IR drop | 3% per rail | not yet run | |
| cells | about 105,000 placed | 87,411 synthesized, 97,830 placed before the tree | place-3 |
| sign-off in modes func and shift | SIGNOFF PASS | `lock`, `design`, `bench`, `coverage`, `mutants` and `--early` pass; the rest needs the routed layout | CI |

Closed: the specification and interface, the reference model, the full RTL at
`CHANNELS = 3`, the self-checking testbench (12 runs), constraints for the
`func`, `shift` and `capture` modes, the flow through placement with the
floorplan check, and CI.

Open: scan stitching, clock trees, routing, GDS, the full sign-off run in both
modes, equivalence, and our own checks of the routed layout (stage balance,
register fanout, scan shift, clock-pin slew, TopMetal2). Weaknesses found so far
are listed in [doc/known_issues.rst](doc/known_issues.rst).

## Using it

Tools the project needs: the `signoff` sign-off command, the synthesis,
place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD and KLayout, Verilator, Python 3
with NumPy, and the IHP SG13G2 PDK in `$PDK_ROOT`.

| command | does |
|---|---|
| `make ci` | the test command: model tests, sign-off function checks with coverage and mutants, the flow to placement, the floorplan check and its fault case, and the early sign-off |
| `make place` | synthesis, floorplan, power grid, scan-flop swap and placement into `build/` |
| `make bench` | the twelve testbench runs in Verilator |
| `make sim` | the same runs in the four-state simulator |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make own-checks` | our own checks of what the sign-off command does not measure (stage balance, register fanout, TopMetal2, reset, scan shift), each with its fault case |

`build/` may be a link to a cache folder. A stage reruns only when the content
of its inputs changes.
