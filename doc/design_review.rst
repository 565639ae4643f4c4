=============
Design review
=============

The plan was reviewed by reading it against the requirements, working concrete cases through it.
Every finding below came with a failing case, and the plan was fixed before design work. Later
architecture changes get the same treatment. R13 was found that way by the pipeline model, and R14
by the first top placement.

Top-level bench runs are named ``+test=NAME`` of the top testbench, and unit bench runs by unit and
test. A run that is listed but has no recorded result yet is marked "not yet run". Every top bench
run passes at 16 contexts under the sign-off bench check. Coverage and mutants pass at both
levels, with the three surviving mutants listed in the run records.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A processor write waits behind egress reads of the same SRAM pair, its done arrives, the
       context is granted and read out, and the write lands afterwards, in the old header or in the
       context after it is dealt again.
     - high
     - A done is accepted but forwarded only once every request of that processor accepted up to
       and including the done's cycle has been performed, and those requests outrank dispatch
       writes while the done waits.
     - ``late_write`` (pass). Store unit bench ``done_order`` and ``traffic`` (pass). Both
       protocol models fail without the rule.
   * - R2
     - At full rate with processor-order dealing and four credits per partition, processors 2, 3, 6,
       7 and so on are masked while credits are in flight, and eight processors get every header.
     - high
     - Dealing order interleaves the partitions (0, 4, 8, 12, 1, ...), and the write buffer is
       sized from the far partition's credit loop.
     - ``dealing`` and ``workload``, headers per processor within tolerance of one sixteenth (pass,
       449.7 headers/us). Dispatcher unit bench (no recorded result).
   * - R3
     - Registering the completion twice, an extra request register and a flop on the regfile read
       address give 10 cycles against 8 and a four-cycle grant loop.
     - high
     - The done goes from the pin through the lookup into the lane register, ``erq`` goes straight
       into the flops beside the SRAMs, and the regfile read address comes from the arbiter. An
       east store registers ``erq`` once more instead of delaying its read beats, which keeps the
       row at 8 cycles.
     - ``latency``, at most 8 cycles for a processor in every store, and one queue alone granted
       every third cycle (pass). Tracker unit bench checks the 8-cycle path and the loop
       (pass). The ``erq`` path meets timing with 43.5 ps of slack in ``context_store`` placement 2
       (estimate). Routed timing of both paths at SS (not yet run).
   * - R4
     - A reset arrives mid-cycle while valid and a synchronously reset ready are high, the
       parser counts beat 0 as taken, and beat 1 arrives alone after release.
     - high
     - Every ready output, ``egr_valid`` and ``proc_start_valid`` are ANDed after their register
       with the asynchronously asserted reset of their domain. Each partition has its own reset
       synchronizer and returns credits only after release.
     - ``resets``, each reset alone in mid-traffic with valid high at every port of its domain, then
       an access in the first cycle after release (pass). AXI unit bench checks the first
       cycle after release (pass).
   * - R5
     - With egress blocked, 64 headers wait in staging and the context is freed at the read of beat
       1, so its sideband in the link regfile can be overwritten by a new append.
     - medium
     - Staging keeps each header's slot in flops, the context stays allocated until beat 1 leaves,
       and the sideband is read again just before the header leaves.
     - ``backpressure``, staging filled to 64, every sideband checked and no context reused before
       it leaves (pass). Staging unit bench (no recorded result).
   * - R6
     - TDO changes on the falling edge of ``tck``, and a 10 ns output delay against the next rising
       edge leaves no time.
     - high
     - TDO is sampled a full period after it changes, so its output delay counts against the
       falling edge, with the reason written in the SDC.
     - Sign-off timing of ``tap_tdo`` in every mode (not yet run). ``tap``, TDO sampled on the
       falling edge (pass).
   * - R7
     - The flops the plan names, with their gates, put 228 x 145 um above 52% utilization.
     - medium
     - The outline is derived from the first synthesis. SRAM data inputs need no flop beside the
       SRAM.
     - First flow synthesis of ``context_store`` gave 246.672 x 155.520 um at 52.4%. After the
       partition's bus restructure the outline was derived again, 239.058 x 150.660 um, where
       ``check_floorplan`` measures 51.6% at placement (routing trial 3). The utilization of the
       routed partition is not measured yet.
   * - R8
     - About 10,000 port buffers and 8,800 flops of maps, queue state, port registers and staging
       make 20,000 to 26,000 top cells against 17,000.
     - medium
     - The ceiling stays. The count is measured at the first synthesis and the specification
       corrects the estimate, without padding or cutting function.
     - First flow synthesis of the top, without the stock adder map, gave 46,859 cells at 32
       contexts and 40,143 at 16, and 39,165 after the dispatcher change (synthesis of
       ``torgau_rob`` placement 2). This is above the ceiling of 34,000 but within the 1.5 times
       that synthesis may reach. The specification now plans about 39,200.
   * - R9
     - The plan resets every domain through a synchronizer. With ``tck`` stopped, ``trst_n`` then
       clears nothing, so ``test_mode`` stays set (resets bypassed, scan mode held) and a BIST
       request stays pending.
     - high
     - The TAP state, IR, ``test_mode``, the BIST request and TDO are non-scan flops cleared
       asynchronously by ``trst_n``. The request is a level, so clearing it starts nothing.
     - TAP unit bench, ``trst_n`` with ``tck`` stopped from 40 random states, 32 of them with
       ``test_mode`` set (pass). ``tap`` and ``resets`` (pass).
   * - R10
     - A processor presents a write and the done of the same context in one cycle. If the done is
       forwarded at once, the write waits behind a dispatch write and egress reads the old word.
     - high
     - A request accepted in the done's own cycle is counted as earlier.
     - ``late_write`` (pass). Store unit bench ``done_order`` with the done in the cycle of
       the last request (pass). Pipeline model, which fails without the rule.
   * - R11
     - BIST started from AXI or the TAP while traffic runs overwrites the headers in the context
       SRAMs and staging and the links of every queue.
     - high
     - The BIST controller holds dispatch, waits for the dispatcher to be idle (no context
       allocated, every queue empty), and only then starts the engines.
     - ``bist``, started from the TAP and AXI together during traffic, one run and every header
       intact (pass). BIST controller unit bench, which fails without the drain (pass).
   * - R12
     - Egress reads of one processor's contexts hold its SRAM pair. A write buffer that drains in
       order then holds every header of the partition behind that one, credits stop, and the other
       three processors are skipped although they have free contexts.
     - medium
     - Headers are written in order per processor only, and the oldest header whose pair is free
       takes the shared write-data bus. ``read_hold`` stops grants to that processor after 4 lost
       cycles, and the write buffer has 3 headers, from a credit loop of at most 22 cycles against
       one header per 8 cycles. The loop later grew to 24 cycles, with no cycle to spare, when the
       order tracker registered ``read_hold`` beside the arbiter for the top's timing.
     - Store unit bench ``rate``, no credit stall and start at most 10 cycles after beat 0 in a
       west store and 11 in an east store (pass), 28 cycles without ``read_hold`` in the first
       design. Store unit bench ``read_hold``, a lone header in each write-buffer slot under
       back-to-back egress reads, with the rise and fall of ``read_hold`` and the start two cycles
       after beat 1, 10 cycles after beat 0 in a west store and 11 in an east store (pass), 12
       and 13 with the registered ``read_hold``. Tracker unit bench, no grant whose processor had
       ``read_hold`` in the cycle before arbitration (pass). ``hotspot`` and ``dealing`` (pass).
       With 16 contexts a store can run out of credits when most processors are full and three
       headers in a row go to it. Its processors are then skipped, which is the credit rule, so
       ``dealing`` checks strictly only while every processor has free contexts.
   * - R13
     - An append one cycle before the grant of its queue's tail writes the old tail's link after
       the grant has read it. The head advance sees a self link, takes the granted header for the
       last one, and skips the appended header.
     - high
     - Each linking append is kept as a note for three cycles, and the head advance takes a
       matching note over the regfile link.
     - Pipeline model, which fails without the notes. Tracker unit bench, appends in G-2 to G+2
       (pass). ``order`` (pass).
   * - R14
     - In ``torgau_rob`` placement 1 the single core reset synchronizer in the west band drives
       ``egr_valid`` and the tracker registers about 550 um away in the east band, and the placed
       reset path fails by 238.6 ps at SS (estimate).
     - medium
     - A second synchronizer, ``u_east_reset``, on the raw ``core_rst_n`` drives the order tracker
       and egress staging, and ``egr_valid`` is ANDed with its output. The dispatcher and the rest
       keep ``u_core_reset``. The two can release one cycle apart, which is harmless because
       nothing crosses between the bands before the first dispatch credit, sent no earlier than 4
       cycles after a store's own release. ``reset_sync`` carries a keep attribute so that
       synthesis does not merge the two.
     - ``resets`` (pass). ``torgau_rob`` placement 2, in which the reset group is gone.
