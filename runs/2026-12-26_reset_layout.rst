Both levels laid out again after the reset changes
==================================================

The RTL changes of commits ``f83c42a`` and ``066e3ed`` (clock gates that
stay shut in a reset, the AXI valids gated by ``rst_n`` at the pins, the
readies ANDed with their domain's synchronized reset, the ring node's answer
kept apart from its request fields) change the netlists of both levels, so
both were synthesized and laid out again from an empty build folder, with
no ECO or metal change carried over. Layout runs used 4 layout threads. The
lane took 5 min 19 s from RTL to GDS and its three timing views, the top
some 11 min to GDS.

Port buffers of the top
-----------------------

The first top of this RTL failed sign-off's electrical check on one item
(``--only placement,macros,grid,slack,electrical``)::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: res_ready

Timing repair at placement had taken the port's buffer out and hung three
gates of ``u_res_result`` on the port's own net, where they stayed to the
end. Commit ``e190659`` buffers such inputs again after that repair. The
top so laid out then missed hold by 13.3 ps at FF (the flow's figure) on
``host_res_ready``, which now drove three gates of ``u_host_result``
directly: its only buffer had been a hold buffer, and the global route stage
takes the hold buffers out of the host and fill ports' buffer trees before
it repairs hold and setup again. Commit ``db9b429`` buffers bare inputs
again after that step too. On the placed top this buffered ``res_ready``
and ``axi_rdata[11]``, and after the global route ``host_res_ready``.

Layout figures
--------------

The flow's own figures, setup at SS and hold at the worse of SS and FF, in
ps (``runs.csv``):

.. list-table::
   :header-rows: 1

   * - level and stage
     - before (lane ``c347fcf``, top ``aef7887``)
     - first top of this RTL
     - ``db9b429``
     - this run (``da6c5d6``)
   * - lane, routed ECO
     - +19.9 / +5.0
     -
     - +28.5 / +5.9
     - +28.5 / +5.9
   * - top, global route
     - -32.1 / +0.1
     - -113.3 / -6.6
     - -63.7 / -18.0
     - -63.7 / -18.0
   * - top, routed ECO
     - -24.4 / +4.6
     - -39.5 / -0.1
     - -28.3 / -11.6
     - -56.5 / +5.1

Global routing ended without overflow at both levels, and detailed routing
with no violation.

The host port window
--------------------

The top's worst paths are the host port's, as before: setup at SS from
``host_op_scalar``, ``host_op_insn`` and ``host_res_ready`` into
``u_host_if`` and ``u_host_result``, and now hold at FF into the same
registers (``u_host_if.scalar_q``, -11.6 ps). The routed repair tried four
rounds; each mended hold (+2.0 to +5.2 ps) at a cost of setup (-54 to
-59 ps) and was undone::

    [INFO RCX-0910] Routed: setup slack -28.287, total -1418.788, hold slack -11.586, pins at or over limits 834.
    [INFO RCX-0912] Round 1 undone: what it won weighs less than what it lost in total slack, hold or limits: setup slack -54.194, total -5245.220, hold slack 4.114, ...

In the first top of this RTL the rounds were kept, and it ended at
-39.5 ps of setup and -0.1 ps of hold; sign-off read -48.2 ps and +4.0 ps
there (an ``--only slack`` run). The sum of setup and hold at the host
port thus stays some 40 ps short, as in the record "Port window and lane
hops of the top", whichever way the repair leans.

On this run's clock tree the flow's timer has the clock of
``u_host_if.scalar_q[6]`` at 421.0 ps at FF in the hold check, late
derate included, against 354.3 ps at the budget's reference pin, early
derate included; the path's six hold buffers give 68.9 ps there. Three
trials were laid out on this layout, of which the last was kept:

.. list-table::
   :header-rows: 1

   * - trial
     - setup at SS
     - hold
   * - each leaf clock buffer of ``u_host_if`` and ``u_host_result`` hung one
       level higher in the tree after it is built
     - -45.0 ps
     - +10.3 ps
   * - hold repair on the global routes allowed to break setup
     - -95.6 ps
     - +8.9 ps
   * - a hold repair on the routed top after the router's loop, allowed to
       break setup, with the touched nets routed again (kept)
     - -56.5 ps
     - +5.1 ps

The first puts the host registers some 50 ps before the reference at SS
(the failing paths' skew of -111 ps, of which the derates account for about
60), over the 43.5 ps from the mean that the clocks check allows. The
router's loop with ``-all_gains``, and a second loop that aims for -200 ps of
setup, undid every round as above.

Sign-off read the top of ``db9b429`` at -37.1 ps of setup at SS (166
endpoints) and -10.9 ps of hold at FF in both modes (63 endpoints, from
``host_op_scalar[8]``), in an ``--only`` run. A hold miss fails at any
clock, while a setup miss leaves a lower clock, so commit ``da6c5d6`` makes
the third trial the top's last routed step: after the router's loop, where
hold still misses, OpenROAD's ``repair_timing -hold -allow_setup_violations``
on the extracted routes, the wires of every net whose pins changed or moved
taken away, and a detailed route; the stage fails if a net of two pins or
more is left without wires. On this run it met hold at +5.1 ps for setup at
-56.5 ps (the flow's figures), with 8 routed nets touched, no router
violation and every net wired. That stands as the top of this record.

Sign-off
--------

The top of this run had no whole sign-off run; it takes more than six hours
here. Its ``--only`` run (``placement, macros, grid, slack, electrical,
clocks, crossings, structure, parasitics, corners``, 3 jobs, on the layout
of ``da6c5d6``) printed::

    PASS  structure    7 of 7 items passed, 127 s
    PASS  placement    4 of 4 items passed, 399 s
    PASS  crossings    10 of 10 items passed, 1296 s
    PASS  grid         7 of 7 items passed, 1859 s
    OPEN  electrical   7 of 13 items passed, 3495 s
            fail slew/func/SS: 3 pins over; worst lane_crossing_101/A 0.3563 ns (at most 0.32), lane_crossing_138/A 0.3259 ns (at most 0.32) [open: ...]
            fail slew/func/TT: 1 pins over; worst lane_crossing_101/A 0.3489 ns (at most 0.32) [open: ...]
            fail slew/func/FF: 1 pins over; worst lane_crossing_101/A 0.3452 ns (at most 0.32) [open: ...]
            (the same three in the shift mode)
    PASS  parasitics   3 of 3 items passed, 3499 s
    OPEN  slack        35 of 36 items passed, 3502 s
            fail setup/func/SS: -0.065155 ns (at least 0), host_res_ready to u_host_result.out_data_q[25]$_DFFE_PP_/D; 201 of 40266 endpoints miss, by 6.171 ns in all [open: ...]
    PASS  corners      11 of 11 items passed, 3502 s

Its macros check passed later (``PASS  macros  11 of 11 items passed,
6983 s``); its clocks check was still in the timing audits when the record
was written, so it has no result here. Hold at
FF reads +5.6 ps in the run's timing tables (+32.4 ps at SS).

Hold passes at every corner in both modes. The same run on the top of
``db9b429`` had read -37.1 ps of setup (166 endpoints) and -10.9 ps of hold
at FF (63 endpoints), with the same slew items; an ``--only`` run on the
first top of this RTL had read ``port_buffers`` failing on ``res_ready``.
``--only levels`` on the top passed once the lane's whole run had given
PASS on the same GDS and RTL, and ``--only routing`` passed in 39 min 34 s
(1.846 m of signal wire; its note: nets with a non-default rule were held to
the LEF's spacing, not to that rule's). The top's early run on its placed DEF (``--early``, as CI runs it) passed
SDC, constraints, exceptions and taps in 8 min 37 s (82,246 timed
endpoints, 17 exceptions).

The lane's whole run (``signoff run signoff/vdsp_lane.toml -j 4
--record``, at commit ``ac08604``, after the bench change of that commit)
gave **SIGNOFF PASS**, 27 checks passed in 81 min 34 s (the printed lines
are in ``signoff/vdsp_lane_2026-12-26.txt``, the figures in
``signoff.csv``)::

    PASS  slack        36 of 36 items passed, 2372 s
    PASS  routing      6 of 6 items passed, 3123 s
    PASS  ir           2 of 2 items passed, 4544 s
    PASS  drc          3 of 3 items passed, 4704 s
    PASS  mutants      2 of 2 items passed, 4874 s
    SIGNOFF PASS vdsp_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure (lane, sign-off)
     - ``c347fcf``
     - this run
   * - setup at SS
     - +29.6 ps
     - +41.7 ps
   * - hold at FF
     - +1.8 ps
     - +2.2 ps
   * - static drop
     - 0.61%
     - 0.45% (3.13 mV)
   * - power on the workload
     - 141.0 mW
     - 140.6 mW
   * - placed cells
     - 98,764
     - 98,846
   * - mutants, in control
     - 93.3%, 85.0%
     - 90.0%, 90.0%

An earlier whole run of the lane on this layout, with the bench of
``d9ae3b1``, failed coverage with ``make had not finished after 60
minutes`` on the bench's C++, which led to the change of ``ac08604``.

The function checks as CI runs them (``--only
lock,design,bench,mutants,coverage -j 4``) passed at both levels with the
bench of ``ac08604``: the lane in 10 min 41 s (mutants 90%, 90% in control;
100% of lines and branches), the top in 16 min 32 s (mutants 100%, 95% in
control; 100% of lines and branches).

Own checks
----------

On the layouts of ``da6c5d6``:

- equivalence of each level's final netlist with the RTL (``make
  equiv-lane``, ``make equiv-top``): both proved.
