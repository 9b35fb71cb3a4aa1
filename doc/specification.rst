Cluny-VDSP specification
========================

Cluny-VDSP is a four-lane vector DSP for motion search and pixel filtering,
built on ASAP7 at 1.15 GHz (869.5 ps). A vector of 1,024 bytes moves through
the machine as eight chunks of 128 bytes, one chunk a cycle, and each lane
takes 32 bytes of every chunk. Lane i holds bytes 128c+32i to 128c+32i+31 of
chunk c, so a chunk is one 128-pixel row segment and the neighbour exchange
only ever joins lanes of the same row. An instruction holds its unit for
eight cycles, and a dependent instruction follows its producer one chunk
behind. What the ports show is specified in the Cluny-VDSP interface
document. This document describes how the machine is built.

The design is one top level, ``vdsp_top``, over four copies of the hardened
lane partition ``vdsp_lane`` (``u_lane0`` to ``u_lane3``, west to east).

.. list-table::
   :header-rows: 1

   * - level
     - module
     - cells (plan)
     - macros
   * - top
     - ``vdsp_top``
     - 35,000
     - 8 ``fakeram7_64x256`` (search window)
   * - lane
     - ``vdsp_lane``, four copies
     - 60,000 each
     - 16 ``fakeregfile_64x64`` (vector file)

``LANE_BYTES`` in ``vdsp_pkg`` is the sizing parameter. The design is built
and verified at 32, its planned value.

Pipeline timing
---------------

All timing below counts cycles from the issue decision cycle I of an
instruction, in which the issue logic decides combinationally from
registered state. "At the end of cycle I+k" names the clock edge that ends
that cycle. The constants live in ``vdsp_pkg``.

A storage element (a bank, the accumulator array or the window) is written
at the edge ending its write cycle and read at the edge ending its read
cycle, where the macro samples the address. A read sees a write if its read
cycle is later, and sees the old data if its read cycle is earlier. A read
and a write of the same chunk in the same cycle never happen: the issue
logic keeps every pair of accesses to one chunk apart by at least one cycle
in program order.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - event
     - cycle (edge at its end)
   * - issue record registered (broadcast stage 1, west column)
     - I
   * - broadcast stage 2, flip-flops at the lane pins
     - I + 1
   * - lane input flip-flops ``ctl_q``
     - I + 2
   * - sequencer's bank read address registers
     - I + 3
   * - bank read of source chunk c, delay d
     - I + 4 + d + c
   * - operand registers
     - I + 5 + d + c
   * - unit compute, m = the larger source delay
     - cycle I + 6 + m + c
   * - ALU result register, bank write
     - I + 6 + m + c, I + 7 + m + c
   * - MAC product register, accumulator write
     - I + 6 + m + c, I + 7 + m + c
   * - READOUT accumulator read, rounding, saturation, bank write
     - I + 4 + c, I + 5 + c, I + 6 + c, I + 7 + c
   * - SHUFFLE exchange out, exchange in, result, bank write
     - I + 6 + m + c, I + 7 + m + c, I + 8 + m + c, I + 9 + m + c
   * - SAD differences, partial sum, lane output flip-flop ``sad_partial``
     - I + 6 + m + c, I + 7 + m + c, I + 8 + m + c
   * - window address register (E0)
     - I + 1 + c
   * - window macro read (E1), read data register (E2)
     - I + 2 + c, I + 3 + c
   * - rotator stage 1 (E3), stage 2 at the lane pin (E4)
     - I + 4 + c, I + 5 + c
   * - lane load input flip-flop (E5), bank write (E6)
     - I + 6 + c, I + 7 + c

So ``load_data`` holds chunk c at a lane pin during cycle I+6+c and
``sad_partial`` holds its partial sum during cycle I+9+m+c.

An AXI chunk move is granted by the issue logic in a decision cycle G, in
place of an instruction. It travels to the lanes as a one-chunk operation:

- a load chunk (unit AXI_LOAD) is put into the rotator's lane-pin
  flip-flops at the end of G+5, so it holds the lane pins during G+6, and is
  written to its bank at the end of G+7;
- a store chunk (unit AXI_STORE) is read from its bank at the end of G+4,
  and the lane's ``store_data`` flip-flops hold it during G+6.

Vector file and bank slots
--------------------------

