Lane hops on the top
====================

This run took the top from its shift-mode hold stage (the clock tree of
``2026-12-24_lane_grid_top_tree``, built at commit ``30b4a50``) through global
route, detailed route, the routed ECO and the final stage again, once for each
trial below, with 4 layout threads. It judged the trials by the flow's final
report and by ``signoff run signoff/vdsp_top.toml --only slack,electrical``
on each routed layout (``-D layout=`` the trial's folder, ``-j 3`` and ``-j 4``).
It also ran the checks that the top's whole run had not printed, on the top
layout of commit ``d46ff61`` (the same layout as at ``30b4a50``), each with
``--only`` and a folder of its own. A new whole run of the top, started at
``d46ff61`` with ``--record``, was stopped after 1 h 55 min (lock, size,
design, structure, equivalence, bench, coverage, RTL, placement, gate-level
simulation, crossings and mutants had passed), because the routing check
waited behind the DRC windows and the run would have ended after this
record had to be written.

Finding
-------

The sign-off slew misses of the top were the feet of lane hops, the 2-pin
nets that run some 230 um between the AXI registers in the north strip and
the band. Of the 736 hops, 237 ran on M7 over a lane, as the hop rule
(M7 at twice the width and spacing) intended, and 16 ran down the 12 um
channels between lanes on M5 at its least width: where the hops cluster
over lane 1 (x = 300 to 330 um), M7 was full. The worst, the hop into
``lane_crossing_180``, had 231 um of M5 and 28 um of M6; sign-off read
5.67 kOhm and 61.5 fF on it (the flow's extraction 5.65 kOhm and 40.3 fF)
and 634 ps of slew at its foot, against a limit of 320 ps.

Trials
------

All from the same clock tree and placement. Setup is the worst at SS in the
functional mode, hold the worst over the corners.

.. list-table::
   :header-rows: 1

   * - trial
     - flow, final
     - slew misses, flow
     - sign-off slack and electrical
   * - before (commit ``d46ff61``)
     - -25.1 ps, +4.9 ps, 114,282 cells
     - 5
     - -40.6 ps, +8.3 ps; 6 pins over 320 ps, worst 634 ps (timing reports
       of the stopped whole run at ``30b4a50``)
   * - hops held to M6 and M7 (the router's own per-net layer setting),
       and every net between the north strip and the band given the hop
       rule (161 more)
     - -30.0 ps, +5.1 ps, 113,427 cells
     - over 20, worst 545 ps
     - not run: 17 hops still took M5, and others wandered up to 104 um on M6
   * - hop rule with M5 at three times its width, twice its spacing
       (kept)
     - -21.1 ps, +5.1 ps, 111,894 cells (12.3% SLVT)
     - 0
     - -27.1 ps, +1.3 ps; 7 pins over 320 ps, worst 347 ps
   * - M5 at four times its width, and every net between the north strip
       and the band given the hop rule
     - -16.1 ps, +5.0 ps, 111,947 cells
     - 2, worst 381 ps
     - -29.3 ps, +7.8 ps; 6 pins over, worst 411 ps: two hops went down a
       channel on M3 (192 and 207 um)
   * - as the last, with M3 closed in the channels for global routing
     - -91.2 ps, +5.2 ps, 112,385 cells
     - 2, worst 358 ps
     - not run: the host result port's paths took more hold buffers

The kept trial is the one with the lowest worst slew in sign-off. Its
global route left two gcells over capacity (horizontal, over lane 2 at
x = 379.6 um, y = 292 um, one net each: ``net9199`` and ``net8940``), where
the trial before it had none; these trials were routed in detail to judge
the hops' slew in sign-off. Its detailed route took 73 s against 1,002 s
before, left one cut-spacing
violation on V5, which the ECO's routing cleared, and ended with no router
violation. Of its seven slew misses at SS, four are hops whose nets lost
the hop rule in repair (``lane_crossing_net_70``, ``_757``, ``_794`` and
``net8795``) and run on M7 or M5 at the least width; the flow's extraction
reads all seven under 320 ps. The host port paths still miss setup at SS
(``host_res_ready`` into ``u_host_result``), so both rows stay in
``signoff/pending`` with the new figures.

These layouts are the flow's stages run outside make, from the committed
settings of each trial; the kept one is what the committed flow builds.
On the kept layout, ``--only routing -j 4`` passed too (6 of 6 items, 2,251 s,
wire length 1.814 m), with the wide M5 hops.

Checks of the top layout of ``d46ff61``
---------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - routing (``--only routing -j 4``, 2,070 s)
     - PASS, 6 of 6 items; wire length 1.817 m. Note: nets with a
       non-default rule were held to the LEF's spacing, not to the rule's.
   * - macros (``--only macros,goals,faults -j 2``)
     - PASS, 11 of 11 items. goals: not judged in such a run (it measured
       no bench figure); faults: none listed
   * - clocks, sdc, constrained, exceptions (``--only`` with these and
       ir and levels, ``-j 5``)
     - ERROR after 12,486 s: the timer's audit of the functional mode at SS
       had not finished within its time-out of 60 minutes (patience 3).
       Its log holds only STA-1010 warnings, "No common period was found
       between clocks clk and ring_clk", up to the message limit; the
       shift mode's audit at SS finished in 59 minutes. These checks have
       not judged the top.
   * - ir, levels (same run)
     - had not printed when this record was written. The drop analysis of
       VDD had ended: 56.7 mV worst (8.09%) at 0.650 W, average 2.23 mV.
       The four worst nodes are the lanes' VDD terminals, each of which
       draws its lane's 141 mW at one point on M1 at the lane's middle
       (u_lane2 0.6433 V at 406.4, 224.9 um; u_lane0 0.6469 V); the worst
       of the top's own cells, hold34288, reads 0.6849 V (2.16%).

The whole run of ``2026-12-24_lane_grid_top_tree`` printed more
than its excerpt holds before it was stopped: power, DRC (the deck on 476 of
2,376 windows), parasitics and corners passed, electrical failed (before its
pending row) and slack was open. Its drop analysis of VDD had finished, and
its log reads a worst static drop of 56.7 mV, 8.09% of 0.7 V, at 0.650 W,
against the top's 2% share; the check itself had not printed. The top's
grid (M8 and M9 meshes of 1.6 um every 25 um, M7 straps of 0.544 um every
21.6 um over the lanes) has not been changed since.
