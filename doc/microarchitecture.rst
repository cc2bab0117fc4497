Microarchitecture
=================

Top level
---------

Clock generator (``rab_clock_gen``). A 2-bit counter on ``clk_core`` makes the divided clocks. Each of the three roots leaves through a clock mux wrapper (``rab_clock_mux``) that selects ``clk_core`` while ``test_mode`` is 1, the core root through a mux of the same kind and a buffer chain matched to the counter register's clock-to-output, so that the three roots start within about 20 ps. ``clk_fab`` is the counter's bit 0 and ``clk_link`` its bit 1 register, so both rise at rising edges of ``clk_core``, and the counter counts down, so every rising edge of ``clk_link`` is also one of ``clk_fab``. The counter is held by the core reset synchronizer's output and never by ``rst_core_n`` directly. It stops and starts on its own two-flop sample of that output, since the output falls without a clock and reaches the counter, which is clocked ahead of the core trees, from the end of the core tree. The divided clocks therefore stop and start only at core edges, and the neighbors on ``clk_fab_out`` and ``clk_link_out`` never see a short pulse. On assertion the counter runs on through the two edges of the sample, then to its next 0, and holds there, so both divided clocks finish their period and stay low. The counter is also cleared once the reset has lasted five core edges, by which time it has reached 0 in any case, so that it has a known value in four-state simulation. The generator also registers ``fab_phase`` and ``link_phase`` on ``clk_core``, each 1 in the core cycle that ends on a rising edge of its clock, ``link_start``, 1 in the core cycle that begins on a rising edge of ``clk_link``, and one copy of ``fab_phase`` for each slice, placed beside the slice's pins. ``clk_link_out`` and ``clk_fab_out`` are driven from the divided roots through clock buffers.

Reset synchronizers (``rab_reset_sync``). One for each of ``clk_core``, ``clk_fab``, ``clk_link`` and ``clk_ring``: asynchronous assertion, two-flop synchronous release. A core-domain counter, started when the core synchronizer releases, holds the core release for 16 cycles and keeps the port handshakes closed until it reaches 30, so that they open 32 cycles after ``rst_core_n`` rises, at an edge that is not a ``clk_fab`` edge. The fab synchronizer releases at its second edge after the core release and the link synchronizer at its second edge after the fab release, which gives the order core, fab, link, all within 30 cycles of ``rst_core_n`` rising. In ``test_mode`` the synchronizer outputs are held inactive. Every other register in the block uses a synchronous reset, because the kit's scan flip-flops have no asynchronous reset.

Parser (``rab_parser``, ``clk_link``). Registers ``tl_rx_``, decodes the header beat, judges the frame against the registered accept bitmaps (``accept_in`` and ``accept_rtt`` of all slices, gathered and registered in the top), and then either drops it or accepts it. A DATA IN frame's descriptor goes to its slice through a fixed pipeline and its data beats are written to data-in staging. An RTT goes to the RTT queue with the header fields that its DATA OUT frame copies. ``tl_rx_ready`` falls when staging, the frame side queue, the slice's descriptor credits or the RTT queue cannot take the next beat. Because it is registered, it is withdrawn as a header is taken whose slice or queues are short of room, judged from the beat itself, so the input register never holds a waiting header with another beat behind it.

Data-in staging (``rab_stage_in``). A FIFO of 1,024 words of 256 bits over four bank pairs of ``fakeram_256x128`` (word *i* in pair *i* mod 4, row *i* / 4). Each bank takes its write in the core cycle marked by ``link_phase`` and its reads in the other three, never two in consecutive cycles, so a push and a pop never meet on one bank. The flags are registered and handle a push and a pop in one cycle one word from full or from empty, as worked through in the forum thread "Syncronous FIFO - flag generation", with the two pointers of the circular buffer in "Inferred FIFO" (Hamsterworks Wiki, the version using distributed RAM). A frame side queue of 32 entries holds each accepted frame's slice, beat count and last-beat byte count. Broadcast reads staging in FIFO order and sends each beat, with one cycle of valid for its slice, on a 256-bit bus registered in the channels, when that slice has a beat credit. One channel register serves the two south rows of slices and one the two north rows, and the descriptors share them.

RTT queue and data-out reservation (``rab_rtt_queue``). RTTs are queued in arrival order in 16 entries. At most eight of them hold data-out space at once, so entry *e* uses data-out slot *e* mod 8, and the slot keeps the base beat and the slice. In each ``link_start`` cycle the oldest waiting RTT is judged again against the accept bits, from registers loaded since the queue last changed. It is dropped and counted if its tag no longer takes RTTs or stopped taking them while the RTT waited, and otherwise it is given space when the data-out staging has room for its ceil(count / 32) beats and its slice has a descriptor credit. Its descriptor then goes to its slice. A later RTT is never given space before an earlier one. Each entry has a lapsed bit, cleared when the RTT arrives and set when its tag's accept bit is found at 0. The entries are checked in turn, one a cycle and each every 16 cycles, through the same registered steps as the judgement, which is enough because a close holds the bit at 0 for at least 32 core cycles. The slot's progress (dwords written, failed, outstanding reads) is kept by the data-out assembler.

