Cluny-VDSP interface
====================

Cluny-VDSP executes decoded vector operations that a host core sends over a
valid/ready port. A vector is 1,024 bytes and is held in one of 32 vector
registers (``v0`` to ``v31``). Results come back as scalars on the host port
or as records on the ``res_`` stream. Pixels enter through the search window,
which the frame DMA fills, and vectors move to and from memory over a 512-bit
AXI4 master. A configuration ring on its own clock reaches a few registers.

Every port but the ring is synchronous to ``clk`` and sampled on its rising
edge. A valid/ready transfer happens at an edge where both are high. Valid
never waits for ready, and data holds while valid is high and ready is low.

The outcome of a program is the outcome of running its instructions one at
a time in the order in which they were accepted. Everything in this document
that is not stated as free follows from that rule.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - port
     - dir
     - bits
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 1.15 GHz (869.5 ps), 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, also the AXI interface's ARESETn
   * - ``ring_clk``
     - in
     - 1
     - configuration ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low
   * - ``host_op_valid``
     - in
     - 1
     - an instruction is offered
   * - ``host_op_ready``
     - out
     - 1
     - the queue takes an instruction at this edge
   * - ``host_op_insn``
     - in
     - 32
     - instruction word
   * - ``host_op_scalar``
     - in
     - 64
     - scalar operand of the instruction
   * - ``host_res_valid``
     - out
     - 1
     - a scalar result is offered
   * - ``host_res_ready``
     - in
     - 1
     - the host takes the result
   * - ``host_res_data``
     - out
     - 64
     - scalar result
   * - ``fill_valid``
     - in
     - 1
     - the frame DMA offers a half-row
   * - ``fill_ready``
     - out
     - 1
     - the window takes the half-row
   * - ``fill_row``
     - in
     - 6
     - window row, 0 to 63
   * - ``fill_half``
     - in
     - 1
     - 0 for bytes 0 to 127 of the row, 1 for bytes 128 to 255
   * - ``fill_data``
     - in
     - 1024
     - 128 pixels, byte n in bits 8n+7 to 8n
   * - ``res_valid``
     - out
     - 1
     - a SAD record is offered to the mode-decision block
   * - ``res_ready``
     - in
     - 1
     - the mode-decision block takes the record
   * - ``res_data``
     - out
     - 128
     - SAD record
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - 
     - 
     - AXI4 master, listed below
   * - ``ring_in_valid``
     - in
     - 1
     - a ring frame is offered by the previous node
   * - ``ring_in_ready``
     - out
     - 1
     - this node takes the frame
   * - ``ring_in_data``
     - in
     - 48
     - ring frame
   * - ``ring_out_valid``
     - out
     - 1
     - a ring frame is offered to the next node
   * - ``ring_out_ready``
     - in
     - 1
     - the next node takes the frame
   * - ``ring_out_data``
     - out
     - 48
     - ring frame
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - bypasses the reset synchronizers for test, 0 in functional mode
   * - ``scan_in``
     - in
     - 20
     - scan chain inputs, four for each lane and four for the top
   * - ``scan_out``
     - out
     - 20
     - scan chain outputs

The host port lies on the west edge with the ring, clocks, resets and scan
(``clk`` enters at the middle of the south edge), the fill port on the south
edge, the AXI4 master on the north edge and the result stream on the east
edge. The external delays are 565 ps (``host_``), 390 ps (``fill_``),
350 ps (``axi_``), 435 ps (``res_``) and 4 ns (``ring_``), so every input is
captured by a flip-flop next to its pin and every output comes from one.

AXI4 master
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - port
     - dir
     - bits
     - value
   * - ``axi_awvalid``, ``axi_awready``
     - out, in
     - 1, 1
     - write address handshake
   * - ``axi_awaddr``
     - out
     - 40
     - burst address, a multiple of 1,024
   * - ``axi_awlen``
     - out
     - 8
     - always 15 (16 beats)
   * - ``axi_awsize``
     - out
     - 3
     - always 6 (64 bytes a beat)
   * - ``axi_awburst``
     - out
     - 2
     - always 1 (INCR)
   * - ``axi_awcache``, ``axi_awprot``
     - out
     - 4, 3
     - from the AXI_ATTR register
   * - ``axi_wvalid``, ``axi_wready``
     - out, in
     - 1, 1
     - write data handshake
   * - ``axi_wdata``
     - out
     - 512
     - write data, byte n in bits 8n+7 to 8n
   * - ``axi_wstrb``
     - out
     - 64
     - always all ones
   * - ``axi_wlast``
     - out
     - 1
     - last beat of the burst
   * - ``axi_bvalid``, ``axi_bready``
     - in, out
     - 1, 1
     - write response handshake
   * - ``axi_bresp``
     - in
     - 2
     - write response
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - 1, 1
     - read address handshake
   * - ``axi_araddr``, ``axi_arlen``, ``axi_arsize``, ``axi_arburst``, ``axi_arcache``, ``axi_arprot``
     - out
     - 40, 8, 3, 2, 4, 3
     - as for the write address
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - 1, 1
     - read data handshake
   * - ``axi_rdata``
     - in
     - 512
     - read data
   * - ``axi_rresp``
     - in
     - 2
     - read response
   * - ``axi_rlast``
     - in
     - 1
     - last beat of the burst

