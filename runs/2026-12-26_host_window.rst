The host port window of the top
===============================

The top's worst setup at SS fell from -30.3 ps on the layout of
``aef7887`` (sign-off's whole run at ``76c9df7``) to -65.2 ps on the layout
of ``da6c5d6`` (sign-off's ``--only`` run), with hold met in both. This
record finds where that went and gives the layout of commit ``7a3ca4d``,
which takes it back. The lane is not changed: rebuilt with the new flow,
its ``8_final.def`` is the same file, bit for bit, as that of
``da6c5d6``. All layout runs used 4 layout threads.

Where the window went
---------------------

Sign-off's path reports and timing tables of the layout of ``da6c5d6``
(``--only`` run, functional mode) give, on the host port paths, setup at
SS and hold at FF of the same endpoint and their sum:

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup at SS
     - hold at FF
     - sum
   * - ``u_host_result.out_data_q[25]`` from ``host_res_ready``
     - -65.2 ps
     - +15.0 ps
     - -50.2 ps
   * - ``u_host_if.scalar_q[23]`` from ``host_op_scalar[23]``
     - -62.6 ps
     - +13.2 ps
     - -49.4 ps

The path from ``host_op_scalar[23]`` holds nothing but eight RVT
``BUFx2`` hold buffers between the pin and the flip-flop, at 28.5 to
29.1 ps each at SS; at FF such a buffer gives 11.4 ps. The port budget
counts from the register clock pin that sign-off finds nearest the mean
clock arrival, which the clock reaches at 639 ps at SS and 401 ps at FF,
and that pin's clock path takes the
late derate where the capturing register's takes the early one: on this
path the reference's clock edge comes 88.7 ps after the capturing
register's at SS and 65.8 ps before it at FF (late and early derates), for
a skew of the registers themselves of +1.7 ps at SS and +10.2 ps at FF.
The derates thus ask some 80 ps of hold delay at FF, and each ps of it that
an RVT buffer gives costs 2.5 ps of setup at SS.

The top of ``aef7887`` was built again from that commit in a folder of its
own (its flow, synthesis included). Its routed ECO reads -24.37 ps of setup
and +4.58 ps of hold, as its record gives (-24.4 and +4.6), so it is that
layout. The hold buffers in the fan-out of the ``host_*`` inputs, counted
in the final databases of both layouts:

.. list-table::
   :header-rows: 1

   * - layout
     - SLVT
     - LVT
     - RVT
     - the chain from ``host_op_scalar[23]``
   * - ``aef7887``
     - 326
     - 323
     - 86
     - 5 SLVT, 3 LVT, 1 RVT
   * - ``da6c5d6``
     - 3
     - 0
     - 532
     - 8 RVT
   * - ``7a3ca4d``
     - 683
     - 0
     - 0
     - 8 SLVT

On ``aef7887`` the router's repair loop kept six rounds, whose setup
repair took the port hold buffers to faster flavours. On ``da6c5d6`` it
undid all four of its rounds (each mended hold and lost 26 to 31 ps of
setup), and the hold buffers stayed as the global route stage had sized
them, RVT; the hold repair after the loop added RVT buffers again. The RTL
changes between the two layouts do not reach these paths: ``scalar_q``
takes its pin directly, and the logic from ``host_res_ready`` to the output
register is the same. The loss is therefore the hold buffers' flavour, which
followed from whether the loop kept its rounds.

An earlier flow (commit ``773126b``) repaired the host inputs' hold with SLVT
buffers after the clock tree, and gained nothing at the end, since the later
repairs sized those paths again with any flavour. The flow of ``7a3ca4d``
holds the flavour to the end instead.

The flow of ``7a3ca4d``
-----------------------

- The global route stage takes out every hold buffer in the fan-out of the
  ``host_*`` inputs up to the registers (634 on this layout), not only those
  in the ports' buffer trees, and mends hold with SLVT buffers alone at the
  routed stage's margin of 5 ps, then setup.
- The routed stage's loop and the hold repair after it use SLVT buffers
  alone.
- The routed stage moves a hold buffer from a host register's data pin to
  the input of the driving gate by which the earliest path enters, where the
  latest path enters by another input and the other inputs keep hold at the
  margin. At the output register of ``u_host_result`` the port's ready
  selects between the new and the held result, and its two polarities come
  by branches some 40 ps apart at SS (``OR2x6`` to the multiplexer, or
  through ``INVx11`` and a ``BUFx12f``). In the first trial below sign-off
  read -32.9 ps at ``out_data_q[21]``, whose buffer at the data pin
  served the fast polarity's hold and cost the slow one 23 ps of setup; the
  next endpoint read -25.7 ps. On this layout the stage moved 6 such
  buffers.

The layout was made from the clock tree of ``da6c5d6`` (stages 1 to 5 are
unchanged), and then built again from its floorplan: the new
``8_final.def`` is the same file (SHA-1 ``c9cc0bbb...``).

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - flow, setup / hold
     - sign-off, setup at SS / hold at FF
     - slew at SS
   * - ``da6c5d6``
     - -56.5 / +5.1 ps
     - -65.2 / +5.6 ps, 201 endpoints
     - 3 pins, worst 356 ps
   * - SLVT hold buffers, ``host_*`` and ``fill_*``
     - -23.8 / +5.3 ps
     - -32.9 / +5.2 ps, 139 endpoints
     - 22 pins, worst 545 ps
   * - the same, with the hold buffers moved
     - -16.5 / +5.3 ps
     - -25.8 / +5.2 ps
     - 22 pins, worst 545 ps
   * - ``host_*`` alone, with the moves (kept, ``7a3ca4d``)
     - -16.6 / +5.5 ps
     - -26.2 / +5.2 ps, 218 endpoints
     - 1 pin, 348 ps

With ``fill_*`` among the inputs, the global route stage took 6,155 hold
buffers out of the fan-out of the host and fill inputs and put 18,126 SLVT
ones back,
mostly in the band, and the SLVT share of the top's cells rose to 22.6%.
The router then drew more of the lane hops round the lanes' edges: the
hop from ``lane_crossing_566`` into the AXI write slice ran 347 um on M5 to
M7 for 233 um between its pins, and its foot read 545 ps. The fill paths
do not need it: their worst setup misses at SS (-7.4 ps on ``da6c5d6``,
-12.3 ps now, from ``fill_valid``) leave 30 ps or more of hold at FF.

Figures of ``7a3ca4d``
----------------------

The flow's own, at SS for setup and the worse of SS and FF for hold
(``runs.csv``): global route -82.2 ps / +0.7 ps, routed ECO -16.6 ps /
+5.5 ps, no global route overflow and no router violation. The top has
126,924 cells (fillers and taps left out), 14.2% of them SLVT (6.4% on
``da6c5d6``).

Sign-off, ``signoff run signoff/vdsp_top.toml -D layout=... --only
slack,electrical -j 3`` on this layout::

    OPEN  electrical   7 of 13 items passed, 1991 s
            fail slew/func/SS: 1 pins over; worst u_axi_master.u_write.u_w_slice._2869_/A 0.3482 ns (at most 0.32)
            fail slew/func/TT: 1 pins over; worst u_axi_master.u_write.u_w_slice._2869_/A 0.3398 ns (at most 0.32)
            fail slew/func/FF: 1 pins over; worst u_axi_master.u_write.u_w_slice._2869_/A 0.3359 ns (at most 0.32)
            (the same pin in the shift mode)
    OPEN  slack        35 of 36 items passed, 1992 s
            fail setup/func/SS: -0.026219 ns (at least 0), host_res_ready to u_host_result.out_data_q[38]$_DFFE_PP_/D; 218 of 40266 endpoints miss, by 1.577 ns in all
    figures: period_ns=0.8695 setup_slack_ns=-0.026219 hold_slack_ns=0.005162

The failing endpoints are the host port's (``out_data_q`` 64, ``scalar_q``
51, ``insn_q`` 3 and three control registers of ``u_host_result``) and 97
capture registers of the window fill (``fill_valid``, worst -12.3 ps).
The worst ``scalar_q`` path reads -13.7 ps (``scalar_q[23]``: -0.3 ps of
setup, +6.1 ps of hold), the worst ``out_data_q`` path -26.2 ps.

The other ``--only`` runs on this layout passed placement, grid,
crossings, structure, parasitics, corners and routing (1.842 m of signal
wire) in one run, macros and clocks in another (the clocks check took
7,425 s: mean register latency 637 ps at SS, 45.9 ps of skew, port
registers within 23.0 ps of the mean, 32.8 ps of clock slew at TT), and
levels once the lane's whole run had passed. The early run on the placed
DEF, the placement of ``da6c5d6``, passed constraints, exceptions and SDC.
The lane's whole run (``signoff run signoff/vdsp_lane.toml -j 3
--record``, at ``7a3ca4d``) gave SIGNOFF PASS, 27 checks in 92 minutes,
with the figures of its run at ``ac08604``. The printed lines are in
``runs/signoff/vdsp_top_2026-12-26.txt`` and
``runs/signoff/vdsp_lane_2026-12-26b.txt``. DRC, LVS, power, drop,
gate-level simulation, equivalence and RTL were not run by sign-off on the
top, nor a whole run.

