=========================
Torgau-ROB specification
=========================

Design
======

Torgau-ROB is the header dispatch and reorder block of the switch. It takes 1,024-bit header
vectors from the parser, deals each one to one of 16 match-action processors, holds it in a
context while the processor works on it, and sends it to the traffic manager in arrival order per
source once the processor is done. It runs at 900 MHz in ASAP7.

The switch needs 402 million headers/s at minimum packet size. The parser delivers at most one
header every two cycles (450 million/s), and egress sends at most one header every two cycles, so
the block has 12% of headroom at each end. Each processor sees about 25 million headers/s.

Each processor has ``CONTEXTS`` = 16 contexts, so a processor may keep a header for about 0.64 us
(573 cycles) on average before it runs out of contexts. The accepted range is 16 to 32. We chose 16
because it comes nearest the planned cell counts (see `Cells`_). Slot numbers, the allocation map,
the tracker's map and the context SRAMs keep room for 32 contexts, and contexts at or above
``CONTEXTS`` are never dealt.

The block has two levels:

* ``torgau_rob`` (top) holds the dispatcher, the order tracker with the egress arbiter, egress
  staging, and control and test.
* ``context_store`` (partition) is hardened once and placed four times (``u_store0`` to
  ``u_store3``). Store ``s`` serves processors ``4s`` to ``4s+3``.

Every header is named by its slot, the global context number ``{processor[3:0], context[4:0]}``.
The slot's store is ``slot[8:7]``, its local processor ``slot[6:5]`` and its context
``slot[4:0]``. The source of a header (``prs_source``) is also its order queue, one of 64.

Normal flow of one header:

#. The dispatcher accepts beat 0 only when it has already chosen a target processor, allocates the
   lowest free context of that processor, and sends both beats on the dispatch bus. One cycle after
   beat 0 it sends an append (queue, slot, length, meta) to the order tracker.
#. The store of that processor writes the header into the processor's SRAM pair and queues a start.
#. The processor reads and writes its context through its request channel and ends with a done.
#. The store forwards the done as a completion to the order tracker once every earlier request of
   that processor has been performed.
#. When the header is at the head of its queue and done, the egress arbiter grants the queue. The
   store reads the header out, and egress staging sends it to the traffic manager.
#. When beat 1 has left the egress port, the slot returns to the dispatcher's allocation map.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Relation
   * - ``core_clk``
     - 1.111 ns
     - reference
   * - ``axi_clk``
     - 2.222 ns
     - divided from ``core_clk`` outside the block, rising edges aligned
   * - ``tck``
     - 20 ns
     - asynchronous to both

The core and AXI domains are synchronous, so crossings between them are timed paths without
synchronizers. Every crossing from ``tck`` ends in a two-flop synchronizer, and the multi-bit BIST
status is captured only when the synchronized done is high. In ``shift`` and ``capture`` the tester
drives ``core_clk`` and ``axi_clk`` at 10 ns and in phase, and ``tck`` stays at 20 ns. The four
modes are ``func``, ``shift``, ``capture`` and ``bist``.

Each reset (``core_rst_n``, ``axi_rst_n``, ``trst_n``) is asynchronous and active low, and acts
alone. Every synchronizer asserts asynchronously and releases synchronously. The AXI domain has one
synchronizer. The core domain has six, each on the raw ``core_rst_n``:

* ``u_core_reset`` in the west band, for the dispatcher, the event counters and the BIST
  controller,
* ``u_east_reset`` in the east band, for the order tracker and its append register, egress
  staging, the egress stall register and the BIST engines of staging and the link regfiles,
* one in each store.

Behind the synchronizers the resets are synchronous, because no ASAP7 scan flop has an asynchronous
reset, and only control state is reset. The TAP is the exception (see below). Every ``ready``
output of the block, and ``egr_valid`` and ``proc_start_valid``, is ANDed after its register with
the output of its own synchronizer (``egr_valid`` with ``u_east_reset``). That output falls as soon
as the raw reset does, so no port accepts a transfer in the cycle in which a reset arrives.

The east band has its own synchronizer because a single one in the west band could not reach
``egr_valid`` and the tracker registers, about 550 um away, in one cycle (-238.6 ps in
``torgau_rob`` placement 1). The synchronizers of one domain can release one cycle apart. This is
harmless because nothing crosses between the bands before the first header, and that header needs
a credit, which a store sends no earlier than 4 cycles after its own release. ``reset_sync``
carries a keep attribute, because synthesis would otherwise merge synchronizers with the same clock
and reset.

Core reset alone
  Clears the dispatcher, the four stores, the order tracker, staging, the event counters, the BIST
  controller and engines. Every header in the block is lost. The AXI slave keeps running, and reads
  of core values return their reset values. The TAP is not affected. After release each store waits
  4 cycles and then returns its write-buffer credits, so ``prs_ready`` stays low for at least 6
  cycles after release. A TAP BIST request still held when the core reset ends starts one run.

AXI reset alone
  Clears the AXI slave only. A transaction in progress is dropped without a response. CONTROL
  returns to its reset value, which enables dispatch again if software had disabled it, and
  SCRATCH returns to 0. Core traffic goes on.

TAP reset alone
  ``trst_n`` clears the TAP state (Test-Logic-Reset), the instruction register (IDCODE),
  ``test_mode``, the BIST request and TDO asynchronously, with or without ``tck``. The core and AXI
  domains are not affected, and a BIST run in progress finishes. Clearing the request is a falling
  edge, which starts nothing. These TAP flops are non-scan and have asynchronous clears, because
  IEEE 1149.1 resets the TAP without ``tck``, and a synchronous clear would leave ``test_mode`` set
  while ``tck`` is stopped.

Floorplan
=========

The partition outline is derived from the placed area of the partition, at 52% utilization. The
first outline came from the first flow synthesis at 32 contexts and placed at 51.1%, and at
50.0% once the partition held 16 contexts. With the return chain and the shared write-data bus
the partition synthesized to 28,246 cells and placed at 48.7% of that outline (run record
*context_store placement 4*), so the outline was derived again from that placement.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - placed cells, taps and port buffers (placement 4)
     - 5,812
   * - 8 fakeram7_64x256 (33.25 x 46.8 um)
     - 12,449
   * - total
     - 18,261
   * - core at 52%
     - 35,117

