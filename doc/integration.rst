Cluny-VDSP integration notes
============================

Cluny-VDSP is delivered as one hard block, ``vdsp_top``, that contains four
copies of the hardened lane ``vdsp_lane``. The SoC places two of them. This
note lists what the integrator must provide and what the block assumes.
What each port does is specified in the Cluny-VDSP interface document.

Clocks
------

``clk`` runs at up to 1.15 GHz and enters at the middle of the south edge.
``ring_clk`` runs at 100 MHz and has no phase relation to ``clk``. In scan
shift both run at 100 MHz. The block's port budgets assume that the
neighbour's flip-flops are clocked at the mean clock arrival of the block's
own port registers, so the SoC's clock tree should balance to that point.

Resets
------

``rst_n`` and ``ring_rst_n`` may be asserted at any time, alone or together,
while both clocks run. ``rst_n`` must stay low for at least three
``ring_clk`` periods plus four ``clk`` periods (33.5 ns with ``clk`` at
1.15 GHz, longer at a slower ``clk``), and ``ring_rst_n`` for at least 30 ns.
The block synchronizes both edges of each reset itself, but for the three
AXI valids, which ``rst_n`` holds low directly.

``rst_n`` must also reset the interconnect's port for this AXI4 master
(its ARESETn). The master forgets an unfinished burst at reset, and the
port must do the same, or the next burst would complete the old one.
Because AXI4 requires ARESETn to be released synchronously to ACLK (AMBA
AXI and ACE Protocol Specification, Clock and reset), the SoC must then
release ``rst_n`` synchronously to ``clk``.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - delay outside the block
     - budget inside
   * - ``host_``
     - west
     - 565 ps
     - 279 ps
   * - ``fill_``
     - south
     - 390 ps
     - 454 ps
   * - ``axi_``
     - north
     - 350 ps
     - 494 ps
   * - ``res_``
     - east
     - 435 ps
     - 409 ps
   * - ``ring_``
     - west
     - 4 ns
     - 5.97 ns

Inputs are taken as driven by ``BUFx2_ASAP7_75t_R`` and outputs as loaded
with 10 fF. Every input goes straight to a flip-flop and every output comes
straight from one, but for the readies, which pass an AND with their domain's
synchronized reset, and the three AXI valids, which ``rst_n`` gates at the
pins.

The constraints are handed off as ``vdsp_top_<mode>_<corner>.sdc`` and
``vdsp_lane_<mode>_<corner>.sdc``, for the functional (``func``) and the scan
shift (``shift``) mode at SS, TT and FF, the constraints that sign-off judged.
In each, the port delays count from the register clock pin that sign-off
found nearest the mean clock arrival at that corner, named by
``-reference_pin``, so the files read without sign-off's helper script.

Configuration ring
------------------

The ring ports join this block into the SoC's configuration chain. Frames
are addressed by hop count, so the block needs no address strap. A node
answers every access with a reply, which travels on round the ring to the
master.

Test
----

``scan_en`` and ``test_mode`` are 0 in functional mode. The 20 scan chains
(``scan_in`` and ``scan_out``) are four in each lane and four at the top,
one of which holds only ``ring_clk`` flip-flops, so no chain mixes clocks.

Power
-----

The top's grid ends in M8 and M9 meshes, which the SoC feeds from bumps at
a pitch of 50 um on each rail. The static drop is budgeted at 2% at the top
and 1% in each lane.