Flat timing (``make flat-timing`` on the top's netlist and parasitics of
this run and the lane's of an ``--only parasitics`` run of the lane's
layout): -20.1 ps of setup at SS (-662.0 ps in all) and +16.6 ps of hold
there; +97.8 ps of setup and +2.2 ps of hold at FF.

Our own checks of this layout: the equivalence proof of the top's final
netlist against the RTL passed (``make equiv-top``), every one of the 20
chains shifted its pattern (``make scan-shift-top``), and no control output
was unknown after reset in the layout netlists (``make
reset-xcheck-layout``, 20,734 checks).

What is left
------------

The derates on the top's clock tree still cost the host paths some 90 ps of
setup at SS and 65 ps of hold at FF between the reference and the capturing
register. The tree is as deep without the lanes on it: built in a probe
session, not kept, on the same placement with the lanes' clock pins taken
off and the tree builder's settings of the flow, it reached the top's
registers at 640.0 to 667.5 ps at SS (depth 18 to 20, the tree builder's
report), against up to 688.8 ps with them (depth 10 to 22), so its depth is
the tree builder's own and not the lanes' 290 ps inside. A shallower tree is
the remedy as far as traced; it is not laid out.

Built again from an empty build folder
--------------------------------------

At commit ``40c75bd``, ``make signoff-build`` in an empty build folder (4
layout threads, under 20 minutes for both levels with synthesis and GDS)
gave the same lane and top: the top's ``8_final.def`` has the SHA-1
``c9cc0bbb...`` above. The lane's fast timing view has the fast corner's
clock-to-output (the first rising-edge arc reads 236.9 to 363.4 ps at FF,
408.6 to 708.9 ps at SS), as each view is written in a session of its own.
``.ci/run`` on a clean clone of that commit, with an empty ``HOME``, passed
in 92 minutes here.