Each lane holds 256 bytes of every register in four 1R1W banks of four
``fakeregfile_64x64`` (64 words of 64 bits). Byte group g (bytes 8g to 8g+7
of the lane's 32) of every bank lies in macro column g. Chunk c of register
r lies in bank (r + c) mod 4 at address 2r + c/4 (rounded down).

A stream of register r whose chunk 0 is read (or written) in cycle t0 uses
bank (r + t - t0) mod 4 in cycle t. Each stream therefore holds one of four
rotating slots, slot (r - t0) mod 4, from t0 to t0 + 7, and the issue logic
counts the slots with a free-running two-bit phase. There are four read
slots and four write slots. A two-source instruction whose sources share a
slot (v0 and v4, say) reads one of them one to three cycles late, and the
other waits in the unit's alignment register for the same number of cycles.

When both sources name the same register, the lanes read it once and give it
to both operands, and the issue logic sets both delays equal.

Scoreboard and issue
--------------------

The issue logic looks at the queue head in every cycle and decides in that
one cycle whether it issues. It keeps, all as countdowns of cycles from now:

- for each register and for the accumulator array, the first write cycle of
  its youngest in-flight producer and whether that producer can be chained,
  the last write cycle of that producer, and the latest first-read cycle of
  its in-flight readers;
- for each of the four read slots and four write slots, the cycle of its
  last busy use (busy-until);
- for each unit (ALU, MAC, READOUT, SAD, SHUFFLE, window, lane load port),
  the cycle of its last read or compute;
- a lock for each register with an AXI load or store in flight.

An instruction issues in cycle I when every check passes:

- sources: each source's first read cycle is later than its producer's first
  write cycle (a chained read one chunk behind), the producer can be chained
  or has finished, and the register is not locked by an AXI load;
- destination: the first write cycle is later than that of the register's
  in-flight producer and later than the first read cycle of each in-flight
  reader, and the register is not locked;
- bank slots: each source finds a free read slot at some delay d from 0 to
  3, and the destination a free write slot at its write cycle;
- unit: the unit's first read or compute for this instruction is later than
  the last one of the instruction before it on the unit;
- a result credit for SAD and FENCE, and for FENCE an empty machine (nothing
  in flight, no AXI burst outstanding, no SAD result on its way);
- for WINDOW.LOAD, no fill waiting in the window's capture register
  (``window_load_block`` low);
- for LOAD and STORE, room in the AXI command queue, and for the destination
  of a LOAD or the source of a STORE the same register checks as above,
  taken at the first cycle that a chunk could move.

An AXI chunk move is decided in the same cycle by the same slot checks. The
head instruction has priority, but once an AXI chunk has waited 16 cycles,
every slot or port that it could use is kept from new instructions until the
chunk has moved, so neither side starves. A fill never waits for more than
one window load (see Search window), so it needs no such rule.

The issue record goes to the lanes through the broadcast, and to the top's
units (window, SAD reduction, AXI master) from the registered issue record.

Top units
---------

Host interface and queue
~~~~~~~~~~~~~~~~~~~~~~~~

The capture flip-flops of ``host_op_*`` and the ``host_op_ready`` flip-flop
stand next to the west pins. ``host_op_ready`` comes from the queue's
occupancy register, and is high when the queue will have room for one more
instruction, counting the one in the capture register. The queue holds 8
instructions.

Result buffers
~~~~~~~~~~~~~~

Each result port has a buffer of 8 entries with an output register at its
pins. A credit is taken at issue and given back when the port hands the
result out, so a result always finds a place.

SAD reduction
~~~~~~~~~~~~~

The top registers the four lanes' 13-bit partial sums, adds them (15 bits)
and accumulates over the eight chunks (18 bits). The sum goes to the host
result buffer or the ``res_`` buffer with its tag.

Search window
~~~~~~~~~~~~~

Eight single-port ``fakeram7_64x256`` macros hold the 64 rows of 256
pixels, one row an address. Macro 2k holds bytes 32k to 32k+31 of a row,
and macro 2k+1 holds bytes 128+32k to 128+32k+31, so pair k holds column k
of both 128-byte words and a fill's bits 256k to 256k+255 stay in pair k. A
fill writes the four macros of its half.

A fill is taken into a capture register next to the south pins and written
in the first cycle in which no window load reads the macros. A window load
reads a row in each of its eight cycles and has priority. While the capture
register holds a fill, ``fill_ready`` is low and ``window_load_block`` keeps
the next window load from issuing, so every fill accepted before a window
load issues is written before the load's first read. A fill therefore waits
for at most the window load that is streaming when it arrives (nine cycles),
and a window load waits for at most one fill, since the capture register is
written in the cycle after it fills whenever no load streams.

Unaligned-load rotator
~~~~~~~~~~~~~~~~~~~~~~

The rotator takes a row (two 128-byte words) and aligns it to the offset o.
With o = 32a + b, stage 1 picks columns a+i and a+i+1 of the row for lane
i, and is the only stage whose wires cross the band. Stage 2 shifts the 64
bytes by b and keeps 32, under each lane. The lane-pin flip-flops after
stage 2 also take AXI load chunks.

AXI4 master
~~~~~~~~~~~

LOAD and STORE enter an AXI command queue of four at issue. The master keeps
them in program order against each other: a read burst is sent only once
every earlier store has its write response, and a write burst only once
every earlier load has its last read beat. Loads follow loads, and stores
stores, without waiting. Read beats 2c and 2c+1 fill chunk c of a two-chunk
staging buffer, from which chunks move to the lanes as the issue logic
grants them. A store's chunks are read from the lanes into a two-chunk
staging buffer as the issue logic grants them, and leave as write beats. A
register stays locked from issue until its last chunk has moved. Register
slices for every channel stand at the north edge.

Configuration ring node
~~~~~~~~~~~~~~~~~~~~~~~

The node holds one frame in the ``ring_clk`` domain. For an access to a
core register it raises a request, which a two-stage synchronizer carries
into ``clk``. The core side carries out the access, holds the read value and
raises the acknowledge, which is synchronized back. The node then drops the
request, the core drops the acknowledge, and the node sends the reply once
it has seen the acknowledge low. The handling of both resets is given in the
interface document.

Lane units
----------

Lane ports
~~~~~~~~~~

Every lane port is registered inside the lane.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 10 54

   * - port
     - dir
     - bits
     - edge
     - function
   * - ``clk``
     - in
     - 1
     - south
     - core clock
   * - ``rst_n``
     - in
     - 1
     - south
     - synchronous reset, active low, registered at the top
   * - ``lane_id``
     - in
     - 2
     - south
     - tied at the top, 0 to 3 from west to east
   * - ``ctl_valid``
     - in
     - 1
     - south
     - an operation starts
   * - ``ctl_unit``
     - in
     - 3
     - south
     - ALU, MAC, READOUT, SAD, SHUFFLE, WINDOW_LOAD, AXI_LOAD, AXI_STORE
   * - ``ctl_func``
     - in
     - 9
     - south
     - bits 6 to 0 of the function field, bit 7 set for SLIDE, bit 8 set
       for the scalar forms MAC.VS and ALU.VS
   * - ``ctl_vd``, ``ctl_vs1``, ``ctl_vs2``
     - in
     - 5 each
     - south
     - registers
   * - ``ctl_delay1``, ``ctl_delay2``
     - in
     - 2 each
     - south
     - read delays of the two sources
   * - ``ctl_chunk``
     - in
     - 3
     - south
     - chunk of an AXI move
   * - ``ctl_scalar``
     - in
     - 8
     - south
     - the scalar byte ``s``
   * - ``load_data``
     - in
     - 256
     - south
     - window or AXI load chunk
   * - ``store_data``
     - out
     - 256
     - south
     - AXI store chunk
   * - ``sad_partial``
     - out
     - 13
     - south
     - partial SAD of a chunk
   * - ``west_in``, ``east_in``
     - in
     - 256 each
     - west, east
     - neighbour operands
   * - ``west_out``, ``east_out``
     - out
     - 256 each
     - west, east
     - own operand to the neighbours
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - south
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - south
     - scan chains

The outer exchange inputs of lanes 0 and 3 are tied low at the top.

Sequencer
~~~~~~~~~

The sequencer turns each operation in ``ctl_q`` into bank addresses, write
enables, unit enables and multiplexer selects at the cycles of the table
above. It keeps the state of one instruction for each unit, and one more
where the next instruction's reads start before the last one's writes end.

MAC and read-out
~~~~~~~~~~~~~~~~

The MAC unit has 32 int8 columns, signed or unsigned on each side. The
accumulator array holds 8 rows (one a chunk) of 32 signed 24-bit sums, each
row behind its own clock gate. The MAC multiplies in one cycle and adds into
the row in the next. READOUT has its own read port on the array, and its
rounding and saturation take two more cycles.

SAD unit
~~~~~~~~

The SAD unit takes 32 absolute differences in one cycle and adds them into a
13-bit partial sum in the next.

Shuffle
~~~~~~~

The shuffle picks, for each byte place, the lane's own operand or a
neighbour's (registered on both sides of the channel, two cycles, with the
own operand delayed to match), and then one of the 32 places for each
output byte. For SLIDE the lane derives both selections from k.

