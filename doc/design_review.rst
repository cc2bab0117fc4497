Design review
=============

The plan was reviewed twice against the requirements, by working concrete cases through it. Rows R1 to R13 are the first review and S1 to S6 the second. Each row gives the failing case, the fix that the design takes, and the bench run (``+test=NAME``), flow run or script that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - R1
     - high
     - RTT A waits on a PRDT miss while RTT B's reads fill every data-out slot. The framer can send only A, so nothing moves.
     - Data-out space is reserved in RTT order, oldest waiting RTT first, before any read is issued. The parser queues RTT header fields for the framer.
     - ``rtt_order``
   * - R2
     - high
     - A PRDT entry at 0x8000_0004 returns R data four lanes late, and two reads that share a 128-bit word overwrite each other in an SRAM with no write mask.
     - All reads of a slice carry one ID and return in order. The assembler realigns through a carry register and writes whole words.
     - ``prdt``
   * - R3
     - high
     - A 36-byte reply to a 96-byte request leaves a partial line that is never full, never followed and never at the expected length, so it never reaches memory.
     - A tag close flushes the partial line and completes the tag.
     - ``close``
   * - R4
     - high
     - Both directions at full rate with 8 KB frames and 4 KB entries need 516 R beats in 514, about 4.016 core cycles a beat.
     - None within the port's width. The specification derives the W and R budgets and the conditions for 4.0, W bursts of different slices follow without a gap, and the workload uses 64 KB entries. The 4 KB case is measured and reported.
     - ``workload``, and ``prdt`` for the 4 KB figures
   * - R5
     - medium
     - One slice waits about 300 cycles on a PRDT miss, and the FIFO broadcast holds every other slice behind it.
     - The first window is fetched at setup and the next ahead of use. Each slice has an intake buffer, and the hazard check waits only on overlapping bytes.
     - ``random`` (cycles a beat), ``prdt`` (forced miss in one slice)
   * - R6
     - high
     - A push and a pop in the same cycle address one single-port bank, and either the write or the read is lost.
     - Fixed port schedules for data-in and data-out staging, writes in the phase-marked cycle and reads in the others.
     - ``random`` (stagings through empty, four words and full)
   * - R7
     - high
     - ``rst_core_n`` alone in mid-burst leaves the NoC register slice waiting for W beats and the transport neighbor in mid-frame.
     - ``rst_core_n`` is asserted with the neighbors' resets, or alone after ``DRAIN.IDLE``. The stream carries a first flag.
     - ``reset_core``, ``reset_ring``, ``reset_both``
   * - R8
     - high
     - A refill returns DECERR, and the tag then writes its data to the undefined addresses of that window.
     - Each window carries an error flag returned with the lookup. A failed tag issues no new AXI request (those already on their way to the port leave, as the interface's Errors section bounds them), takes its beats and sends zeros in DATA OUT.
     - ``errors``
   * - R9
     - high
     - A late DATA IN for a closed tag, or a tag past the last slice, stalls the broadcast behind a slice that is asleep or absent.
     - The parser judges every frame against the slices' accept bits, and drops and counts frames for closed, failed or out-of-range tags.
     - ``drop_drain``
   * - R10
     - medium
     - At 12 tags a slice, round-robin over six slices in one bank makes the last lookup take 8 cycles, and refill writes add more.
     - Banks by slice (four slices a bank up to 16 tags), fixed lookup slots, refill writes in unclaimed slots. The bound is for a hit or miss reply.
     - RTL assertion on every lookup's latency, in every run
   * - R11
     - medium
     - Divided clocks 100 ps late at FF need hold padding on every phase-enabled crossing bit, about 12,000 buffers.
     - The roots leave the clock generator through matching cells, and the trees are built to 30 ps at crossing registers. A hold multicycle only with a reason and an assertion.
     - own skew script on the routed design, hold-buffer count in the run record
   * - R12
     - medium
     - Eight SRAMs at 3.5 mW in one 45 x 336 um strip put the top's drop near 3% with point sources, over a 2.0% share.
     - Shares of 0.5% for a slice and 2.5% for the top, vertical M5 and M7 straps over the SRAM strips, sources at bump positions.
     - signoff ir at both levels
   * - R13
     - medium
     - 9,200 line-buffer flip-flops put a slice near 9,900 um\ :sup:`2` at 58%, more than the slot that a 265 x 530 um die leaves once the slice keeps a border for its pins.
     - First cut of 275 x 550 um, derived again from the synthesized cell area.
     - floorplan run after the first synthesis
   * - S1
     - high
     - One carry register in the data-out assembler mixes RTTs when the NoC interleaves IDs of different slices. RTT A has part of its data back when a beat of RTT B arrives, and A's carried bytes are lost or given to B.
     - A carry register and write position for each slice's read ID, selected by RID.
     - ``rtt_order``
   * - S2
     - high
     - The AXI neighbor gets neither ``clk_fab`` nor its phase. A divider of its own can start on the other core edge, which leaves 91 ps of the 941 ps after its 850 ps budget.
     - ``clk_fab`` is forwarded on port ``clk_fab_out`` beside the AXI pins, and the NoC interface runs on it.
     - timing sign-off of the ``axi_`` ports against ``clk_fab_out``, and every run (the bench's NoC model runs on ``clk_fab_out``)
   * - S3
     - high
     - A tag close overtakes the tag's data in staging. Its last beats are lost or written into the next command's buffers, and a refill still in flight lands in the new command's window.
     - The close is ordered behind the tag's accepted frames, and the tag is free again only when its lines, reads, refills and write responses have finished. Accepting a refill invalidates the tag's window at once.
     - ``close``
   * - S4
     - high
     - Closing a slice's last tag clears its wake and stops its clocks before the final write finishes, and the merged W channel waits on a stopped slice.
     - ``wake`` is the registered OR of ``tags_open``, ``busy``, ``ring_wake`` and the core reset, and ``busy`` covers queues, lines, writes, reads, refills, closes and ring handshakes.
     - ``close`` (last tag closed with a write in flight), ``idle``
   * - S5
     - high
     - A frame away from the tag's current PRDT window never gets its entry, since refills exist only at setup and at a window's last entry, and the broadcast stalls.
     - A frame or RTT whose offset is not the tag's position walks the PRDT by lookups and refills whichever window a miss needs. Completion counts bytes received, not the highest offset.
     - ``prdt`` (frames away from the window), ``random``
   * - S6
     - high
     - Drain blocks the AXI requests that accepted frames still need, so it either never reports idle or allows a reset that discards accepted data.
     - Drain refuses only new frames, at a frame boundary, and accepted frames still issue their writes and reads. Idle needs the staging, the slices, their partial lines, the framer and every AXI transaction empty.
     - ``drop_drain``, ``reset_core``
