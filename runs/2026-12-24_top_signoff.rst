Whole sign-off of the top, shift-mode repairs and lane grid trials
==================================================================

This run rebuilt both levels from a clean build folder with 4 layout
threads, as CI builds them, and ran ``signoff run signoff/vdsp_top.toml -j 4
--record`` whole on the top for the first time. The lane's layout is the
one of ``2026-12-23_first_pass`` (the same settings rebuild it exactly:
+30.5 ps setup, +6.0 ps hold, the same drop estimate to the node). The
top's was built at commit ``773126b``.

Changes
-------

.. list-table::
   :header-rows: 1

   * - finding
     - change
   * - Shift mode, top: rst_n reaches the first stage of the core reset
       synchronizer, which the functional constraints leave without hold
       (-24.4 ps at sign-off).
     - A stage after the clock tree loads the shift constraints and
       repairs hold. Its worst hold went from -32.6 ps to +10.0 ps.
   * - Shift mode, top: test_mode passes rst_n to the ring node's copy of
       the core reset, a crossing into ring_clk that the bound of one
       core cycle held against the tester's 2 ns (-2.06 ns).
     - A bound of one shift cycle from rst_n into ring_clk. The flow's
       worst shift setup is then +289 ps.
   * - Host input paths needed six to eight hold buffers at FF and missed
       setup at SS. The SLVT buffer's delay at SS is 2.1 times that at
       FF, against about 2.5 for LVT and RVT; on four of these paths,
       swapping their hold buffers to SLVT gained 60 ps at SS for 16 ps
       at FF.
     - After the tree's repair, the hold buffers between each host input
       and its flip-flops are taken out and hold is repaired again with
       SLVT buffers alone, with every other end set aside. At the final
       stage the worst end moved (-8.5 ps against -7.4 ps without it on
       the same lane), so the change did not close these ports.

Stages of the top
-----------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup
     - hold
   * - placement, ideal clocks
     - +30.3 ps
     - +18.3 ps
   * - clock tree
     - -3.8 ps
     - -51.2 ps
   * - shift-mode hold repair (shift constraints)
     - +288.9 ps
     - +10.0 ps
   * - global routes, before and after repair
     - -137.5 ps, -63.9 ps
     - -26.5 ps, +10.3 ps
   * - routed, extracted, after the ECO
     - -8.5 ps
     - +0.9 ps

The top has 122,144 cells (7.9% SLVT) and no router violation. Mean clock
latency at SS is 628.8 ps (595.8 to 650.2 ps) and at FF 383.3 ps. The
flow's misses are 14 ends of the host ports (``host_op_insn``,
``host_op_scalar``, ``host_res_ready``).

Flat timing of the whole design (``make flat-timing`` with the final
netlists and the flow's extracted parasitics of both levels): -1.8 ps setup
at SS over five host port paths, +1.6 ps hold at FF. The worst paths across
a lane's boundary have +35.9 ps (setup, out of lane 2) and +40.0 ps (hold,
into lane 2).

Trials on the top's clock tree
------------------------------

On one placed top, a bound on the tree's skew of 30 ps made the tree
deeper (480 to 792 ps against 381 to 699 ps), and with 30 or 60 ps the
global routes came out at -133.2 and -135.8 ps against -143.6 ps without a
bound. On another, ignoring the lanes' insertion delay gave 354 to 711 ps
against 396 to 725 ps, so the lanes are not what makes the tree deep.
Neither was kept.

Trials on the lane's grid
-------------------------

The lane's drop at sign-off, 2.34% (VDD) and 2.15% (VSS) against its 1%
share, was worst at the centre of the vector file macros in the east
column, where the check draws each macro's current. Our own estimate
(``make ir-drop-lane``, which spreads the power by the timer's default
activity and so peaks in the SAD unit instead) was used to rank grid
settings, each rebuilt on the routed lane:

.. list-table::
   :header-rows: 1

   * - M5 straps
     - M6 straps
     - own estimate VDD
     - own estimate VSS
   * - 0.12 um every 10.8 um
     - 0.288 um every 10.8 um
     - 7.55%
     - 10.96%
   * - every 5.4 um
     - every 10.8 um
     - 4.23%
     - 6.08%
   * - 0.216 um every 5.4 um
     - every 10.8 um
     - 3.13%
     - 4.37%
   * - every 10.8 um
     - every 5.4 um
     - 6.58%
     - 7.67%
   * - 0.216 um every 5.4 um
     - every 5.4 um
     - 2.79%
     - 3.20%
   * - 0.312 um every 5.4 um
     - every 5.4 um
     - 2.53%
     - 2.97%
   * - every 2.7 um
     - every 5.4 um
     - 2.12%
     - 2.21%

