Placement against the lane's views
==================================

Two runs built both levels from an empty build folder with ``make
ci-layout``: synthesis of the lane, its placement and its three timing
views, synthesis of the top against the lane's slow view, placement and
global route of the top, the floorplan and cell checks, and the early
sign-off of both placed levels. All figures are at the slow corner with
ideal clocks and wires estimated from the placement. The run before them
placed the same floorplans with the top's lanes read from a single view,
and with the scan inputs timed in functional mode. The top's RTL changed
between all three runs, so its cell count grew from 43,568 to 47,245 cells
after synthesis. The second run was repeated once the RTL's last change, in
comments only, had landed, and gave the same layouts.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - first run
     - second run
   * - lane worst setup slack
     - +41.6 ps
     - +32.8 ps
     - +32.8 ps
   * - lane SLVT share
     - 11.8%
     - 15.6%
     - 15.6%
   * - top worst setup slack
     - -114.4 ps
     - -62.0 ps
     - -50.3 ps
   * - top total negative slack
     - -1.83 ns
     - -1.59 ns
     - -0.64 ns
   * - top worst hold slack
     - not measured
     - +16.6 ps
     - +10.3 ps
   * - top global route, gcell edges short of a track
     - 3
     - 2
     - 33
   * - top synchronizer stages that are scan flip-flops
     - 4
     - 0
     - 0
   * - early sign-off
     - not run
     - lane passes, top fails ``exceptions``
     - both pass
   * - ``make ci-layout`` from an empty build folder
     - not run
     - 667 s, stopped by the top's early sign-off
     - 639 s, and 600 s when repeated

Scan inputs in functional mode
------------------------------

The top's two worst paths ran from ``scan_in`` to the scan inputs of lanes 2
and 3 (-114 and -95 ps), 500 to 650 um from the west pins, under the
functional mode's input delay of 435 ps. In that mode ``scan_en`` is held at
0, so these paths carry nothing. Both functional constraint files now
declare a false path from ``scan_in``, beside the one to ``scan_out``, and
shift mode times both.

In the first run the lane's views were written with that false path, so
they had no arc on ``scan_in``. The top's false path then matched no path,
and the early sign-off failed it: "1 of 16 exceptions match no path in any
mode: set_false_path at flow/sdc/vdsp_top_func.sdc:70". The views must keep
the arc in any case, since the top's shift mode times its chains through
them. The lane's constraints now leave the false path out in the session
that writes the views, and in the second run the exceptions check passed
at both levels.

Lane views
----------

The lane's timing model is now written once for each corner, in a session
that loads that corner alone, from the functional constraints without the
clock's driving cell. The top is synthesized against the slow view rather
than with the lane as a black box, and placed against it, so both now time
the paths into and out of the lanes. None of them fails in either run.

.. list-table::
   :header-rows: 1

   * - path, second run
     - worst slack
   * - rotator load registers into lane 0 (``load_data``), setup
     - +209.6 ps
   * - lane 0 partial sums to the SAD reduction (``sad_partial``), setup
     - +224.5 ps
   * - band into the lanes' control pins, hold
     - +106.6 ps

Synchronizers
-------------

The scan swap made scan flip-flops of the four stages of the request and
acknowledge synchronizers (``u_cfg_regs.u_request_sync`` and
``u_ring_node.u_ack_sync``), because it kept only instances named like the
reset synchronizers. It now finds every stage of ``sync_bit`` and
``reset_sync`` by its instance name and keeps all 10 plain. The floorplan
check fails if a synchronizer stage is a scan flip-flop.

Remaining failures
------------------

All failing paths of the second run are at the top's ports.

.. list-table::
   :header-rows: 1

   * - path
     - slack
     - cause
   * - write data registers to ``axi_wdata``
     - -50.3 ps
     - the registers sit 248 um from their pins, -585 ps over all bits
   * - ``axi_wready`` to ``u_w_slice.out_valid_q``
     - -48.1 ps
     - 516 um of wire from the pin
   * - ``u_host_if.ready_q`` to ``host_op_ready``
     - -3.9 ps
     - 157 um from the pin

The AXI read data capture (-62.0 ps in the first run) and the issue record
(-51 ps before) no longer fail. Both follow changes to the top's RTL, so we
do not credit them to the flow.

The global route of the second run leaves 33 gcell edges short of a track,
20 of them on M4. They stand in two columns at x 315.8 and 320.9 um, from
y 2.9 to 90 um, over the east window macro under lane 1 and the band above
it, where the nets between lanes 1 and 2 cross. That boundary is crossed by
the most nets in the band (2,922, up from 2,851), and it needs room before
detailed routing.

The lane lost 8.8 ps of slack against the run before and gained SLVT cells
with the same netlist size and its new false path. We did not trace this
further, since the lane still meets its clock.
