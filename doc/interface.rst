==========================
Torgau-ROB interface
==========================

This is what the parser, the processors, the traffic manager, software and the tester see of
Torgau-ROB. All ports are sampled and driven on the rising edge of their clock, except TDO.
Cycle counts are ``core_clk`` cycles unless stated.

Ports
=====

.. list-table:: Clocks, resets and scan
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - 1.111 ns
   * - ``axi_clk``
     - in
     - 1
     - 2.222 ns, divided from ``core_clk``, rising edges aligned
   * - ``tck``
     - in
     - 1
     - 20 ns, asynchronous
   * - ``core_rst_n``, ``axi_rst_n``, ``trst_n``
     - in
     - 1 each
     - asynchronous, active low
   * - ``scan_en``
     - in
     - 1
     - static within a mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 80 each
     - chains, bits 16s to 16s+15 in store s, bits 64 to 79 at the top

.. list-table:: Parser (``core_clk``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``prs_valid``, ``prs_ready``
     - in, out
     - 1
     - handshake, ``prs_ready`` from a register
   * - ``prs_data``
     - in
     - 512
     - beat 0 is header bits [511:0], beat 1 bits [1023:512]
   * - ``prs_last``
     - in
     - 1
     - high on beat 1
   * - ``prs_source``
     - in
     - 6
     - source and order queue, on beat 0
   * - ``prs_length``
     - in
     - 14
     - on beat 0
   * - ``prs_meta``
     - in
     - 32
     - on beat 0

.. list-table:: Processor p, 0 to 15 (``core_clk``), fields packed at index p
   :header-rows: 1

   * - Port
     - Dir
     - Width per processor
     - Meaning
   * - ``proc_start_valid``, ``proc_start_ready``
     - out, in
     - 1
     - start channel
   * - ``proc_start_context``
     - out
     - 5
     - context to work on
   * - ``proc_req_valid``, ``proc_req_ready``
     - in, out
     - 1
     - request channel, ready from a register
   * - ``proc_req_write``
     - in
     - 1
     - 1 write, 0 read
   * - ``proc_req_context``
     - in
     - 5
     - context
   * - ``proc_req_word``
     - in
     - 2
     - 256-bit word w holds header bits [256w+255:256w]
   * - ``proc_req_data``
     - in
     - 256
     - write data
   * - ``proc_rsp_valid``
     - out
     - 1
     - read response, no backpressure
   * - ``proc_rsp_data``
     - out
     - 256
     - read data
   * - ``proc_done_valid``, ``proc_done_ready``
     - in, out
     - 1
     - done channel, ready from a register
   * - ``proc_done_context``
     - in
     - 5
     - context that is finished

Each processor has 537 pins. Processors 0 to 7 are on the north edge and 8 to 15 on the south edge.

.. list-table:: Egress (``core_clk``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``egr_valid``, ``egr_ready``
     - out, in
     - 1
     - handshake
   * - ``egr_data``
     - out
     - 512
     - beat 0 then beat 1, as received
   * - ``egr_last``
     - out
     - 1
     - high on beat 1
   * - ``egr_source``, ``egr_length``, ``egr_meta``
     - out
     - 6, 14, 32
     - held for both beats

AXI4-Lite slave on ``axi_clk``: ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``,
``s_axi_r*`` with a 12-bit address, 32-bit data and a 4-bit write strobe. There is no PROT
signal. TAP: ``tck``, ``trst_n``, ``tap_tms``, ``tap_tdi``, ``tap_tdo``.

Timing at the ports is given in the *Torgau-ROB specification* (section Port budgets).

Handshakes
==========

Every channel with valid and ready transfers in a cycle in which both are high. A valid, once
raised, must stay high with its payload unchanged until the transfer. This holds for the block's
outputs (``egr_valid``, ``proc_start_valid``) and is required of the inputs. A ready may rise and
fall freely. ``proc_rsp_valid`` has no ready and the processor must take every response.

No port accepts a transfer while the logic behind it is in reset. ``prs_ready``, ``proc_req_ready``,
``proc_done_ready``, ``egr_valid``, ``proc_start_valid`` and the AXI ready and valid outputs are low
from the moment their domain's reset input falls, in the same cycle.

Parser
------

* A header is beat 0 then beat 1 (``prs_last`` high). Bubbles between the beats are allowed.
  ``prs_last`` must be low on beat 0 and high on beat 1.
* The sideband is taken on beat 0 only.
* ``prs_ready`` for beat 0 is high only when a processor with a free context has been chosen, its
  store can take a header, and dispatch is enabled and not held for BIST. Beat 0 can still be taken
  one core cycle after a CONTROL write that clears DISPATCH_ENABLE takes effect, and two cycles
  after one that starts BIST, and none later. At full rate the block takes one header every two
  cycles.
* Headers are dealt to processors in the order given in the specification (Units and data flow,
  Dispatcher). A processor with a free context is skipped while its store has no write-buffer
  credit, which can happen when most processors are full.

Processors
----------

* **Start.** The block offers each context it deals on the start channel, in dispatch order per
  processor, once the whole header is in the context. The processor owns the context from the
  start transfer until its done transfer. A request or the done for the context may come in the
  cycle of its start transfer. Each processor has 16 contexts (0 to 15). The context fields are 5
  bits wide so that the block can also be built with up to 32.
* **Requests.** A write replaces one 256-bit word of the context. A read returns the word on
  ``proc_rsp_valid`` at least 4 cycles after acceptance, and responses come in request order per
  processor. Reads see every earlier write of the same processor. The request queue holds two
  requests, so one request per cycle is accepted when the SRAMs are free.
* **Done.** The done names the context that is finished. The processor must present the done in
  the same cycle as the acceptance of its last request for that context, or later. A request
  accepted in the same cycle as the done counts as earlier, and the header will leave with it.
* After the done transfer the processor must issue no request for that context, and no second done,
  until the context is started again.
* A processor may hold any number of its contexts at once and finish them in any order. Headers of
  one source still leave in arrival order.

Breaking a processor rule has no defined outcome. A write presented after its done may land after
the header has left, or in the context after it is dealt again.

Egress
------

* A header leaves as beat 0 then beat 1 with ``egr_last`` on beat 1, never interleaved with another.
* Headers of one source leave in the order the parser delivered them. Headers of different sources
  leave in the order of their grants.
* ``egr_valid`` and the payload are held until ``egr_ready``. Staging absorbs 64 headers of
  backpressure, and then the block stops granting.
* From a done at the processor pins to the first egress beat takes 8 cycles when the header is at
  its queue's head and egress is idle.

AXI registers
=============

The word index is ``address[11:2]``, and ``address[1:0]`` is ignored.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x54524F42
     - identity
   * - 0x004
     - CONTROL
     - RW
     - 0x00000001
     - bit 0 DISPATCH_ENABLE, bit 1 BIST_START (write 1 starts, reads 0), bit 2 COUNTER_CLEAR
       (write 1 clears, reads 0). Acts only with ``wstrb[0]`` = 1
   * - 0x008
     - STATUS
     - RO
     - 0x00000008
     - bit 0 BIST_BUSY, bit 1 BIST_DONE, bit 2 BIST_PASS (done and no fail bit), bit 3 IDLE
       (dispatcher idle)
   * - 0x010
     - HEADERS_IN
     - RO
     - 0
     - headers whose beat 1 was accepted from the parser, wrapping
   * - 0x014
     - HEADERS_OUT
     - RO
     - 0
     - headers whose beat 1 left egress, wrapping
   * - 0x018
     - EGRESS_STALLS
     - RO
     - 0
     - cycles with ``egr_valid`` high and ``egr_ready`` low, wrapping
   * - 0x020
     - BIST_FAIL0
     - RO
     - 0
     - fail[31:0], reads 0 unless BIST_DONE
   * - 0x024
     - BIST_FAIL1
     - RO
     - 0
     - fail[39:32] in bits 7:0, reads 0 unless BIST_DONE
   * - 0x030
     - SCRATCH
     - RW
     - 0
     - written per byte by ``wstrb``

.. list-table:: BIST fail bits
   :header-rows: 1

   * - Bits
     - Macro
   * - [8s+7:8s]
     - store s, bit 8s+2p SRAM A and bit 8s+2p+1 SRAM B of local processor p
   * - [35:32]
     - staging SRAMs 0 to 3
   * - [39:36]
     - link regfiles of stores 0 to 3

Protocol rules:

* One write and one read may be outstanding, independently. AW and W may come in any order. The
  write takes effect in the cycle after both are held, and BVALID follows one cycle later. AWREADY
  and WREADY return in the cycle after the B transfer, so back-to-back writes take 3 ``axi_clk``
  cycles with BREADY high. With AR taken at ``axi_clk`` edge e, RVALID is high at edge e+2, and
  ARREADY is high again in the cycle after the R transfer.
* Every mapped address answers OKAY, including writes to RO registers, which are ignored. Any other
  address answers SLVERR, and a read returns 0. A write with ``wstrb`` = 0 answers OKAY and changes
  nothing.
* The counters are read straight from the core domain. A read includes every event up to one core
  cycle before the AR transfer, and none later. COUNTER_CLEAR zeroes all three. It drops every
  event up to the core edge at which the CONTROL write takes effect, and counts every later one.

TAP
===

IEEE 1149.1 with a 4-bit instruction register, shifted LSB first. The IR captures 0101. TDO
changes on the falling edge of ``tck`` and is driven 0 outside Shift-IR and Shift-DR (it has no
enable). The IR and ``test_mode`` update on the falling edge in Update-IR.

.. list-table::
   :header-rows: 1

   * - IR
     - Instruction
     - Data register
     - Capture
     - Update
   * - 0001
     - IDCODE (after TAP reset)
     - 32 bits
     - 0x17A0B001
     - none
   * - 1111
     - BYPASS, also every unused code including 0000
     - 1 bit
     - 0
     - none
   * - 0100
     - SCAN_MODE
     - 1 bit (bypass)
     - 0
     - ``test_mode`` = 1 while this is the current instruction
   * - 0101
     - BIST_RUN
     - 1 bit
     - 0
     - Update-DR with a 1 raises the BIST request
   * - 0110
     - BIST_STATUS
     - 43 bits
     - bit 0 busy, bit 1 done, bit 2 pass, bits 42:3 fail[39:0]
     - none

The BIST request is a level. It is set in Update-DR, cleared once the synchronized busy is seen,
and cleared by ``trst_n``. The core starts a run on its rising edge. BIST_STATUS captures pass and
fail only when the synchronized done is 1, otherwise those bits capture 0. Status reaches the TAP
2 to 3 ``tck`` cycles after the core.

BIST
====

A start from CONTROL.BIST_START or BIST_RUN while no run is busy holds dispatch, waits until the
dispatcher is idle (no context allocated), runs March C- on all 40 macros, then sets done with the
fail bits and releases dispatch. BIST_BUSY is high from the start until done. BIST_DONE and the
fail bits stay until the next start. A run takes 1,289 cycles once the dispatcher is idle. The
macros lose their contents in a run.

Resets
======

.. list-table::
   :header-rows: 1

   * - Reset
     - Cleared
     - Not affected
     - First access after release
   * - ``core_rst_n``
     - every header and context, queues, staging, counters, BIST state
     - AXI slave (reads of core values return reset values), TAP
     - With dispatch enabled, ``prs_ready`` rises 8 core cycles after release, or 6 while
       ``test_mode`` is set. Processors must drop every context they held.
   * - ``axi_rst_n``
     - AXI slave, CONTROL (dispatch enabled), SCRATCH. A transaction in progress gets no response
     - core traffic, TAP
     - AW, W and AR are taken at the third ``axi_clk`` rising edge after ``axi_rst_n`` rises, and
       at the first while ``test_mode`` is set
   * - ``trst_n``
     - TAP state, IR (IDCODE), ``test_mode``, BIST request, TDO, with or without ``tck``
     - core and AXI, and a BIST run in progress
     - TAP operates from Test-Logic-Reset

Requests that meet
==================

Where two requests can meet on one address or resource, the outcome is as follows.

One SRAM pair (one processor's contexts)
  In each cycle the pair does one access. An egress read wins, then the requests counted by a
  waiting done, then a dispatch write, then other processor requests. A processor's requests are
  performed in order, so its reads see its earlier writes. A dispatch write that loses 4 cycles
  raises ``read_hold`` for that processor, and from the next cycle on the arbiter grants none of
  its queues until the write is done. Processor request latency therefore varies and has no fixed
  bound while egress reads continue.

One context
  A write accepted in the same cycle as the done of its context, or earlier, is in the header that
  leaves. A request accepted after the done breaks the processor rules. The block never deals a
  context again before its header has left egress, and egress reads a context only after its
  completion.

One link regfile
  Its write port takes the whole-entry write of an append in A+1 and the old tail's link write in
  A+2. Appends are at least two cycles apart, so the writes never meet. On the read port a grant
  read wins over a sideband re-read of staging, which is acknowledged in the next cycle without a
  grant. A grant read in the cycle a link write lands returns the old word, and the tracker takes
  the new link from its note instead. During BIST the engine owns both ports.

One queue
  A completion may come before, with or after the append of its context, and the header is granted
  either way. An append may arrive while the queue's only header is granted, in any cycle, and
  follows it. A completion of the new head in its lookup cycle is taken. Headers of one source are
  granted in arrival order, and a queue at most every third cycle.

Egress arbiter
  Round robin over queues with a done head, starting after the last granted queue. Which of two
  eligible queues goes first is set by the pointer alone, so between sources the order is free.
  While ``stg_ready`` is low no grant is issued and the pointer stays.

Completions of one cycle
  All 16 lanes are taken in every cycle, in any combination.

BIST from the TAP and AXI at once
  One run. A start while busy is ignored. A TAP request that reaches the core just after a run ends
  starts another run, so the order of the two requests is free.

BIST while traffic runs
  The run starts only after dispatch has drained and every context is free, so no header and no
  link is destroyed. Headers in flight leave normally first. If egress is blocked, the run waits.
  After the header in progress, the parser port stays closed until the end of the run.

AXI write and read at once
  Independent. A read of a register in the cycle of its write returns either value.

Counter clear and event in one cycle
  The event is not counted.
