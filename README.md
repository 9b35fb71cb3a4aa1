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
lane's GDS merged into the top's. `signoff run` ran whole on the lane in the
first pass: SIGNOFF FAIL on the static drop (2.34% against its 1% share) and
on the missing record of its figures, with everything else passing (excerpt
in `runs/signoff/vdsp_lane_first_pass.txt`). The lane's layout has not
changed since. A trial grid with closer straps brought the lane's drop to
0.61% in a partial sign-off run, but the top built on that lane came out
at -51.6 ps of setup in the flow against -8.5 ps, so it is not in yet (`runs/2026-12-24_top_signoff.rst`).
The top's whole run was started on this layout but had not ended after
about three hours, when this state was committed. Of its checks, lock, size,
design, structure, equivalence, RTL, bench, coverage, placement, gate-level
simulation and supplies pass, and crossings fail on two items (the raw
reset reaching the clock gates through the test bypass, and the ring
chain's scan output timed against `clk`). Its power, drop, DRC, LVS,
routing, clocks, timing and constraint audit had not finished, so the top's
drop is not measured yet. Run apart as CI runs them, the top's slack misses
9.4 ps of setup at SS on the host and fill port paths and 26.5 ps of shift
hold from `rst_n`, and one pin is over its slew limit. Every miss seen is
listed in `signoff/pending`.

**RTL freeze** holds from commit `f4e4d00` ("Clock gates no longer take
their enable from a port"), the last RTL change that the layout runs called
for. What is still open, the top's port paths, the lane's static drop and the
top's crossings, calls for work on the clock tree, the power grid and the
constraints, not on the RTL as far as it has been traced. A later
RTL change needs a reason from a report, a review or a failing test, and
coverage has run in CI since the freeze.

Figures come from the runs recorded in `runs/`: the layout figures from
`runs/2026-12-24_top_signoff.rst` (the flow's own, at the slow corner for
setup and the worse of slow and fast for hold; the lane's layout is that of
`runs/2026-12-23_first_pass.rst`), the sign-off figures from `signoff run`
on the same layouts, and the bench figures from `signoff run --only bench`.

| target | specification | measured |
|---|---|---|
| core clock | 869.5 ps at SS, 5% OCV, 25 ps uncertainty | lane: +43.2 ps setup at SS (sign-off); top: -9.4 ps at SS (sign-off, 20 ends of the host and fill ports, listed), -8.5 ps (flow); flat, both levels: -1.8 ps (five host port paths) |
| hold | 8 ps uncertainty at every corner | lane: +5.1 ps at FF (sign-off); top: +1.6 ps at FF in the functional mode, -26.5 ps in the shift mode from `rst_n` (sign-off, listed); flat: +1.6 ps at FF |
| MAC rate | 97% of 128 a cycle | 125.5 (98.0%), bench run `test=workload` |
| SAD rate | 97% of 128 a cycle | 126.65 (98.9%), bench run `test=workload` |
| lane width | 16 to 32 bytes | 32 |
| cells | lane about 60,000, top about 35,000 | synthesis: lane 77,035, top 49,307; routed: lane 98,552 placed cells (sign-off), top 122,144 |
| lane outline | 1:1.8 at 62% | die 128.5 x 229.5 um, core 126.3 x 227.3 um, 66.1% at the end |
| top outline | about 2:1, channels of 12 um at most | die 656.1 x 351.8 um (1.87:1), channels 11.93 um |
| routing | clean | 0 router violations at both levels; lane: DRC deck 0 violations (60 of 299 windows), LVS traced clean (sign-off) |
| clock trees | built, port registers near the mean | lane 282 ps mean latency at SS, 30 ps spread, sign-off clocks pass; top 629 ps at SS (596 to 650) |
| SLVT | at most 32% of cells | lane 8.3%, top 7.9% (routed) |
| banned cells | none | 0 in every netlist |
| mutants | 85% of 30, 70% of 20 in control | top 29 of 30, 19 of 20; lane 29 of 30, 17 of 20 (survivors in `tb/README.rst`) |
| coverage | 90% of lines and branches | 100% lines, 100% branches (lane sign-off run) |
| equivalence | final netlist equal to the RTL | both levels proved (synthesized, placed and final netlists) |
| static IR drop | 1% lane, 2% top | lane 2.34% (16.4 mV at 140.6 mW, sign-off, listed), 0.61% with a trial grid that is not in yet; top not measured by sign-off yet |
| power | | lane 140.6 mW on the workload (sign-off) |
| own checks | scan shift, reset from all-X, flat timing, static drop | scan shift through all 4 lane chains and all 20 top chains, no control output unknown after reset, flat timing as above (`make scan-shift reset-xcheck flat-timing` on the final netlists); own drop estimate fails at both levels (lane 7.5%, top 5.8%, listed in `runs/2026-12-24_top_signoff.rst`) |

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
