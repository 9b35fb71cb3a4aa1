# Cluny-VDSP

Cluny-VDSP is a four-lane vector video DSP for motion search and pixel
filtering, built on ASAP7 at 1.15 GHz. A host core sends it decoded vector
operations on 1,024-byte vectors. Each lane holds 8 KB of the 32-register
vector file in 16 SRAM macros and has a 32-column int8 multiply-accumulate
unit, a 32-byte SAD unit, a byte shuffle with neighbour exchange and an ALU.
The top holds the instruction queue and chaining scoreboard, a 256 x 64-pixel
search window in eight SRAM macros that the frame DMA fills, the unaligned-load
rotator, a 512-bit AXI4 master, the cross-lane SAD reduction and a
configuration ring node. The design is one top level, `vdsp_top`, over four
copies of the hardened lane `vdsp_lane`.

![routed top level](doc/images/vdsp_top_routed.png)

## Status

The design is **not signed off**. Both levels are routed to GDS, with the
lane's GDS merged into the top's. `signoff run` ran whole on the lane, in
both modes: SIGNOFF FAIL on the static drop (2.34% against its 1% share)
and on the missing record of its figures, with everything else passing
(excerpt in `runs/signoff/vdsp_lane_first_pass.txt`). On the top, the
checks of placement, macros, supplies, slack and electrical limits ran in
both modes, on a layout built from a clean checkout as CI builds it; the
top's whole run, with its power, drop, DRC, LVS, audit of constraints and
the tests on its netlist, was started but did not finish, and is still to
be done. Every miss seen is listed in `signoff/pending`.

**RTL freeze** holds from commit `f4e4d00` ("Clock gates no longer take
their enable from a port"), the last RTL change that the layout runs called
for. What is still open, the top's port paths and the lane's static drop,
calls for work on the clock tree and the power grid, not on the RTL. A later
RTL change needs a reason from a report, a review or a failing test, and
coverage has run in CI since the freeze.

Figures come from the runs recorded in `runs/`: the layout figures from
`runs/2026-12-23_first_pass.rst` (the flow's own, at the slow corner for
setup and the worse of slow and fast for hold), the sign-off figures from
`signoff run` on the same layouts, and the bench figures from
`signoff run --only bench`.

| target | specification | measured |
|---|---|---|
| core clock | 869.5 ps at SS, 5% OCV, 25 ps uncertainty | lane: +43.2 ps setup at SS (sign-off); top: -13.0 ps (flow, extracted; port paths of the host interface); sign-off, run from a clean build as in CI: -11.4 ps (26 ends, listed) |
| hold | 8 ps uncertainty at every corner | lane: +5.1 ps at FF (sign-off); top: +0.9 ps (flow, slow and fast); sign-off as in CI: -0.8 ps at FF (6 ends, listed) |
| MAC rate | 97% of 128 a cycle | 125.5 (98.0%), bench run `test=workload` |
| SAD rate | 97% of 128 a cycle | 126.65 (98.9%), bench run `test=workload` |
| lane width | 16 to 32 bytes | 32 |
| cells | lane about 60,000, top about 35,000 | synthesis: lane 77,035, top 49,307; routed: lane 98,552 placed cells (sign-off), top 118,284 |
| lane outline | 1:1.8 at 62% | die 128.5 x 229.5 um, core 126.3 x 227.3 um, 66.1% at the end |
| top outline | about 2:1, channels of 12 um at most | die 656.1 x 351.8 um (1.87:1), channels 11.93 um |
| routing | clean | 0 router violations at both levels; lane: DRC deck 0 violations (60 of 299 windows), LVS traced clean (sign-off) |
| clock trees | built, port registers near the mean | lane 282 ps mean latency at SS, 30 ps spread, sign-off clocks pass; top 629 ps at SS (592 to 659) |
| SLVT | at most 32% of cells | lane 8.3%, top 8.1% (routed) |
| banned cells | none | 0 in every netlist |
| mutants | 85% of 30, 70% of 20 in control | top 29 of 30, 19 of 20; lane 29 of 30, 17 of 20 (survivors in `tb/README.rst`) |
| coverage | 90% of lines and branches | 100% lines, 100% branches (lane sign-off run) |
| equivalence | final netlist equal to the RTL | both levels proved (synthesized, placed and final netlists) |
| static IR drop | 1% lane, 2% top | lane 2.34% (16.4 mV at 140.6 mW, sign-off, listed); top not measured (its whole sign-off run did not finish) |
| power | | lane 140.6 mW on the workload (sign-off) |
| own checks | scan shift, reset from all-X | scan shift through all 4 lane chains and all 20 top chains, no control output unknown after reset (`make scan-shift reset-xcheck` on the final netlists of this layout) |

## Documents

- `doc/specification.rst`: the plan, with pipeline timing, floorplan,
  clock trees, scan and layout results
- `doc/interface.rst`: what is seen at every port and register
- `doc/integration.rst`: what the SoC must provide
- `doc/design_review.rst`: the review findings and the tests that cover them
- `tb/README.rst`: the bench's runs and its known misses;
  `tests/cases/README.rst`: the generated cases; `runs/`: the run table and
  records; `signoff/pending`: the sign-off items not met yet

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It runs the reference model's self-test, `signoff run --only
lock,design,bench,mutants,coverage` at both levels, and the layout check: both
levels synthesized, placed, given clock trees, routed in detail and
repaired, the top on the lane's final views; the floorplan and banned-cell
checks; `signoff run --only` the checks of constraints, exceptions, SDC,
placement, macros, supplies, routing, slack, clocks and electrical limits on
the routed lane, and of placement, macros, supplies, slack and electrical
limits on the routed top; and the proof of each level's last netlist
against the RTL. A miss fails CI unless `signoff/pending` lists it. The
top's checks of constraints, exceptions, SDC, clocks and routing are not in
CI yet: they had not finished in a CI-like run when the list was set.

Other targets: `make lane-final`, `make top-final` (each stage also has a
target, from `lane-place` to `lane-final`), `make lane-views`, `make gds`,
`make handoff` (GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of
both levels), `make checks` (our own scan shift, reset, flat timing and
static drop checks), `make equiv-lane`, `make equiv-top`, `make sim` (the
bench in the simulator), `make signoff`.

Required tools: the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), Verilator, OpenROAD, Yosys, KLayout with
its Python module, Python 3, and the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, with their versions and the
step that each runs.