AXI master (``rab_axi_master``, ``clk_fab``). Round-robin AW arbitration over the eight slices, the W multiplexer following a queue of AW grants so that W beats keep AW order and follow one another with no idle cycle, AR arbitration over the slices and the PRDT refill engine, B routing by ``bid[5:3]`` and R routing by ``rid[2:0]`` (0 to data-out, 1 to the PRDT cache) and ``rid[5:3]``. Each request channel takes at most one request a cycle from the slices, with ``ready`` driven to the slices from registers and queue credits, into a two-entry queue that feeds the port register. B and R enter through port registers, and a B or R whose ID has nothing outstanding is counted and dropped there. A write, a slice read or a refill counts as outstanding from its address handshake on the port, not from its take from the slice, so a response that comes while the request still waits in a queue or at the port is counted and dropped as well.

Data-out assembler (``rab_stage_out``). The descriptors of all reads in flight (slot, dword offset, first lane, dwords, end) sit in one pool of 256 flip-flop entries, taken when the AXI master takes the read from its slice. Each entry also holds a link, and each slice threads its entries into a list in issue order with a head, a tail and a count, since one slice's reads return in order. A read is taken only while an entry is free, and one slice may hold them all. Each slice also has a carry register of up to three dwords with its slot and word. Each slice also counts its reads past their AR handshake, and an R beat of a slice with none is counted as unexpected. An R beat of slice *s* is rotated from host-address lanes to frame-offset lanes and written in the next ``fab_phase`` cycle as the word it completes and, when it crosses a word edge, the word it starts, with zeros in the lanes still to come. A partly filled word is written again as it fills, so a slot never holds a word that was not written. The two words of a beat are one even and one odd word and go to different banks. Data of an errored beat, and of a failed slot, is written as zeros, and ``ar_abort`` marks the slot failed when it is accepted. The staging is four ``fakeram_256x128`` (1,024 words, word *w* in bank *w* mod 4), read by the framer as two words in the ``link_start`` cycle. Each slot's dwords written and its settled state (its last read done, or failed with no read outstanding) are copied into ``clk_core`` registers between ``clk_fab`` edges for the framer.

Transmit framer (``rab_framer``, ``clk_link``). Sends the oldest slot's DATA OUT header beat and then its data beats, each when its two words are written, and frees the slot's space as beats are read. A beat is read in the ``link_start`` cycle into a ``clk_core`` capture register and leaves through the output register at the next ``clk_link`` edge. When the slot is failed and none of its reads is outstanding, the words not written are sent as zeros. When a frame's last beat is taken, the framer reports the frame's slice, which the RTT queue keeps with each entry, and the top sends that slice a ``frame_sent`` pulse.

PRDT cache (``rab_prdt_cache``). Two banks of ``fakeram_256x128``; bank *b* serves slices 4\ *b* to 4\ *b* + 3 and holds row ``{slice[1:0], tag[3:0], entry[1:0]}``. The valid and error bits of each tag are flip-flops. The window number is written into the reserved bytes 8 to 11 of each of the window's four rows and compared after the bank read, and the reply carries those bytes as 0. Each slice has a fixed lookup slot in its bank once every four core cycles (slot = cycle mod 4 selects slice 4\ *b* + slot). Refill requests are registered beside each slice, and one refill is in flight at a time. Its four R beats wait in a small buffer and are written in slots that no lookup claims. The reply leaves the top at most 7 core cycles after the lookup (request register, slot wait of up to 3 cycles, SRAM read, compare register, reply register), and one reply register serves each pair of slices. Above 16 tags a slice the row becomes ``{slice[0], tag[4:0], entry[1:0]}`` and the cache four banks of two slices each, each slice with a slot every second cycle.

Ring node (``rab_ring_node``). One stage of ``clk_ring`` register, the request capture, and a four-phase request and acknowledge handshake with the node's ``clk_core`` side through ``rab_sync`` wrappers. The same unit serves the top (registers ``ID``, ``DRAIN``, ``DROP_COUNT``, ``AXI_UNEXPECTED``) and each slice (per-tag registers). The top's node comes first on the ring, then slices 0 to 7.

Slice
-----

Descriptor intake (``rab_slice_intake``). Registers the descriptor and beat ports, then holds DATA IN descriptors in a 16-entry queue, RTT descriptors in an 8-entry queue and beats in a 4-beat buffer. Eight RTT entries are enough because the top hands out only eight data-out slots. A descriptor credit is returned when a descriptor leaves its queue, and a beat credit when the beat's last piece has been rotated. DATA IN descriptors pair with beats in order.