Sign-off on this build (printed lines in
``runs/signoff/vdsp_lane_2026-12-26c.txt`` and
``runs/signoff/vdsp_top_2026-12-26.txt``):

- the lane's whole run, ``signoff run signoff/vdsp_lane.toml -j 3``: SIGNOFF
  PASS, 28 checks in 91 minutes (the record check now compared the figures
  with ``runs/signoff.csv`` and passed), with the figures above;
- the top, ``--only size,equiv,rtl,gatesim,power,ir,drc,lvs -j 3``: size,
  equivalence, RTL, gate-level simulation (24 of 24), LVS (traced to the
  cells' pins) and DRC (476 of 2,376 windows) passed; its power and drop
  counted the lanes only by their Liberty (86.5 mW in all), since no lane
  run stood in the build folder yet, and are not the top's figures;
- the top, ``--only power,ir,levels -j 2``, after the lane's run: power
  passed at 649.0 mW with each lane at the 140.6 mW of its run, levels
  passed, and the drop reads 0.90% on VDD (6.3 mV) and 2.63% on VSS
  (18.4 mV at ``u_lane3``) against the top's 2% share, as the whole run at
  ``76c9df7`` read on the same grid (0.90% and 2.64%). The VSS row of
  ``signoff/pending`` now gives this run's figure.
