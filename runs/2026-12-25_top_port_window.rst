Port window and lane hops of the top
====================================

This record looks at the two misses that sign-off's ``--only`` runs left on
the top laid out at commit ``aef7887`` (``2026-12-25_top_grid.rst``): setup
at SS on the host input paths (-30.3 ps) and slew at two lane hop feet
(378 and 333 ps, at most 320). It reads the routed top as it stands, and
changes no layout. The trials of flow changes at the end were laid out and
then dropped; nothing of them is committed but this account.

Probe
-----

``make port-probe TOP_DIR=`` the layout's folder (``flow/checks.mk``)
extracts the routed top in OpenROAD (``scripts/probe_extract.tcl``, which
sets each cut layer's resistance in ohms from the platform's
``set_layer_rc -via`` values) and times the host port paths in the router's
timer at SS and at FF, one corner a session, as routed and with the flavour
swaps that ``PORT_PROBE_SWAPS`` names (``scripts/probe_port_window.tcl``).
It saves nothing. On this layout it reads the two slews that sign-off
reads, 377.87 ps at ``load_slew90066/A`` and 332.53 ps at
``lane_crossing_37/A``, and a worst setup of -24.1 ps and hold of
+8.2 ps on the same host paths where sign-off reads -30.3 and +6.5 ps; its
timing is thus some 6 ps kinder in setup and 1.7 ps in hold. It was seen to
fail on a pattern that matches no port and on a missing layout.

Why the host paths miss
-----------------------

All 159 failing endpoints are host input paths: 64 from
``host_op_scalar``, 27 from ``host_op_insn``, 1 from ``host_op_valid`` and
67 from ``host_res_ready`` (sign-off's timing facts at SS). The port
budget, 565 ps of the 869.5 ps period, counts from the registers' mean
clock arrival, 635 ps at SS and 394 ps at FF on this tree, whose trunk
reaches the lanes' clock pins at depth 11 (364 ps) and the top's registers
at up to depth 23, so that they meet the lanes' own 283 ps inside. The
reference register's clock path takes the late derate in setup and the
early one in hold, and the capture register's the other, with no
reconvergence credit between them: some 63 ps of setup at SS and some
40 ps of hold at FF. Hold at FF then needs about 66 ps of delay on each
path, which the hold buffers give at a price at SS: on the worst path an
SLVT ``BUFx2`` gave 8.6 ps at FF for 17.3 ps at SS, an LVT one 9.5 for
21.2 and an RVT one about 10.5 for 28 to 34 (sign-off's path reports).

The port registers' clocks themselves are near the mean: ``u_host_if``'s at
about -11 ps at SS and +10 ps at FF (midway between early and late, from
sign-off's path reports), within the 43.5 ps that the clocks check allowed
at the lane.

Flavour swaps, as a probe
-------------------------

With ``make port-probe`` on this layout (figures of the router's timer
with the probe's extraction, before and after the swaps):

.. list-table::
   :header-rows: 1

   * - swaps
     - worst setup at SS
     - worst hold at FF
   * - none
     - -24.1 ps
     - +8.2 ps
   * - the 391 hold buffers in the host inputs' buffer trees to SLVT
       (``SWAP_HOLD_VT=SL``)
     - -7.5 ps
     - -0.4 ps
   * - the 7 leaf clock buffers of which 60% or more of the sinks are
       registers that host inputs reach, to RVT (``SWAP_CLOCK_VT=R
       CLOCK_SHARE=0.6``)
     - -15.9 ps
     - +4.8 ps
   * - both
     - -4.2 ps, with new misses on ``host_res_data`` outputs (-1.2 ps) and
       in ``u_res_result``
     - -3.4 ps

Each swap trades setup at SS against hold at FF, at a better rate than
the buffers as they are, but none closes both: the sum of setup and hold
slack stays some 8 ps short at best on this timer, which reads 7.9 ps
kinder than sign-off in the two together. The swaps were therefore not
made.

Two flow trials were laid out from this layout's clock tree (stages from
global route on) and dropped: hold buffers of the port trees taken from
SLVT cells alone at global route, with the routed repair held to 230 ps of
slew. The routed repair then added RVT hold buffers again, the worst setup
fell to -48.6 ps on the flow's timer (-50.0 ps on the probe's) on
``host_res_ready``, and new slews of up to 418 ps appeared where the
repair had taken a lane hop's load buffer out. A trial clock tree with
the lanes' clock pins on a net of their own reached them at 165 to 247 ps,
but the builder then balanced no gated branch against the rest (hold
-241 ps after the tree's repair) and was not taken further. Four more
settings of the tree builder (``-max_sink_slew 55`` in place of the
clock path's slew limit, with ``BUFx24`` among the tree's buffers or
without, ``-distance_between_buffers`` of 150 or 300 um, and sink
clusters of 40 within 60 um) left the lanes at depth 9 to 11, at 337 to
381 ps, and the registers' latency within 30 ps of the flow's.

With the lanes' four clock pins put behind a buffer of their own at the
clock port and the tree built as usual, the builder traced through that
buffer and still reached the lanes at depth 12 (387 ps), the registers at
419 to 726 ps. The tree balances every sink to its deepest branches; in
the trial with trees built net by net, the branches behind the clock gates
alone took 78 to 265 ps below their gates, and the ungated registers 311
to 445 ps from the port.

What the host paths need, as far as this has been traced, is a clock tree
whose trunk reaches the lanes and the top's registers with less latency, so
that the derates cost less, or port registers whose clock paths share more
with the reference register's; neither is in the flow yet.

Lane hops
---------

The hop rule ``lane_crossing_hop`` asks for M7 wires of twice the width
(64 nm) and, since the global route stage, M5 wires of three times the
width. In the routed DEF of ``aef7887`` every segment of the 1,518 nets
that carry the rule there (placement gives it to the 812 lane crossings) is marked ``TAPER`` on M5 (27.3 mm) and M7 (144.2 mm),
that is, drawn at the layer's own width; on M2, M3, M4 and M6 the rule's
width is the layer's own. Sign-off's extraction reads the hops so: the
hop of ``lane_crossing_37`` has one M7 resistor of 2,525.5 ohms for a
201.9 um segment, 12.5 ohms a micron, the layer's rate at its own width.
The hop of ``load_slew90066`` runs 231.6 um on M5 in the channel between
two lanes, at 19.3 ohms a micron, and has 5.8 kohms in all. The router's
own extraction has the same total resistance on that net (5,810 against
5,833 ohms) and 42.2 against 43.3 fF, but over 122 resistors against 49,
and its timer reads 275 ps at the foot with it against 378 ps with
sign-off's.

The comments of the top's placement and global route stages now say that
the router draws the hops at the layers' own widths.

The layout written again
------------------------

In its first form, ``make port-probe`` named the routed top as a
prerequisite, and with ``TOP_DIR`` set to this layout's folder it rebuilt
the layout from the floorplan at 4 layout threads while the whole sign-off run of
``2026-12-25_top_whole_run.rst`` was reading it. The rebuilt
``8_final.def`` has the same SHA-1 as before (``a6e1ff27...``): the flow
of this commit, whose stage scripts differ from ``aef7887``'s only in
comments, lays the top out again bit for bit. The target now builds
nothing and stops where a layout file is missing.
