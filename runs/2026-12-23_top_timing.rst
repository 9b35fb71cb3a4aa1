Top timing at the AXI pins and the band's overflow
==================================================

The run before this one left the top 50.3 ps short at placement, all of it
at the ports, and its global route 33 gcell edges short of a track. This
record covers the changes to the top's layout flow that followed, and the
run of ``make ci-layout`` that checked them from an empty build folder.
The RTL and both netlists are those of the run before. Figures are at the
slow corner with ideal clocks. The placement figures use wires estimated
from the placement, and the global route figures use the parasitics of the
global routes, which the flow now reports as well.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - lane worst setup slack
     - +32.8 ps
     - +32.8 ps
   * - lane worst hold slack
     - +18.4 ps
     - +18.4 ps
   * - top worst setup slack, placement
     - -50.3 ps
     - +52.2 ps
   * - top total negative slack, placement
     - -0.64 ns
     - 0
   * - top worst hold slack, placement
     - +10.3 ps
     - +19.6 ps
   * - top pins over the slew limit, placement
     - 671, worst 418 ps
     - 5, worst 370 ps
   * - top worst setup slack, global routes
     - -269.4 ps
     - -158.1 ps
   * - top total negative slack, global routes
     - -18.43 ns
     - -6.94 ns
   * - top global route, gcell edges short of a track
     - 33
     - 0
   * - top standard cells after placement
     - 65,805
     - 71,172
   * - ``make ci-layout`` from an empty build folder
     - 600 to 639 s
     - 473 s, all checks passed

The "before" figures on the global routes were measured afterwards, on the
earlier run's saved global route, with the same script. The lane's layout
did not change.

Diagnosis
---------

The failing write data paths ran from ``u_w_slice.out_data_q`` in the band
to pins 248 um north of it. The placer put every AXI pin register into the
band, next to the staging registers, because the nets on either side of a
pin register weigh the same.

Holding the pin registers in the north strip with a placement region had
made things far worse in an earlier try, and did so again here (-807 ps).
The paths showed why. The legalizer keeps every cell that is not a member
of a region out of it. The output buffer of ``axi_wdata[229]`` was moved to
the band 240 um south of its pin, and an inverter between register and pin
went to the west column. Every buffer that repair put on a net into the
strip met the same fate.

With the regions dropped after global placement, the port paths passed,
but the nets between the strip and the band (the read capture into the
relay, the write relay into the pin slice) missed by up to 190 ps. Repair
had buffered them along their estimated path over a lane. The legalizer
then moved each buffer off the lane, to the band, the strip or the east
column, and one net ran 618 um for 408 um of distance, at 1.49 ns/mm
against 0.32 for a well buffered wire.

The estimate itself was also too pessimistic for the top. The platform's
signal wire value has 32 ohm/um, 1.6 times M4's resistance and 2.6 times
M7's, because it is weighted by the short M2 and M3 wires of small blocks.
The top's timed wires are long, and its global route puts 67% of the wire
on M4 to M7.

Changes
-------

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - regions hold the AXI pin registers in the north strip, and the host
       operation port beside its pins
     - the registers stand under their pins after global placement
   * - all regions are dropped after global placement
     - port and repair buffers may stand next to the registers they serve
   * - every net with pins only in the north strip and the band, over the
       lanes and with at most 8 pins, gets a buffer at the band's top edge
       under its northern pins, and the hop over the lane is kept from
       repair until placement ends
     - the hop runs straight up on M7 and the rest of the net lies in the
       band, where buffers can stand (741 nets)
   * - signal wires of the top are estimated on M4 and M5
     - these layers carry the top's long wires, and they are the slower
       half of M4 to M7
   * - a soft placement blockage 5 um wide along the pin side of each
       window macro
     - the remaining overflow stood at the macros' pin sides
   * - the global route stage times the design on the global routes
     - the lane crossings are timed on the layers that carry them

Taken alone, the new wire estimate would have left the run before at
-11.7 ps and -47 ps of total negative slack at placement, with the write
data and ``host_op_ready`` still failing.

Paths at the ports
------------------

.. list-table::
   :header-rows: 1

   * - path
     - before, placement
     - before, global routes
     - after, placement
     - after, global routes
   * - write data registers to ``axi_wdata``
     - -50.3 ps
     - +0.4 ps
     - +207.9 ps
     - +223.7 ps
   * - ``axi_wready`` to the write slice
     - -48.1 ps
     - +176.5 ps
     - +292.8 ps
     - +294.2 ps
   * - ``u_host_if.ready_q`` to ``host_op_ready``
     - -3.9 ps
     - +7.6 ps
     - +91.6 ps
     - +97.3 ps
   * - read capture to the read relay
     - 
     - +122.8 ps
     - +136.3 ps
     - +168.5 ps
   * - write relay to the write slice
     - 
     - +308.2 ps
     - +196.2 ps
     - +223.4 ps
   * - result buffer of the stream
     - 
     - +112.1 ps
     - +144.8 ps
     - +199.3 ps

The empty fields were not measured in the run before.

Overflow
--------

With the AXI pin registers in the north strip, the nets across the middle
lane boundary in the band fell from 2,922 to 2,740, and the overflow from
33 to 1 gcell edge, on M4 at the pin side of the east window macro under
lane 1. The pin-side blockages cleared that one, with 2,727 nets across
that boundary. The tightest spot is now
135% of what detailed routing can fill, at the east window macro under lane
1, and 6.1% of the die is above 100%. The route uses 14.5% of the signal
tracks on M2 to M7.

Remaining failures
------------------

At placement no path fails. On the global routes 13 registers miss, all in
the band. The window macros' read data to the window's row
registers misses by up to 158 ps over 320 um, and the rotator's column and
load registers by up to 125 ps. Their wires run at 1.8 to 4.6 ns/mm, in
the crowded band, against 0.33 for a well buffered wire. The same paths
failed in the run before, by up to 269 ps. The write relay's skid flag to
its data registers misses by 0.8 ps. The global route figures have no
detailed route or extraction behind them and the window macros have a
typical view only, so all of these are estimates.

Five pins still break the slew limit of 320 ps at placement, by up to
50 ps, all in the read path.

``make ci-layout``
------------------

The run started from an empty build folder in a copy of the committed tree
with these changes, on 4 layout and 4 synthesis threads. It took 473 s of
wall time, and its largest process used 1.5 GB. The floorplan and cell checks
passed (30 of 30), and the early sign-off passed at both levels. Its lock
check read "N/A", since the copy had no lock beside it. The global route
stage was run once more afterwards, after its congestion report was made to
exist without overflow, with the same figures.