The die is 239.058 x 150.660 um with a 1.08 um core margin, so the core is 236.898 x 148.500 um
(35,179 um2). We chose the aspect ratio so that the top comes out twice as wide as tall. With the
narrow queue entries on enables instead of clock gates (29,739 cells) it places at 51.6% (run
record *context_store routing trial 3*).

The top is built around the 2x2 partition array:

* width: a 24 um west band, two partitions, a 12 um channel, and an east band of a fifth of the
  die width, so W = (24 + 2 x 239.058 + 12) / 0.8 = 642.645 um, rounded up to 642.654 um on the
  site grid (rounded down, ``u_store1`` would reach 18 nm into the keep-out),
* height: two partition rows and a 12 um channel (313.32 um), and a strip of 12.2 um of core
  between each row and its die edge for the processor ports' buffers and the hold buffers of the
  processor inputs, so H = 339.93 um on the row grid (W / H = 1.89). With W / 2 = 320.76 um the
  strips were 2.6 um, and the top's global routing did not converge in them (run record
  *torgau_rob routing trial 3*). The height keeps the keep-out's lower edge off the row grid,
* keep-out: the north-east corner, 128.5 x 68.0 um (a fifth of each side). Placement and every
  routing and cut layer are blocked there, and rows are cut back to its edge.

The north row (``u_store0``, ``u_store1``) is placed MX and the south row (``u_store2``,
``u_store3``) R0, so processor pins face the north and south edges and the inner edges face the
channel. ``u_store1`` ends west of the keep-out. The east band under the keep-out holds the order
tracker, the arbiter, staging and the egress output. The four staging SRAMs stack against the east
edge with their pins facing west, and the four link regfiles sit in a row along the south edge.
The west band holds the dispatcher, the AXI slave, the TAP, the BIST controller and the core and
AXI reset synchronizers. The east band has its own core reset synchronizer (`Clocks, resets and
modes`_).

All four partition clock pins face the channel between the rows, and ``core_clk`` reaches them
over a buffered spine of its own along that channel. The spine is balanced so that the top's
registers are clocked the partition's insertion delay (``max_clock_tree_path`` of its slow view)
after the partition pins, which lines the partitions' registers up with the top's.

.. list-table:: Pin sides
   :header-rows: 1

   * - Edge
     - Ports
   * - west
     - parser, AXI, TAP, clocks and resets, every scan port
   * - north
     - processors 0 to 7
   * - south
     - processors 8 to 15
   * - east
     - egress

The partitions' scan ports and ``scan_en`` form one group on the west edge, from 6 to 32 um above
its middle, just above the clock and reset pins and level with the channel between the partition
rows, where the partitions' chain ends stand. The top's own chains have their ports at the south
corner of the west edge (y 1.5 to 7 um), and fourteen of them cross to the east band along the
strip under the south partitions, because along the channel they overflowed global routing
beside the crossing of the two channels. The reset synchronizers of the core and the east band are fixed before placement
beside the parser pins and the egress logic, because the raw reset, which also reaches the
partitions, pulled them into the channels.

In the partition's own frame the processor pins are on the south edge, the completion, egress
request and test pins on the north (inner) edge, and the dispatch and return buses enter on the
west edge and leave on the east edge, within 70 um of the inner edge. The scan pins (``scan_en``,
``scan_in[15:0]``, ``scan_out[15:0]``) take the west end of the inner edge, x 3 to 17 um on M5,
because that end is nearest the top's scan ports in every placement. The other control and test
pins (``core_rst_n``, ``test_mode``, ``store_id``, ``ret_east``, ``bist_start``, ``bist_done``,
``bist_fail``) follow from x 20 um to 4 um short of the edge's middle. A 512-bit bus can't cross a
12 um channel, so the wide buses go through the partitions: the west band feeds the dispatch bus
into ``u_store0`` and ``u_store2``, which forward it registered to their east neighbours, and the
return bus runs from each west store through its east neighbour to the east band. The feedthrough
registers of the stores at the row ends are unused, which is the cost of one hardened partition.

Inside the partition three 512-bit buses run from west to east: the dispatch feedthrough from the
west pins to the east pins, the return chain from ``ret_in`` through the four processor stages to
the return register, and the write-data bus from the write buffer to the four SRAM pairs. Read
beats, processor data and BIST read data stay beside their own pair. That is about 1,560 horizontal
data wires, where the first design had about 4,100 (run record *context_store routing trial 1*).
Over the SRAM stacks only M6 runs horizontally, so these buses belong in the band above them.

Each processor's SRAM pair is stacked at the east side of its quarter, with the pins facing west
into the processor's channel. The stacks stand 30 rows (8.1 um) above the core's south edge, so
that processor pins under a stack reach the channel beneath it, and each return-chain stage is
fenced in the band just above its pair (run records *context_store routing trial 3 and 4*).

The last stack stands against the east edge up to 104.9 um, and a pin beside it can reach the band
only over the SRAM on M5. The dispatch and return pins therefore keep to the top 51.66 um of the
west and east edges, whose 1,055 M4 tracks hold the 1,047 pins, so that only about 6 um of them
stand beside the SRAM (run records *context_store routing trial 5 and 6*). Global routing keeps a
tenth of each layer back, where the platform keeps a quarter.

The horizontal channel carries completions (16 x 12 wires), egress requests, read holds, credits,
appends, context frees and test control, about 300 wires against about 430 tracks on M4 and M6.

Partitions route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power from a bump array at
50 um pitch over the block outside the keep-out. The partition grid ends in M6 straps, which are
its power pins, and the top reaches them with M7.

Units and data flow
===================

Dispatcher
----------