Two lanes were then built through the whole flow and given ``signoff run
--only power,ir`` (excerpts in ``signoff/vdsp_lane_grid_trials.txt``):

.. list-table::
   :header-rows: 1

   * - lane grid
     - drop at sign-off
     - lane's final slack
   * - straps every 10.8 um (this run's lane)
     - 2.34% VDD, 2.15% VSS
     - +30.5 ps, +6.0 ps
   * - M5 every 2.7 um, M6 every 5.4 um
     - 1.11% VDD, 1.06% VSS
     - +48.7 ps, +7.0 ps
   * - as above, and over each macro pairs of 0.312 um M5 straps every
       2 um, 0.1 um apart, one pair on either side of the macro's centre
       (``add_pdn_stripe -spacing 0.1``, offset 1.974 um)
     - 0.61% (4.3 mV): passes
     - +19.9 ps, +5.0 ps

Both routed with no router violation. The last grid closes the lane's drop,
but the top built on that lane came out at -51.6 ps after its ECO, with
misses at the fill, result and host ports and on one internal path into the
result register, all where the new tree clocked the capturing registers 80
to 100 ps early. The top's whole run was due within this run, so the lane
was taken back to its first grid and the grid change is left for the next
run, together with the top's tree.

Sign-off of the top
-------------------

``signoff run signoff/vdsp_top.toml -j 4 --record`` ran whole on this
layout, beside partial runs of other checks. It had not ended when this
record was written, after some 2 h 55 min: the checks below had finished,
and the rest (power, drop, DRC, LVS, routing, clocks, timing, the audit of
the constraints, mutants, levels and the record) had not. It was stopped
there, so ``runs/signoff.csv`` has no row for the top either. Slack,
electrical limits, macros, placement and grid also ran as a separate
``--only`` run on the same layout, as CI runs them, and routing, clocks,
SDC, constraints, exceptions, levels and LVS were started as another, which
did not end in time either.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, design, structure, equiv, rtl, bench, coverage,
       placement, gatesim, grid
     - pass (whole run)
   * - crossings
     - fails on two items (below)
   * - placement, grid, macros
     - pass (``--only`` run)
   * - slack
     - setup -9.4 ps at SS in the functional mode (20 ends: 12 from
       ``host_res_ready``, 4 from ``host_op_insn``, 3 from
       ``host_op_scalar``, 1 from ``fill_valid``), hold +1.6 ps at FF; in the shift mode setup +328.8 ps and hold -26.5 ps at SS (one
       end, ``rst_n`` into ``u_reset_sync.stage1_q``)
   * - electrical
     - one pin over its slew limit, ``lane_crossing_285/A`` at 445 ps
       against 320 ps; every port now has its buffer

The shift mode's setup miss of the first pass (-2.06 ns) is gone. Its hold
miss stays: the shift-mode repair after the clock tree met it (+10.0 ps),
but the functional repairs of the ``rst_n`` net in the later stages
rebuffer that path, which only the shift mode times for hold.

Crossings, found in this run for the first time at the top:

- ``reset/rst_n``: ``rst_n`` reaches 896 clock gate enables and registers
  through ``reset_sync``'s ``test_mode`` bypass, which the functional mode
  holds at 0 by case analysis. Why the check still follows that path is
  not traced yet.
- ``qualified/u_ring_node.frame_kind*``: ``scan_out[19]``, the end of the
  ``ring_clk`` chain, takes ``u_ring_node.frame_data``, and the functional
  constraints time that port against ``clk``. The port is to be timed
  against ``ring_clk`` there, as the shift mode does.

Both stand in ``signoff/pending``.

Own checks
----------

On the final netlists of this run: ``make scan-shift`` shifts all 4 lane
chains and all 20 chains through the top with the listed length and
parity, and ``make reset-xcheck`` finds no unknown control output in 21,934
checks over 1,200 cycles after reset, on the RTL, the synthesized and the
final netlists. Our own drop estimate fails at both levels: lane 7.55%
(VDD) and 10.96% (VSS) at the lane's 140.6 mW, top 5.78% (VDD) and 5.51%
(VSS) at its estimated 731 mW with a bump every 50 um. It spreads power by
the timer's default activity and reads higher than sign-off, which measures
both levels and is the one that counts; the lane's own figure is a miss
that stays listed until the grid change is in.
