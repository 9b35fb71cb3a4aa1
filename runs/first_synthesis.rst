First synthesis
===============

We synthesized both levels as soon as the RTL elaborated, to count cells per
unit and to settle ``LANE_BYTES``. Both levels were built at SS from LVT, RVT
and SLVT cells with the functional constraints, the do-not-use list,
registers kept by name and polarity, high effort and a late derate of 10%
(5% above the layout's). The top was built with ``vdsp_lane`` as a black
box with the ports of its RTL. Cell counts below are standard cells, without
the 16 vector file macros of a lane and the 8 window macros and 4 lanes of
the top.

Lane
----

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
   * - ``u_readout``
     - 13,224
     - 1,850
   * - ``u_acc_array``
     - 12,290
     - 6,144
   * - ``u_shuffle``
     - 9,143
     - 2,258
   * - ``u_alu``
     - 7,627
     - 256
   * - ``u_mac``
     - 7,324
     - 549
   * - ``u_mac_operands``
     - 4,815
     - 1,438
   * - ``u_alu_operands``
     - 4,809
     - 1,494
   * - ``u_shuffle_operands``
     - 4,665
     - 1,413
   * - ``u_sad_operands``
     - 4,543
     - 1,336
   * - ``u_vector_file``
     - 4,180
     - 512
   * - ``u_sad``
     - 1,937
     - 284
   * - ``u_sequencer``
     - 753
     - 248
   * - pin registers and glue
     - 1,725
     - 50
   * - total
     - 77,035
     - 17,832

The lane comes out at 77,035 cells against the plan's 60,000, 28% over. The
accumulators and their read-out take a third of it. SLVT cells are 8.1% of
the lane (6,275).

Top
---

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
   * - ``u_rotator``
     - 13,672
     - 2,317
   * - ``u_axi_master``
     - 11,849
     - 6,982
   * - ``u_window``
     - 4,237
     - 3,106
   * - ``u_issue_ctl``
     - 2,904
     - 669
   * - ``u_res_result``
     - 2,837
     - 1,035
   * - ``u_op_queue``
     - 1,857
     - 734
   * - ``u_host_result``
     - 1,713
     - 523
   * - ``u_sad_reduce``
     - 807
     - 305
   * - ``u_cfg_regs``
     - 272
     - 77
   * - ``u_ring_node``
     - 190
     - 60
   * - ``g_broadcast``
     - 176
     - 176
   * - ``u_host_if``
     - 100
     - 94
   * - ``u_reset_sync``
     - 2
     - 2
   * - output inverters and glue
     - 2,702
     - 0
   * - total
     - 43,318
     - 16,080

The top comes out at 43,318 cells against the plan's 35,000, 24% over. Most
of the glue is the inverters behind flip-flops that drive the lanes, since
every plain flip-flop of the kit has an inverted output. SLVT cells are 1.1%
of the top (461). An earlier build, against the placed lane's Liberty view in
place of the black box, came to 44,410 cells and also met the clock by the
estimate.

Both levels stay well under their size bars (1.5 times the planned 120,000
and 70,000 cells of the limits) and under the 110,000 cells that one sign-off
run fits on this machine, with room for the 8 to 24% that the clock tree,
scan and repair usually add.

Do-not-use list
---------------

``scripts/banned_cells.py`` read 606 cells from the SS Liberty files of the
three Vt and barred 264 of them in synthesis. The synthesis script frees
``ICGx1_ASAP7_75t_R`` again, since the clock gate wrapper instantiates it.

.. list-table::
   :header-rows: 1

   * - rule
     - cells
     - held in every netlist
   * - SLVT flip-flops, latches and clock gates
     - 33
     - yes
   * - smallest XOR, XNOR and majority of each Vt
     - 9
     - yes
   * - flip-flops without a scan twin
     - 9
     - yes
   * - the platform's list (``*x1p*``, ``*xp*``)
     - 189
     - yes
   * - the platform's scan and clock gate cells in LVT and RVT
     - 36
     - synthesis only

Rules overlap, so the rows add up to more than the 228 cells held in every
netlist. The check found no barred cell in either netlist. Run on a
four-line netlist with one ``XOR2xp5_ASAP7_75t_R``, it printed the cell with
its two rules and exited with 1.

Worst paths
-----------

Both levels meet 869.5 ps by the synthesis estimate, with little to spare.

.. list-table::
   :header-rows: 1

   * - level
     - path
     - slack (ps)
   * - lane
     - ``u_readout.round_step_q[12]`` to ``u_readout.shifted_q``
     - 3.1
   * - lane
     - ``u_readout.round_step_q[11]`` to ``u_readout.shifted_q``
     - 4.2
   * - top
     - ``u_rotator`` stage 2 shift to ``load_data``
     - 2.6
   * - top
     - ``u_sad_reduce.tag_read_q`` to ``u_host_result.out_data_q``
     - 3.9
   * - top
     - ``host_res_ready`` to ``u_host_result.out_data_q``
     - 3.9

The timing of the bare netlist, with ideal clocks, wires by fan-out and no
repair, gives -189 ps in the lane and -83 ps at the top. That figure is no
forecast of the layout, but it shows where repair will work. In the lane it
is the MAC's row select (``u_mac.accumulate_row_q``), which fans out to every
row of ``u_acc_array`` ahead of the adders.

Two port paths need the RTL's attention. ``host_res_ready`` and ``res_ready``
reach their result buffers' counters and output registers through four or
five gates and a fan-out of several dozen, so these inputs are not caught by
a flip-flop next to the pin as the plan and the integration notes state. The host port leaves
279 ps inside the block, and the estimate does not yet count the wire from
the west edge to the result buffer.

Lane width
----------

To size the lane we synthesized a copy of the sources in the build folder
with ``LANE_BYTES`` at 16. The RTL itself was not changed.

.. list-table::
   :header-rows: 1

   * - ``LANE_BYTES``
     - lane cells
     - top cells
     - lane distance from 60,000
   * - 32
     - 77,035
     - 43,318
     - 17,035
   * - 16
     - 37,545
     - 34,236
     - 22,455

A width of 32 comes nearer the plan's 60,000 cells a lane, keeps the full
throughput, and fits the machine, so we keep ``LANE_BYTES`` at 32. At 16 the
lane holds 8 vector file macros rather than the plan's 16, and that build was
neither simulated nor checked further.

Not run
-------

No layout, hold timing or equivalence check was run on these netlists, and
the black-box top was timed without the lanes' paths. The early sign-off
run passed its constraint checks at both levels on these netlists.
