Samothrace-RAB specification
============================

Samothrace-RAB (``rab_top``) is the UFS host data-unit reassembly buffer of the application processor. It sits between the UniPro transport layer on its west edge and the SoC NoC on its east edge. With multi-circular queues the device returns DATA IN frames and Ready To Transfer (RTT) requests for up to 8\ *T* tags in any order, where *T* is ``TAGS_PER_SLICE``. The block writes the payload of each DATA IN frame to the host buffers that its tag's PRDT describes, and turns each RTT into AXI reads whose data leaves as a DATA OUT frame. It sustains one 256-bit stream beat every four core cycles in each direction at once, under the conditions given in Bandwidth.

The block is built in ASAP7 for a 941 ps core clock. The top level holds eight copies of the hardened partition ``rab_slice`` and fourteen ``fakeram_256x128`` SRAMs, and runs four functional clocks in two modes. What is seen at the ports and registers is specified in *Samothrace-RAB interface*, the slice's ports in *Slice boundary*, and the units of both levels in *Microarchitecture*.

Levels and names
----------------

The locked limits and the flow use these names.

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - top level and module
     - ``rab_top``
   * - hardened partition and module
     - ``rab_slice``, instances ``u_slice0`` to ``u_slice7``
   * - modes
     - ``func`` (main) and ``shift``
   * - clocks in ``func``
     - ``clk_core`` (port), ``clk_fab`` (divide by 2), ``clk_link`` (divide by 4), ``clk_ring`` (port)
   * - forwarded clocks
     - ``clk_link_out`` and ``clk_fab_out``, on ports of the same names
   * - clock in ``shift``
     - the 100 MHz shift clock on ports ``clk_core`` and ``clk_ring``, dividers bypassed
   * - resets
     - ``rst_core_n`` (``clk_core``, ``clk_fab``, ``clk_link``) and ``rst_ring_n`` (``clk_ring``), asserted low and asynchronously
   * - port prefixes
     - ``tl_rx_`` and ``tl_tx_`` (west), ``axi_`` (east), ``ring_in_``, ``ring_out_``, ``scan_`` and ``test_mode`` (south)
   * - sizing parameter
     - ``TAGS_PER_SLICE``, 12 to 24, set to 12 by the first synthesis

Data flow
---------

A frame on ``tl_rx_`` is one header beat with the 32-byte UPIU header, followed by its data beats. Tag *t* belongs to slice *t* / *T*.

DATA IN. The parser takes the header beat in ``clk_link``. A header that would be accepted waits there while the block's queues lack room for its frame, and the parser judges the frame as the header leaves, against a copy of all slices' accept bits that is registered beside it. It writes the data beats of an accepted frame into data-in staging, a FIFO of 1,024 words of 256 bits (32 KB), and sends a descriptor with the tag and offset to the owning slice. The broadcast reads staging in FIFO order and drives each beat to every slice, with a valid for the owning slice only. The slice pairs the beat with its descriptor, cuts it into pieces at PRDT entry and 64-byte host-line edges, rotates each piece into line lanes and merges it into the tag's line buffer. A line leaves when it is full, when the tag's next bytes go to another line, when the tag reaches its expected length or when the tag is closed. It is held back only while one of the slice's writes in flight shares a byte with it, and is then issued in ``clk_fab`` as one AW request and the W beats that hold its bytes. The AXI master merges the eight slices and the PRDT refills onto one AXI4 port, and returns each B response to its slice by ID.

RTT and DATA OUT. The parser queues each RTT in arrival order and passes its header fields to the transmit framer. The oldest waiting RTT is given space for its beats and one of eight slots in data-out staging, a circular buffer of 1,024 words of 128 bits (16 KB), and only then is its descriptor sent to its slice. The slice walks the tag's PRDT to the RTT offset and issues AR requests of at most 64 bytes, split at entry and host-line edges, all with the slice's read ID, so they return in order. The data-out assembler realigns each slice's R data from host-address lanes to frame-offset lanes and writes 128-bit words, writing a partly filled word again as it fills. The framer sends the DATA OUT header beat and then each data beat once both its words are written.

PRDT. The PRDT cache holds a window of four 16-byte entries for each tag. The first window is fetched when the tag is opened and the next one when the tag enters the last entry of its window, each with one 64-byte AXI read. A slice looks up the next entry while it still uses the current one. A lookup that misses stalls its tag until the refill lands, and with it the DATA IN beats of the slice's other tags behind it.

Control. Tags are set up, opened, closed and observed over the register ring, which passes a node in the top and then in slices 0 to 7. Each slice reports ``tags_open``, ``busy`` and ``ring_wake``, and the top turns them into the slice's ``wake``, which stops the slice's clocks while it has nothing to do.

Units
-----

The units of both levels are listed in *Microarchitecture*. This section adds the slice's pipeline, its context update cycle by cycle, the PRDT lookup budget and the staging port schedules.

Slice pipeline
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - unit
     - work in one core cycle
   * - intake
     - descriptor intake
     - pairs the oldest DATA IN descriptor with its beats, and passes RTT descriptors to the RTT read generator
   * - context
     - context and splitter
     - takes one piece of at most 32 bytes and updates its tag's context, as described below
   * - rotate
     - rotator
     - moves the piece's dwords from beat lanes to line lanes
   * - combine
     - combiner
     - merges the piece into its tag's line buffer and decides whether the line leaves
   * - hazard
     - hazard table
     - compares a leaving line with the eight write entries, and either gives it a free entry or holds it
   * - issue
     - issue stage
     - writes the line into the queue that ``clk_fab`` reads in the ``fab_phase`` cycle, which then sends AW and the W beats

The context stage has two sources, the splitter for DATA IN beats and the RTT read generator for reads. When both have a piece waiting they take turns. A DATA IN beat needs one piece for every line or PRDT entry that it touches, and a 64-byte RTT read needs two. At full rate in both directions into one slice, beats that touch at most two lines and reads of whole lines use six cycles in eight.

Context update
~~~~~~~~~~~~~~

Each tag's context is held in flip-flops: its setup registers, the current PRDT entry (index, host address and byte count), the next entry with its valid bit, the position in the current entry (18 bits), the frame offset at which the current entry starts, the bytes received or served, and the status bits. In one core cycle the context stage does the following for one piece.