The master uses no IDs, so every read burst returns in order and every write
response comes in order. Each vector load or store is one burst of 16 beats.
Beat 2c holds bytes 128c to 128c+63 of the vector and beat 2c+1 bytes
128c+64 to 128c+127. ``axi_bready`` and ``axi_rready`` are high whenever the
master has a burst outstanding and room to take the beat. A response other
than OKAY sets a sticky bit in the STATUS register. The data of an errored
read is written to the register all the same.

Instructions
------------

An instruction is the 32-bit word on ``host_op_insn`` with the 64-bit
``host_op_scalar``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31 to 27
     - opcode
   * - 26 to 22
     - ``vd``, destination register
   * - 21 to 17
     - ``vs1``, first source register
   * - 16 to 12
     - ``vs2``, second source register
   * - 11 to 0
     - ``func``, function of the unit

A vector holds bytes 0 to 1,023. Chunk c is bytes 128c to 128c+127, which
is one 128-pixel row segment. In the tables below ``a`` and ``b`` are bytes
at the same place n of the two operands, ``s`` is ``host_op_scalar[7:0]``,
and a row is the chunk that contains n. Arithmetic on bytes is modulo 256
unless stated.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - code
     - name
     - operation
   * - 0x01
     - ``ALU.VV``
     - ``vd[n] = f(vs1[n], vs2[n])`` with f from ``func`` (ALU functions)
   * - 0x02
     - ``ALU.VS``
     - ``vd[n] = f(vs1[n], s)``
   * - 0x03
     - ``MAC.VV``
     - ``acc[n] = p + vs1[n] * vs2[n]``
   * - 0x04
     - ``MAC.VS``
     - ``acc[n] = p + vs1[n] * s``
   * - 0x05
     - ``READOUT``
     - ``vd[n] = saturate(round(acc[n]) >> shift)``
   * - 0x06
     - ``SAD``
     - sum over n of ``|vs1[n] - vs2[n]|``, unsigned, to a result port
   * - 0x07
     - ``SHUFFLE``
     - byte permute of ``vs1`` under the control vector ``vs2``
   * - 0x08
     - ``SLIDE``
     - ``vd[n] = vs1[n + k]`` or ``vs1[n - k]`` inside the row, 0 outside
   * - 0x09
     - ``WINDOW.LOAD``
     - chunk c of ``vd`` is window row (y + c) mod 64, bytes o to o+127
   * - 0x0a
     - ``LOAD``
     - ``vd`` = 1,024 bytes of memory at the AXI address
   * - 0x0b
     - ``STORE``
     - 1,024 bytes of memory at the AXI address = ``vs1``
   * - 0x0c
     - ``FENCE``
     - returns ``host_op_scalar`` on ``host_res`` once every earlier
       instruction has completed. A SAD has completed when its result is
       in the buffer of its port, whether or not the port has handed it out

Any other opcode is taken from the port and has no effect. Fields that an
instruction does not use are ignored.

ALU functions
~~~~~~~~~~~~~

``func[3:0]`` selects the function, ``func[4]`` reads both operands as
signed, and ``func[5]`` saturates ADD and SUB to the signed or unsigned range
of the bytes. The position p of byte n within its row is n mod 128.

.. list-table::
   :header-rows: 1

   * - func[3:0]
     - name
     - result
   * - 0
     - ADD
     - a + b
   * - 1
     - SUB
     - a - b
   * - 2
     - MIN
     - the smaller of a and b
   * - 3
     - MAX
     - the larger of a and b
   * - 4
     - AVG
     - (a + b + 1) >> 1, computed in nine bits
   * - 5
     - ABSDIFF
     - \|a - b\|, 0 to 255 in either signedness
   * - 6
     - AND
     - a & b
   * - 7
     - OR
     - a \| b
   * - 8
     - XOR
     - a ^ b
   * - 9
     - SHL
     - a << b[2:0]
   * - 10
     - SHR
     - a >> b[2:0], arithmetic when signed
   * - 11
     - INDEX
     - p + b
   * - 12
     - MOVE
     - a
   * - 13 to 15
     - 
     - 0