- scan shift (``make scan-shift-lane scan-shift-top``): all 4 lane chains
  and all 20 top chains shift their patterns with the listed length and
  parity.
- reset from an unknown state (``make reset-xcheck``): it failed first on
  the RTL, the synthesized and the layout netlists, 1,200 unknown values of
  ``axi_wlast`` in 21,934 checks, because the W slice's data register no
  longer loads during a reset. WLAST belongs to the write data channel's
  payload, which AXI4 lets be unknown while WVALID is low, so the check now
  reads it only while ``axi_wvalid`` is high (commit ``8612574``); this
  bench sends no store, so ``axi_wlast`` is no longer judged there, and the
  bench's AXI model checks it on every write beat. It then passed on all
  three (20,734 checks).
- flat timing across both levels (``make flat-timing``, the lane's netlist
  and parasitics from its whole run, the top's from the ``--only`` run):
  setup -62.2 ps at SS (-5,584.9 ps in all) and +88.6 ps at FF, hold
  +27.7 ps at SS and +2.2 ps at FF. The SS corner fails on setup, listed as
  ``flat-timing-slow``; the worst paths across a lane's boundary have
  +100.5 ps of setup (out of lane 2) and +40.1 ps of hold (out of lane 3).
- our drop estimate (``make ir-drop``): the lane VDD 2.62% and VSS 3.69% at
  an estimated 141.7 mW, and VDD 2.60% and VSS 3.66% at the sign-off power of
  140.6 mW once the lane's whole run had given it, over its 1% share and
  listed as ``ir-drop-lane`` (sign-off's own drop analysis reads 0.45%);
  the top VDD 1.33% and VSS 1.04% at an estimated 699.5 mW, within its 2%
  share.

What was not run
----------------

- A whole sign-off run of the top, and on this top the checks of clocks
  (still running when the record was written), DRC, LVS, power,
  drop, gate-level simulation, equivalence and RTL by sign-off (our own
  proofs passed) and the record. The bench, coverage and mutants ran on the
  RTL only, as CI runs them.
- The port probe (``make port-probe``) and the grid study on this layout.
- The trials on the host port window were laid out and read with the
  flow's figures only.
