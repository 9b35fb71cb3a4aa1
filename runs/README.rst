Runs
====

``runs.csv`` holds one row for each level of each run that we keep, and the
records beside it tell what a run decided. The sign-off command keeps its own
figures in ``signoff.csv``, which is written only by its ``--record`` option.

Columns
-------

.. list-table::
   :header-rows: 1

   * - column
     - meaning
   * - ``run``
     - name of the run, also the name of its record
   * - ``level``
     - ``vdsp_lane`` or ``vdsp_top``
   * - ``stage``
     - the last stage that the run reached
   * - ``cells``
     - standard cells, without macros and without the lanes at the top
   * - ``wns_ps``, ``tns_ps``
     - worst and total negative setup slack at SS in the functional mode
   * - ``hold_ps``
     - worst hold slack over the corners that were timed
   * - ``overflow``
     - global routing overflow
   * - ``drc``
     - detailed routing violations
   * - ``area_um2``
     - standard cell area, without macros

An empty field was not measured at that stage. Synthesis gives the worst
slack of its own layout estimate (ideal clock, wires by placement estimate)
and no total or hold figure, so its rows carry the worst slack alone. From
``2026-12-23_top_timing`` on, a global route row gives the slack on the
parasitics of the global routes, where earlier ones repeat the placement
figures. A ``shift hold`` row gives the worst hold of the shift mode, after
the top's repair in that mode.

Records
-------

.. list-table::
   :header-rows: 1

   * - record
     - subject
   * - ``first_synthesis.rst``
     - cell counts per unit at both levels, the do-not-use list, the worst
       paths and the choice of ``LANE_BYTES``
   * - ``early_constraints.rst``
     - the early sign-off runs that set the port entries of both
       configurations
   * - ``2026-12-23_placement.rst``
     - both levels placed from an empty build folder, the top against the
       lane's views, the scan inputs left to shift mode and the
       synchronizers kept plain
   * - ``2026-12-23_top_timing.rst``
     - the AXI pin registers held under their pins, buffers at the foot of
       each lane crossing, the top's wire estimate, and the band's overflow
       cleared at the window macros' pin sides
   * - ``2026-12-23_first_pass.rst``
     - both levels to GDS: the taller band, the straps kept off the lanes,
       clock gates off the ports, repair at the fast corner, the clock
       trees, and the first sign-off runs (verdicts in ``signoff/``)
   * - ``2026-12-24_top_signoff.rst``
     - the top's first whole sign-off run, hold repair in the shift mode,
       SLVT hold buffers on the host inputs, trials of the top's clock tree
       and of the lane's grid (the drop excerpts in ``signoff/``)
   * - ``2026-12-24_lane_grid_top_tree.rst``
     - the lane's grid, the top's clock tree and port hold, and whole
       sign-off runs of both levels
   * - ``2026-12-24_lane_hops.rst``
     - the lane hops of the top and their slew
   * - ``2026-12-25_top_grid.rst``
     - the top's supply grid: where the drop came from, the grid study and
       the top laid out on the denser grid
   * - ``2026-12-25_top_signoff.rst``
     - the top's whole sign-off run at ``f055b92``, stopped without a verdict
   * - ``2026-12-25_top_port_window.rst``
     - the host port window and the lane hops, read on the routed top
   * - ``2026-12-25_top_whole_run.rst``
     - the top's whole sign-off run at ``76c9df7``, stopped in the routing
       check
   * - ``2026-12-26_reset_layout.rst``
     - both levels laid out again after the reset changes, the top's port
       buffers and its hold repair on the routed design, and the sign-off
       runs of that layout
   * - ``2026-12-26_host_window.rst``
     - where the top's host port window went after the reset changes (the
       hold buffers' flavour), SLVT hold buffers and moved hold buffers on
       those paths, and the sign-off runs of that layout