Multiply-accumulate and read-out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The accumulator array holds one signed 24-bit sum ``acc[n]`` for each of the
1,024 byte places. ``func[0]`` is 1 to add to the sum (``p = acc[n]``) and 0
to start a new one (``p = 0``). ``func[1]`` reads ``vs1`` as signed and
``func[2]`` reads the second factor (``vs2`` or ``s``) as signed. Sums wrap
modulo 2^24.

READOUT shifts each sum right by ``func[4:0]`` places (arithmetic, 0 to 31).
When ``func[5]`` is 1 and the shift is not zero it first adds
``1 << (shift - 1)``, without wrapping. ``func[6]`` saturates the result to
-128 to 127 (1) or 0 to 255 (0). The sums are left as they were.

Shuffle and slide
~~~~~~~~~~~~~~~~~

Both work on each row in four groups of 32 bytes (group g holds positions
32g to 32g+31), and a byte can only come from its own group or the
neighbouring group on either side. For SHUFFLE, byte n of ``vs2`` controls
two steps. Bits 6 and 5 pick the source of place n for the second step: 0 is
the group's own bytes, 1 the group below (positions 32 lower), 2 the group
above (positions 32 higher) and 3 zero. A neighbour outside the row reads
zero. Bits 4 to 0 then pick, for output byte n, which of its group's 32
places it takes. In other words, with ``j = n mod 32`` and ``G = n - j``,
``x[G + j] = source(sel[G + j])[G + j]`` and ``vd[n] = x[G + idx[n]]``.

SLIDE takes ``k = min(func[5:0], 32)``. With ``func[6]`` = 0 the row moves
down (``vd[n] = vs1[n + k]``), with 1 it moves up (``vd[n] = vs1[n - k]``).
Bytes that would come from outside the row are zero.

Sum of absolute differences
~~~~~~~~~~~~~~~~~~~~~~~~~~~