1. It selects the tag's context.
2. It checks that the piece's offset equals the tag's position, that is the current entry's start offset plus the position in it.
3. It takes the piece length as the least of the bytes left in the beat, in the entry and in the host line.
4. It adds the length to the position (the 18-bit add) and compares the sum with the entry's byte count (the boundary compare).
5. It writes back the new position and the bytes received or served at the end of the cycle.

A piece of the same tag in the next cycle reads the written-back flip-flops, so back-to-back pieces of one tag never stall and need no bypass.

.. list-table::
   :header-rows: 1

   * - case at the start of the cycle
     - what the stage does
   * - the piece starts at the tag's position and ends inside the entry
     - sends the piece on and writes back the new position
   * - the piece reaches the end of the entry, and the next entry is valid
     - sends the piece on, makes the next entry current with its start offset advanced by the byte count, clears the position and asks for a lookup of the entry after it
   * - the piece reaches the end of the entry, and the next entry is not valid
     - sends the piece on, and holds the tag's following pieces until the lookup reply writes the next entry
   * - the new current entry is the last of its cached window
     - also asks for a refill of the next window
   * - the piece does not start at the tag's position
     - holds the piece and walks the PRDT by lookups, forward from the current entry or from entry 0 when the offset lies before the current entry's start, with a refill of whichever window a lookup misses
   * - the tag is failed, or the piece lies past the last entry
     - takes and drops a DATA IN piece, or ends the RTT with ``ar_abort``, and sets the status as the interface specifies
   * - a lookup reply for the tag arrives
     - writes the next entry (during a walk, the current one), which pieces use from the next cycle on

A slice has at most one lookup outstanding, so a reply never meets a piece that changes the same fields in the same cycle. A lookup reply reaches the context at most nine cycles after the lookup leaves the stage (the seven of the budget below and the slice's input and output registers), so an entry that lasts at least nine cycles changes to the next without a stall.

PRDT lookup budget
~~~~~~~~~~~~~~~~~~

Bank *b* of the PRDT cache serves slices 4\ *b* to 4\ *b* + 3. The request register for each slice sits in the spine beside the slice, and the compare register beside the bank at the north end of the east strip. Edge 0 is the core edge at which the slice's output register launches ``lookup_valid``, and *w* is the wait for the slice's slot, 0 to 3 cycles.

.. list-table::
   :header-rows: 1

   * - edge
     - register that captures
     - path that ends at this edge
   * - 1
     - request register in the spine
     - slice pin through the channel
   * - 1 + *w*
     - request register, held
     - wait for the cycle that is the slice's slot
   * - 2 + *w*
     - SRAM address and enable
     - request register across the channels on M6 and M7 to the bank's slot select
   * - 3 + *w*
     - compare register beside the bank
     - SRAM read (218 ps in its Liberty, 240 ps with the derate) and the window compare, which compares the window number in the row's reserved bytes 8 to 11 with the lookup and takes the tag's valid and error flip-flops, read in parallel with the SRAM
   * - 4 + *w*
     - reply register in the spine
     - compare register across the channels back to the spine

``reply_valid`` therefore leaves the top at most 7 cycles after ``lookup_valid`` left the slice. An assertion in the RTL checks this bound on every lookup. A slice's next lookup comes no sooner than six cycles after its last one, so at most every other slot of a slice is claimed, and a refill's four writes finish within eight cycles of its last beat entering the refill buffer.

Staging port schedules
~~~~~~~~~~~~~~~~~~~~~~

All three memories run on ``clk_core``, and each bank is single-port. The schedule is fixed by the phase of ``clk_link``. Cycle 0 begins at a rising edge of ``clk_link``, so ``link_phase`` is 1 in cycle 3 and ``fab_phase`` is 1 in cycles 1 and 3.

.. list-table::
   :header-rows: 1

   * - core cycle
     - data-in staging (bank pairs)
     - data-out staging
     - PRDT bank *b*
   * - 0
     - broadcast read
     - framer reads two words
     - lookup slot of slice 4\ *b*
   * - 1
     - broadcast read
     - assembler writes one or two words
     - lookup slot of slice 4\ *b* + 1
   * - 2
     - broadcast read
     - framer reads two words
     - lookup slot of slice 4\ *b* + 2
   * - 3
     - parser writes one word
     - assembler writes one or two words
     - lookup slot of slice 4\ *b* + 3

Word *i* of data-in staging lies in bank pair *i* mod 4, so the parser's write and a broadcast read never meet on one bank. The broadcast's read decision is registered one cycle ahead, so that the banks' chip enables start at a register. No decision is made in the cycle of a read, so no two reads are made in consecutive cycles, and two of the three free cycles of each ``clk_link`` period remain for reads against the one that the broadcast needs, which lets it catch up after a stall. Word *w* of data-out staging lies in bank *w* mod 4, and the two words of a beat are read together from two banks. The framer needs one beat every four cycles and has two read cycles. A refill write to a PRDT bank takes a slot that no lookup claims. Each data-in bank's read data is registered beside the bank in the cycle after the read, and the broadcast register takes the read pair's word from there a cycle later, so the wire across the west strip starts at a register and not at the SRAM's output. The FIFO flags are registered and handle a push and a pop in the same cycle one word from full or from empty, the case worked through in the forum thread "Syncronous FIFO - flag generation". The pointers are those of the two-pointer circular buffer in "Inferred FIFO" (Hamsterworks Wiki, the version using distributed RAM).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - sinks
   * - ``clk_core``
     - 941 ps (1.0625 GHz)
     - pin, south edge
     - staging, PRDT cache, slice logic, ring nodes' core sides
   * - ``clk_fab``
     - 1,882 ps
     - divide by 2 in the clock generator
     - AXI master, slice issue stages, ``clk_fab_out``
   * - ``clk_link``
     - 3,764 ps
     - divide by 4 in the clock generator
     - parser, transmit framer, ``clk_link_out``
   * - ``clk_ring``
     - 5,000 ps (200 MHz)
     - pin, south edge, asynchronous to the others
     - ring nodes' ring sides
   * - shift clock
     - 10,000 ps
     - pins ``clk_core`` and ``clk_ring``
     - every scan flip-flop

Clock generator. A 2-bit counter on ``clk_core`` divides the core clock, and ``clk_fab`` and ``clk_link`` are its register outputs, so both rise at rising edges of ``clk_core``. The counter counts down, so every rising edge of ``clk_link`` is also one of ``clk_fab``. Each of the three roots leaves the generator through the same clock mux cell, and the core root also passes a buffer chain matched to the counter register's clock-to-output, so the three roots start within about 20 ps of each other. In ``shift`` the muxes select ``clk_core`` for all three roots. The generator registers ``fab_phase`` and ``link_phase`` on ``clk_core``, each 1 in the core cycle that ends on a rising edge of its clock. ``clk_fab_out`` and ``clk_link_out`` are driven from the trees of ``clk_fab`` and ``clk_link`` beside their ports (Timing budgets).

Crossings. Every crossing is between ``clk_core`` and one divided clock, and none is between ``clk_fab`` and ``clk_link``. Each is a register-to-register path timed in one core period. A core-domain sender changes only at core edges that are not edges of the divided clock, so the receiver sees stable data at its own edge, and the hold check at the shared edge is met by keeping the trees within 30 ps of each other at crossing registers. A hold multicycle on such a path needs a written reason and an assertion in the RTL that the sender never changes at a divided-clock edge. The ring crossings are asynchronous and use the synchronizer wrapper with a four-phase handshake.

Clock gates. Each slice gates its ``clk_core`` and ``clk_fab`` at its root with one clock-gate cell each, enabled by ``wake``. The top registers ``wake`` as the OR of the slice's ``tags_open``, ``busy`` and ``ring_wake`` and of the top's core reset, so the slice's clocks run while it is in reset and while any work is in flight. ``busy`` covers the slice's queues, partial lines, writes, reads, refills and RTTs whose frames have not been sent, and the top also takes ``DRAIN.IDLE`` from it. ``ring_wake`` covers ring accesses, and ``tags_open`` covers open and closing tags. The ring node's core side and the ``ring_wake`` register run on the ungated ``clk_core``, so a ring access can wake a sleeping slice. Finer gates come from synthesis, which gates register groups that share an enable and includes each group's synchronous reset in its enable. The root gates must sit after the dividers for the idle power target, which is why the trees are built to matching latency.

Scan shift. In ``shift`` the tester drives the 100 MHz shift clock on ``clk_core`` and ``clk_ring``. ``test_mode`` bypasses the dividers, holds the root clock gates on and holds the internal resets inactive. The fine-grained gates that synthesis adds take ``scan_en`` as their test enable, so they pass every shift edge and follow their enables in capture. The block has 104 chains, sized so that none is longer than about 2,000 flip-flops: a slice has about 19,600 flip-flops and the top's own logic about 9,200. Chains 12\ *s* to 12\ *s* + 11 are slice *s*'s chains 0 to 11, and chains 96 to 103 are the top's own. In a slice, chains 0 to 10 are on the ``clk_core`` family and chain 11 is on ``clk_ring``; at the top, chains 96 to 102 are on the ``clk_core`` family and chain 103 is on ``clk_ring``, because the two shift clocks arrive from different pins with unknown skew. For the same reason the test patterns mask every capture from one family into the other (the ring nodes' crossings), and timing bounds those paths to one shift period without a hold check. A chain takes the flip-flops of one leaf clock net (the output of a clock gate, or an ungated root) together and passes to the next leaf net through a lockup latch, a latch that is transparent while the launching net's clock is low. Shift paths between subtrees, which the tree builder balances only to within about 90 ps, then need no hold buffers. A slice has 226 lockup latches. The first stage of each synchronizer stays out of the chains.