The dispatcher sits in the west band. ``prs_ready`` comes from a copy of the ready register that
drives nothing else, ANDed with the reset. It is high for beat 0 only when a target is chosen, that
processor has a free context, its store has a credit, and dispatch is neither held nor disabled. For
beat 1 it is high while beat 1 of the current header is due. The target is the next processor after
the last one in the dealing order 0, 4, 8, 12, 1, 5, 9, 13, 2, 6, 10, 14, 3, 7, 11, 15, among
processors with a free context whose store has a credit. After reset the search starts at
processor 0. Busy processors are masked as in the output-busy lines of iRGRR/PM (*iRGRR/PM: a new
high-speed crossbar packet scheduling scheme*, section 3). While every processor has a free
context, the order gives each store one header every 8 cycles at full rate, so its three
write-buffer credits cover a credit loop of up to 24 cycles (`Write-buffer depth`_).

The beat-0 accept is registered in the take register (``take_q``) together with the target's
position, processor and context. The allocation map, the credit counts and the round-robin
pointer are all updated from it one cycle later. ``prs_valid`` therefore reaches only the
handshake registers, the take register, the append's copy of it, the bus valid and ``idle``, which
can sit beside the parser pins. In the cycle after a take, the choice takes the pointer from the
take register and needs two credits in the taken store instead of one, so it picks exactly the
target that updates at beat 0 would give. Both choices, with and without a take in flight, are
made from registers in every cycle, and ``take_q`` only selects one of them before the ready and
target registers. The append has a take register of its own without reset, so that ``take_q``
is not pulled toward the tracker.

The target choice takes two stages. The first registers, per processor, whether a free context
exists, and it reads the map together with the take not yet applied, so it sees every take as if
the map were set at beat 0. That stage still lags by one cycle, so the processor that took a header
in the previous cycle is left out for one cycle. It is last in the dealing order then, and the next
beat 0 is two cycles away, so nothing is lost. A processor that is the only one eligible gets a
header every 3 cycles.

The allocation map has 512 bits. A context is set one cycle after beat 0 and cleared by
``free_valid`` from staging. Only contexts below ``CONTEXTS`` are used. Credits count write-buffer
headers per store, one taken from the take register and one returned with each ``dsp_credit``
pulse. ``idle`` is registered and high when no context is allocated, no take is pending and no
header is half taken. The headers-in event is beat 1 on the dispatch bus.

The dispatch bus, header and append registers load in every cycle (the header copy while no beat 1
is due), because as enables they would put 589 loads on ``ready_q``. Every receiver qualifies every
field with ``dsp_valid`` or ``app_valid``.

The parser sideband (``prs_source``, ``prs_length``, ``prs_meta``) is registered at the pins in
every cycle. The append registers load from these registers and from the header copy of the
target, and ``app_valid`` follows the append's take register. The append then crosses the block
in a cycle of its own into a register at the tracker's inputs (in ``torgau_rob``, on
``u_east_reset``), so it reaches the tracker three cycles after beat 0 is accepted. This is safe
because the completion of that header comes at least four cycles later (see `Order tracker loop
and hazards`_).

Context store
-------------

Each processor owns an SRAM pair (A and B). Every cycle a pair does exactly one of: an egress read
(one beat from A and B), a dispatch write (one beat to A and B), or one processor access (A for
even words, B for odd words). The priority is:

#. egress read,
#. processor request, while a done of that processor waits (only the requests it counts),
#. dispatch write,
#. processor request.

The write buffer (``WB_HEADERS`` = 3 headers) takes the dispatch beats whose ``dsp_in_proc[3:2]``
equals the store number. The slot is chosen while the beat is on ``dsp_in`` and the choice is
registered. One cycle later the slot loads the beat and the header fields from the feedthrough
registers, so every slot enable, and the enable of every beat clock gate, is a flop output.

One 512-bit write-data bus runs from the buffer to the four SRAM pairs and carries one beat per
cycle, which is all the dispatch bus can deliver. A processor's headers are written in arrival
order. In each cycle the oldest header whose pair is free for a dispatch write issues, so a header
can pass an older one of another processor whose pair is busy. The age order comes from flops, and
only the egress reads of the cycle enter the last gate of the choice, which keeps ``erq`` on a
short path. A processor whose write waits for an older header leaves its pair idle. The bus shows
the beat issued last, and its select changes at the edge at which the SRAM captures the write.

When beat 1 issues, the slot is freed and owes a credit. In the next cycle the queue table entry is
written and the start FIFO of the processor is pushed. Start is valid 5 cycles after beat 0 is on
``dsp_in`` when nothing blocks.

A processor request is accepted into a two-entry queue with registered ready, at one per cycle
sustained. A read returns ``proc_rsp_valid`` 4 cycles after acceptance when not blocked, and
responses come in request order.

A done is accepted (its ready is a register) and counts the requests still pending at that moment,
including one accepted in the same cycle. With a count of 0 the done goes from the pins through the
16:1 queue-table lookup into the completion lane register in the same cycle. Otherwise it waits,
its counted requests outrank dispatch writes, and the lane register is loaded in the cycle in which
the last counted request issues. At most one done per processor waits, and the done channel opens
again one cycle after the forward.

``read_hold[p]`` is a register. It rises in the cycle after the fourth cycle in which a dispatch
write for processor ``p`` was ready and lost its pair to an egress read or to requests counted by a
waiting done, and falls one cycle after the last beat 1 of the processor's backlog issues. A write
is ready while its next beat is in its slot and no older header of its processor is left, which is
two cycles after beat 0 is on ``dsp_in`` at the earliest. A ready cycle in which the pair is taken
counts even if an older header of another processor holds the write-data bus, and one in which the
pair is free and the write only waits for the bus does not. The arbiter grants no queue whose head
lies in a processor whose ``read_hold`` was high in the cycle before. The order tracker registers
the holds of all four stores beside the arbiter, because the store's register is a die's width away
from the arbiter's request logic. The write gets the pair within a bounded time.