ALU
~~~

The ALU computes on 32 bytes in one cycle. INDEX takes p = 32 * lane_id + j.

Clocks, resets and wrappers
---------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - domain
   * - ``clk``
     - ``clk``
     - 869.5 ps (func), 10 ns (shift)
     - everything but the ring node
   * - ``ring_clk``
     - ``ring_clk``
     - 10 ns
     - ring node

Every register but the synchronizers is a scan flip-flop with a synchronous
reset, or without reset where its content does not matter until written. The
reset synchronizer (``reset_sync``) is two flip-flops without asynchronous
clear, so that the reset asserts and releases only at clock edges and every
path from it is timed. ``test_mode`` bypasses it. The synchronized core
reset reaches each lane through one more register at the top. The ready
outputs of the input ports are their flip-flops ANDed with the synchronized
reset of their domain, since those flip-flops fall only at the edge at which
the reset first acts. The three AXI valids are ANDed with ``rst_n`` as it
stands at the pin, because AXI4 wants them low from the moment ARESETn is
asserted.

The minimum length of ``rst_n`` follows from the ring node's copy of the
core reset. The core's synchronized reset falls at most two ``clk`` periods
after ``rst_n`` does, and the node's synchronizer samples it at most one
``ring_clk`` period later. The node can still raise a request for an access
that it took just before, up to two ``ring_clk`` edges after that sample,
and it abandons the access one edge later. The core's request synchronizer
takes the request in at its first ``clk`` edge after the rise, and that
edge must come no later than the first edge that samples ``rst_n`` high
again: the core's reset then holds for two more edges while the request
passes the synchronizer's second stage, so the request is already high when
the core's reset ends, and the core never acts on it. That makes three
``ring_clk`` periods and three ``clk`` periods, and one ``clk`` period more
covers the synchronizers' sampling windows: 3 x 10 ns + 4 x 0.8695 ns = 33.5 ns at
1.15 GHz, and 43.3 ns with ``clk`` at 300 MHz. The bench holds ``rst_n``
low for exactly this length in its runs of the resets.

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind the ``clock_gate``
wrapper, with the test enable on ``scan_en``. No register behind a gate
has a reset, and the gate stays shut during a reset unless its own enable is
raised, so the accumulator rows and every other gated register keep their
contents through a reset. Bit synchronizers are two flip-flops behind ``sync_bit``. The SRAMs
sit behind ``window_ram`` and ``regfile_ram``. Flip-flops, latches and clock
gates are LVT or RVT, never SLVT.

