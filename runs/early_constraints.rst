Early sign-off of the constraints
=================================

The first early sign-off run of the lane, on its first synthesized netlist,
failed three groups. It showed that every port needs a budget entry in every
mode, and that an exception on an output without a delay matches nothing.

.. code-block:: text

   FAIL  exceptions   2 of 3 items passed
           fail paths: 1 of 3 exceptions match no path in any mode: set_false_path at flow/sdc/vdsp_lane_func.sdc:54
   FAIL  constrained  18 of 19 items passed
           fail output_delay/func: 4 outputs have no set_output_delay: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   FAIL  sdc          13 of 20 items passed
           fail input_delay/shift: ctl_chunk[0], ctl_chunk[1], ctl_chunk[2] and 811 more: no [[timing.port]] gives input_ns
           fail driver/func: clk, scan_in[0], scan_in[1] and 2 more: driven by BUFx2_ASAP7_75t_R, and no [[timing.port]] gives its driver

The functional mode had cut ``scan_out`` with a false path alone. A false path
on an output without an output delay cuts nothing, so we gave ``scan_out`` a
delay like the other ports and kept the false path, with its reason, behind
it. The port budgets of the lane had been given for the functional mode only,
and the clock's driver nowhere. They now cover both modes, the scan pins have
entries of their own (the tester's 3 ns in shift), and the clocks have their
driver. The top's configuration got the same entries for its shift mode,
scan, reset and clock pins. The design files now name only the functional
mode's constraints as the flow's.

.. list-table::
   :header-rows: 1

   * - level
     - groups passed before
     - groups passed after
   * - lane
     - lock
     - lock, exceptions, constrained, sdc
   * - top
     - (not run before the change)
     - lock, exceptions, constrained, sdc

The top was also run with the placed lane's Liberty view in place of the black
box, so that the paths into the lanes were judged. Constraints and exceptions
passed. The one failure, a 5% derate on the lanes as if they had a typical
view only, came from giving that one view for all three corners and goes
away once the layout writes a view for each corner.

Not judged by an early run: slack, clock latencies and the reference pins of
the port budgets, which need the routed layout.
