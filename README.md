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

![placed top level](doc/images/vdsp_top_placed.png)

## Status

The design is **not signed off**. RTL, bench and model are complete, and both
levels are synthesized and placed at full size. Clock trees, routing, GDS and
the full sign-off runs come next.

Figures below come from the runs recorded in `runs/` on the RTL of this
commit's parent line (bench and mutants: `signoff run --only
lock,design,bench,mutants`; layout: `make ci-layout`, record
`runs/2026-12-23_top_timing.rst`). Layout figures are at SS with ideal clocks
and wires estimated from placement, before any clock tree or routing.

| target | specification | measured |
|---|---|---|
| core clock | 869.5 ps at SS, 5% OCV, 25 ps uncertainty | placed: lane +32.8 ps, top +52.2 ps worst slack; top on global routes -158.1 ps (band paths) |
| hold | 8 ps uncertainty, SS and FF | placed, SS only: lane +18.4 ps, top +19.6 ps; FF not yet timed |
| MAC rate | 97% of 128 a cycle | 125.5 (98.0%), bench run `test=workload` |
| SAD rate | 97% of 128 a cycle | 126.65 (98.9%), bench run `test=workload` |
| lane width | 16 to 32 bytes | 32 |
| cells | lane about 60,000, top about 35,000 | synthesis: lane 77,035, top 47,245; placed: lane 86,832, top 71,172 |
| lane outline | 1:1.8 at 62% | 126.3 x 227.3 um core, 62.8% |
| top outline | about 2:1, channels of 12 um at most | 653.9 x 329.7 um core, channels 11.93 um |
| global route overflow | none | 0 gcell edges |
| SLVT | at most 32% of cells | lane 15.6%, top 6.2% (placed) |
| banned cells | none | 0 in every netlist |
| mutants | 26 of 30, 14 of 20 in control | top 27 of 30, 17 of 20; lane 27 of 30, 17 of 20 (12 survivors listed in `tb/README.rst`) |
| coverage | 90% of lines and branches | 100% lines, 99.8% branches (top run) |
| static IR drop | 1% lane, 2% top | not yet measured |

## Documents

- `doc/specification.rst`: the plan, with pipeline timing, floorplan and
  clocking
- `doc/interface.rst`: what is seen at every port and register
- `doc/integration.rst`: what the SoC must provide
- `doc/design_review.rst`: the review findings and the tests that cover them
- `tb/README.rst`: the bench's runs; `tests/cases/README.rst`: the generated
  cases; `runs/`: the run table and records

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It runs the reference model's self-test, `signoff run --only
lock,design,bench,mutants` at both levels, and the layout check: synthesis
and placement of both levels at full size, the top's global route, the
floorplan and banned-cell checks and `signoff run --early` on each placed
level.

Other targets: `make synth`, `make lane-place`, `make top-place`,
`make top-congestion`, `make sim` (the bench in the simulator), `make signoff`.

Required tools: the machine's `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), Verilator, OpenROAD, Yosys, KLayout, Python 3,
and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, with their versions and the step that each runs.
