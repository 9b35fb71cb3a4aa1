First pass to GDS at both levels
================================

This run took both levels from synthesis to GDS for the first time, with
``make lane-final lane-views lane-gds`` and then ``make top-final top-gds``
on 8 layout threads, and ran ``signoff run`` on the lane and on the top.
The flow's figures below are its own, at the slow corner for setup and at
the worse of the slow and fast corners for hold from the clock tree on,
with 5% derates and 25 ps (setup) and 8 ps (hold) of uncertainty. The
sign-off figures are in the last sections.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - lane setup
     - lane hold
     - top setup
     - top hold
   * - placement, ideal clocks
     - +37.8 ps
     - +17.9 ps
     - +30.3 ps
     - +18.3 ps
   * - clock tree
     - +30.5 ps
     - +9.8 ps
     - -3.8 ps
     - -51.2 ps
   * - global routes, before repair
     - -5.2 ps
     - +1.1 ps
     - -49.3 ps
     - -46.8 ps
   * - global routes, after repair
     - +22.7 ps
     - +10.0 ps
     - -56.2 ps
     - +10.0 ps
   * - routed, extracted, after the ECO
     - +30.5 ps
     - +6.0 ps
     - -13.0 ps
     - +0.9 ps

Both detailed routes ended with no router violation. The lane has 97,528
cells at the end and the top 118,284. The top gained some 46,000 cells in
the clock tree and the repairs after it, most of them hold buffers at the
fast corner, and the lane's chains hold 1,391 to 2,414 buffers each, also
for hold at the fast corner.

What the runs decided
---------------------

.. list-table::
   :header-rows: 1

   * - finding
     - change
   * - The top's first global route after the clock tree failed: 3,331
       nets had to cross the boundary between lanes 1 and 2, where a 90 um
       band gave the router 3,818 tracks, and 9% of the die asked for more
       than detailed routing can fill.
     - The band is 110 um tall, and the core 653.9 x 349.7 um.
   * - Regions that held the rotator's first-stage columns under the lane
       boundaries made the crossing worse (175% at the east window macro
       under lane 1) and were dropped. The window's row registers stay in
       regions 16 um wide beside their macros' pins.
     - Row registers only.
   * - The first detailed route of the top left 64 violations, all at the
       lanes' east and west sides, where the top's M6 straps met the lanes'
       exchange pins, and extraction refused the shorts.
     - The top's M5 and M6 straps stop 3 um from the lanes' sides.
   * - Clock gates whose enable came from a port missed their gating
       check: the fill capture (fill_valid, -58.2 ps) and the host result
       buffer (host_res_ready, -31.1 ps). A gate stands near the root of
       its subtree, some 200 ps ahead of its registers.
     - RTL: the gates open on registered conditions and the port's signal
       selects the data in front of the registers.
   * - A partial sign-off of the lane found hold misses at the fast corner
       on chain hops (179 ends, up to 7 ps) and in shift mode from
       ``scan_in`` (up to 14.6 ps).
     - The stages from the clock tree on time and repair the slow and the
       fast corner together, and ``scan_in``'s early paths are timed in
       functional mode.
   * - A bound of 30 ps on the tree's skew made the top's tree deeper (to
       803 ps) and its slack worse (-118 ps on the global routes).
     - Not kept.

Clock trees
-----------

Mean latency of the registers, midway between early and late, on the final
stage's extracted parasitics:

.. list-table::
   :header-rows: 1

   * - clock
     - slow
     - fast
   * - lane ``clk``, 17,848 registers
     - 282.1 ps (268.5 to 298.4)
     - 174.7 ps (162.6 to 188.4)
   * - top ``clk``, 17,646 registers
     - 628.7 ps (592.0 to 658.7)
     - 383.2 ps (368.4 to 416.0)
   * - top ``ring_clk``, 60 registers
     - 168.1 ps (165.9 to 172.8)
     - 99.8 ps (98.7 to 108.1)

The top's tree is deep. Its own registers came out at 637 to 665 ps even
with the lanes' clock pins taken off the tree in a trial, so the lanes'
own latency (269 ps in their slow view) is not what sets it; the tree
builder balances every register against the farthest, in the north strip,
which the clock reaches only around the lanes. Trials with a looser slew
aim and with copies of the clock gates did not shorten it. The 5% derates
on a 629 ps tree cost the top's port paths 60 to 90 ps, which is what the
remaining misses lack.

Remaining misses of the flow
----------------------------

.. list-table::
   :header-rows: 1

   * - level
     - path
     - slack
   * - top
     - ``host_op_scalar`` and ``host_op_insn`` into ``u_host_if``
     - -13.0 ps
   * - top
     - ``host_res_ready`` into ``u_host_result``'s output register
     - -7.4 ps

Sign-off of the lane
--------------------

``signoff run signoff/vdsp_lane.toml -j 4`` ran whole on this layout in
137 minutes, beside other runs, and ended SIGNOFF FAIL with 26 checks
passed. Its verdict lines are in ``signoff/vdsp_lane_first_pass.txt`` beside this record.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst corner and mode
     - +43.2 ps (functional, SS)
   * - hold slack
     - +5.1 ps (FF)
   * - clock latency and skew
     - 281.6 ps, 29.8 ps
   * - power on the workload
     - 140.6 mW
   * - static drop
     - 2.34% on VDD (16.4 mV), 2.15% on VSS, against the 1% share: fails
   * - DRC deck
     - 0 violations on 60 of 299 windows
   * - LVS
     - traced clean (the kit has no LVS deck)
   * - coverage, mutants
     - 100% of lines and branches; 93.3% of mutants, 85% in control
   * - record
     - fails: ``runs/signoff.csv`` has no row for the lane yet

The drop is worst at the east column of vector file macros, whose supply
pins on M4 are joined by M5 straps every 4 um and fed from the lane's M6
straps. The grid over the macros needs more metal, which changes the
layout, so the lane's figures are not recorded yet.

Sign-off of the top
-------------------

The checks of placement, macros, supplies, slack and electrical limits ran
on a top built from a clean checkout with 4 layout threads, as CI builds
it. Placement, macros and supplies pass. Slack fails at the port paths of
the host interface (-11.4 ps setup at SS over 26 ends, -0.8 ps hold at FF
over 6 ends) and in shift mode from ``rst_n`` to the ring node's copy of the
core reset (-2.06 ns setup) and to the core reset synchronizer (-24.4 ps
hold), which the shift constraints do not bound yet. Electrical limits fail
at one pin (the input of the buffer at the foot of lane crossing 285, 445 ps
of slew against 320) and at ``res_ready``, which meets logic without a
buffer. The top's whole run was started after the lane's but did not
finish before this record was written.

Own checks
----------

``make scan-shift reset-xcheck`` passed on the final netlists of this
layout: all 4 lane chains and all 20 chains through the top shift their
patterns with the listed length and parity, and no control output is
unknown after both resets from an all-X start. The flat timing and the own
static drop estimate ran on an earlier layout, before the last rebuild, and
were not run again on this one.