Context (``rab_slice_context``). Flip-flops for each tag hold the current PRDT entry (index, host address of the position, dwords left in the entry), the next entry (host address and dwords, prefetched by a lookup), the frame offset of the position, the frame offset where the current entry starts, and the bytes still expected before the expected length is reached. Two walkers, the splitter for DATA IN and the RTT read generator, send it operations, one a cycle, alternating when both have work. A sent DATA OUT frame's count comes as an operation of its own and goes first, and it only lowers the tag's expected bytes. An operation reads the tag's context and decides the piece in one cycle. The piece's length is the smallest of the request, the room left in the 64-byte host line and the dwords left in the entry. The new position is added up and written back in the following cycle, or a cycle later still for the wide sums of a seek's adjustment or step, after which the next operation slot is left empty. A walker issues its next operation only when the result of the previous one has returned, so it always reads a written context and no bypass is needed. Back-to-back pieces of one tag therefore follow every other cycle without a stall. A piece that uses up an entry steps to the prefetched next entry in the same write, so an entry change does not stall while the next entry is present.

The first operation for a frame or an RTT is a seek. An offset inside the current entry moves the position there, an offset before the entry's start walks again from entry 0, and an offset beyond the entry steps to the next entry and seeks again. An offset past the last entry sets ``OVERRUN`` and fails the tag.

PRDT lookups (``rab_slice_prdt``). A scan over the tags, one tag a cycle, issues a lookup for a tag that lacks its current entry or its next entry, with one lookup outstanding. The reply is checked against the tag's context, and a reply that a walk has made stale is dropped and the lookup made again. A miss requests a refill of the missed window. When the last entry of a window has been read into the context, as the next entry or by a walk, the refill of the following window is requested at once, which is at or before the tag's entry into that last entry. A second scan issues the refill requests, one outstanding for each tag. A tag that is failed, closed, or closing with no descriptors left makes no lookups or refills.

Splitter and rotator (``rab_slice_splitter``, ``rab_slice_rotator``). The splitter pairs the oldest DATA IN descriptor with its beats and takes the beat's pieces from the context, queueing each piece with its beat lanes, line lanes and line address. The rotator moves each piece's dwords from beat lanes to line lanes and builds its byte enables, with the frame's last dword cut to the frame's length.

Combiner (``rab_slice_combiner``). One 64-byte line and 64 byte enables for each tag. A piece is merged into its tag's line, and the line is issued when it is full, when the tag's next piece goes to another line, when the tag's bytes reach its expected length, or when the tag is closed. A merge rewrites the whole line from one merged bus, so each tag's line has a single write enable. The pieces of a failed tag are taken, so that its beats drain, but not kept, and the line that it holds when it fails is dropped.

Hazard table (``rab_slice_hazard``). Eight in-flight write entries (line address, byte enables and tag). An issued line waits only while an entry holds the same line with an overlapping byte enable. It then takes the lowest free entry, whose number becomes the low AW ID bits. A B response frees its entry. A line of a failed tag is dropped while it waits here, or in the issue queue before its AW is loaded, and then frees its entry.

Issue stage (``rab_slice_issue``). A two-line queue written on ``clk_core`` and read on ``clk_fab``. The core side writes it only in the core cycle that follows a ``fab_phase`` cycle, which ends between ``clk_fab`` edges. The fab side sends each line's AW and, after the AW handshake, the W beats from the first to the last 16-byte beat that holds data, so the W beats of consecutive lines follow each other with no idle cycle.

RTT read generator (``rab_slice_rtt``). For each RTT in order it seeks the tag's position to the RTT offset and takes pieces of up to 16 dwords from the context, one AR request each, split at PRDT entry and 64-byte edges, with the slot, the dword offset and the end flag. A failed tag, or bytes past the last entry, end the RTT with ``ar_abort``. A request of a failed tag that is loaded into the ``ar`` register, or waits there for ``ar_ready``, becomes that ``ar_abort``, with ``ar_valid`` held at 1, and the RTT's later requests are dropped. A list of the RTTs in issue order credits each ``read_done`` and ``read_error`` to the oldest RTT with reads left, and each ``frame_sent`` pulse to the oldest RTT whose frame has not been sent. The RTT's count is then sent to the context, so ``XFER_COUNT`` of a DATA OUT tag grows when the frame has left, and the RTT leaves the list once that write has landed and its reads are done. A tag with an RTT in the list is not idle, which holds back its ``COMPLETE`` and its close.

Tag status (``rab_slice_status``). Holds each tag's ``STATUS`` bits, the count of its descriptors not yet finished and the count of its writes without a B response. A close waits 32 core cycles, so that every descriptor judged on the old accept bits has arrived, then for those descriptors, the flush of the partial line, the write responses, the reads, the DATA OUT frames and the refills, and then clears ``OPEN`` and ``CLOSING``.

Registers (``rab_slice_regs``). The per-tag setup registers and the ring accesses, behind the shared ring node.

Root clock gates (``rab_clock_gate``). One for ``clk_core`` and one for ``clk_fab``, enabled by ``wake`` and held on by ``test_mode``. Both are also enabled while ``core_rst_n`` is asserted, so that a reset reaches every flip-flop of a sleeping slice. The ring node's core side and the ``ring_wake`` register run on the ungated ``clk_core``. The per-tag registers hold their values between writes, and their fine-grained clock gates come from synthesis.
