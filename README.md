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

The design is **not signed off**. Both levels were synthesized and laid out
after RTL changes to the resets (listed below). The lane is the layout that
the flow of commit `da6c5d6` built from an empty build folder, and the flow
of `7a3ca4d` builds it again bit for bit. The top is the layout of
`7a3ca4d`, laid out again from its floorplan, which holds the hold buffers
on the host port paths to SLVT cells and moves some of them off the late
input of their register's gate. The lane's GDS is merged into the top's. No
ECO or metal change of an earlier layout is carried over, and no script or
patch of one stands in the tree. The run records in `runs/` are "Both
levels laid out again after the reset changes" and "The host port window of
the top".

The lane's whole `signoff run` on this layout (3 jobs, at `40c75bd`, on
both levels built again from an empty build folder) gives **SIGNOFF PASS**
(28 checks passed, in 91 minutes, its figures within 2% of
`runs/signoff.csv`, the same as those of its runs at `ac08604` and
`7a3ca4d`; excerpt in `runs/signoff/vdsp_lane_2026-12-26c.txt`).

A whole sign-off run of the top takes more than six hours here and was not
made on this layout. `--only` runs judged it in part (printed lines in
`runs/signoff/vdsp_top_2026-12-26.txt`). Size, equivalence, RTL, gate-level
simulation, placement, macros, supplies, clocks, crossings, structure,
parasitics, corners, routing, DRC, LVS, power (649.0 mW) and levels
passed, and the early run's SDC, constraints and exceptions on the placed
top; the bench, coverage and mutants passed on the RTL as CI runs them at
`ac08604`, whose RTL and bench these are. Slack and electrical are open on
their rows in `signoff/pending`: -26.2 ps of setup at SS (218 endpoints: the
host port paths and the window fill's capture registers; -65.2 ps on the top
of `da6c5d6`), with hold met at every corner, and one lane hop foot at 348
ps at SS over the 320 ps slew limit (three pins, worst 356 ps, on the top of
`da6c5d6`). The drop is open on its row too: 2.63% on VSS at `u_lane3`
against the top's 2% share (0.90% on VDD), as the whole run at `76c9df7`
read on the same grid. Not judged by sign-off on this layout: the routed
top's SDC, constraints and exceptions, and the record.

What the top's open items call for, as far as traced (run records "Port
window and lane hops of the top" and "The host port window of the top"):
the host port paths need more than the 565 ps port budget leaves for setup
at SS and hold at FF together, because the top's clock tree puts its
registers some 640 ps from the clock port at SS, as deep with the lanes'
clock pins taken off it, and the 5% derates on the reference and capture
clock paths and the hold buffers that FF then needs cost more than the
budget's remainder. The routed repair can trade one for the other but not
meet both, and since a hold miss fails at any clock, the flow keeps hold and
leaves the setup miss; with SLVT hold buffers, which cost some 2 ps of setup
at SS for each ps of hold at FF against 2.5 to 3 for RVT ones, that miss is
26.2 ps. The router draws the lane hops at each layer's own width, though
their rule asks for wider wires, so a hop foot can exceed the slew limit.
The VSS drop at the lanes follows the positions of the M7 straps; our grid
study reads 0.81% on VDD and 1.33% on VSS with M7 straps every 5.4 um, a
grid not laid out yet.

**RTL freeze** holds from commit `f4e4d00` ("Clock gates no longer take
their enable from a port"). A later RTL change needs a reason from a
report, a review or a failing test, and coverage has run in CI since the
freeze. The changes made since, with their reasons:

- `d2a6301`, `reset_sync`: the test bypass term is a kept wire of its own.
  Sign-off's crossing check: "rst_n reaches
  u_axi_master.u_read.g_stage[0].u_stage_gate.u_icg.ENA, which is no
  flip-flop ... and 893 more", because synthesis had merged the bypass
  into a gate that the case analysis on test_mode does not close. The
  function is unchanged, and the item passes.
- `f83c42a`, `clock_gate` and its users: the gate no longer opens while
  its domain's reset is asserted. A core reset changed the accumulators,
  which the interface keeps through a reset: the bench's `+test=reset`
  (its part `retain`) read 0x31 at byte 0 of a read-out where the sum is 0,
  and wrong values in 16 lines, after a reset of an idle machine.
- `066e3ed`, `axi_master`, `axi_read`, `host_if`, `window`, `ring_node`:
  the AXI valids are ANDed with `rst_n` at the pins, since AXI4 has them low
  while ARESETn is low (the bench's `+test=axi` saw them high 1 ps after
  the fall and at edges A to A+2); the readies of the input ports are ANDed
  with their domain's synchronized reset, since they were high at the edge
  at which the reset first acts (`+test=reset`: `host_op_ready` high at
  A+2 in 21 resets, `fill_ready` in 33, `ring_in_ready` at rA+2 in 16 of
  16); and the ring node keeps the kind of its answer apart from the
  request fields, so that an abandoned access no longer rewrites
  `request_read` while the core may still see the request. With these the
  interface's minimum length of `rst_n` became three `ring_clk` periods
  plus four `clk` periods, which keeps a refused ring write from taking
  effect after a core reset (`+test=ring`: 7 such writes of 448 at a 30 ns
  reset).

The ECO that takes the kit update (its targets are the ECO rows of the
table below) is not begun. There is no ECO script on the frozen database,
no patch folder and no ECO sign-off configuration, and the banned cells are
only kept out of the baseline.

Figures in the table come from the runs recorded in `runs/`: the layout
figures from the records "Both levels laid out again after the reset
changes" (the lane) and "The host port window of the top" (the top), the
flow's own, at the
slow corner for setup and the worse of slow and fast for hold), the
sign-off figures from the `signoff run` named in each row, and our own
checks from the runs that each row names.