Resets
------

``rst_core_n`` resets the ``clk_core``, ``clk_fab`` and ``clk_link`` domains and ``rst_ring_n`` the ``clk_ring`` domain. Each domain has a reset synchronizer that asserts at once, without a clock, and releases at an edge of its own clock. The gates that hold the port handshake outputs at 0 act without a clock too. Every other register resets synchronously, because the kit's scan flip-flops have no asynchronous reset, so it needs edges of its clock while its reset is asserted. ``clk_core`` must run while ``rst_core_n`` is asserted, and ``clk_ring`` while ``rst_ring_n`` is.

Release. The clock generator's counter is held through the core synchronizer's output. It takes both the assertion and the release from its own two-flop sample of that output, because the output falls without a clock and comes from the end of the core clock tree, while the counter is clocked ahead of the trees, so taken directly it could change both counter bits inside a core edge's setup window. On assertion the counter runs on through the two edges of the sample, then to its next 0, and holds there, so both divided clocks finish their period and stop low, and ``clk_fab_out`` and ``clk_link_out`` stop with them. The core synchronizer releases two core cycles after ``rst_core_n`` rises, and the counter starts three core edges later, so both divided clocks first rise at the fifth core edge after the rise. A core counter then holds the core domain's release for 16 cycles. The ``clk_fab`` domain releases at its second edge after the core domain, and the ``clk_link`` domain at its second edge after that, so all three are out of reset within 30 cycles. The core domain, which every crossing reaches or leaves, comes out first. No work can start before the ports open, and by then all three domains are out of reset. The ports stay closed for the time that *Samothrace-RAB interface* gives under Resets, in which ``clk_fab_out`` rises 15 times and ``clk_link_out`` 8 times, up to and including the edge that opens each port. A neighbor that is reset with the block and resets synchronously on those clocks can do so in that window.

Closed ports. A gate after the output registers forces 0 onto the valid and ready outputs of the ``tl_`` and ``axi_`` ports (``tl_rx_ready``, ``tl_tx_valid``, ``axi_awvalid``, ``axi_wvalid``, ``axi_arvalid``, ``axi_bready`` and ``axi_rready``). Each port has its own gate register on its own clock (``clk_link`` or ``clk_fab``), because a ``clk_core`` register that changes one core cycle before a port's edge leaves no room for the port budget. A gate closes at once, through an asynchronous clear from the core synchronizer's output, when ``rst_core_n`` is asserted. It opens at the first edge of its clock after the 32 core cycles of the hold, so the first transfer comes one period of that clock later. ``ring_out_valid`` has the same gate from the ring synchronizer. The gates are needed because the output registers reset only at a clock edge, and the divided clocks do not run during the assertion. Words that arrive at ``ring_in_`` while ``rst_ring_n`` is asserted are dropped. A ring request for a node whose core side is in reset passes on unchanged and leaves as a refused request. No port therefore takes a transfer while the logic behind it is in reset.

Minimum lengths. The assertion of ``rst_core_n`` needs these edges, and the release hold gives the rest.