Floorplan
---------

Both outlines are derived from the first synthesis of each level. The layout
settings hold the resulting figures, and a floorplan check holds the placed
design to them.

Lane outline
~~~~~~~~~~~~

The first synthesis of the lane gave 77,051 cells, 17,832 of them
flip-flops. We size the core for 62% utilization at placement, counting
cells, taps and macros over the core area:

.. list-table::
   :header-rows: 1

   * - contribution
     - area (um2)
   * - standard cells from synthesis
     - 11,990
   * - scan flip-flops in place of plain ones (17,832 x 0.073 um2)
     - 1,300
   * - port buffers, taps and repair at placement (allowance)
     - 780
   * - 16 ``fakeregfile_64x64`` (8.36 x 28 um)
     - 3,745
   * - total
     - 17,815

At 62% this needs 28,730 um2. With a height of 1.8 times the width the core
is 126.3 x 227.3 um (2,339 sites by 842 rows), and a margin of 1.08 um makes
the die 128.5 x 229.5 um. Placed, the lane fills 62.8% of its core.

The vector file fills the north 112.4 um in four columns of four macros.
Bank b stands in row b, counted from the north edge, and byte group g in
column g, counted from the west. Columns 0 and 1 face each other across a
20 um channel, as do columns 2 and 3. The flow reads the side of a macro's
signal pins from its view and mirrors columns 0 and 2, so that every macro's
pins face its channel. Columns 0 and 3 stand flush with the core's west and
east edges, which leaves no short row beside them. The crossbar takes the
52.9 um between columns 1 and 2, and the MAC, SAD and ALU arrays take the
south 111 um. Rows are cut 3 um beside each macro and 1.08 um above and
below it, which keeps the pin sides clear for pin access and hold buffers.