| target | specification | measured |
|---|---|---|
| core clock | 869.5 ps at SS, 5% OCV, 25 ps uncertainty | lane: +41.7 ps at SS (sign-off), +28.5 ps (flow); top: -26.2 ps at SS on the host port and fill capture paths (sign-off, `--only`, listed), -16.6 ps (flow); flat across both levels: -20.1 ps at SS (listed as `flat-timing-slow`), +97.8 ps at FF |
| hold | 8 ps uncertainty at every corner | lane: +2.2 ps at FF (sign-off), +5.9 ps (flow); top: +5.2 ps at FF (sign-off, `--only`), +5.5 ps (flow); flat: +16.6 ps at SS, +2.2 ps at FF |
| MAC rate | 97% of 128 a cycle | 125.5 (98.0%), bench run `test=workload` in the simulator on the RTL of `066e3ed` |
| SAD rate | 97% of 128 a cycle | 126.65 (98.9%), the same run |
| lane width | 16 to 32 bytes | 32 |
| cells | lane about 60,000, top about 35,000 | synthesis: lane 76,817, top 48,633 (on the lane's slow timing view); routed: lane 98,846 placed cells (sign-off), top 126,924 (final DEF, fillers and taps left out) |
| lane outline | 1:1.8 at 62% | die 128.466 x 229.5 um, core 126.306 x 227.34 um, 66.3% at the end (sign-off) |
| top outline | about 2:1, channels of 12 um at most | die 656.1 x 351.81 um (1.87:1), core 653.94 x 349.65 um, band 110 um, channels 11.93 um |
| routing | clean | 0 router violations and no global route overflow at both levels (flow); lane: routing and LVS passed (sign-off); top: routing (1.84 m of signal wire), DRC and LVS passed (sign-off, `--only`) |
| clock trees | built, port registers near the mean | lane 291 ps mean latency at SS, 41 ps skew, port registers within 13.9 ps of the mean, 44.0 ps clock slew (sign-off); top: mean register latency 637 ps at SS and 399 ps at FF, 45.9 ps skew, port registers within 23.0 ps of the mean (at most 43.5), clock slew 32.8 ps at TT (sign-off, `--only`, the clocks check passed); the flow's final clock report of this top: 350 ps (FF) to 689 ps (SS) of latency at its registers, the tree of `da6c5d6` |
| SLVT | at most 32% of cells | lane 10.8%, top 14.2% (final DEFs) |
| banned cells | none | 0 in every netlist |
| mutants | 85% of 30, 70% of 20 in control | lane 90.0%, 90.0% in control; top 100%, 95.0% in control (`--only` as CI runs it, bench of `ac08604`) |
| coverage | 90% of lines and branches | 100% lines and 100% branches at both levels (the same runs) |
| equivalence | final netlist equal to the RTL | both levels proved (`make equiv-lane`, `make equiv-top` on the final netlists); equiv and rtl passed in sign-off at both levels (the top's `--only`) |
| static IR drop | 1% lane, 2% top | lane 0.45% (3.13 mV at 140.6 mW, sign-off); top VDD 0.90% and VSS 2.63% at 649.0 mW (sign-off, `--only`, VSS listed), our estimate VDD 1.33% and VSS 1.03% at 696.1 mW |
| power | | lane 140.6 mW on the workload (sign-off); top 649.0 mW with each lane at its 140.6 mW (sign-off, `--only`) |
| ECO banned cells | no instance of a cell that the kit update bans (every SLVT flip-flop, latch and clock gate, and the smallest-drive XOR, XNOR and majority cells of every Vt) at either level | not run |
| ECO changed cells | at most 5% of standard-cell instances changed at each level | not run |
| ECO wire capacitance | unit wire capacitance up 10% on M1 to M3 and 6% on M4 to M7, in the layer RC and the extraction rules, derived by script from the installed kit | not run |
| ECO sign-off | SIGNOFF PASS at both levels, with the baseline's limits | not run |
| own checks | scan shift, reset from all-X, flat timing, static drop | scan shift through all 4 lane chains (lane of `da6c5d6`) and all 20 top chains (top of `7a3ca4d`); no control output unknown after reset at RTL and synthesized netlists (runs at `da6c5d6`, whose RTL and netlists these are) and at the layout netlists of the top of `7a3ca4d` (20,734 checks); flat timing on the layouts here -20.1 ps setup at SS (listed) and +2.2 ps hold at FF; our drop estimate lane VDD 2.60% and VSS 3.66% at the sign-off power (listed as `ir-drop-lane`), top 1.33% and 1.03% |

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
are not in CI: the first three and clocks rest on a timing audit of each
mode that took some 60 minutes a mode in the whole run at `76c9df7`, and
the routing check takes some 40 minutes of its own, while the last CI run
already took 130 of its 180 minutes. Its early run judges constraints,
exceptions and SDC on the placed top, not its clocks or routing.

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
