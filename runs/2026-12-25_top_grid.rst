Supply grid of the top
======================

This run looked for the cause of the top's static drop in sign-off (8.09%
on VDD against the top's 2% share), laid the top out again with a denser
grid, and tried once more to give the lane hop rule back to the hops that
lose it in repair. Layout runs used 4 layout threads. A whole sign-off run
of the top ran beside them (its own record, ``2026-12-25_top_signoff.rst``).

Where the drop comes from
-------------------------

``make grid-study-old`` (``scripts/grid_study.tcl``, in OpenROAD,
whose drop analysis sign-off runs) lays the grid of commit ``5dbe9c2``
again on the routed top of that commit and reads 56.72 mV (8.10%)
at ``u_lane2``'s supply terminal, with the lanes at 141 mW each and the
top's cells at the timer's default activity: the sign-off figure, 56.7 mV
at ``u_lane2``, to within 0.1 mV. The lanes' terminals are the worst nodes,
and the four lanes differ: 0.6469, 0.6661, 0.6433 and 0.6646 V (lanes 0 to
3). The analysis reports each lane's terminal at the lane's middle, and
the lane pitch, 140.4 um, is 6.5 times the pitch of the M7 straps
(21.6 um): the straps lie differently over lanes 0 and 2 than over lanes 1
and 3, and the drop follows that, not the lanes' power, which is the same.

Grid variants
-------------

Each on the routed top of ``5dbe9c2``, with its wires and cells unchanged
and the grid laid again (``make grid-study-NAME GRID_STUDY_DEF=`` that
layout's ``8_final.def``, settings of ``flow/top_settings.tcl`` as
``flow/checks.mk`` lists them; the grid of ``5dbe9c2`` has M5 straps of 0.12 um every
10.8 um in the core, M6 0.288 um every 10.8 um, M7 0.544 um every 21.6 um,
and M8 and M9 meshes of 1.6 um every 25 um). Figures are our estimate, at
the timer's default activity for the top's cells.

.. list-table::
   :header-rows: 1

   * - variant
     - worst lane terminal
     - worst top cell
   * - ``old``, the grid of ``5dbe9c2``
     - 56.72 mV (8.10%), ``u_lane2``
     - 23.96 mV (3.42%)
   * - ``mesh_2u_10u8``: M8 and M9 2.0 um every 10.8 um
     - 41.59 mV (5.94%)
     - 18.76 mV (2.68%)
   * - ``m7_10u8``: and M7 every 10.8 um
     - 13.13 mV (1.88%)
     - 14.60 mV (2.09%)
   * - ``m5_5u4``: and M5 every 5.4 um
     - 13.13 mV (1.88%)
     - 8.42 mV (1.20%)
   * - ``mesh_5u4``: M8 and M9 2.0 um every 5.4 um, M7 every 10.8 um, M5
       every 5.4 um
     - 8.93 mV (1.28%)
     - 7.77 mV (1.11%)
   * - ``mesh_1u6_5u4``: M8 and M9 1.6 um every 5.4 um, M7 every 10.8 um,
       M5 every 5.4 um (taken)
     - 8.98 mV (1.28%)
     - 7.85 mV (1.12%)

M7 every 10.8 um lays the same straps over every lane, since the
lane pitch is 13 of its pitches. The worst top cell of the
last four variants, ``clkbuf_leaf_3_u_axi_master_u_write__2612_``, sits
4 um south of lane 0, among the clock tree's leaf buffers of the AXI
master. M8 and M9 straps 2 um wide every 5.4 um
leave 0.7 um between a VDD and a VSS strap, and the kit's deck wants 1 um
between M8 shapes with edges over 1 um long (M8.S.8, likewise M9); 1.6 um
straps leave 1.1 um. M8 and M9 carry no signal at the top (its signals end
on M7).

The top laid out on the new grid
--------------------------------

``flow/top_settings.tcl`` now takes M5 every 5.4 um, M7 every 10.8 um and
the M8 and M9 meshes every 5.4 um, and the top was laid out again from its
floorplan (folder ``top11``).

