Whole sign-off of the top at 76c9df7
====================================

``signoff run signoff/vdsp_top.toml --record -j 12`` ran at commit
``76c9df7``, in a checkout of its own, on the top that the flow of commit
``aef7887`` lays out (the supply grid of ``2026-12-25_top_grid.rst``; the
stage scripts of ``76c9df7`` are the same), with the lane's layout, views
and whole run of ``c347fcf`` beside it. The configuration gives every tool
eight times its time-out (``patience = 8``). It started on an idle machine;
the runs of ``2026-12-25_top_port_window.rst``, an ``--only
clocks,sdc,constrained,exceptions`` run on the same layout, and the grid
studies below ran beside it. The layout's ``8_final.def`` was written again
by the flow during the run (``2026-12-25_top_port_window.rst``, last
section), with the same SHA-1 as before.

What it printed
---------------

The run was stopped after 5 h 41 min, without a verdict and without a
record, because this session had to end; it was in the routing check,
whose tiles ran after the timing audits. Of its checks, these had printed
(times are the run's own; the lines are in the excerpt):

- passed: lock, size, design, structure, equivalence, RTL, bench,
  placement, coverage, gate-level simulation, LVS (metal and vias traced
  to the cells' pins), mutants, supplies, DRC (the deck on 476 of 2,376
  windows, nothing found), power, macros, crossings, parasitics, corners,
  exceptions, constraints, clocks and SDC;
- open on their pending rows: drop (``drop/VSS``), electrical (``slew``
  at every corner in both modes) and slack (``setup/func/SS``);
- not printed: routing and levels. An ``--only`` run passed routing on
  this layout before (``2026-12-25_top_grid.rst``), and ``signoff run
  signoff/vdsp_top.toml --only levels`` in the same checkout after the
  stop passed levels in 90 s (the lane's whole run of ``c347fcf`` says
  PASS on the same GDS and RTL).

The clocks, SDC, constraints and exceptions checks judged the top for the
first time: the port registers lie within 30.9 ps of the mean clock
arrival at every corner (at most 43.5 ps), and the clock slew is 36.2 ps
at TT (at most 60). The ``--only clocks,sdc,constrained,exceptions`` run
beside it read the same.

The timing audits of the functional and the shift mode at SS took some
60 and 65 minutes, one after the other, and the routing check's tiles
started only after them.

Its printed lines are in ``runs/signoff/vdsp_top_2026-12-25b.txt``;
``runs/signoff.csv`` holds no figures of the top.

The open items
--------------

- slack: setup at SS in the functional mode, -30.3 ps on the host input
  paths (159 of 40,262 endpoints), as the ``--only`` runs read on this
  layout; hold passes at every corner. ``2026-12-25_top_port_window.rst``
  traces the cause.
- electrical: the two lane hop feet over 320 ps, at every corner and in
  both modes (378 and 333 ps at SS). ``2026-12-25_top_port_window.rst``
  shows that the router draws the hops at each layer's own width.
- ir: VDD passes at 0.90% (6.33 mV), as our grid study read, but VSS
  reads 2.64% (18.5 mV at ``u_lane3``'s terminal, 18.4 to 18.5 mV at all
  four lanes), against the top's 2% share. The grid study read VDD alone
  until now.

Drop on VSS
-----------

``make grid-study-flow GRID_STUDY_DEF=`` this layout's ``8_final.def``
(commit ``522e0d0``, which analyses VSS too) reads 6.33 mV (0.90%) on VDD
and 18.45 mV (2.64%) on VSS at the worst lane terminal, as sign-off does,
and 6.68 mV (0.95%) on VSS at the worst cell. The lanes' supply pins are
M6 straps 0.288 um wide every 5.4 um for each net, VDD and VSS alike, and
over the lanes the routed DEF holds about as many vias of each kind for
either net (M6 to M7: 1,864 for VDD and 2,031 for VSS; M7 to M8: 2,256 and
2,091; M8 to M9: 4,284 and 4,182). The analysis reports each lane's
terminal near the lane's middle, VDD's on the strap at 224.948 um and
VSS's on the one at 227.648 um.

Two variants of this grid in the grid study on the same layout (run as
``scripts/grid_study.sh`` with these settings, which ``make
grid-study-m7_offset_10u4`` and ``make grid-study-m7_pitch_5u4`` now give):

.. list-table::
   :header-rows: 1

   * - variant
     - VDD, worst lane
     - VSS, worst lane
   * - the flow's grid (``flow``)
     - 6.33 mV (0.90%)
     - 18.45 mV (2.64%)
   * - M7 straps with VDD and VSS swapped (offset 10.4 um for 5.0)
     - 18.10 mV (2.59%)
     - 6.97 mV (1.00%)
   * - M7 straps every 5.4 um (for 10.8)
     - 5.70 mV (0.81%)
     - 9.29 mV (1.33%)

The bad net follows the M7 straps' positions, not the net. The analysis
lists one terminal for each lane, near its middle; the figures suggest
that the lane's whole current enters there, so that they rest on the M7
straps nearest that point, which we have not confirmed. Twice as many M7
straps meet the share on both nets in this estimate, but take a fifth of
M7, where the lane hops run over the lanes; that layout has not been run.