.. list-table::
   :header-rows: 1
   :widths: 12 12 46 30

   * - edge
     - layers
     - ports, in order
     - span (um from the die's corner)
   * - south
     - M5
     - ``load_data`` and ``store_data`` byte by byte from byte 0 in the
       west, with the controls, ``clk``, ``rst_n``, ``lane_id``, scan and
       ``sad_partial`` between bytes 15 and 16
     - 3.0 to 125.5
   * - west
     - M4, M6 in turn
     - ``west_in`` and ``west_out`` byte by byte
     - 78.1 to 113.1
   * - east
     - M4, M6 in turn
     - ``east_out`` and ``east_in`` byte by byte
     - 78.1 to 113.1

The exchange pins stand just below the vector file, level with the
shuffle's operand stage. Each bit of the east edge lies at the height and on
the layer of the same bit of the neighbour's west edge, so the exchange
crosses the channel between lanes in straight wires.

Top outline
~~~~~~~~~~~

The top is built around four lanes of 128.5 x 229.5 um in a row.

.. list-table::
   :header-rows: 1

   * - part
     - size (um)
     - contents
   * - west column
     - 60.0
     - host interface, queue, issue, ring node
   * - lanes and channels
     - 4 x 128.5 + 3 x 11.9
     - ``u_lane0`` to ``u_lane3``, west to east
   * - east column
     - 44.0
     - result stream
   * - band along the south
     - 110.0
     - window macros, rotator, load multiplexers, SAD reduction, broadcast
   * - north strip
     - 10.0
     - AXI register slices

The core is 653.9 x 349.7 um and the die 656.1 x 351.8 um, 1.87 times as
wide as tall. The band was 90 um at first, which gave the boundary between
lanes 1 and 2 about 3,800 horizontal tracks for some 3,300 nets, and the
global route after the clock tree could not close there. At 110 um the
boundaries have about 4,300 tracks. The lanes' corners sit on a grid of 0.432 um across and
0.192 um up, which keeps the lanes' pins on the top's tracks, so each
channel is 11.9 um rather than 12. The channels hold no rows, since a row
piece under 14 um would get no tap, and carry wires only.

The window macros stand in four pairs along the core's south edge, pair k
under lane k and flush with its sides. Macro 2k is mirrored so that its pins
face east, and macro 2k+1 faces west, which leaves a 62 um channel between
them for the fill capture registers. The fill bits 256k to 256k+255 enter on
the south edge within that channel, and ``clk`` and the fill controls enter
in the middle of the south edge, between the pairs under lanes 1 and 2.

The row registers of each window macro take its read data, which leaves the
macro late, so each macro's 256 row registers are held in a region 16 um
wide beside its pins, in the channel between the two macros of its pair.
Left to the placer, they stood up to 320 um from their macros, and those
paths missed by 158 ps on the global routes.

Both result buffers are fed from the SAD reduction in the band and leave on
a side edge. Each is held in a 24 um wide region at the south end of its
column, beside the band and its pins, and the ``host_res_`` and ``res_``
pins stand on the west and east edges at the band's height. Without these
regions the placer pulled the output registers 0.2 to 0.5 mm away from
their pins. For the same reason the AXI pin registers, the write slice
and the read capture, are held in the north strip over the lanes, and the
host operation port in a 24 um wide region beside its pins.

The regions steer global placement only, and the flow drops them before
repair. The legalizer keeps every cell that is not a member of a region
out of it, so a port buffer or a repair buffer on a net into the north
strip would otherwise be moved to the band, 240 um away.

A net between the north strip and the band runs on M7 over a lane, where
no cell can stand. After global placement, each net whose pins all lie in
the north strip or the band, with its northern pins over the lanes and at
most 8 pins in all, gets a buffer at the band's top edge under its
northern pins. The hop over the lane is kept from repair until placement
ends, and the rest of the net lies in the band, where repair can buffer
it. Without these buffers, repair placed its buffers over the lanes and
the legalizer moved them aside, into detours of up to twice the distance.
The hops, some 230 um of M7 with no room for a repeater, carry a rule of
twice the width and spacing on M7: at the usual width the worst foot saw
445 ps of slew against 320 ps at sign-off, and the flow's extraction read
277 ps with the rule. Where the hops cluster over a lane, M7 fills up
and the router takes some down the 12 um channels between lanes on M5,
which hold no cells; there the least width gave up to 634 ps in sign-off.
The hop rule therefore also takes M5 at three times its width and twice
its spacing, set before global routing: the worst foot then read 347 ps
in sign-off, still over the limit (run record "Lane hops on the top").
The router does not draw the rule's widths, however: in the routed top of
commit ``aef7887`` every hop segment on M5 and M7 lies at the layer's own
width, as sign-off's extraction reads it, and the flow's extraction and
timer read the worst foot some 100 ps under sign-off's (run record "Port
window and lane hops of the top").

The top's signal wires are estimated on M4 and M5, which carry its long
wires, rather than with the platform's average, which has 1.6 times M4's
resistance. A soft placement blockage keeps the 5 um beside the pin side
of each window macro free of cells in global placement, since the macros'
pin wires leave on M4 there.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - edge
     - layers
     - ports, from south to north or west to east
   * - west
     - M4, M6
     - ``host_res_``, ``host_op_``, resets, ``test_mode`` and scan, ring
   * - north
     - M5
     - AXI address and response channels over the west column, then
       ``axi_rdata`` and ``axi_wdata`` byte by byte over the lanes with the
       data handshakes in the middle, then ``axi_wstrb``
   * - east
     - M4, M6
     - ``res_``, beside the band
   * - south
     - M5
     - the fill bits of each pair under it, ``clk`` and the fill controls
       in the middle

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - straps
   * - both
     - M1, M2
     - rails along the rows
   * - lane
     - M5
     - 0.12 um every 2.7 um, and over each macro pairs of 0.312 um straps
       (0.1 um apart) every 2 um, one pair astride the macro's centre
   * - lane
     - M6
     - 0.288 um every 5.4 um, the lane's supply pins
   * - top
     - M5
     - 0.12 um every 5.4 um outside the lanes, and every 5.4 um over each
       window macro
   * - top
     - M6
     - 0.288 um every 10.8 um outside the lanes
   * - top
     - M7
     - 0.544 um every 10.8 um, joined to the lanes' M6 straps; the lane
       pitch, 140.4 um, is 13 of these pitches, so every lane has the same
       straps over it
   * - top
     - M8, M9
     - 1.6 um every 5.4 um, the M9 straps being the top's supply pins; the
       1.1 um between a VDD and a VSS strap keeps the deck's 1 um between
       M8 (and M9) shapes with edges over 1 um long

The macros' supply pins run across them on M4 and are joined by the M5
straps above them. Sign-off draws each vector file macro's current at the
macro's centre; with straps every 10.8 um and 0.12 um straps every 4 um
over the macros the lane dropped 2.34%, and with this grid 0.61%, against
its 1% share. At the top, with M5 every 10.8 um, M7 every 21.6 um and
the meshes every 25 um, sign-off read 8.09% at the lanes' supply
terminals against the top's 2% share, and our grid study (``make
grid-study``) 8.10%; on the grid above the study reads 0.90% at a lane
and 1.13% at a cell on VDD (run record "Supply grid of the top"). Sign-off's
runs on that grid read the same 0.90% on VDD, but 2.63% to 2.64% on VSS at
the lanes' terminals, over the share (the last on the layout of ``7a3ca4d``,
run record "The host port window of the top"), and so does the study, which
now reads both nets. The net that drops more follows the M7 straps' positions over
the lanes: with VDD's and VSS's M7 straps swapped the study reads 2.59% on
VDD and 1.00% on VSS, and with M7 straps every 5.4 um 0.81% and 1.33%, a
grid not laid out yet (run record "Whole sign-off of the top at 76c9df7"). The top's M5
and M6 straps stop 3 um short of each
lane's sides, since the lanes' exchange pins on M4 and M6 face each other
across the channels, and straps that reached the lane's edge shorted to
them in the first detailed route. The vias between M6 and M7 are spaced 0.078 um and
those between M8 and M9 0.114 um, as the kit's via spacing rules need.