.. list-table::
   :header-rows: 1

   * - figure
     - grid of ``5dbe9c2``
     - new grid
   * - placement, worst setup and hold (flow)
     - +77.5 ps, +13.9 ps
     - +43.8 ps, +13.4 ps
   * - clock tree stage
     - +1.3 ps, -35.7 ps
     - -108.3 ps, -13.2 ps
   * - global route, after repair
     - +3.4 ps, -39.1 ps; 2 gcells over capacity
     - -32.1 ps, +0.1 ps; 4 gcells over capacity, over lanes 2 and 3
   * - final (flow)
     - -21.1 ps, +5.1 ps; 111,894 cells, 12.3% SLVT
     - -24.4 ps, +4.6 ps; 117,776 cells, 7.7% SLVT
   * - router violations
     - 0
     - 0
   * - sign-off slack and electrical
     - -27.1 ps, +1.3 ps; 7 pins over 320 ps, worst 347 ps
     - -30.3 ps (159 endpoints, -2.506 ns in all), +6.5 ps; 2 pins over
       320 ps, worst ``load_slew90066/A`` at 378 ps, then
       ``lane_crossing_37/A`` at 333 ps
   * - drop, ``make grid-study-old`` and ``grid-study-flow`` on each layout
     - 56.72 mV (8.10%) at a lane, 23.96 mV (3.42%) at a cell
     - 6.33 mV (0.90%) at ``u_lane0``, 7.91 mV (1.13%) at ``hold40544``

Sign-off on the new layout ran ``--only slack,electrical`` (``-j 4``),
``--only grid,placement,macros`` (``-j 3``) and ``--only routing``
(``-j 2``), each with ``-D layout=`` its folder: grid, placement, macros
and routing passed (1.850 m of signal wire, against 1.817 m on the layout
of ``d46ff61``). The worst setup paths are the
host input ports into ``u_host_if`` and ``u_host_result`` at both grids,
as in the pending row; the worst, ``host_op_insn[23]`` into
``u_host_if.insn_q[23]``, passes eight hold buffers. Sign-off's drop check
has not run on the new layout: it needs the power check's run of the
bench, which would not have ended within this session beside the whole
run. Excerpts are in ``runs/signoff/vdsp_top_2026-12-25.txt``.

Lane hop rule given back at global route
----------------------------------------

Of the 807 hops given the hop rule at placement, some lose it: repair in
the clock tree stage moved crossing buffers from the foot of their hop to
its north end (``lane_crossing_70``, a BUFx2 at 342.954, 108.0 um after
placement, is a BUFx12 at 343.494, 346.14 um after the clock tree stage),
so that the long wire is then the buffer's output net, which has no rule,
and repair splits other hops with buffers. At global route, 497 signal
nets with pins both north and south of the lane row have the rule and 161
have not. A trial gave all 161 the rule before global route (on the clock
tree of ``5dbe9c2``): after repair at global route, setup fell from +3.4 to
-19.7 ps and the worst slew rose to 1,044 ps (``lane_crossing_216/A``); M7
took 204,114 um of global routes against 223,437 and M3 337,373 against
314,715, so that the hops with the rule no longer fitted over the lanes on
M7 and were taken down the channels. This agrees with the trial of
``2026-12-24_lane_hops.rst`` that gave the same nets the rule, and the
flow keeps the rule where placement gave it.

Own checks on the new layout
----------------------------

With the lane of ``c347fcf``: ``make scan-shift-top reset-xcheck-layout
TOP_DIR=`` the new layout's folder: all 20 chains of the top shift their
patterns with the listed length and parity, and no control output is
unknown in 21,934 checks over 1,200 cycles after reset. ``make flat-timing``
on the top netlist and parasitics of the ``--only slack,electrical`` run
and the lane's whole run: -30.8 ps of setup at SS (the host input paths;
-2,597.6 ps in all) and +1.9 ps of hold at FF; the worst path into a lane
has +55.6 ps, out of a lane +77.7 ps.
``check_floorplan.py`` passes all 30 of its checks on the new placement,
and ``make equiv-top`` proves the new final netlist equal to the RTL
(exit 0, with ``scan_en`` held at 0, as CI runs it).