.. list-table::
   :header-rows: 1

   * - what must clear
     - edges needed
     - where they come from
   * - reset synchronizers, port gates
     - none
     - asynchronous assertion
   * - clock generator counter
     - up to 5 core edges, two to sample the reset and up to three to reach 0 and stop the divided clocks
     - the assertion
   * - ``clk_core`` registers and root clock gates
     - 2 core edges (the unit's or slice's reset stage, then the register), with ``wake`` forced on from the first
     - the assertion, and 16 more in the release hold
   * - ``clk_fab`` and ``clk_link`` registers
     - 2 edges of their own clock
     - the release hold, which gives at least 7 ``clk_fab`` and 3 ``clk_link`` edges before the core domain releases
   * - crossings between ``clk_core`` and the divided clocks
     - both ends in reset
     - the receiving core side is in reset from the assertion until before the senders release
   * - ring node handshakes
     - the ring side must see the core side in reset through its two-flop synchronizer
     - the core side stays in reset for at least 18 core cycles after ``rst_core_n`` rises, more than three ``clk_ring`` cycles

The longest need during the assertion is the counter's five core edges, so the 8 core cycles of *Samothrace-RAB interface* are enough with three to spare. ``rst_ring_n`` needs two ``clk_ring`` edges, one for the node's reset stage and one for its registers. The ring node's core side sees the request fall through its own synchronizer and needs no ring edge, so the 4 ``clk_ring`` cycles of the interface are enough with two to spare.

Each reset alone. ``rst_core_n`` alone clears every tag, queue, staging word and AXI transaction in the block, while the ring keeps running. A ring access in progress at a node completes with an error response, and requests to nodes whose core side is in reset leave the ring as refused requests. The neighbors on the AXI and transport ports keep state that the block cannot clear, so ``rst_core_n`` is asserted together with their resets, or alone after ``DRAIN.IDLE`` reads 1. ``rst_ring_n`` alone loses the words on the ring and the responses not yet sent, and leaves tags and traffic as they are. An access that has reached its node's core side still takes effect, and its response is lost. The core side then waits for the request to fall before it takes another, so no request is served twice.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - SRAMs
     - organization
     - port schedule
     - placed
   * - data-in staging
     - 8
     - four bank pairs, 1,024 words of 256 bits (32 KB)
     - parser writes in the ``link_phase`` cycle, broadcast reads in the other three
     - west strip, two columns of four facing a shared channel, one pair in each row from the north edge down
   * - data-out staging
     - 4
     - four banks, 1,024 words of 128 bits (16 KB), eight slots
     - assembler writes in ``fab_phase`` cycles, framer reads in the others
     - east strip, the south four of its SRAM column
   * - PRDT cache
     - 2
     - two banks of 256 entries of 16 bytes, four entries for each of 64 tags a bank
     - one lookup slot for each of four slices, refill writes in unclaimed slots
     - east strip, the north two of its SRAM column

Every memory is the kit's ``fakeram_256x128``: 16.72 x 84 um, single port with no write mask, pins on one long edge on M4, and 3.5 mW at full activity. Its Liberty has only a typical corner (0.7 V, 25 C), so timing through it carries a 10% derate and every figure that rests on it is an estimate. The row of each PRDT entry is ``{slice[1:0], tag[3:0], entry[1:0]}``, which holds for *T* up to 16.

Bandwidth
---------

The AXI port has a W and an R channel of 16 bytes a ``clk_fab`` cycle each, which is exactly the stream's 32 bytes every four core cycles. A frame of *N* data beats takes *N* + 1 ``clk_link`` cycles on its stream, and the AXI channel has 2(*N* + 1) beats in that time. The header beat of each frame is the only slack.

Write data. The *N* data beats of a DATA IN frame need 2\ *N* W beats when their host bytes fill the 16-byte beats they touch. A host segment is a run of the frame's bytes inside one PRDT entry. Each segment edge that lies off a 16-byte boundary wastes 4, 8 or 12 bytes of a W beat, and the frame needs (bytes + wasted bytes) / 16 W beats. W therefore keeps up when no frame wastes more than 32 bytes, which any frame with at most two edges off a 16-byte boundary meets. The edge between two frames of one tag that arrive in offset order is not a segment edge, because the combiner joins their bytes in one line.

Read data. The R channel has the same 2(*N* + 1) beats for each DATA OUT frame. It carries the frame's data, with waste at segment edges as for W, and the PRDT refills of both directions, four beats for each window of four entries. With frames of *F* bytes in both directions and PRDT entries of *E*\ :sub:`in` bytes for DATA IN tags and *E*\ :sub:`out` bytes for DATA OUT tags, the refills add *F* / *E*\ :sub:`in` + *F* / *E*\ :sub:`out` R beats a frame. R therefore keeps up when *F* / *E*\ :sub:`in` + *F* / *E*\ :sub:`out` + (wasted bytes) / 16 is at most 2.

.. list-table:: AXI beats for each frame, 16-byte aligned segments, both directions at full rate
   :header-rows: 1

   * - frame
     - data beats
     - AXI beats available
     - W beats needed
     - R beats, 64 KB entries
     - R beats, 8 KB entries
     - R beats, 4 KB entries
   * - 32 B
     - 1
     - 4
     - 2
     - 2.00
     - 2.01
     - 2.02
   * - 512 B
     - 16
     - 34
     - 32
     - 32.02
     - 32.13
     - 32.25
   * - 2 KB
     - 64
     - 130
     - 128
     - 128.06
     - 128.50
     - 129.00
   * - 4 KB
     - 128
     - 258
     - 256
     - 256.13
     - 257.00
     - 258.00
   * - 8 KB
     - 256
     - 514
     - 512
     - 512.25
     - 514.00
     - 516.00

4.0 core cycles a beat holds in both directions together under these conditions:

- DATA IN frames of 32 bytes to 8 KB, and RTTs of 8 KB down to the smallest size whose read latency allowance in the next table covers the NoC (30 core cycles for RTTs of 32 bytes), with DATA IN frames no longer than the table's RTT queue row allows for that size,
- host segments that waste at most 32 bytes a frame in either direction, which 16-byte aligned buffers and entries always meet,
- PRDT entries of at least 72 bytes (nine cycles at one beat every four), with *F* / *E*\ :sub:`in` + *F* / *E*\ :sub:`out` + (wasted bytes of a DATA OUT frame) / 16 at most 2, which entries at least as large as the frames meet when the segments are aligned,
- frames and RTTs of each tag in offset order, since a frame away from the tag's position costs a PRDT walk,
- neighbors within the latencies of the next table, with ``tl_tx_ready`` held at 1 and a beat offered on ``tl_rx_`` in every cycle.