SAD sums ``|vs1[n] - vs2[n]|`` over all 1,024 bytes as unsigned bytes, which
needs 18 bits. With ``func[0]`` = 0 the result goes to ``host_res_data`` as
``{host_op_scalar[31:0], 14'b0, sad}``, and with ``func[0]`` = 1 it goes to
``res_data`` as ``{host_op_scalar[63:0], 46'b0, sad}``. The scalar is a tag
of the host's choosing, such as the candidate's motion vector.

Window load
~~~~~~~~~~~

``host_op_scalar[5:0]`` gives the first row y and ``host_op_scalar[14:8]``
the byte offset o (0 to 127). Chunk c of ``vd`` is bytes o to o+127 of
window row (y + c) mod 64. The window holds 64 rows of 256 pixels.

Vector load and store
~~~~~~~~~~~~~~~~~~~~~

``host_op_scalar[39:0]`` is the byte address. Bits 9 to 0 are ignored, so a
vector never crosses a 1,024-byte boundary. Byte n of the vector is memory
byte address + n.

Ordering
--------

The result of a program is that of sequential execution in acceptance order,
with the exceptions stated here. The table lists every case in which two
requests meet on one address or resource.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - two instructions write one vector register or the accumulator array
     - the later one's data remains, chunk by chunk
   * - an instruction reads a register that an earlier one writes
     - it reads the earlier one's data, and one that is later in order
       never changes what it reads
   * - an AXI load and an AXI store to one address, in either order
     - in program order. A load's read burst is sent only after the write
       responses of every earlier store, and a store's write burst only
       after the last read beat of every earlier load
   * - a fill and a window load on one row
     - a window load reads each half-row as one whole fill, never an older
       one than an earlier window load read, and it sees every fill
       accepted at an edge before the edge at which it was accepted on
       ``host_op``. A fill accepted later may or may not be seen, but one
       accepted after the result of a FENCE that follows the load is
       offered on ``host_res`` is never seen by it
   * - two fills of the same half-row
     - the later one remains
   * - SAD results and FENCE on ``host_res``
     - in program order
   * - SAD records on ``res_``
     - in program order
   * - a ring write against ``rst_n`` or ``ring_rst_n``
     - see Configuration ring
   * - back-pressure on ``host_res`` and ``res_``
     - no result is lost. An instruction that returns a result waits in
       the queue until its result has a place in the buffer of its port.
       The buffers hold 8 results each, their output registers included,
       so with ``host_res_ready`` and
       ``res_ready`` low the queue fills and ``host_op_ready`` falls

Throughput and latency
----------------------

Each unit runs one instruction at a time for eight cycles, one chunk a
cycle, and a dependent instruction follows its producer one chunk behind.
With the window filled, a loop of WINDOW.LOAD and SAD keeps the SAD unit busy
in every cycle (128 byte pairs a cycle), and a loop of MAC with READOUT keeps
the MAC unit busy in every cycle (128 multiply-accumulates a cycle), as long
as the two sources of each SAD and MAC.VV lie in different bank slots.

Two registers whose numbers are equal modulo 4 (v0 and v4, say) would share
a slot if they were read in the same cycle. An instruction with two such
sources reads one of them at least one cycle after the other, and holds its
unit for one more cycle for each cycle of that gap. One register named as
both sources is read once and costs nothing. A loop of WINDOW.LOAD to v4
and SAD of v4 with v0 therefore gives one SAD every nine cycles (8/9 of the
peak, 113.8 byte pairs a cycle), and each MAC.VV with two such sources
costs a MAC loop at least one cycle.

An instruction accepted at edge A can issue at the end of cycle A+2 at the
earliest, and does so when nothing in the machine conflicts with it. The
latencies from issue (the issue decision cycle I) to the first write of the
destination are below. Chunk c follows c cycles later, and a source that
is read late (d cycles, 0 to 3, to avoid a bank conflict) moves all of them
d cycles later.

.. list-table::
   :header-rows: 1

   * - unit
     - first bank write (end of cycle)
     - notes
   * - ALU
     - I + 7
     - 
   * - MAC (accumulator)
     - I + 7
     - 
   * - READOUT
     - I + 7
     - reads the accumulators in cycle I + 4 + c
   * - SHUFFLE, SLIDE
     - I + 9
     - two cycles of neighbour exchange
   * - WINDOW.LOAD
     - I + 7
     - six cycles after the window address register, against a limit of 7
   * - SAD
     - result in the port buffer at the end of I + 19
     - 
   * - LOAD, STORE
     - as the AXI bursts allow
     - 

The window load's address register is loaded at the end of cycle I + 1
(E0). The macros sample it at E1, the read data is registered at E2, the
rotator's two stages at E3 and E4, the lane's input flip-flop at E5, and the
bank writes at E6, so the data reaches the lane banks six cycles after its
address is registered.

Resets
------

``rst_n`` resets everything clocked by ``clk``, and ``ring_rst_n`` the ring
node. Either can be asserted alone, at any time and asynchronously to either
clock. Each reset is synchronized to its clock at assertion and at release,
so every register behind it changes only at a clock edge. Only the three AXI
valids follow ``rst_n`` directly.

Let A be the first rising edge of ``clk`` at which ``rst_n`` is sampled
low. The top's registers are reset at edge A+2 and at every later edge of
the reset, and the lanes' two edges later, since the control broadcast and
the lane's own input each register the reset once more. Let R be the first
rising edge at which ``rst_n`` is sampled high again. The top's registers run
from edge R+2 and the lanes' from R+4. The ports behave as follows.

.. list-table::
   :header-rows: 1

   * - ports
     - during and after a reset of ``rst_n``
   * - ``axi_awvalid``, ``axi_wvalid``, ``axi_arvalid``
     - low from the moment ``rst_n`` is low, and not high again before edge R+3
   * - ``host_op_ready``, ``fill_ready``, ``axi_bready``, ``axi_rready``
     - low at edge A+2 and at every later edge up to R+2, high again after
       edge R+2 at the earliest
   * - ``host_res_valid``, ``res_valid``
     - low after edge A+2, until a new result is offered

A transfer taken at edge A or A+1 is lost with everything else in flight, and
no port in the ``clk`` domain takes one from A+2 to R+2. The first
instruction or fill can be taken at edge R+3, and it is carried out normally,
since its control reaches the lanes two edges after issue, at R+5 at the
earliest.

The vector registers, the accumulators and the window contents are kept
through a reset of ``rst_n``, except what an instruction or fill in flight
was writing before the reset reached it. They are undefined after power-up.
The configuration registers return to their reset values.

``rst_n`` is also the ARESETn of the interconnect port for this master, so
the interconnect forgets an unfinished burst at the same time, and no burst
is left half done on either side.

The minimum length of ``rst_n`` is three ``ring_clk`` periods plus four
``clk`` periods (33.5 ns with ``clk`` at 1.15 GHz and ``ring_clk`` at
100 MHz, 43.3 ns with ``clk`` at 300 MHz). The ``clk`` periods let at least
three edges sample the reset at any ``clk`` rate, so the core and the lanes
are reset whatever the rate. The ``ring_clk`` periods cover the ring node's
copy of the core reset, so that a ring access that the node abandons is
never carried out after the reset (see Configuration ring).

The minimum length of ``ring_rst_n`` is 30 ns (three ``ring_clk`` periods).
Both resets may be asserted together.

Configuration ring
------------------

The ring is a chain of nodes, each with a 48-bit frame port in and out, on
``ring_clk``. A frame is offered with valid and taken with ready like the
other ports.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 47 to 46
     - kind: 0 write, 1 read, 2 reply, 3 refused
   * - 45 to 40
     - hop count
   * - 39 to 32
     - register address
   * - 31 to 0
     - data

A write or read frame with a hop count of zero is for this node. Any other
write or read frame leaves with its hop count less one, and replies and
refused frames pass unchanged. A frame for this node is answered by a reply
that carries the register's value after the access, with the frame's
register address and a hop count of zero. A refused frame carries the same
hop count and address as a reply. A frame for an address that the node
does not have is answered by a reply with data 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - function
   * - 0x00
     - ID
     - read
     - 0x56445350
     - identifies the block
   * - 0x01
     - AXI_ATTR
     - read, write
     - 0x00000003
     - bits 3 to 0 drive ``axi_awcache`` and ``axi_arcache``, bits 6 to 4
       drive ``axi_awprot`` and ``axi_arprot``, bits 31 to 7 are not stored
       and read as 0
   * - 0x02
     - STATUS
     - read, write 1 to clear
     - 0
     - bit 0 is set by a read response other than OKAY, bit 1 by a write
       response other than OKAY, bits 31 to 2 read as 0
   * - 0x03
     - ISSUED
     - read
     - 0
     - instructions issued since reset, modulo 2^32 (every opcode of the
       instruction table counts, unknown opcodes do not)

All four registers are core registers, held in the ``clk`` domain. The node
reaches them through a four-phase request and acknowledge handshake, so an
access takes a few ``ring_clk`` cycles, and the node takes no other frame
meanwhile. A write changes AXI_ATTR for bursts whose address is offered
afterwards, and a burst whose address is already offered keeps its value.

The node keeps a copy of the core's synchronized reset in the ``ring_clk``
domain, through a two-stage synchronizer and one more register. Let cC be
the first edge of ``ring_clk`` at which that synchronizer samples the core's
reset low. The core's reset falls after edge A+1, so cC comes at most one
``ring_clk`` period after edge A+1. A frame for this node can be
taken up to edge cC+2. From edge cC+3 on ``ring_in_ready`` is low for a frame
for this node until the copy clears, so no access to a core register is
taken while the logic behind it is in reset. Such a frame waits at the port,
and every frame behind it waits too. Frames for other nodes that reach the
node still pass. Once the core's reset rises again, after edge R+1,
``ring_in_ready`` rises for a frame for this node at the third ``ring_clk``
edge, and a frame taken from then on is carried out normally.

If the core reset arrives while an access is under way, the node abandons the
access at edge cC+3 and answers with a refused frame (kind 3), whose data is
undefined. A reply and a refused frame each tell what became of the access:

.. list-table::
   :header-rows: 1

   * - answer
     - the access
   * - reply (kind 2)
     - was carried out, with the register's value after it in the data. If a
       core reset acts after it, the register is reset like any other.
   * - refused (kind 3)
     - was abandoned. A write may have been carried out before the core reset
       acted, and that reset then cleared it, so the register holds its reset
       value after the reset. A refused access never takes effect after the
       reset.

The last guarantee rests on the minimum length of ``rst_n``. The node may
raise its request as late as edge cC+2, and the core must still be in reset
when that request has passed its own two-stage synchronizer. The core side
acts only on a request that it has seen low since its own reset ended, so a
request that is already high when the reset ends is never acted on, and a
request that was raised before a core reset is never acted on twice.

``ring_rst_n`` alone clears the node and any frame it holds, which is lost
without a reply. Let rA be the first edge of ``ring_clk`` at which
``ring_rst_n`` is sampled low. ``ring_in_ready`` is low at edge rA+2, where
the node's registers are first reset, and at every later edge of the reset.
An access under way to a core register may then have been carried out or
not. The core side sees the request fall and completes its half of the
handshake, so the next access after the ring reset works normally.

Scan and test
-------------

``scan_en`` selects shift through 20 scan chains, four in each lane and four
at the top, one of which holds only ``ring_clk`` flip-flops. ``test_mode``
bypasses the reset synchronizers so that the tester controls the resets
directly. In functional mode both are 0.
