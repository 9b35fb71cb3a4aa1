Cluny-VDSP plan review
======================

Each finding of the plan review below comes with a failing case worked
through the plan. The first ten came before design work. The second group
(S1 to S5) came from a later reading of the plan, before any of it was run. Every
finding has a fix in the specification and a test or run that shows it. The
result column gives the last run of that test, and "open" where the test or
run has not been made yet.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 26 18 10

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - result
   * - R1
     - A cut under lane 1 carries 1,024 fill wires, 1,024 rotator wires and
       512 AXI wires against about 1,760 tracks in a 62 um band.
     - high
     - Pair k of the window holds column k of both words, so fill bits stay
       under their pair. The band is 110 um and the tracks are budgeted.
     - global route after the clock tree and detailed route of the top,
       track budget in the floorplan section of the specification
     - pass: no overflow and no router violation, record
       2026-12-23_first_pass (at 90 um the global route after the clock
       tree failed)
   * - R2
     - Swapping the small XOR, XNOR and majority cells at the ECO alone
       exceeds the cap of 5% of instances.
     - high
     - Synthesis leaves out every cell that the announced ban names, from
       the same script that the ECO uses, and closes with 25 ps of margin.
     - banned-cell count on each netlist in CI
     - pass: 0 banned cells in every netlist
   * - R3
     - A clock gate that is closed during reset leaves its registers'
       valid bits random.
     - high
     - The ``clock_gate`` wrapper opens while its domain's reset is
       asserted, and the minimum reset covers two gated edges.
     - four-state reset simulation (``make reset-xcheck``), bench run
       ``test=reset``
     - pass: no control output unknown after both resets at their minimum
       length from an all-X start, on the RTL, the synthesized top and both
       final layout netlists
   * - R4
     - With the result ports held off for 40 cycles, the sixth SAD result
       has no place and is dropped.
     - high
     - A result credit is taken at issue and returned when the port hands
       the result out.
     - bench run ``test=backpressure``
     - pass
   * - R5
     - A core reset after 6 of 16 write beats leaves the interconnect
       waiting for 10 beats, which the next store then supplies.
     - high
     - ``rst_n`` is also the interconnect's ARESETn, and the integration
       notes say so.
     - bench run ``test=axi`` (reset in a read and in a write burst)
     - pass
   * - R6
     - A ring write whose acknowledge is cleared by a core reset is carried
       out again after the reset.
     - medium
     - The core side acts only on a request that it has seen low since its
       reset ended, and the node refuses or abandons accesses while its
       copy of the core reset is asserted.
     - bench run ``test=ring`` (reset in each cycle of a transfer)
     - pass
   * - R7
     - A 3x3 filter with the read-out on the MAC unit reaches only 115 of
       128 MACs a cycle.
     - medium
     - READOUT is a unit of its own with its own port on the accumulator
       array.
     - bench run ``test=workload``, figure ``macs_per_cycle``
     - pass: 125.5 MACs a cycle (98.0%)
   * - R8
     - Continuous window loads keep ``fill_ready`` low and the lanes' load
       port busy, so fills and AXI loads starve.
     - medium
     - A waiting fill blocks the next window load, and an AXI chunk that
       has waited 16 cycles reserves the next free slot and port.
     - bench run ``test=starve``
     - pass
   * - R9
     - A shuffle read three cycles late writes its last chunk after a
       younger ALU result to the same register, and a window load issued
       after a shuffle to the same register is overwritten by it.
     - medium
     - Busy-until counters for every slot and a destination check against
       in-flight producers and readers.
     - bench run ``test=hazards`` against the reference model
     - pass
   * - R10
     - At 16 bytes a lane, a slide by one puts zero into pixel 63 of every
       row.
     - low
     - A registered path from lane 3 to lane 0 keeps the row at 128 pixels
       at that width.
     - the slide tests at the built width (32, where a chunk is a whole
       row and the path is not needed)
     - pass at 32
   * - S1
     - A load after a store to the same address sends its read burst while
       the store's write response is outstanding, and the interconnect may
       serve the read first.
     - high
     - A read burst waits for the write responses of every earlier store,
       and a write burst for the last read beat of every earlier load.
     - bench run ``test=axi`` with a memory that serves reads ahead of
       pending writes
     - pass
   * - S2
     - An asynchronously asserted reset reaches the data flip-flops of
       ``res_`` before the valid flip-flop, so a zero SAD is offered as a
       result.
     - high
     - The reset synchronizers synchronize assertion as well as release,
       so every synchronous reset changes only at a clock edge.
     - bench run ``test=reset`` (no port offers a record that the model
       does not expect), and timing of the reset paths
     - pass, also from a random start state (the twelfth bench run)
   * - S3
     - A fill accepted just as a window load starts waits behind two
       loads, and a later load of the same row reads the old pixels.
     - medium
     - A window load does not issue while an accepted fill waits, so every
       fill accepted before the load's acceptance is written first.
     - bench run ``test=hazards`` (fill just before the load of its row)
     - pass
   * - S4
     - A MAC and a SAD loop take all four read slots in every cycle, so a
       store never gets a slot.
     - medium
     - An AXI chunk that has waited 16 cycles keeps the next slot that
       frees from new streams until it has moved.
     - bench run ``test=starve`` (store amid MAC and SAD streams)
     - pass
   * - S5
     - A ring write that arrives in the first ring cycle after the core
       reset is accepted and discarded, because the node's copy of the
       reset has not cleared.
     - medium
     - The ring port refuses frames for this node, with back-pressure,
       until its copy of the core reset has cleared.
     - bench run ``test=ring`` (write in the first ring cycle after
       release)
     - pass