Tracks across the lane boundaries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Over the lanes only M7 is free for signals, so every wire from one lane's
column to another's runs in the band. Above the window macros (63.2 um) the
band offers about 22 tracks per um on M2, 21 on M4 and 14.5 on M6 once the
rails and straps are taken off. Over the macros (46.8 um) only M6 runs
across. That gives about 4,320 horizontal tracks at each lane boundary.
The counts below are those of the 90 um band, whose 3,170 tracks were too
few once the clock tree was in.

.. list-table::
   :header-rows: 1

   * - boundary
     - nets with a pin in the band that span it
     - share of the tracks
   * - lane 0 to lane 1
     - 1,425
     - 45%
   * - lane 1 to lane 2
     - 2,727
     - 86%
   * - lane 2 to lane 3
     - 1,387
     - 44%

The count is an upper bound, since some of these nets could also route
through the north strip. The global route of the placed top leaves no
gcell edge short of a track, and uses 14.5% of the signal tracks on M2 to
M7. Its tightest spot, over the east window macro under lane 1 where the
nets between lanes 1 and 2 cross, asks for 135% of what detailed routing
can fill, and 6.1% of the die is above 100%.

Layout results
~~~~~~~~~~~~~~

Both levels run through placement, clock tree, global and detailed
routing, a timing repair on the routed design, fill and the GDS merge. The
top also repairs hold in the shift mode after its clock tree, since that
mode times hold from ``rst_n`` into the first stage of the core reset
synchronizer, which the functional mode leaves out; the nets and buffers of
that repair are then kept from the functional repairs that follow. On the
global routes the top takes every hold buffer out of the fan-out of the
host inputs up to the registers and repairs hold with SLVT buffers alone,
whose delay at SS is some 2 times what they give at FF against 2.5 to 3
for RVT ones, then setup; it buffers again any input that its repairs have
left without a buffer of its own. The routed top's repair loop and its
hold repair use SLVT buffers alone too. After that loop, hold that still
misses is mended at setup's cost, since a hold miss fails at any clock, and
a hold buffer at a host register's data pin moves to the input of the
driving gate by which the earliest path enters, where the latest path
enters by another input and the other inputs keep their hold; the nets
that these edits touch are routed again. The figures below are the flow's
own, from the runs recorded as ``2026-12-26_reset_layout`` (the lane, and
the top up to its clock tree) and ``2026-12-26_host_window`` (the top from
its global routes on) in ``runs/``: setup at
the slow corner and hold at the worse of the slow and fast corners, with 5%
derates, 25 ps of setup and 8 ps of hold uncertainty, on wires estimated
from the placement, on the global routes, and on parasitics extracted from
the routed layout. The macros of both levels have a typical view only, and
the top reads the lane as its timing views, so paths inside a lane are not
in the top's figures.

