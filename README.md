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
lane's GDS merged into the top's. `signoff run` ran whole on the lane at
commit `c347fcf`, on its new power grid: **SIGNOFF PASS** (27 checks
passed; static drop 0.61% against its 1% share; excerpt in
`runs/signoff/vdsp_lane_2026-12-24.txt`, figures in `runs/signoff.csv`).

A whole run of the top with `--record` ran at commit `76c9df7` on the
layout that the flow of commit `aef7887` builds (the denser supply grid:
M5 every 5.4 um, M7 every 10.8 um, M8 and M9 meshes every 5.4 um), with
eight times the tools' time-out. It was stopped after 5 h 41 min, in the
routing check, without a verdict or a record, when this session had to
end; 23 checks had passed, among them clocks, SDC, constraints and
exceptions, judged on the top for the first time, and three are open
on their rows in `signoff/pending`: slack (-30.3 ps of setup at SS on the
host input paths, 159 endpoints; hold passes at every corner), electrical
(two lane hop feet over the 320 ps slew limit, worst 378 ps) and drop
(VDD 0.90%, but VSS 2.64% at the lanes' terminals against the top's 2%
share). Routing and levels had not printed; routing passed in an earlier
`--only` run on this layout, and levels in an `--only` run after the stop. The record is
`runs/2026-12-25_top_whole_run.rst`, with the printed lines in
`runs/signoff/vdsp_top_2026-12-25b.txt`; `runs/signoff.csv` has no
figures of the top.

What the open items call for, as far as traced (`runs/2026-12-25_top_port_window.rst`):
the host paths miss because the top's clock tree, balanced to the lanes'
own 283 ps inside, puts the registers some 635 ps from the clock port at
SS, and the 5% derates on the reference and capture clock paths and the
hold buffers that FF then needs cost more than the 565 ps port budget
leaves; flavour swaps alone leave the window some 8 ps short on our probe
(`make port-probe`). The router draws the lane hops at each layer's own
width, though their rule asks for wider wires. The VSS drop follows the
positions of the M7 straps over the lanes; our grid study reads 0.81% on
VDD and 1.33% on VSS with M7 straps every 5.4 um, a grid not laid out yet.

