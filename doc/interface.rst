Samothrace-RAB interface
========================

Samothrace-RAB (``rab_top``) reassembles UFS DATA IN frames into host buffers and turns Ready To Transfer (RTT) requests into DATA OUT frames. It connects the UniPro transport layer (``tl_rx_`` and ``tl_tx_`` streams, west edge) to the SoC NoC (``axi_`` AXI4 master, east edge). Tags are set up, closed and observed over a daisy-chained register ring (``ring_``, south edge). This document states what is seen at the ports and registers, fully enough to verify the block from them. ``TAGS_PER_SLICE`` is written *T* below, and the number of tags is 8\ *T*.

Byte *i* of a 256-bit beat is ``data[8i+7:8i]``. Byte *i* of a 128-bit AXI beat is ``data[8i+7:8i]``. UPIU header fields are big-endian, as in UFS.

Top-level ports
---------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk_core``
     - in
     - 1
     - 1.0625 GHz core clock (941 ps), master of ``clk_fab`` and ``clk_link``; the shift clock in scan shift
   * - ``clk_ring``
     - in
     - 1
     - 200 MHz register-ring clock, asynchronous to ``clk_core``; the shift clock in scan shift
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous reset of the ``clk_core``, ``clk_fab`` and ``clk_link`` domains, asserted low
   * - ``rst_ring_n``
     - in
     - 1
     - asynchronous reset of the ring transport state, asserted low
   * - ``clk_link_out``
     - out
     - 1
     - ``clk_link`` forwarded to the transport neighbor; the ``tl_`` ports are timed to it
   * - ``clk_fab_out``
     - out
     - 1
     - ``clk_fab`` forwarded to the NoC register slice; the ``axi_`` ports are timed to it
   * - ``test_mode``
     - in
     - 1
     - 1 in scan: bypasses the dividers, holds the root clock gates on and internal resets inactive (the gates that synthesis adds are held on by ``scan_en``)
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 104
     - scan chain inputs
   * - ``scan_out``
     - out
     - 104
     - scan chain outputs

``clk_fab`` is ``clk_core`` divided by 2 and ``clk_link`` is ``clk_core`` divided by 4, both generated in the block with their rising edges on rising edges of ``clk_core``. In the functional mode ``test_mode``, ``scan_en`` and ``scan_in`` must be 0.

