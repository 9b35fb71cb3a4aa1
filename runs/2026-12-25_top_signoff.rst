Whole sign-off of the top at f055b92
====================================

``signoff run signoff/vdsp_top.toml --record -j 14`` ran at commit
``f055b92``, in a checkout of its own, on the layout that the flow of that
commit builds (the lane hops of ``5dbe9c2``, the supply grid before
``aef7887``), with the lane's whole run of ``c347fcf`` beside it. The
configuration gives every tool eight times its time-out (``patience = 8``),
since the functional mode's timing audit at SS had run out of its
60 minutes in the run of ``2026-12-24_lane_hops.rst``. A first start of
this run ended after some 80 minutes without a verdict, when the disk had
filled with trial layouts and the shell that started it was restarted; it
was started again and ran beside the layout runs
of ``2026-12-25_top_grid.rst``.

What it printed
---------------

The run was stopped after 3 h 56 min, without a verdict, because this
session had to end. It had printed (the times are the run's own):

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 150 s
    PASS  design       14 of 14 items passed, 159 s
    PASS  structure    7 of 7 items passed, 162 s
    PASS  equiv        6 of 6 items passed, 302 s
    N/A   antenna      the kit has no antenna rules
    PASS  rtl          6 of 6 items passed, 1870 s
    PASS  bench        16 of 16 items passed, 1874 s
    PASS  coverage     3 of 3 items passed, 1978 s
    PASS  mutants      2 of 2 items passed, 2355 s
    PASS  crossings    10 of 10 items passed, 2606 s
    PASS  gatesim      24 of 24 items passed, 3933 s
    PASS  drc          3 of 3 items passed, 6518 s
    PASS  grid         7 of 7 items passed, 6742 s
    OPEN  electrical   7 of 13 items passed, 7471 s
    PASS  parasitics   3 of 3 items passed, 7475 s
    OPEN  slack        35 of 36 items passed, 7483 s
    PASS  corners      11 of 11 items passed, 7500 s
    PASS  lvs          7 of 7 items passed, 7821 s
    PASS  macros       11 of 11 items passed, 11684 s

Electrical and slack were open on their pending rows: seven pins over
320 ps at SS, worst ``u_axi_master.u_write.u_w_slice._2717_/A`` at
347 ps, and -27.1 ps of setup at SS from ``host_res_ready`` into
``u_host_result.out_data_q[26]`` (131 of 40,262 endpoints). The DRC deck
ran on 476 of the die's 2,376 windows and found nothing; 218,365 markers
lie in the 15 rules that stock blocks break too, which it does not judge.

The timing audit of the functional mode at SS, which had run out of its
60 minutes before, ran 58 minutes and ended this time; the shift mode's
audit at SS started after it. The clocks, SDC, constraints and exceptions
checks print once the audits have ended; the shift mode's audit had not
ended when the run was stopped, some 40 minutes in. Placement, routing,
power, drop, clocks, SDC, constraints, exceptions and levels had not
printed, and the run wrote no record. Of these, earlier ``--only`` runs
passed routing on this layout, placement on its placement (commit
``d46ff61``) and power on the layout of ``30b4a50``; the clocks, SDC,
constraints, exceptions, drop and levels checks have not judged the top.

Since commit ``aef7887`` the flow builds the top on a new supply grid
(``2026-12-25_top_grid.rst``), so the next whole run is on that layout.
Its audits alone took some two hours here, one after the other, so it is
best started on an idle machine.

Excerpts are in ``runs/signoff/vdsp_top_2026-12-25.txt``.