**RTL freeze** holds from commit `f4e4d00` ("Clock gates no longer take
their enable from a port"). A later RTL change needs a reason from a
report, a review or a failing test, and coverage has run in CI since the
freeze. One change has been made since, with its reason:

- `d2a6301`, `reset_sync`: the test bypass term is a kept wire of its own.
  Sign-off's crossing check: "rst_n reaches
  u_axi_master.u_read.g_stage[0].u_stage_gate.u_icg.ENA, which is no
  flip-flop ... and 893 more", because synthesis had merged the bypass
  into a gate that the case analysis on test_mode does not close. The
  function is unchanged, and the item passes.

What is still open at the top, its host port paths, the lane hops' slew
and the drop on VSS, calls for work on the clock tree, the hops' wiring
and the supply grid, not on the RTL as far as it has been traced.

The ECO that takes the kit update (its targets are the ECO rows of the
table below) is not begun. There is no ECO script on the frozen database,
no patch folder and no ECO sign-off configuration, and the banned cells are
only kept out of the baseline.

Figures come from the runs recorded in `runs/`: the lane's layout figures
from `runs/2026-12-24_lane_grid_top_tree.rst` and the top's from
`runs/2026-12-25_top_grid.rst` (the flow's own, at the slow corner for
setup and the worse of slow and fast for hold), the sign-off figures from
the `signoff run` of each level named above, and the
bench figures from the lane's whole run. Our own checks ran on the layouts of `d46ff61` (`make checks`, flat timing on the
flow's netlists and parasitics), and the scan shift of the top, the reset check
of the layout netlists, flat timing (on the netlist and parasitics of the
`--only slack,electrical` run), the grid study and the port probe on that of `aef7887`.

| target | specification | measured |
|---|---|---|
| core clock | 869.5 ps at SS, 5% OCV, 25 ps uncertainty | lane: +29.6 ps setup at SS (sign-off); top on the layout of `aef7887`: -30.3 ps at SS on the host input paths (sign-off's whole run at `76c9df7`, listed), -24.4 ps (flow), -24.1 ps (`make port-probe`); at `5dbe9c2` and `f055b92`: -27.1 ps (sign-off), -21.1 ps (flow); flat, both levels, on the layout of `aef7887`: -30.8 ps |
| hold | 8 ps uncertainty at every corner | lane: +1.8 ps at FF (sign-off); top on the layout of `aef7887`: +6.5 ps at FF (sign-off's whole run at `76c9df7`), +4.6 ps (flow); flat on that layout: +1.9 ps at FF |
| MAC rate | 97% of 128 a cycle | 125.5 (98.0%), bench run `test=workload` |
| SAD rate | 97% of 128 a cycle | 126.65 (98.9%), bench run `test=workload` |
| lane width | 16 to 32 bytes | 32 |
| cells | lane about 60,000, top about 35,000 | synthesis: lane 77,035, top as synthesized at commit `30b4a50`; routed: lane 98,764 placed cells (sign-off), top 117,776 at `aef7887`, 111,894 at `5dbe9c2` (flow) |
| lane outline | 1:1.8 at 62% | die 128.466 x 229.5 um, core 126.306 x 227.34 um, 66.5% at the end (sign-off) |
| top outline | about 2:1, channels of 12 um at most | die 656.1 x 351.81 um (1.87:1), core 653.94 x 349.65 um, band 110 um, channels 11.93 um |
| routing | clean | 0 router violations at both levels; lane: DRC deck 0 violations (60 of 299 windows), LVS traced clean (sign-off); top on the layout of `aef7887`: the routing check passed (sign-off, `--only`), and in the whole run at `76c9df7` the DRC deck found nothing on 476 of 2,376 windows and LVS traced the metal and vias clean to the cells' pins |
| clock trees | built, port registers near the mean | lane 283 ps mean latency at SS, 40 ps skew, 35.8 ps clock slew (sign-off); top: mean register latency 635 ps at SS and 394 ps at FF, port registers within 30.9 ps of the mean (at most 43.5), clock slew 36.2 ps at TT (sign-off's clocks check on the layout of `aef7887`, an `--only` run) |
| SLVT | at most 32% of cells | lane 14.0%, top 7.7% at `aef7887`, 12.3% at `5dbe9c2` (routed, flow) |
| banned cells | none | 0 in every netlist |
| mutants | 85% of 30, 70% of 20 in control | lane 93.3%, 85.0% in control (sign-off); top passed (sign-off's whole run at `76c9df7`) |
| coverage | 90% of lines and branches | 100% lines, 100% branches (lane sign-off run) |
| equivalence | final netlist equal to the RTL | lane: proved in sign-off; top: proved in sign-off |
| static IR drop | 1% lane, 2% top | lane 0.61% (4.29 mV at 141.0 mW, sign-off); top on the layout of `aef7887`: VDD 0.90% (6.33 mV), VSS 2.64% (18.5 mV) at the lanes' terminals (sign-off's whole run at `76c9df7`; VSS listed); our grid study reads the same, and 0.81% and 1.33% with M7 straps every 5.4 um |
| power | | lane 141.0 mW on the workload (sign-off); top: the power check passed in the whole run at `76c9df7` |
| ECO banned cells | no instance of a cell that the kit update bans (every SLVT flip-flop, latch and clock gate, and the smallest-drive XOR, XNOR and majority cells of every Vt) at either level | not run |
| ECO changed cells | at most 5% of standard-cell instances changed at each level | not run |
| ECO wire capacitance | unit wire capacitance up 10% on M1 to M3 and 6% on M4 to M7, in the layer RC and the extraction rules, derived by script from the installed kit | not run |
| ECO sign-off | SIGNOFF PASS at both levels, with the baseline's limits | not run |
| own checks | scan shift, reset from all-X, flat timing, static drop | on the top of `aef7887` (with the lane of `c347fcf`): scan shift through all 20 top chains, no control output unknown after reset (21,934 checks), flat timing -30.8 ps setup at SS and +1.9 ps hold at FF, grid study 0.90% at a lane and 1.13% at a cell; on the layouts of `d46ff61`: scan shift through all 4 lane chains and all 20 top chains, no control output unknown after reset (21,934 checks), flat timing -42.1 ps setup and +5.0 ps hold; own drop estimate fails at both levels (lane 2.35%, top 4.90% at an estimated 726 mW), a listed miss of our own estimate |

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
repaired, the top on the lane's final views; `signoff run --early` on each
level's placed DEF, the top's with the lane's final views, which judges
constraints, exceptions, SDC and taps in every mode and corner with ideal
clocks; the floorplan and banned-cell checks; `signoff run --only` the
checks of constraints, exceptions, SDC, placement, macros, supplies,
routing, slack, clocks and electrical limits on the routed lane, and of
placement, macros, supplies, slack and electrical limits on the routed top;
and the proof of each level's last netlist against the RTL. A miss fails CI
unless `signoff/pending` lists it (an early run's under an `early/` key).
The top's routed checks of constraints, exceptions, SDC, clocks and routing
are not in CI yet: they had not finished in a CI-like run when the list was
set. Its early run judges constraints, exceptions and SDC on the placed
top, not its clocks or routing.

Other targets: `make lane-final`, `make top-final` (each stage also has a
target, from `lane-place` to `lane-final`), `make lane-views`, `make gds`,
`make handoff` (GDS, LEF, Liberty for each corner, netlist, SPEF, and the SDC
of each mode and corner with the reference pins of the level's sign-off run,
of both levels), `make checks` (our own scan shift, reset, flat timing and
static drop checks), `make signoff-checks` (the same checks, where a miss
that `signoff/pending` lists under the check's target name, such as
`flat-timing-slow`, is open), `make grid-study` (the top's drop of VDD and VSS on grid variants), `make port-probe` (the top's host port paths on the router's timer, with trial flavour swaps), `make equiv-lane`, `make equiv-top`, `make sim` (the
bench in the simulator), `make signoff` (both levels built to GDS as far as
the build is out of date, all of it from a clean checkout, then the whole
sign-off run of each level and `make signoff-checks`).

Required tools: the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), Verilator, OpenROAD, Yosys, KLayout with
its Python module, Python 3, and the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, with their versions and the
step that each runs.