The store also carries the return path. A west store (``ret_east`` = 0) puts its own beats on
``ret_out`` in cycle 6 of the completion-to-egress table. An east store registers each ``erq``
request once more before its priority select, so its SRAMs are read one cycle later and its beats
reach the return register in cycle 6, the cycle in which the west neighbour's beats pass through
it. Both stores of a row therefore deliver in cycle 7, and the row bus never carries two beats in
one cycle. Delaying the 14-bit request instead of the 512-bit beat saves 512 flops.

The return register is fed by one 512-bit OR chain. It starts at the west edge with ``ret_in_data``
gated by ``ret_in_valid``, passes one stage per processor from processor 0 in the west to
processor 3 in the east, and ends at the return register beside the east edge pins. Each stage
adds its processor's read beat, gated by a one-hot select registered one cycle after the SRAM
capture, and sits beside that processor's SRAMs, so no read beat travels to the middle of the
partition. At most one source is valid in a cycle. The stage is a module of its own
(``store_return_stage``) and is kept in synthesis, because the flattened chain would be rebalanced
into a tree.

The delay moves every use of the east store's pairs by egress one cycle later, and nothing else
depends on it. The priority select, ``read_hold`` and the lost-cycle count all look at the pair in
the cycle of the access. A completion leaves the store only after the requests it counts have
issued, so the later read sees them as before. BIST drives the SRAM pins directly and runs only
while no header is allocated.

Order tracker and egress arbiter
--------------------------------

The 64 order queues are linked lists in four link regfiles, one per store, with one entry per slot.
Head, tail, nonempty and head-done of each queue are flops, and every slot has a completion map bit
and a head marker bit. A completion sets its map bit, and sets the head-done flag of its queue if
the slot's marker is set. The arbiter is a 64-way round robin over queues that are nonempty with a
done head, following the packet-mode rule of iRGRR/PM (section 3) and the pointer rule of iSLIP
(*Research of an iSLIP scheduling algorithm and its implementation*, section 2). The grant holds
egress for both beats of the header, and the pointer moves past the granted queue only on a grant.
A grant is issued only while ``stg_ready`` is high, so every grant issued is accepted. The search
starts after the last granted queue and wraps, and starts at queue 0 after reset. Queues skipped
for ``read_hold``, and queues without a done head, do not move the pointer.

Any two grants are at least two cycles apart, and one queue is granted at most every third cycle
(see `Order tracker loop and hazards`_). The grant reads the head's regfile entry with the read
address straight from the arbiter, so the regfile's own input register is the grant register.

Egress staging
--------------

Returned beats arrive in cycle 7 of the completion-to-egress table. A first beat bypasses staging
only when nothing older is staged, read or queued, and both its beats go to the egress output
register or the skid behind it. Otherwise the header is written to staging, beat 0 in SRAMs 0 and
1 and beat 1 in SRAMs 2 and 3, 64 headers in all, and its slot is kept in flops (64 x 9 bits). The
staging words have no room for the sideband, so it is read again from the link regfile
(``sbr_valid``, ``sbr_slot``) before the staged header leaves. The context stays allocated until
then, so its entry can't be overwritten. Headers leave in grant order. ``stg_ready`` is registered
and counts headers granted but not yet arrived. ``free_valid`` and ``header_out`` pulse when beat 1
transfers at egress.

The egress output register has a skid of three beats behind it. Bypassed beats and beats read from
the SRAMs enter the output register when it is free and the skid otherwise, in order. The bypass
and the SRAM reads are decided from registered state alone. ``egr_ready`` reaches only the output
register with its sideband, the skid and sideband FIFO pointers, the stall register and the free
register:

* A read is issued only while the output register, the skid and the reads in flight hold at most
  three beats. Every read then has a place even if ``egr_ready`` stays low from that cycle on, and
  a draining port still gets one beat per cycle (one in the output register, two reads in flight).
* A bypass needs an empty skid, so the output register and the skid can take both of its beats.
* A bypassed beat 0 that waits in the skid keeps its slot and sideband in a register of its own,
  because the grant FIFO moves on with later grants.

With the port stopped, 66 headers are granted before ``stg_ready`` falls: 64 in the staging SRAMs
and two in the output register and the skid.

Control and test
----------------

The AXI4-Lite slave runs on ``axi_clk`` and holds control, counters, BIST control and the 40
per-macro BIST results. The TAP runs on ``tck``. The registers and instructions are given in the
interface specification.

The event counters (headers in, headers out, egress stall cycles) run on ``core_clk``. Every event
passes two registers before its counter, so a count changes at the second edge after its event:

* headers in, the dispatcher's bus register and one in the counters,
* headers out, the register in staging that also drives ``free_valid``, and one in the counters,
* stall cycles, a register beside the egress port, because ``egr_ready`` arrives too late to cross
  the block, and one beside the counters.

The dispatcher's free register takes the same pulse from staging as the headers-out register of
the counters. It has no reset, so that synthesis can't merge the two into one register beside the
allocation map.

The BIST controller, on ``core_clk``, starts the March engines from AXI or the TAP. The engines of
staging and the link regfiles take the start through a register in the east band, one cycle after
the stores' engines, and the controller ignores done in the cycle of its start pulse and the next.

Memories
========

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Where
   * - context store, 2 per processor
     - fakeram7_64x256 (33.25 x 46.8 um)
     - 32
     - 8 per partition
   * - order links and sideband
     - fakeregfile_128x64 (8.36 x 33.6 um)
     - 4
     - top, east band
   * - egress staging
     - fakeram7_64x256
     - 4
     - top, east band

Every macro sits behind a wrapper with its BIST mux. The kit ships no usable simulation model, so
the project's models are written from the LEF pins. A read at the edge of a write to the same
regfile word returns the old word. All macro timing is typical-only, so every figure that depends
on it is an estimate.

.. list-table:: Context SRAM layout (context c of a processor)
   :header-rows: 1

   * - Header bits
     - SRAM word
     - Beat
     - Processor word
   * - [255:0]
     - A[2c]
     - 0
     - 0
   * - [511:256]
     - B[2c]
     - 0
     - 1
   * - [767:512]
     - A[2c+1]
     - 1
     - 2
   * - [1023:768]
     - B[2c+1]
     - 1
     - 3