.. list-table::
   :header-rows: 1

   * - stage
     - lane setup
     - lane hold
     - top setup
     - top hold
   * - placement
     - +47.2 ps
     - +13.9 ps
     - +36.6 ps
     - +15.4 ps
   * - clock tree
     - +32.0 ps
     - +10.0 ps
     - +0.0 ps
     - -87.1 ps
   * - global routes, after repair
     - +29.8 ps
     - +10.0 ps
     - -82.2 ps
     - +0.7 ps
   * - routed and extracted, after repair
     - +28.5 ps
     - +5.9 ps
     - -16.6 ps
     - +5.5 ps

Both detailed routes end with no violation of the router's rules. The lane
fills 66% of its core at the end, and the top 64% with the lanes and macros
counted.

The top's remaining misses are the host port paths (``host_res_ready``
into the result buffer's output registers, ``host_op_scalar`` and
``host_op_insn`` into ``u_host_if``) and the window fill's capture
registers from ``fill_valid``. The host paths' budget counts from the
registers' mean clock arrival, some 640 ps at SS, and the 5% derates on the
reference and the capturing clock paths, which earn no reconvergence
credit, cost these paths some 90 ps of setup at SS and ask some 65 ps of
hold delay at FF, which SLVT hold buffers give at some 2 times their FF
delay at SS. The capturing registers' clocks also scale differently between
corners from the budget's reference. The routed repair can trade one for
the other but not meet both. A clock tree of less latency is the remedy,
and is not done: the top's tree is as deep with the lanes' clock pins taken
off it (640 to 668 ps at SS in a probe on the same placement, run record
"The host port window of the top"), trials with larger buffers, a slew aim,
a skew bound and a trunk of our own to the lanes left it at 600 ps or more
(run record "Lane grid, top clock tree and port hold, whole sign-off of
both levels"), and clocking the host registers one buffer earlier broke the
clocks check's bound on port registers (run record "Both levels laid out
again after the reset changes").

Timed flat, with each lane copy's netlist and parasitics in the top's
(``make flat-timing`` on the top's netlist and parasitics of its ``--only``
sign-off run on the layout of ``7a3ca4d`` and the lane's of an ``--only
parasitics`` run on the lane's layout), the design misses setup by 20.1 ps
at SS on the host port paths and meets hold with 2.2 ps at FF; the worst
paths across a lane's boundary have +111.2 ps (setup, out of lane 2) and
+41.7 ps (hold, out of lane 3).

Clock trees
~~~~~~~~~~~

The lane's tree drives 17,848 registers and the 16 vector file macros from
its ``clk`` pin on the south edge. The top's tree drives its own registers,
the window macros and the lanes' clock pins, and balances the lanes'
registers, behind each lane's own tree as its timing view gives it, against
the top's registers. ``ring_clk`` has a small tree of its own. Latencies
are the mean arrival at the registers, midway between early and late, with
the least and the most, on the extracted parasitics of the final stage. The
table was measured on an earlier layout of both levels and not again on the
layouts of ``da6c5d6`` and ``7a3ca4d``, which share their clock trees. On
those the lane's whole sign-off run reads a mean latency of 291 ps at SS
and 182 ps at FF for the lane's ``clk``, and the top's ``--only`` run on the
layout of ``7a3ca4d`` finds the register clock pin nearest the mean arrival
at 637 ps at SS and 399 ps at FF.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - registers
     - mean latency
     - range
   * - lane ``clk``
     - slow
     - 17,848
     - 282.1 ps
     - 268.5 to 298.4 ps
   * - lane ``clk``
     - fast
     - 17,848
     - 174.7 ps
     - 162.6 to 188.4 ps
   * - top ``clk``
     - slow
     - 17,646
     - 628.8 ps
     - 595.8 to 650.2 ps
   * - top ``clk``
     - fast
     - 17,646
     - 383.3 ps
     - 371.4 to 407.2 ps
   * - top ``ring_clk``
     - slow
     - 60
     - 167.8 ps
     - 166.6 to 173.1 ps

The clock nets are estimated on M5 and routed on M4 to M6 in the lane and
M4 to M7 at the top. A clock gate whose enable came straight from a port
(the fill capture and the result buffers' output registers) missed its
enable's setup, since the gate stands near the root of its subtree, some
200 ps before its registers see the clock. Those gates now open on a
registered condition, and the port's signal selects between new and held
data in front of the registers.

.. figure:: images/vdsp_lane_routed.png

   The routed lane.

.. figure:: images/vdsp_top_routed.png

   The routed top, with the lanes' own layouts in place.

Lane views
~~~~~~~~~~

The lane is handed to the top as an abstract LEF, which closes every layer
up to M6 over its outline, and as a Liberty model of its routed layout, on
the extracted parasitics of its final stage, for each corner
(``vdsp_lane_slow``, ``vdsp_lane_typical`` and ``vdsp_lane_fast``). Each model is written in a session that loads only its
corner's cell libraries, from the functional constraints without a driving
cell on the clock port. A driver there would be counted into every arc of
the model, and a session with several corners would give every model the
slow corner's clock-to-output times.

Scan
~~~~

Every flip-flop but the synchronizer stages is replaced by its scan twin
after the floorplan. The stages of ``reset_sync`` and ``sync_bit`` are
found by their instance names and stay plain flip-flops, and the floorplan
check fails if any of them is a scan flip-flop.

The chains are stitched by location after the first global placement. The
flip-flops of each clock are ordered in a serpentine over horizontal strips
(5.4 um in the lane, 10.8 um at the top) and cut into equal pieces, one for
each chain of that clock, so each chain keeps to one part of the block.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - clock
     - flip-flops a chain
     - from and to
   * - lane
     - 4
     - ``clk``
     - 4,458, the last one the register that drives ``scan_out``
     - ``scan_in[n]`` to ``scan_out[n]``
   * - top
     - 3
     - ``clk``
     - 5,878
     - ``scan_in[16]`` to ``[18]``, ``scan_out[16]`` to ``[18]``
   * - top
     - 1
     - ``ring_clk``
     - 54
     - ``scan_in[19]`` to ``scan_out[19]``
   * - top
     - 16, through the lanes
     - ``clk``
     - 4,458
     - ``scan_in[4k+n]`` to ``scan_out[4k+n]`` for lane k

The scan flip-flops have an inverting output only, so the data inverts at
every stage and each chain's parity follows its length. No chain ends on a
synchronizer stage, since those stay plain flip-flops and are on no chain.
``scan_en`` reaches the scan flip-flops through a buffer tree that repair
builds (in the lane, ten levels with at most 44 loads a buffer). The layout
leaves ``scan_en`` free while it times and repairs, so the shift paths from
each flip-flop to the next get their hold repair, and the sign-off modes
hold it by case analysis.