Transport receive stream (``clk_link``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``tl_rx_valid``
     - in
     - 1
     - a beat is offered
   * - ``tl_rx_ready``
     - out
     - 1
     - the block takes the beat in this cycle if valid is 1
   * - ``tl_rx_data``
     - in
     - 256
     - beat data
   * - ``tl_rx_first``
     - in
     - 1
     - first beat of a frame (the header beat)
   * - ``tl_rx_last``
     - in
     - 1
     - last beat of a frame
   * - ``tl_rx_bytes``
     - in
     - 6
     - valid bytes in the beat, 1 to 32; read only on the last beat of a frame with data, taken as 32 elsewhere

A beat transfers at a rising edge of ``clk_link`` where valid and ready are both 1. Data, first, last and bytes must be held while valid is 1 and ready is 0. A frame is a header beat carrying the 32-byte UPIU header in bytes 0 to 31, followed by its data beats. A frame with no data has ``first`` and ``last`` on its header beat.

Transport transmit stream (``clk_link``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tl_tx_valid`` (out), ``tl_tx_ready`` (in), ``tl_tx_data`` (out, 256), ``tl_tx_first`` (out), ``tl_tx_last`` (out) and ``tl_tx_bytes`` (out, 6) follow the same rules in the other direction. The block holds a beat stable until it is taken, and sets ``tl_tx_bytes`` to 32 on every beat but the last of a frame.

AXI4 master (``clk_fab``)
~~~~~~~~~~~~~~~~~~~~~~~~~

The port is AXI4 with 128-bit data, 40-bit addresses and 6-bit IDs. It uses these signals, with the usual AXI4 meaning and handshakes:

.. list-table::
   :header-rows: 1

   * - channel
     - signals (direction seen from the block)
   * - write address
     - ``axi_awvalid`` out, ``axi_awready`` in, ``axi_awid[5:0]``, ``axi_awaddr[39:0]``, ``axi_awlen[7:0]``, ``axi_awsize[2:0]``, ``axi_awburst[1:0]``, ``axi_awcache[3:0]``, ``axi_awprot[2:0]`` out
   * - write data
     - ``axi_wvalid`` out, ``axi_wready`` in, ``axi_wdata[127:0]``, ``axi_wstrb[15:0]``, ``axi_wlast`` out
   * - write response
     - ``axi_bvalid`` in, ``axi_bready`` out, ``axi_bid[5:0]``, ``axi_bresp[1:0]`` in
   * - read address
     - ``axi_arvalid`` out, ``axi_arready`` in, ``axi_arid[5:0]``, ``axi_araddr[39:0]``, ``axi_arlen[7:0]``, ``axi_arsize[2:0]``, ``axi_arburst[1:0]``, ``axi_arcache[3:0]``, ``axi_arprot[2:0]`` out
   * - read data
     - ``axi_rvalid`` in, ``axi_rready`` out, ``axi_rid[5:0]``, ``axi_rdata[127:0]``, ``axi_rresp[1:0]``, ``axi_rlast`` in

Every request is an INCR burst (``burst`` = 1) of 16-byte beats (``size`` = 4) with ``len`` from 0 to 3, ``cache`` = 4'b0011 and ``prot`` = 3'b000. A burst never crosses a 64-byte boundary. The address of a burst is the address of its first valid byte rounded down to 4 bytes, so it can be unaligned to 16 bytes as AXI4 allows. W beats follow the order of their AW requests, and a burst's W beats are never interleaved with another's. The block drives ``axi_bready`` at 1 and ``axi_rready`` at 1 except while it is in reset.

IDs:

.. list-table::
   :header-rows: 1

   * - ID
     - use
   * - ``{s, e}`` on AW (``s`` slice 0 to 7, ``e`` 0 to 7)
     - a line write of slice ``s`` from its in-flight write entry ``e``
   * - ``{s, 3'b000}`` on AR
     - RTT data reads of slice ``s``
   * - ``{s, 3'b001}`` on AR
     - PRDT refill for a tag of slice ``s`` (64 bytes, 64-byte aligned, ``len`` = 3)

The block issues at most one write per AW ID at a time. Read data and write responses may return in any order across IDs, and in order within an ID, as AXI4 requires. Any response other than OKAY (``resp`` of 2 or 3) is an error (see Errors). A request is outstanding from its address handshake (``awvalid`` and ``awready``, or ``arvalid`` and ``arready``) until its B response or its last R beat. A response whose ID has nothing outstanding is ignored and counted in ``AXI_UNEXPECTED``, once for each such B response and each such R beat.

Register ring (``clk_ring``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``ring_in_valid``
     - in
     - 1
     - a ring word is offered in this ``clk_ring`` cycle
   * - ``ring_in_data``
     - in
     - 64
     - ring word
   * - ``ring_out_valid``
     - out
     - 1
     - a ring word leaves in this cycle
   * - ``ring_out_data``
     - out
     - 64
     - ring word

The ring has no back-pressure. Words enter at every ``clk_ring`` edge where ``ring_in_valid`` is 1 and leave at ``ring_out_`` in the order they pass the nodes. ``clk_ring`` may stop low while no ring request is on the ring or waiting for its response.

Frames
------

DATA IN and RTT are recognized by the transaction type in header byte 0 (bits 5:0). Every other frame is taken at full rate and dropped, and counted in ``DROP_COUNT``.

.. list-table::
   :header-rows: 1

   * - header bytes
     - DATA IN (0x22)
     - RTT (0x31)
     - DATA OUT (0x02, sent)
   * - 0
     - 0x22
     - 0x31
     - 0x02
   * - 1, 2, 4 to 9
     - ignored
     - copied into the DATA OUT header
     - copied from the RTT
   * - 3
     - task tag
     - task tag
     - task tag of the RTT
   * - 10 and 11
     - ignored (the data beats give the length)
     - ignored
     - data segment length, the RTT's count
   * - 12 to 15
     - data buffer offset
     - data buffer offset
     - the RTT's data buffer offset
   * - 16 to 19
     - ignored
     - data transfer count
     - the RTT's data transfer count
   * - 20 to 31
     - ignored
     - ignored
     - 0

A DATA IN frame's data is the bytes of its data beats: 32 bytes in each beat but the last, and ``tl_rx_bytes`` in the last. Its bytes go to frame offsets *offset*, *offset* + 1 and on. The data buffer offset of every frame must be a multiple of 4. A DATA IN frame may be longer than the data-in staging. The data transfer count of an RTT is 1 to 8,192 bytes, and an RTT with any other count is dropped. The data beats of an RTT are taken and ignored. A DATA IN frame without data beats is taken and has no effect, unless a condition below drops it.

A DATA IN frame is dropped, with its beats taken and nothing written, when its tag is 8\ *T* or more, when the tag is not open, when the tag is open for DATA OUT, when the tag is failed or closing, or while drain is requested. An RTT is dropped under the same conditions, except that an RTT for a failed DATA OUT tag is served (with zeros, see Errors). A header that would be accepted but finds the block's queues full waits in the parser and is judged again when it leaves it, so a close or drain that takes effect meanwhile drops the frame. An RTT is judged when it leaves the parser and, on its tag alone, again when it is given data-out space, which happens in RTT order. It is dropped if either judgement fails or if its tag stopped taking RTTs at any time while it waited, so a close that comes while it waits for space drops it, even when the tag has been opened again by then. Every dropped frame adds one to ``DROP_COUNT``.

For each RTT served the block sends one DATA OUT frame on ``tl_tx_``: a header beat, then ceil(count / 32) data beats carrying frame offsets *offset* to *offset* + *count* - 1 in order. DATA OUT frames leave in the order of their RTTs on ``tl_rx_``.

Tags and the PRDT
-----------------

Each tag is set up over the ring with its PRDT base address, its number of PRDT entries, its expected transfer length and its direction, and then opened. Tag *t* belongs to slice *t* / *T*, at local index *t* mod *T*.

The PRDT is an array of 16-byte entries in host memory, at a 64-byte aligned base, in the UFS layout:

.. list-table::
   :header-rows: 1

   * - bytes
     - field
   * - 0 to 3
     - data base address bits 31:0 (bits 1:0 must be 0)
   * - 4 to 7
     - data base address bits 63:32 (bits 39:32 used)
   * - 8 to 11
     - reserved
   * - 12 to 15
     - data byte count minus 1 in bits 17:0 (bits 1:0 must be 3); bits 31:18 reserved

Entries are little-endian words as they lie in host memory, as fetched over AXI. Frame offset *o* of a tag maps to the entry *k* whose range holds *o*, counting the entries' byte counts from offset 0, and to host address *base_k* + (*o* - *start_k*). Bytes at offsets beyond the last entry are not written (DATA IN) or are sent as zeros (DATA OUT), and fail a tag that has not failed already, with ``OVERRUN`` set (see Errors).

DATA IN (host writes)
~~~~~~~~~~~~~~~~~~~~~

Every byte of an accepted DATA IN frame is written to its host address exactly once, unless the tag fails. The block combines a tag's bytes into 64-byte host lines and issues a line when it is full, when the tag's next bytes go to another line, when the tag's received bytes reach its expected length, or when the tag is closed. A line is written by one burst that covers the 16-byte beats from the first to the last that hold bytes of the line, with ``wstrb`` set for exactly those bytes.

Ordering of writes. Two writes that hold a common byte address are issued in the order of the frames that carried those bytes, and the second is issued only after the first's B response. Writes with no common byte, in the same line or not, may be issued and complete in any order. A frame's bytes for different lines may be written in any order.

Completion. A tag is complete when the bytes of its accepted frames reach its expected length and every write for them has its B response; ``COMPLETE`` is then set in its status. Frames may arrive in any order of offset; completion counts bytes received, not the highest offset.

DATA OUT (host reads)
~~~~~~~~~~~~~~~~~~~~~

For each RTT served, the block reads the RTT's bytes from the host addresses of its tag's PRDT and sends them in a DATA OUT frame. A read is never issued before the bytes it returns have space reserved in the block's data-out staging, and space is reserved in RTT order. Reads of one slice use one ID and so return in order. The bytes of a DATA OUT frame are exactly the host bytes at the RTT's offsets at the time they are read.

A DATA OUT tag's ``XFER_COUNT`` counts the bytes of the RTTs served for it, added when the last beat of each RTT's DATA OUT frame has been taken on ``tl_tx_``, and ``COMPLETE`` is set when it reaches the expected length.

Tag close
~~~~~~~~~

A write of ``CONTROL.CLOSE`` sets ``CLOSING``. The close is ordered behind every frame accepted for the tag before it: the block finishes those frames, issues the tag's partial line, and waits for the tag's write responses, reads, DATA OUT frames and PRDT refills. It then clears ``OPEN`` and ``CLOSING``. Only then can the tag be set up and opened again, and nothing of its earlier use touches the new one. Frames for a closing tag are dropped. A close is the way to end a transfer that stops short of its expected length.

Errors
~~~~~~

A tag fails when a PRDT refill, one of its writes or one of its reads returns an error, or when a frame needs an entry past the last that the PRDT has. A tag opened with ``PRDT_ENTRIES`` 0 fails at the ``OPEN``, with source 0 and ``OVERRUN`` clear. A failed tag sets ``FAILED`` and the error source in its status, issues no new AXI requests, still takes its beats from staging (DATA IN frames already accepted), and sends zeros for every data byte of its DATA OUT frames that was not already in staging. The tag stays failed until it is closed. The status keeps the source of the first failure, and ``OVERRUN`` is set only by a failure that it causes. After the handshake of the failing B response or of the last R beat of the failing read, at most five AW requests of the tag with their W beats, five of its reads and one PRDT refill still pass their address handshake. For bytes past the last entry and for a failing PRDT refill the same bound, five AW requests with their W beats, five reads and one PRDT refill, counts from the ring response to the first ``STATUS`` read that shows ``FAILED``.

Drain and idle
~~~~~~~~~~~~~~

While ``DRAIN.REQUEST`` is 1 the parser drops every new frame from the next frame boundary on. Frames already accepted are finished, with their writes, reads and DATA OUT frames. ``DRAIN.IDLE`` reads 1 when drain is requested and the staging, the slices' queues, partial lines and lines waiting to issue, the framer and all AXI transactions are empty. The host opens no tag while ``DRAIN.REQUEST`` is 1, and sets it only after the responses to its ``OPEN`` writes, because an ``OPEN`` fetches the tag's first PRDT window over AXI. ``rst_core_n`` may be asserted alone only after ``DRAIN.IDLE`` reads 1.

Ring words and registers
------------------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:62
     - kind: 0 read request, 1 write request, 2 response OKAY, 3 response error
   * - 61:58
     - node: 0 the top, 1 to 8 slices 0 to 7
   * - 57:48
     - register address
   * - 47:40
     - sequence number, returned unchanged
   * - 39:32
     - 0
   * - 31:0
     - write data in a write request, read data in a response (0 for a write)

Each node passes every word that is not a request to it unchanged, one ``clk_ring`` cycle later. A node takes a request addressed to it when it has no access in progress, and forwards an empty slot (valid 0) in its place. It performs the access and puts the response (the request's node, address and sequence number, with kind 2 or 3) into the first empty slot that reaches it. A request that finds its node busy, or whose node's ``clk_core`` side is in reset, passes on unchanged and leaves ``ring_out_`` as a request. The host sees that as refused and retries. A request to an address that the node does not have gets kind 3, and a write to a read-only register gets kind 3 and changes nothing. Bits that a register does not list read 0. Responses leave in the order in which their accesses complete; a host that needs the order of two accesses sends the second after the first's response.

Slice registers (node 1 + *s*, address ``{local tag[4:0], register[4:0]}``):

.. list-table::
   :header-rows: 1

   * - register
     - name
     - access
     - bits
   * - 0
     - ``PRDT_LO``
     - read, write
     - PRDT base address bits 31:6 in 31:6
   * - 1
     - ``PRDT_HI``
     - read, write
     - PRDT base address bits 39:32 in 7:0
   * - 2
     - ``PRDT_ENTRIES``
     - read, write
     - number of PRDT entries in 15:0
   * - 3
     - ``XFER_LENGTH``
     - read, write
     - expected transfer length in bytes, 31:0
   * - 4
     - ``CONTROL``
     - write
     - bit 0 ``OPEN``, bit 1 ``DIR`` (0 DATA IN, 1 DATA OUT, taken with ``OPEN``), bit 2 ``CLOSE``; reads 0
   * - 5
     - ``STATUS``
     - read
     - bit 0 ``OPEN``, 1 ``DIR``, 2 ``COMPLETE``, 3 ``CLOSING``, 4 ``FAILED``, 5 ``OVERRUN``, 7:6 error source (0 PRDT refill or entry, 1 write, 2 read)
   * - 6
     - ``XFER_COUNT``
     - read
     - bytes received (DATA IN) or sent (DATA OUT) since the tag was opened

Setup registers can be written only while the tag is closed; a write to them while the tag is open or closing gets kind 3. ``OPEN`` on an open or closing tag and ``CLOSE`` on a closed tag get kind 3 and change nothing. ``CLOSE`` on a closing tag gets kind 2 and changes nothing. A ``CONTROL`` write with both ``OPEN`` and ``CLOSE`` set gets kind 3 and one with neither gets kind 2, and neither write changes anything. ``OPEN`` clears ``COMPLETE``, ``FAILED``, ``OVERRUN``, the error source and ``XFER_COUNT``. A tag index of *T* or more gets kind 3.

Top registers (node 0):

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0
     - ``ID``
     - read
     - 0x5241 in 31:16, *T* in 15:8, 0x01 in 7:0
   * - 1
     - ``DRAIN``
     - bit 0 read, write; bit 1 read
     - bit 0 ``REQUEST``, bit 1 ``IDLE``
   * - 2
     - ``DROP_COUNT``
     - read, write
     - frames dropped, 31:0, saturating; a write of any value clears it
   * - 3
     - ``AXI_UNEXPECTED``
     - read, write
     - responses with nothing outstanding, 31:0, saturating; a write clears it

Resets
------

``rst_core_n`` resets every register of the ``clk_core``, ``clk_fab`` and ``clk_link`` domains, including every tag (all closed). ``rst_ring_n`` resets only the ring nodes' transport state (words in flight and pending responses). Both are asynchronous in assertion. Their minimum lengths are 8 ``clk_core`` cycles for ``rst_core_n`` and 4 ``clk_ring`` cycles for ``rst_ring_n``.

``clk_core`` must run while ``rst_core_n`` is asserted, and ``clk_ring`` while ``rst_ring_n`` is. ``clk_fab_out`` and ``clk_link_out`` run on through the second rising edge of ``clk_core`` after ``rst_core_n`` is asserted, then finish the ``clk_link_out`` period under way and stop low, each after a whole period and within five ``clk_core`` cycles of the assertion. They start again at the fifth or sixth rising edge of ``clk_core`` after it rises.

After ``rst_core_n`` rises, the block holds ``tl_rx_ready``, ``tl_tx_valid``, ``axi_awvalid``, ``axi_wvalid``, ``axi_arvalid``, ``axi_bready`` and ``axi_rready`` at 0 for 32 ``clk_core`` cycles (two of them in the reset synchronizer), while the dividers start and the domains leave reset in the order ``clk_core``, ``clk_fab``, ``clk_link``. Each port's outputs are then released at the next rising edge of the port's own clock (``clk_fab`` for ``axi_``, ``clk_link`` for ``tl_``), so the first transfer can take place one period of that clock later: at the second ``clk_fab`` edge and the second ``clk_link`` edge after the 32 cycles. While ``rst_core_n`` is asserted these outputs are 0 as well, so no ``tl_`` or ``axi_`` port takes a transfer. While ``rst_ring_n`` is asserted ``ring_out_valid`` is 0 and words at ``ring_in_`` are dropped, and the other ports go on. The ring's reset synchronizer releases two or three ``clk_ring`` edges after ``rst_ring_n`` rises, so a word that arrives at an edge less than three ``clk_ring`` cycles after the rise may be dropped as well, and every later word enters.

``rst_core_n`` alone clears every tag and every queue. Because the neighbors on the AXI and transport ports keep state that the block cannot clear, it must be asserted together with their resets, or alone after ``DRAIN.IDLE`` reads 1. A ring access in progress at its node when ``rst_core_n`` is asserted completes with kind 3. ``rst_ring_n`` alone loses the words on the ring and pending responses. An access that had reached its node's ``clk_core`` side before it takes effect; its response is lost.

Throughput
----------

The block sustains one 256-bit beat every four ``clk_core`` cycles (one every ``clk_link`` cycle) on ``tl_rx_`` and on ``tl_tx_`` at the same time, given the conditions that the specification derives (frame sizes, alignment, PRDT entry sizes and the neighbors' latency).
