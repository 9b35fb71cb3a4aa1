Lane grid, top clock tree and port hold, whole sign-off of both levels
=====================================================================

Both levels were built with 4 layout threads from the committed settings.
The lane took the grid of the trial in ``2026-12-24_top_signoff``; the top
was resynthesized on the lane's new views and laid out again, with the
changes below. ``signoff run signoff/vdsp_lane.toml -j 8 --record`` ran
whole on the lane at commit ``c347fcf`` (its layout is unchanged by the
later commits, which touch the top alone), and ``signoff run
signoff/vdsp_top.toml -j 8 --record`` on the top at commit ``30b4a50``.

Changes
-------

.. list-table::
   :header-rows: 1

   * - finding
     - change
   * - Lane: static drop 2.34% against the 1% share, worst at the centre
       of the east column's vector file macros (sign-off).
     - M5 straps every 2.7 um, M6 every 5.4 um, and pairs of 0.312 um M5
       straps 2 um apart over each macro, one pair astride its centre.
       Sign-off: 0.61% (4.29 mV at 141.0 mW).
   * - Top crossings: rst_n reached 896 clock gate enables and registers
       in the functional mode. Synthesis had merged the test bypass with
       the synchronizer's output into one OA222, whose redundant term
       takes the raw reset on an input that test_mode at 0 leaves open.
     - RTL: the bypass term ``test_mode & rst_n_in`` is a kept wire of its
       own in ``reset_sync``; the function is unchanged. The item passes.
   * - Top crossings: scan_out[19], the end of the ring node's chain, was
       timed against clk, so the check took it for a crossing of the frame
       registers.
     - The functional constraints time scan_in[19] and scan_out[19] on
       ring_clk, as the shift mode does. The item passes.
   * - Top shift mode: -26.5 ps of hold from rst_n into the first
       synchronizer stage; the shift-hold stage had mended it, and later
       functional repairs rebuffered the net.
     - The nets and buffers from each reset port to the first cell that
       is not a buffer are dont_touch after the shift-hold stage. Flow,
       SS: +111.6 ps.
   * - Top: 445 ps of slew against 320 ps at the foot of a lane crossing,
       behind 232 um of M7 over a lane.
     - The crossings' hops get a non-default rule of twice the width and
       spacing on M7. Flow, SS: the worst foot is at 277 ps.
   * - Top host inputs: after the tree's repair their hold buffers were up
       to 30 ps over the hold margin at FF on the global routes, while the
       same paths missed setup by 60 to 80 ps at SS.
     - On the global routes the hold buffers in the buffer trees of the
       host and fill inputs come out and hold, then setup, are repaired
       again. On one clock tree: global routes -80.9 to -22.0 ps, routed
       -43.6 to -17.3 ps. The SLVT hold rework after the tree goes.
   * - Top: clock tree 12 to 23 levels deep, latency 414 to 725 ps at SS,
       of which the 5% derates cost each port path some 0.1 in setup and
       as much again in hold buffers.
     - BUFx12f and BUFx16f with a clock slew limit of 55 ps in the tree's
       session: 377 to 700 ps, and on the same placement +1.3 ps after the
       tree's repair against +0.6 ps.
   * - Top: on the routed design, rounds of the routed repair that kept
       setup left the host inputs 8.6 ps short of hold at FF; a partial
       sign-off of that layout found -20.3 ps of setup at SS and -4.7 ps
       of hold at FF.
     - The routed repair's hold repair may break setup, with up to six
       rounds and the extra rounds for a closing miss: +4.9 ps of hold and
       -25.1 ps of setup in the flow.

Trials that were not kept
-------------------------

- The routed repair with ``-all_gains`` on another clock tree of the same
  placement (slew aim of 55 ps set in the tree builder): a round that
  raised the total slack was kept although it buffered one internal path
  by 788 ps, and the top ended at -279 ps.
- ``-distance_between_buffers 100`` for the top's tree: 390 to 710 ps and
  -102 ps after the tree's repair.
- A trunk of our own to the lanes' clock pins, with the lanes left out of
  the tree: the lanes' pins came to 217 to 248 ps at SS, but the tree of
  the top's own registers was still 643 to 679 ps, so it was not pursued.
- Trials of the tree alone on one placement (mean register latency at SS
  and FF, worst setup before repair): stock 677 and 421 ps, -12.8 ps;
  slew aim 55 ps 619 and 378 ps, -13.5 ps; with BUFx12f and BUFx16f 610
  and 385 ps, +9.6 ps; with BUFx24 as well 608 and 389 ps, +11.3 ps; a
  skew bound of 40 ps 653 and 423 ps, -1.0 ps.

Stages of the top
-----------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup
     - hold
   * - placement
     - +77.5 ps
     - +13.9 ps
   * - clock tree
     - +1.3 ps
     - -35.7 ps
   * - shift-mode hold repair (shift constraints)
     - +234.1 ps
     - +10.0 ps
   * - global routes, before and after repair
     - -156.8 ps, -15.2 ps
     - -14.9 ps, -38.1 ps
   * - routed, before the ECO
     - -13.9 ps
     - -37.7 ps
   * - routed, extracted, after the ECO
     - -25.1 ps
     - +4.9 ps

The top has 114,282 cells (9.2% SLVT) and no router violation; the flow's
setup misses are the host input paths. The lane has 97,740 cells in the
flow (98,764 placed cells in sign-off), 14.0% SLVT, +19.9 ps setup and
+5.0 ps hold in the flow.

Sign-off
--------

The lane: SIGNOFF PASS, 27 checks passed, in 128 minutes; setup +29.6 ps
(SS), hold +1.8 ps (FF), drop 0.61%, power 141.0 mW, mean clock latency
283 ps at SS. Excerpt in ``runs/signoff/vdsp_lane_2026-12-24.txt``.

The top: the whole run was stopped after about 4 h 20 min, before its
timing, electrical, power, ir, drc, routing, clocks and constraint checks
printed; the fifteen that printed passed. Its timing reports give -40.6 ps
of setup at SS (host inputs) and hold met at every corner (+8.3 ps at FF);
its slew report six lane crossing feet over 320 ps, the worst at 634 ps,
against 277 ps in the flow's extraction. Excerpt in
``runs/signoff/vdsp_top_2026-12-24b.txt``. Own checks on these layouts:
scan shift through all chains and the reset check pass; flat timing
-42.1 ps setup, +5.0 ps hold; the own drop estimate fails (lane 2.35%,
top 4.90%).