.. list-table:: Link regfile entry (regfile of store ``slot[8:7]``, address ``slot[6:0]``)
   :header-rows: 1

   * - Bits
     - Field
   * - [8:0]
     - link, next slot of the queue
   * - [14:9]
     - source
   * - [28:15]
     - length
   * - [60:29]
     - meta
   * - [63:61]
     - spare, written 0

A new entry is written whole with its link pointing to its own slot. A self link marks the tail, so
the head advance recognizes the last header without the tail flops, and a stale link from the
slot's previous use is never followed. The old tail's link is written one cycle later with a mask
on bits [8:0] alone.

Staging word ``i`` holds one header across the four staging SRAMs: beat 0 in SRAMs 0 and 1, beat 1
in SRAMs 2 and 3, each 256 bits.

SRAM pins are on the left edge (M4) and need 50 ps of hold. Address, enable and write enable are
launched from flops beside the pins, and the SRAM ``clk`` and regfile ``wclk`` pins are tapped
early from the register tree, so no hold buffers are needed there. Data inputs have no flop beside
the SRAM and meet hold by wire. The regfile ``rclk`` stays on the normal tree, because its read
address comes straight from the arbiter.

Completion to egress
====================

From a done at the processor pins to the first egress beat takes exactly 8 cycles when the header
is at its queue's head and egress is idle. There is no spare cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Where
     - Work
   * - 0
     - store
     - done at the pins, pending-request count, queue-table lookup, completion lane register
   * - 1
     - channel, east band
     - map bit and head-done flag set
   * - 2
     - east band
     - arbitration, grant registered, regfile read address
   * - 3
     - channel, store
     - ``erq`` from the grant register through the priority select into the address and enable
       flops beside the SRAMs (west store) or into the request delay register (east store),
       regfile data gives sideband and link
   * - 4
     - store
     - west store: SRAM captures beat 0, beat 1 through the priority select. East store: beat 0
       through the priority select
   * - 5
     - store
     - west store: SRAM data (218 ps) through the return chain into the return register. East
       store: SRAM captures beat 0
   * - 6
     - row
     - west store's beat along the east store's return chain into its return register, east
       store's own beat from its SRAMs joins the chain at its stage
   * - 7
     - east band
     - bypass into the egress output register
   * - 8
     - port
     - first beat valid at ``egr_data``

Beat 1 follows one cycle behind. Two store inputs reach their first register through logic, the
done through the queue lookup and ``erq`` through the priority select of a west store. Their
budgets are in `Sizes and margins`_.

Order tracker loop and hazards
==============================

Cycle G is the arbitration cycle (cycle 2 above).