The throughput workload uses 8 KB frames, 64-byte aligned buffers and 64 KB entries, and spreads its tags over all eight slices.

With 4 KB entries in both directions and 8 KB frames, each direction enters a new window every 16 KB, and R needs 512 data beats and 4 refill beats in the 514 that an 8 KB frame allows. The transmit direction then runs at 4 x 516 / 514, about 4.016 core cycles a beat, while the receive direction keeps 4.0. This is the known limit of the port's width, and no design change within the port removes it.

Limits in flight. Each limit below covers a neighbor latency at full rate. The latencies count from the AXI handshake of the request, and the cycles inside the block are those of the RTL with both streams at full rate.

.. list-table::
   :header-rows: 1

   * - limit
     - what it holds
     - latency it covers at full rate
   * - 8 write entries a slice
     - each line from the hazard check until a later line can take its entry, the NoC's write latency and 16 core cycles inside the block: 9 from the hazard check to the AW handshake (the slice's AW register at the next ``clk_fab`` edge, then the AXI master's ready register, output queue and port register and the handshake, a ``clk_fab`` cycle each), and 7 from the B handshake (the master's routing register and the slice's response register, a ``clk_fab`` cycle each, the release of the entry and the next ``clk_fab`` edge at which a line can take it)
     - A slice that carries the share *f* of the DATA IN bytes issues a line every 8 / *f* core cycles. The NoC's write latency (AW to B) may be 64 / *f* - 16 core cycles: 48 (45 ns) for one slice alone and 496 (467 ns) for eight slices in equal shares. The last W beat of a full line is handed over 10 core cycles after its AW, so for one slice alone B may follow it by 38 core cycles.
   * - 4 intake beats a slice
     - beats broadcast and not yet split
     - 16 core cycles at one beat every four cycles. The credit loop takes 9 of them, from the release of a beat to the next beat written in its place (the top's credit register, the credit count, the read decision, the bank read, the bank's read register, the broadcast register, the channel register, the slice's input register and the write), and one more when the read meets the parser's write cycle. The splitter releases a beat that touches at most two lines 4 cycles after it is written, which leaves 3 cycles a beat for a late lookup or another pause of the splitter. The broadcast makes up a longer pause from staging with its spare reads.
   * - 16 descriptors a slice
     - frames whose beats have not reached the slice, and RTTs not yet taken by the read generator
     - For frames of up to 2 KB of one slice, the descriptors cover a W stall of at least 28(*N* + 1) - 8 ``clk_fab`` cycles before ``tl_rx_ready`` falls, 132 for frames of four data beats. The parser takes a header only while its slice has at least three descriptor credits, so 14 frames can wait, and the two frames that the slice takes into its write path after W stops make up for the one in flight at full rate and most of the slice's restart when W returns. For larger frames the staging fills first.
   * - 32 KB data-in staging
     - beats between the parser and the broadcast
     - The NoC may withhold W for 2 ``clk_fab`` cycles a frame on average, the header slack. Beyond that, a backlog of about 2,050 W beats (3.9 us at full rate) is held before ``tl_rx_ready`` falls: the staging's 1,024 words less the three that its room flag keeps for beats already passed to the parser, and the slice's four intake beats.
   * - 8 data-out slots and 16 KB data-out staging
     - RTTs from reservation until their last beat leaves
     - With RTTs of *F* bytes, *K* = min(8, 512 / (*F* / 32)) RTTs fit at once, and the reads of each start (*K* - 1) frame times before its frame is due, a frame time being 4(*F* / 32 + 1) core cycles. The block takes 33 core cycles of its own: 19 from the reservation to the AR handshake of the first read (15 to the AXI master's take and 4 in its output queue and port register), and 14 from the first R beat to its data beat on ``tl_tx_``. The reservation is made when the frame *K* places ahead leaves the data-out staging, 7 core cycles before the lead starts, or 11 for 8 KB RTTs, whose space is freed as that frame's last beat is read. The NoC's read latency (AR to first R beat) may therefore be that lead less 26 core cycles, or less 22 for 8 KB: 1,006 core cycles (947 ns) for 8 KB, 1,488 for 4 KB, 1,760 for 2 KB, 450 for 512 bytes, 226 for 256 bytes, 58 for 64 bytes and 30 for 32 bytes. These are 4 lower when one slice carries every RTT, except for 8 KB. The figures for 4 KB and 2 KB stand 34 core cycles below the count of 1,522 and 1,794, which also covers that case, because 2 KB RTTs spread over eight slices lose 0.2% at 1,794.
   * - 16 RTT queue entries
     - RTTs from the parser until their frame's last beat leaves, at most eight of them with data-out space
     - An RTT that follows a DATA IN frame on ``tl_rx_`` reaches the queue only after that frame, so with both streams at full rate the queue must hold every RTT whose frame leaves within the read latency, the block's 33 core cycles and the DATA IN frame's 4(*N* + 1) core cycles. Behind 8 KB DATA IN frames that is 11 entries for 2 KB RTTs at 1,760 core cycles and 15 for 1 KB RTTs at 898. Smaller RTTs need shorter DATA IN frames: at most 150 data beats for 512-byte RTTs, 78 for 256 bytes, 24 for 64 bytes and 15 for 32 bytes.
   * - 256 read descriptors, shared by the slices
     - reads from their take by the AXI master until their last R beat
     - 256 reads of 64 bytes hold 16 KB, the whole data-out staging, so the staging sets the limit for every RTT size, also when one slice carries every RTT. Reads shorter than 64 bytes, at segment edges, hold less.
   * - one refill outstanding a tag
     - the refill of a tag's next window
     - The refill (AR to its fourth R beat) must land before the tag leaves the window's last entry, which takes *E* / 8 core cycles at full rate: 8,192 core cycles for 64 KB entries and 512 for 4 KB entries.

Timing budgets
--------------

Top ports. The ``tl_`` ports are timed to ``clk_link_out`` and the ``axi_`` ports to ``clk_fab_out`` in both modes, and their budgets count from the edge of that clock at its own port, as the neighbor receives it. Each forwarded clock is driven from its clock's tree near its port, delayed until it leaves when the clock reaches the port registers on average, so the time left inside is as the table gives it. The budgets of the other ports count from the mean clock arrival at their port registers.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output delay, maximum
     - left inside for setup
     - minimum
   * - ``tl_rx_``, ``tl_tx_``
     - ``clk_link_out``
     - 1,500 ps
     - 2,151 ps
     - 0 ps
   * - ``axi_``
     - ``clk_fab_out``
     - 850 ps
     - 975 ps
     - 0 ps
   * - ``ring_in_``, ``ring_out_``
     - ``clk_ring``
     - 2,500 ps
     - 2,350 ps
     - 0 ps
   * - every port in ``shift``
     - shift clock
     - 5,000 ps
     - 4,700 ps
     - 0 ps

Uncertainty and variation. Setup uncertainty is 3% of each period (28.3 ps for ``clk_core``, 56.5 ps for ``clk_fab``, 113 ps for ``clk_link``, 150 ps for ``clk_ring`` and 300 ps in ``shift``), and hold uncertainty is 8 ps. Cells and nets carry a 5% derate, early and late. The SRAMs carry 10%, since their Liberty is typical only, and the figures of paths through them are estimates. Setup is checked at SS, 0.63 V and 100 C in both modes, and hold at SS and FF.

Slice ports. Every slice port is registered on both sides of the boundary. At the ``clk_core`` and ``clk_fab`` ports the slice's side is a port buffer and a register beside the pin, and it gets 376 ps (40% of the core period). The ring enters on the south edge and leaves on the north edge, so its path inside the slice crosses the slice's height, and the ``clk_ring`` ports get 2,000 ps (40% of the ring period). The top's side, its channel wire and register, gets the rest of the port clock's period. For ``clk_core`` that is a register in the spine or a row channel and up to about 136 um of wire (the spine's width and a slice's height). For ``clk_fab`` the channel runs on to the AXI master in the east strip, and for ``clk_ring`` it is the hop from one slice to the next. In ``shift`` each side gets half the period, as the top's own ports do, because 376 ps would leave little beside the 300 ps of shift uncertainty.

.. list-table::
   :header-rows: 1

   * - slice ports on
     - input and output delay, maximum
     - slice's side
     - minimum
   * - ``clk_core``
     - 565 ps
     - 376 ps
     - 0 ps
   * - ``clk_fab``
     - 1,506 ps
     - 376 ps
     - 0 ps
   * - ``clk_ring``
     - 3,000 ps
     - 2,000 ps
     - 0 ps
   * - shift clock
     - 5,000 ps
     - 5,000 ps
     - 0 ps

``wake`` ends at the root clock gates, whose clock arrives earlier than the slice's registers by the slice's own insertion delay, so its pin and the top's ``wake`` register are placed beside the slice's clock pins.

Clock trees. Skew is at most 100 ps within each clock across both levels, and between ``clk_core`` and each divided clock at crossing registers. The design target at crossing registers is 30 ps, so that hold at the shared edge costs few buffers. Insertion delay from pin to flip-flop is at most 595 ps for ``clk_core`` and 714 ps for ``clk_fab`` and ``clk_link``. The trees share the budget below at the slow corner. The divided clocks are built to the core clock's latency, so they leave unused the 119 ps that their limit adds. The tree builder builds each clock's tree apart, so after the tree delay buffers go after the root of ``clk_fab`` in a slice, and of ``clk_fab`` and ``clk_link`` at the top, until the mean arrival at their registers meets that of ``clk_core``.

.. list-table::
   :header-rows: 1

   * - part of the tree
     - budget
   * - pin to the clock generator's roots (buffer, mux, counter or matching chain)
     - 120 ps
   * - top tree to a slice's clock pin or a top register
     - 225 ps
   * - slice tree, root gate included
     - 250 ps
   * - total
     - 595 ps

At the top each of the three roots in the clock generator feeds three trunk buffers, one for the slices' clock pins, one for the registers and one for the clock gates, and the tree builder builds a tree below each. The SRAMs' clock pins are then hung on the nearest leaf of the register tree. The slices' pins get delay buffers until the nearer slices see the clock when the farthest does, and each slice's ``wake`` register takes its clock from that slice's pin net. Delay buffers then go ahead of the earlier trunks, and after the earlier roots' muxes, until the top's registers, those behind its clock gates and those inside the slices meet on average in all three clocks.

Floorplan
---------

The outline is a 2:1 rectangle with the long side north-south, about 275 x 550 um in its first cut (274.32 x 548.64 um from the estimates below). The core is inset 2.7 um from the die edge. From west to east it holds these regions.

.. list-table::
   :header-rows: 1

   * - region
     - width
     - contents
   * - west strip
     - 45.32 um
     - data-in staging in two columns of four from the north edge down, facing a shared channel of 11.88 um, and the parser and framer south of it beside the ``tl_`` pins
   * - gap
     - 2.16 um
     - power only
   * - west slice column
     - one slice
     - slices 0 to 3 from south to north, placed R0
   * - spine
     - 11.88 um
     - the clock generator at its south end, the top's ring node, pipeline registers and repeaters
   * - east slice column
     - one slice
     - slices 4 to 7 from south to north, placed MY
   * - east strip
     - the rest, at least 28.6 um
     - the AXI master, data-out assembler, RTT queue and PRDT cache logic, and one column of six SRAMs at the core's east edge with its pins facing the slices, centered north-south, data-out staging in the south four and the PRDT cache in the north two

A channel of 11.88 um runs along the south edge under the slice rows, and channels of 11.88 um separate the rows. The spine, the row channels and the south channel hold only the top's pipeline registers and repeaters, and every plain channel stays within 12 um. Wide buses (the broadcast, the merged AXI streams and the PRDT lookups) run over the slices on M6 and M7. In the west strip the west column of SRAMs is mirrored (MY) and the east column placed R0, so both pin edges face the shared channel, and the two halves of a bank pair share a row. PRDT bank 0 serves the west slice column and bank 1 the east one.

A slice's east edge faces the spine in both columns. It carries the wide buses in the order of the data flow from south to north: descriptors, beats and accept bits, then PRDT lookups and refills, then the AXI streams. The slice's south edge carries scan and test, the ring entry with its clock and reset, and at its spine end the clocks, resets, ``wake``, ``fab_phase`` and status pins. The ring leaves on the north edge straight above its entry, so it steps up a column from one slice to the next across a row channel.

.. list-table::
   :header-rows: 1

   * - edge of the die
     - pins
   * - west
     - ``tl_rx_`` and ``tl_tx_``, south of the staging SRAMs beside the parser and framer
   * - east
     - ``axi_`` in the middle 140 um, with ``clk_fab_out`` just south of them
   * - south, west to east
     - ``clk_link_out`` at the west end, scan inputs, ``ring_in_``, then ``clk_core``, ``clk_ring``, the resets, ``test_mode`` and ``scan_en`` at the spine, ``ring_out_``, scan outputs
   * - north
     - none

Routing and power. A slice is routed on M1 to M5 at a starting utilization of 58%, and its supply straps are on M5. The top is routed up to M7, and M8 and M9 carry its power mesh, which drops onto each slice's M5 straps and each SRAM's M4 pins. M8 runs parallel to the SRAMs' M4 supply pins, so vertical straps on M5 and M7 cross the SRAM columns. Static IR drop is shared out as 0.5% for a slice and 2.5% for the top within the 3% of each rail, with 3.5 mW for each SRAM at full activity, since the two levels' drops add. The top's drop is analysed from bump positions at a 50 um pitch.

Outline. The outline is derived from the slice's cell area, and will be derived again by the same rules from the synthesized cell area, not from the cell count. The figures are estimates until the first synthesis.

.. list-table::
   :header-rows: 1

   * - step
     - rule
     - estimate
   * - slice cell area *A*
     - synthesized cell area of ``rab_slice``
     - 16 x 576 line-buffer flip-flops at 0.3645 um\ :sup:`2` (scan flip-flop) give 3,360 um\ :sup:`2`, and the other 14,800 of the 24,000 instances at 0.16 um\ :sup:`2` on average give 2,380 um\ :sup:`2`, so 5,740 um\ :sup:`2`
   * - slice core
     - area *A* / 0.58, height 1.5 times the width, in whole rows (0.27 um) and sites (0.054 um)
     - 9,900 um\ :sup:`2`, 451 rows by 1,505 sites, 81.27 x 121.77 um
   * - slice outline
     - core and a 1.08 um border on each side
     - 83.43 x 123.93 um
   * - top core height
     - south channel, four slices and three row channels, and at least the six SRAMs of the east column
     - 543.24 um
   * - top core width
     - west strip, gap, two slices, spine, the east channel at its least width of 11.88 um, and one SRAM
     - 254.82 um
   * - die
     - the larger of core width and half the core height, with the 2.7 um border, on a 0.108 um grid, and twice that in height
     - 274.32 x 548.64 um, set by the height
   * - east strip
     - the width that the 2:1 outline leaves over widens the east channel
     - 25.98 um of channel beside the SRAM column

The top's own 15,000 instances (about 2,400 um\ :sup:`2`) fit in the strips and channels outside the SRAMs with a large margin, so the slices set the outline.

RTL freeze. The RTL is frozen at commit 39900b6, after both levels were first taken to GDS. Derived from the synthesized cell area at 12 tags a slice, the floorplan gives a slice of 116.316 x 173.34 um and a die of 373.356 x 746.712 um (0.279 mm\ :sup:`2`). A later change to the RTL needs a reason from a report, a review or a failing test.

Tags per slice
--------------

``TAGS_PER_SLICE`` moves the slice's size the most, through its line buffers and context, and throughput does not depend on it. The first synthesis is run at 16 and at 12 tags, and the placed standard-cell instances of each, taps and fill left out, give *N*\ :sub:`16` and *N*\ :sub:`12`. *T* is then the value from 12 to 24 at which *N*\ :sub:`16` + (*T* - 16)(*N*\ :sub:`16` - *N*\ :sub:`12`) / 4 lies nearest 24,000. The first synthesis of the full slice gave these counts (flow synthesis at the slow corner with clock gating, runs ``synth16`` and ``synth12`` of the run table):

.. list-table::
   :header-rows: 1

   * - *T*
     - synthesized cells
     - cell area
     - placed cells
   * - 16
     - 69,947
     - 11,640 um\ :sup:`2`
     - 68,048
   * - 12
     - 60,617
     - 9,774 um\ :sup:`2`
     - not placed at that commit

Each tag costs about 2,300 cells (its 64-byte line, byte enables and context), and about 33,000 cells do not depend on *T* (intake, queues, hazard table, issue stage, RTT read generator, ring registers and their selects). The estimate of 24,000 instances lies below every size in the range, so *T* is set to 12, the nearest, and the block serves 96 tags. Above 16, a PRDT bank cannot hold four slices' windows, so the cache becomes four banks of two slices each, and the SRAM count, lookup slots and floorplan are derived again.

Ordering
--------

Wherever two requests can meet on one address or resource, the design keeps the outcome below.

.. list-table::
   :header-rows: 1

   * - where requests meet
     - outcome
     - how the design keeps it
   * - writes of one tag in flight to one host line
     - Writes with a common byte complete in the order of the frames that carried it. Writes with no common byte complete in any order.
     - The hazard table holds a line while an entry of the same line has an overlapping byte enable, until that entry's B response. A slice issues at most one write per AW ID.
   * - pieces of one tag in its line buffer
     - A later frame's byte replaces an earlier one.
     - Pieces of one slice pass the pipeline in the order of their frames on ``tl_rx_``.
   * - a tag's context
     - Updates apply in order, one a cycle.
     - One read-modify-write a cycle of flip-flops. A tag has one direction, so DATA IN and RTT pieces never meet on one tag. A lookup reply and a piece write different fields. Setup registers are written only while the tag is closed.
   * - data-in staging banks
     - A word is read only after it is written, and no push or pop is lost.
     - The fixed port schedule and registered flags.
   * - data-out staging
     - Each DATA OUT frame carries its own RTT's bytes, and frames leave in RTT order.
     - Space is reserved in RTT order before any read is issued, a beat is sent only after both its words are written, and a slot's space is reused only after its beats have left.
   * - PRDT cache banks
     - A lookup returns a miss or the entry of the window now present, never an older window of the tag.
     - Lookups take fixed slots and refill writes unclaimed ones. Accepting a refill invalidates the tag's window at once, and the window is valid again only after its fourth entry is written.
   * - AXI master
     - W beats follow AW order and bursts never interleave. Reads of one slice return in order. Order across IDs is free.
     - One read ID a slice and one refill ID a slice. The assembler keeps a carry register and a write position for each slice's read ID, selected by RID, so R beats of different slices may interleave.
   * - writes or reads of different tags to one host byte
     - The order is free.
     - Tags are expected to own separate host buffers.
   * - ring accesses
     - One access at a time at each node. Responses leave in the order their accesses complete, and accesses to different nodes are in any order.
     - A node that is busy, or whose core side is in reset, passes the request on as refused. A host that needs two accesses in order sends the second after the first's response.
   * - close of a tag against its frames
     - The close follows every frame accepted for the tag before it.
     - The parser judges frames on its copy of the accept bits, which is loaded one core cycle after the registers beside the slices, and a descriptor still reaches its slice within the 24 core cycles that *Slice boundary* allows after the bit it was judged on left the slice. An assertion in the RTL checks this bound on every descriptor. The slice waits 32 core cycles and for the tag's queued descriptors, then for its lines, reads, refills and write responses, and only then clears ``OPEN``, so the tag can be used again.
   * - drain against accepted work
     - Frames are refused from the next frame boundary, and accepted frames finish.
     - Drain blocks only new frames at the parser. ``DRAIN.IDLE`` needs the staging, the slices, their partial lines, the framer and every AXI transaction empty.

Verification
------------

The reference model (``tb/rab_model.sv``) predicts host memory, DATA OUT frames and register reads from the stimulus at the ports. The self-checking testbench of ``rab_top`` is written from this specification and the interface, not from the RTL, and compares the block with the model. Each run is chosen with ``+test=NAME``, and the slice is tested where it stands.

.. list-table::
   :header-rows: 1

   * - run
     - what it drives and checks
   * - ``workload``
     - both directions at full rate under the throughput workload's conditions, and the activity for full-load power
   * - ``idle``
     - link up, no tag open and the ring quiet, the activity for idle power
   * - ``random``
     - random frame sizes, offsets, tags and back-pressure on every port, taking both stagings through empty, four words and full, and in a second round AXI ready raised only after valid
   * - ``hazard``
     - frames of one tag that overlap in host bytes, and disjoint bytes of one line, with slow B responses, and in every slice a later line overlapping each write entry in turn
   * - ``prdt``
     - unaligned entries, entry edges off 16 bytes in both directions, frames away from the tag's window, a seek across a 256 KB entry edge at offset 1 MiB, a PRDT of 260 entries whose last window is the 65th, 64 KB entries across a 1 MiB host address entered at an offset and then sought back to its start in both directions, a forced miss in one slice while the others stream, and 4 KB entries with the figures of that case
   * - ``rtt_order``
     - several RTTs with the first missing in the PRDT cache, data-out staging full, AR back-pressure, and R beats of different slices interleaved
   * - ``errors``
     - error responses on refills, writes and reads, B and R beats on the IDs of writes, reads and a refill that wait at the port for their address handshake, a PRDT of no entries, offsets past the last entry, every tag open with PRDTs longer than its length while one refill in each slice fails, and one reopened tag in each slice failing on its first write while the slice's other tags stay open and clean
   * - ``close``
     - short transfers ended by a close, a stream of one-line frames racing the close in six slices (``DROP_COUNT`` tells which frames taken during the close were accepted, and each must be written before the close ends), closes with beats in staging and refills in flight, the close of a slice's last tag with a write in flight, reopening at once, setup writes refused while a tag is open or closing (the registers read back unchanged), in every slice an RTT that waits for data-out space dropped at its tag's close, an RTT that waits behind another while its tag is closed and opened again dropped and left out of the new use's ``XFER_COUNT``, and closes that end within 100 core cycles of their own writes while another tag fills its slice's RTT list
   * - ``drop_drain``
     - frames for closed, closing, failed, wrong-direction and out-of-range tags and other frame types, and drain in mid-traffic
   * - ``reset_core``
     - ``rst_core_n`` alone after ``DRAIN.IDLE``, at its minimum length, with ``XFER_COUNT`` and ``STATUS`` of every tag opened before it reading 0 after it (as after every core reset), starting in each cycle of a ``clk_link`` period with the last rising edges of ``clk_fab_out`` and ``clk_link_out`` before the stop checked against the assertion, with a transfer offered in the first cycle after the ports open, and a ring read that meets the reset at its node
   * - ``reset_ring``
     - ``rst_ring_n`` alone in mid-access at its minimum length, with a ring access right after
   * - ``reset_both``
     - both resets together from a random start state in mid-traffic, at their minimum lengths

The workload prints ``FIGURE rx_core_cycles_per_beat`` and ``FIGURE tx_core_cycles_per_beat``, each the core cycles between the first and last beat of a window of at least 1,000 consecutive beats, divided by the beats in it less one. Both must be at most 4.0. Its AXI memory answers every read, PRDT refills included, 968 core cycles after the AR handshake (to the first R beat), within the 1,006 that Limits in flight allows for 8 KB RTTs, and every write 28 to 38 core cycles after its last W (to B), within the 38 that it allows for one slice's writes. The streams start once the tags' first PRDT windows are in. The same run then measures 4 KB RTTs with reads answered 1,488 core cycles after the handshake (``rx_rtt4k_core_cycles_per_beat`` and ``tx_rtt4k_core_cycles_per_beat``) and 2 KB RTTs with 1,760 core cycles (``rx_rtt2k_both_core_cycles_per_beat`` and ``tx_rtt2k_both_core_cycles_per_beat``), both with DATA IN alongside, and 2 KB RTTs with DATA OUT alone on a tag in every slice (``tx_rtt2k_core_cycles_per_beat``). The ``prdt`` run prints the same figures for 4 KB entries as ``rx_4k_core_cycles_per_beat`` and ``tx_4k_core_cycles_per_beat``, expected near the figures that Bandwidth derives for that case.

The per-tag ordering of the slice is model-checked in Murphi before its RTL, with one model of the messages and one of the context pipeline cycle by cycle. The model-check document gives what each model covers and leaves out, and what was decided while writing them. Each counterexample is a case in one of the runs above.

The project's own scripts cover what the sign-off command does not measure.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured by
   * - scan shift through every chain
     - every chain shifts a pattern through
     - scan shift simulation of the netlist
   * - control outputs after reset
     - none unknown
     - short four-state simulation (Icarus)
   * - timing across both levels
     - no negative slack
     - flat timing of the routed top with the slices' netlists and parasitics
   * - skew between ``clk_core`` and each divided clock at crossing registers
     - as in Clock trees
     - own skew script on the routed design
   * - insertion delay
     - as in Clock trees
     - own clock script on the routed design
   * - idle standard-cell power
     - 15% of full load
     - power from the ``idle`` and ``workload`` runs' activity
   * - SLVT share
     - 32% of instances
     - cell count of the final netlists
   * - floorplan and scan settings
     - utilization, keep-outs, pin sides, macro orientation, chains, routing layers as above
     - CI check of the placed design and the flow's settings