.. list-table:: Grant loop
   :header-rows: 1

   * - Cycle
     - Work
   * - G
     - Requests are head-done and not held, which needs the order tracker's register of
       ``read_hold`` (the store's hold one cycle later) low for the head's processor. Round robin
       picks a queue, and the head slot goes straight to the regfile read address. Grant, slot and
       ``erq_valid`` are registered at the end of G.
   * - G+1
     - ``grt_*`` and ``erq_*`` come out of flops, the regfile gives the sideband and the link. The
       head moves to the link, or to the append of this cycle, or the queue empties. The new
       head's marker is set, the old head's map bit, marker and the queue's head-done are cleared.
       No grant is issued in G+1.
   * - G+2
     - Lookup: head-done is set at the end of G+2 if the new head's map bit is set. A completion of
       the new head in G+2 finds its marker already set and sets head-done through its lane.
   * - G+3
     - The queue can be granted again.

.. list-table:: Append
   :header-rows: 1

   * - Cycle
     - Work
   * - A
     - Nonempty and tail are read, and the tail becomes the new slot. On an empty queue the head
       becomes the new slot and its marker is set. The write register takes the whole entry.
   * - A+1
     - The regfile writes the new entry. On a nonempty queue the write register takes the old
       tail's address and the link mask. On an empty queue the map bit of the new slot is looked up.
   * - A+2
     - The regfile writes the old tail's link. The next append can come here at the earliest.

The head x of queue q can be granted in cycle t when t >= A+2 (A is the append of x), t >= Gp+3
(Gp is the grant of the previous header of q) and t >= C+1 (C is the cycle the completion of x
reaches the tracker, which may come before A). A lone queue with done headers is granted every
third cycle, so its next header leaves one cycle after the previous header's last beat.

Hazards and how each is handled:

* **Completion before append.** The completion sets the map bit in any case. An append to an empty
  queue looks the bit up in A+1, and a completion in A+1 hits the marker set at the end of A. In
  this design the race can't happen, but the tracker handles it. With beat 0 accepted in cycle t,
  the append reaches the tracker in t+3. Beat 0 is on ``dsp_in`` of the near store in t+1, beat 1
  issues to the SRAMs in t+4 at the earliest, and the start is valid in t+6. Even a done in the
  cycle of its start is in the completion lane register at the end of t+6 and reaches the tracker
  in t+7, four cycles after the append.
* **Append to a queue whose only header is being granted.** In G the append links the old tail and
  the head advance takes the link from a link note (below). In G+1 the head advance sees the self
  link and takes the appended slot as the new head at once. In G+2 the queue is already empty and
  the append is an ordinary one.
* **Stale link read.** The old tail's link reaches the regfile at the end of A+2, and a read at that
  edge returns the old word, so grants in A, A+1 and A+2 read a self link. Each linking append is
  kept as a note (old tail, new slot) for three cycles, and at the head advance a note whose old
  tail equals the granted slot overrides the regfile link. At most one note can match. The first
  architecture had no bypass for this case, and the pipeline model found it (see `Protocol models`_).
* **Completion of the new head in its lookup cycle.** Handled by setting the marker one cycle
  before the lookup, as above.
* **Two writes of one append.** Always one cycle apart, and appends are at least two cycles apart,
  so the single write port of a regfile is never contended.
* **Grant read and sideband re-read on one regfile.** The grant wins. ``sbr_ack`` is given in every
  cycle without a grant, so a re-read waits at most one cycle.
* **Sixteen completions in one cycle.** Each lane reads the marker of its own slot and ORs into
  head-done, with no logic shared between lanes, so all 16 are taken every cycle.
* **Map bit and marker before a slot is dealt again.** Both are cleared at the end of G+1, and a slot
  is freed only after its beat 1 has left egress (G+7 at the earliest).

Sizes and margins
=================

Write-buffer depth
------------------

The credit loop of the far store (``u_store1`` or ``u_store3``) runs from beat 0 at the parser port
to the next beat 0 that can use the returned credit. It assumes the dispatcher counts a credit
pulse in cycle x at the end of x, chooses the target in x+1, and accepts beat 0 in x+2.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - c0
     - beat 0 accepted at the parser port, one credit taken
   * - c1
     - beat 0 in the dispatcher's bus register, ``dsp_in`` of the near store
   * - c2
     - beat 0 in the near store's feedthrough register, on ``dsp_in`` of the far store, slot chosen
   * - c3
     - beat 0 in the far store's feedthrough register, loaded into the slot
   * - c4
     - beat 0 through the priority select, beat 1 into the slot
   * - c5
     - beat 1 issued, slot freed, credit flop set
   * - c6
     - ``dsp_credit`` high
   * - c7
     - credit counted, target chosen, ``prs_ready`` registered
   * - c8
     - next beat 0 accepted with this credit

The unblocked loop is L0 = 8 cycles (7 for a near store), one cycle longer than when the slots were
loaded from the pins. Every cycle that a beat waits adds one. A header can lose its pair for at most
W = 12 cycles: 4 lost cycles before ``read_hold`` rises, 2 cycles for an egress read granted in the
cycle before the arbiter saw ``read_hold``, 2 cycles for the order tracker's register on
``read_hold``, and 2 cycles for each of two dones that wait with two counted requests each. It can
also wait for the write-data bus while at most two older headers of other processors are written,
which takes 4 cycles. So the loop is at most L = L0 + W + 4 = 24 cycles.

At full rate a store receives one header every 8 cycles and its four processors take turns, so a
header never waits behind another header of the same processor. With N buffer headers the credit of
header i must be back before header i+N is due, so L <= 8N.

.. list-table::
   :header-rows: 1

   * - Case
     - L
     - N = 2 (16 cycles)
     - N = 3 (24 cycles)
   * - no contention
     - 8
     - 8 spare
     - 16 spare
   * - back-to-back egress reads, ``read_hold``
     - 16
     - 0 spare
     - 8 spare
   * - and two waiting dones
     - 20
     - 4 short
     - 4 spare
   * - and two older headers on the write-data bus
     - 24
     - 8 short
     - 0 spare

We use ``WB_HEADERS`` = 3, which still covers the worst case, with no cycle to spare (2 before the
order tracker registered ``read_hold``, 7 before the slots were loaded from the feedthrough and
shared the write-data bus). The bound holds only while the arbiter masks with the order tracker's
register of ``read_hold`` in its arbitration cycle, one cycle after the store's register. Each
further register on ``read_hold`` at the top would add 2 lost cycles to W and break the bound. The
register was added after the top's routing trials 5 and 6, whose timing reports gave the path from
a store's ``read_hold`` through the arbiter to the link regfiles' read address and the head markers
as the worst functional path (-583.4 ps routed in trial 5, -511.6 and -515.1 ps after the tree in
trial 6).

The spacing of 8 cycles assumes that every processor has a free context. With 16 contexts, when
most processors are full, the dealing order can send three headers in a row to one store, which
then has no credit left. The dispatcher skips that store's processors until a credit returns, as
the credit rule in `Dispatcher`_ says. A fourth buffer header would let one store take a header
every two cycles, but it would cost about 1,100 flops per partition (an estimate), so we keep
three.

Port budgets
------------

.. list-table:: Top
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - parser
     - ``core_clk``
     - 500 ps
     - 500 ps (``prs_ready``)
   * - processors
     - ``core_clk``
     - 445 ps
     - 445 ps
   * - egress
     - ``core_clk``
     - 610 ps (``egr_ready``)
     - 610 ps
   * - AXI
     - ``axi_clk``
     - 1,110 ps
     - 1,110 ps
   * - TAP
     - ``tck``
     - 10 ns
     - 10 ns, against the falling edge for ``tap_tdo``
   * - scan
     - ``core_clk``
     - 222 ps
     - 222 ps

TDO changes on the falling edge of ``tck`` and the outside samples it a full period later, so its
output delay counts against the falling edge. That exception is written with its reason in the
top SDC. Scan ports take a fifth of the functional core period in every mode.

.. list-table:: Partition
   :header-rows: 1

   * - Ports
     - Delay
     - Least input delay
     - Reason
   * - processor inputs and outputs
     - 470 ps
     - 12 ps
     - top budget of 445 ps plus 25 ps for the top's port buffer and edge wiring. Every processor
       input passes that buffer, which takes at least 13 ps at FF
   * - dispatch and return buses
     - 610 ps in and out
     - 20 ps
     - register to register between neighbours, 500 ps on each side and 110 ps in the channel. A
       register's clock-to-output is at least 24 ps at FF
   * - completion, credit and hold lanes (outputs)
     - 780 ps
     -
     - the lanes cross the block to the tracker and dispatcher, so the top takes 750 ps
   * - ``erq_*`` (inputs)
     - 555 ps
     - 20 ps
     - the grant register is up to 450 um away in the east band
   * - scan
     - 610 ps
     - 0
     -

The least input delays count from the mean clock arrival at the partition's registers, as the
largest do. With a least delay of 0 on every input, hold repair at the partition's inputs took
10.7% of the cell area in buffers (run record *context_store routing trial 4*), and the top pays
for the wire and buffer delay that it has anyway. Flat timing checks both sides together.

The done path (pin, count, 32:1 lookup, lane register) arrived at 814 ps and the ``erq`` path at
932 ps with a 445 ps input delay, in the store's own unit synthesis at 32 contexts with ideal clocks
and no wires (slack +256 ps and +126 ps). With the 555 ps ``erq`` budget the slack falls to about
16 ps before wires. After global placement (``context_store`` placement 2) the ``erq`` path is
the partition's worst and meets timing with 43.5 ps of slack. In placement 4 it has 28.7 ps, and
the worst input is ``ret_in_valid``, which gates all 512 bits at the start of the return chain.

Placed timing
-------------

Our goal at global placement is a WNS of -56 ps or better, about 5% of the period. All figures
below are at SS after global placement, or after the resize stage that follows it where the table
says so, with ideal clocks, placement parasitics and typical-only SRAM views, and the top reads the
partition through its placed views, so every figure is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - CONTEXTS
     - WNS (ps)
     - TNS (ps)
     - Goal
   * - ``context_store`` placement 2
     - 32
     - +43.5
     - 0
     - met
   * - ``context_store`` placement 4
     - 16
     - -37.6
     - -1,478.7
     - met
   * - ``torgau_rob`` placement 1
     - 32
     - -238.6
     - -94,747.5
     - missed
   * - ``torgau_rob`` placement 2
     - 16
     - -1,575.8 (-351.5 without one net)
     - -27,764.7
     - missed
   * - ``torgau_rob`` placement 4, global placement
     - 16
     - -1,295.8 (-380.5 on functional paths)
     - -111,342.6
     - missed
   * - ``torgau_rob`` placement 4, resize
     - 16
     - -226.9
     - -64,601.3
     - missed
   * - ``torgau_rob`` placement 5, global placement
     - 16
     - -743.4 (-294.0 on functional paths)
     - -232,985.8
     - missed
   * - ``torgau_rob`` placement 5, resize
     - 16
     - -206.1
     - -9,755.3
     - missed

The partition meets the goal and the top misses it. From placement 4 on, the top is judged after
the resize stage, which buffers the long nets that global placement leaves bare. In placement 5
the BIST engines of the east band take ``u_east_reset``, the append enters the tracker from a
register at its inputs, and the target choice is made for both cases of a pending take and
selected by ``take_q`` last. The append crossing, the take path and the parser sideband meet at
resize. ``u_core_reset`` to ``prs_ready`` meets by 19.2 ps, with both core synchronizers placed in
the channel between the partition rows, because the raw reset also reaches ``u_store1`` and
``u_store3``. One functional endpoint fails:

.. list-table::
   :header-rows: 1

   * - Group
     - Endpoints
     - Worst (ps)
   * - ``egr_ready`` to ``egress_stall_q``, the register placed in the west band
     - 1
     - -206.1
   * - ``scan_en`` to scan enables in the east band (test)
     - 517
     - -65.4
   * - ``scan_out`` of the top chains (test)
     - 4
     - -47.9

A chain of registers from the egress port to the counters costs the same wire wherever its
registers sit, so the placer slides the port register to the counters. A middle register did not
change that in placement 5. The port register needs a load of its own in the east band or a
placement region in the flow.

Cells
-----

Counts are Yosys ``stat`` of the flow's synthesized netlist, with macros and without the stock
adder map, at 16 contexts.

.. list-table::
   :header-rows: 1

   * - Level
     - First estimate
     - Planned
     - Locked ceiling
     - Measured
   * - ``context_store``
     - 25,000
     - about 28,200
     - 50,000
     - 28,246 (synthesis of ``context_store`` placement 4)
   * - ``torgau_rob``
     - 17,000
     - about 40,700
     - 34,000
     - 40,684 (synthesis of ``torgau_rob`` placement 4)

Both levels came out above the first estimates, at 32 contexts (34,335 and 46,859) and at 16
(31,701 and 40,143), as given in the run record *First synthesis and CONTEXTS*. With the stock
adder map the first counts at 32 contexts were 44,613 and 50,813. Sixteen contexts come nearest
the estimates, so we set ``CONTEXTS`` there and carry the measured sizes as the planned ones. The
dispatcher's take register and the bus registers without enables then took the top from 40,143 to
39,165 cells. The third skid entry of staging with its clock gates and wider select, the register
for a bypassed header's sideband and the parser sideband registers brought it to 40,684 in
``torgau_rob`` placement 4 (41,067 in its first attempt, with one register fewer, as ABC mapped it
differently). The partition's return chain, shared write-data bus and request delay took it from
31,701 to 28,246 cells, and enables in place of the narrow entries' clock gates to 29,739.

The top estimate was low because it left out the order tracker's 512-bit completion map and head
markers with their 16-lane decoders, the head and tail state of every queue, and the staging skid.
The top is above its locked ceiling of 34,000 cells, but within the 1.5 times the ceiling that
synthesis may reach. Port buffers at the top (about 10,000) are not logic cells.

Static IR drop
--------------

The limit is 3% per rail at 1.25 times the power of the sustained full-rate workload. Static drop
scales with current, so that is 2.4% at the workload's power. The levels' drops add, so we share
it out as 1.6% for the top and 0.8% for each partition. Each SRAM and regfile counts 4 mW, which is
160 mW for the 40 macros. Both shares are first estimates until the workload run gives the
activity and the grid is analyzed.

Other targets
-------------

SLVT cells stay under 35% of cells and hold buffers under 10% of cell area, at each level. Chain
lengths are within 2% of each other at each level and scan wire averages under 5 um. Top channels
are no wider than 12 um. Throughput is measured by the top testbench's sustained run as
``headers_per_us`` and must be at least 402.

Verification
============

The top testbench is self-checking against a reference model and takes ``CONTEXTS`` from the
package. It has 12 runs, and all of them pass at 16 contexts under the sign-off bench check.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
     - Result at 16 contexts
   * - ``workload``
     - sustained full-rate traffic, throughput and activity for power
     - pass, 449.7 headers/us
   * - ``order``
     - arrival order per source, with starts held back
     - pass
   * - ``late_write``
     - a write accepted in the cycle of its done leaves with the header
     - pass
   * - ``dealing``
     - dealing order and headers per processor
     - pass
   * - ``latency``
     - completion to egress and the grant loop of one queue
     - pass
   * - ``resets``
     - each reset alone in mid-traffic, and an access in the first cycle after it
     - pass
   * - ``backpressure``
     - staging filled to 64 headers, sidebands and context reuse
     - pass
   * - ``tap``
     - TAP instructions and TDO timing
     - pass
   * - ``axi``
     - registers and the AXI4-Lite protocol
     - pass
   * - ``bist``
     - BIST from the TAP and AXI during traffic
     - pass
   * - ``hotspot``
     - egress reads crowding one processor's SRAM pair
     - pass
   * - ``read_hold``
     - a lone header of each processor in each write-buffer slot while egress reads take its SRAM
       pair, started within 18 cycles of beat 0
     - pass

Each unit also has a bench of its own at its ports (``make units``). Two short simulations of the
whole block run on the RTL or on netlists: a four-state one in Icarus, in which no ready, valid,
last, response, ``tap_tdo`` or ``scan_out`` output may be unknown once its domain's reset is
released (``make xcheck``), and the BIST from the TAP and from AXI with all 40 pass flags checked
(``make bist-sim``).

The testbench checks dealing strictly only while every processor has free contexts. Once contexts
are scarce, a skip of a processor whose store has no credit is the credit rule of the dispatcher
(see `Write-buffer depth`_) and is not reported. At 16 contexts the runs reach 99.8% of lines and
branches at both levels, and catch 29 of 30 and 17 of 20 mutants at the partition and 29 of 30 and
20 of 20 at the top.

Test and BIST
=============

Full scan with clock gating uses 80 chains: 16 in each partition (``scan_in[16s+15:16s]``) and 16
at the top (``scan_in[79:64]``). The flow swaps every flop to SDFHx1 of its Vt and stitches the
chains by placement with its own script, because the stock scan insertion adds no lockup latches. A
DLLx1 lockup latch ends every partition chain and sits wherever a top chain passes between the core
and AXI domains. Clock gates are ICGx1 behind a wrapper with the test enable on SE. The reset
synchronizers and the TAP stay out of the chains. In ``shift`` and ``capture`` the TAP's SCAN_MODE
instruction holds ``test_mode``, which passes the raw resets around the synchronizers.

March BIST covers all 40 macros at 900 MHz. Each of the six engines (one per store, one for
staging, one for the link regfiles) runs March C- over its memories in parallel: up(w0), up(r0,w1),
up(r1,w0), down(r0,w1), down(r1,w0), up(r0), with solid backgrounds, 10N operations. It covers
stuck-at, transition, address-decoder and inter-word coupling faults, not intra-word coupling.
With solid backgrounds a read word is judged by its AND and OR alone, so each store reduces every
SRAM's word to those two bits beside the SRAM, and 16 bits instead of 2,048 reach its engine.

A run goes as follows:

#. A start from AXI (CONTROL.BIST_START) or the TAP (BIST_RUN) while idle sets busy and holds
   dispatch. The parser port closes after the current header.
#. After a 4-cycle guard the controller waits for the dispatcher to be idle. No context is then
   allocated, so every queue is empty and every header has left egress.
#. One start pulse goes to all six engines, one cycle later to the two in the east band.
#. When all six report done, the fail bits are loaded, done rises, and busy and the dispatch hold
   fall.

With the dispatcher already idle a run takes 1 + 4 + 1 + 1 + 1,281 + 1 = 1,289 core cycles (1.432
us), set by the link regfiles (N = 128) behind the east-band start register. The SRAM engines take
641 cycles. A drain adds the time until every allocated context has left egress. With egress blocked
the run waits until the traffic manager takes the headers, or until a core reset.

Scan shift and BIST must also pass in simulation on the final netlist.

Protocol models
===============

Two Murphi models check the ordering protocol, run by ``make model`` with rumur outside CI. In
each model's drain, traffic stops at any point and every later step is taken as early as possible.
A drain that stops moving with a context still allocated is a deadlock.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Time
   * - messages
     - 2 processors x 2 contexts, 2 queues, channels one message deep
     - 39,817,202
     - 137 s
   * - pipeline
     - 2 processors with 2 and 1 contexts, 2 queues
     - 555,146
     - 43 s

Times are for 4 threads. Both models report no error.

The messages model has the dispatcher, context store, processor, order tracker and egress exchange
dispatch, append, start, request, done, completion, grant, read and free messages. Each path keeps
order and different paths are independent, and a message that a state doesn't expect is an error.
It checks that a context has one owner and is never dealt while allocated, that a header leaves
with its processor's last write and in the arrival order of its source, and that nothing deadlocks.

The pipeline model follows the order tracker and one SRAM pair cycle by cycle, with the tables
above and the store's priority, done rule and ``read_hold``, which the arbiter sees one cycle late
through the order tracker's register, as in the design. The processor may present a write and
its done in the same cycle, the append may be held so that completions come before appends, and the
arbiter may grant any eligible queue or none.

What the models decided:

* A done counts every request of its processor accepted up to and including its own cycle. Without
  that rule both models fail: a write is performed after its completion was sent, or a header leaves
  without the processor's write.
* The stalls and bypasses of the first architecture are not enough for the stale link read. With
  an append one cycle before the grant of its old tail, the grant reads the self link and the head
  advance skips the appended header. The link notes were added for this.
* Setting the new head's marker at the head advance is what makes a completion in the lookup cycle
  safe. Set with the lookup, that completion is lost and the queue deadlocks.
* A completion may reach the tracker before its append, and the tracker must accept it.
* A self link marks the tail, and both writes of an append go one cycle apart.

What they leave out:

* The pipeline model has 2 + 1 contexts instead of 2 + 2 (that size ran past five minutes), lets one
  processor act per cycle, raises ``read_hold`` after 2 lost cycles instead of 4, and has one
  write-buffer header per processor without credits.
* Reads and responses, staging, the sideband re-read, the return bus, BIST and resets are not
  modelled, nor the 8-cycle bound or round-robin fairness.
* Only fixed points of a drain count as deadlock. A drain that cycles forever would not be seen.

Each counterexample is a testbench run, listed with the design review.
