Slice boundary
==============

``rab_slice`` is hardened once and placed eight times as ``u_slice0`` to ``u_slice7``. Each copy owns ``TAGS_PER_SLICE`` tags (*T*, planned 16) and connects only to the top. Local tag numbers are 5 bits wide at the boundary for every *T* from 12 to 24. The copy's number comes in on ``slice_index``, tied at the top, since the block has no parameter override. All outputs are driven from registers, and all inputs are registered before use, so that the top's channel paths and the slice's own paths meet at the boundary with known budgets. The exceptions are the static inputs, ``wake``, which goes to the root clock gates, and the ready inputs of the four handshakes (``refill_ready``, ``aw_ready``, ``w_ready``, ``ar_ready``), each of which goes only to the load of its own valid and payload registers.

Clocks, resets and control
--------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - description
   * - ``clk_core``
     - in
     -
     - core clock, ungated; the slice gates it at its root
   * - ``clk_fab``
     - in
     -
     - fabric clock, ungated; the slice gates it at its root
   * - ``clk_ring``
     - in
     -
     - ring clock
   * - ``core_rst_n``, ``fab_rst_n``, ``ring_rst_n``
     - in
     - own domain
     - domain resets from the top's synchronizers, deasserted synchronously; used as synchronous resets after one more register stage in the slice
   * - ``wake``
     - in
     - ``clk_core``
     - enables both root clock gates; registered in the top
   * - ``fab_phase``
     - in
     - ``clk_core``
     - 1 in the core cycle that ends on a rising edge of ``clk_fab``
   * - ``slice_index[2:0]``
     - in
     - static
     - this copy's number, 0 to 7
   * - ``test_mode``, ``scan_en``
     - in
     - static
     - as at the top
   * - ``scan_in[11:0]``, ``scan_out[11:0]``
     - in, out
     - shift
     - chains 0 to 10 on the ``clk_core`` family, chain 11 on ``clk_ring``
   * - ``tags_open``
     - out
     - ``clk_core``
     - some tag is open or closing
   * - ``busy``
     - out
     - ``clk_core``
     - work is in flight: descriptors, beats, partial lines, lines to issue, writes, reads, refills, lookups, or RTTs whose DATA OUT frames have not been sent
   * - ``ring_wake``
     - out
     - ``clk_core``
     - a ring access waits for or is being served by this slice's core side; driven from the ungated clock
   * - ``accept_in[23:0]``
     - out
     - ``clk_core``
     - per local tag: open for DATA IN, neither closing nor failed
   * - ``accept_rtt[23:0]``
     - out
     - ``clk_core``
     - per local tag: open for DATA OUT and not closing (a failed tag still takes RTTs)

The top drives ``wake`` as the registered OR of ``tags_open``, ``busy``, ``ring_wake`` and its own core reset, so the clocks run while the slice is in reset, whatever state its outputs start in, and stop only when no tag is open and the slice reports that nothing is in flight. The top also takes ``DRAIN.IDLE`` from ``busy``, so ``busy`` leaves out ring accesses and tags that are only open or closing, which ``ring_wake`` and ``tags_open`` cover. Bits of ``accept_in`` and ``accept_rtt`` at *T* and above are 0.

Descriptors and beats (``clk_core``)
------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``desc_valid``
     - in
     - a descriptor arrives; no back-pressure
   * - ``desc_rtt``
     - in
     - 0 DATA IN frame, 1 RTT
   * - ``desc_tag[4:0]``
     - in
     - local tag
   * - ``desc_offset[31:0]``
     - in
     - data buffer offset of the frame or RTT
   * - ``desc_count[13:0]``
     - in
     - RTT data transfer count, 1 to 8,192 (DATA IN: 0)
   * - ``desc_slot[2:0]``
     - in
     - RTT's data-out slot (DATA IN: 0)
   * - ``desc_credit``
     - out
     - one pulse for each descriptor that leaves the slice's descriptor queue
   * - ``beat_valid``
     - in
     - a data beat of this slice's oldest DATA IN frame arrives; no back-pressure
   * - ``beat_data[255:0]``
     - in
     - broadcast to every slice
   * - ``beat_bytes[5:0]``, ``beat_last``
     - in
     - valid bytes (32 but on the last beat) and last beat of the frame
   * - ``beat_credit``
     - out
     - one pulse for each beat that leaves the slice's intake buffer

Both streams are credit based. The top starts with 16 descriptor credits and 4 beat credits for each slice, and sends nothing without a credit. The top judges each frame against ``accept_in`` and ``accept_rtt`` and delivers its descriptor at the slice at most 24 core cycles after the accept bit it used left the slice. A slice that sets ``CLOSING`` therefore waits 32 core cycles, and then for every descriptor of the tag already in its queue, before it treats the tag's accepted frames as known. The slice pairs DATA IN descriptors with beats in order, so every DATA IN descriptor must have at least one beat, and a DATA IN frame without data is not passed to the slice.

PRDT lookup and refill (``clk_core``)
-------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``lookup_valid``
     - out
     - one-cycle request; at most one lookup outstanding
   * - ``lookup_tag[4:0]``, ``lookup_entry[15:0]``
     - out
     - local tag and PRDT entry index
   * - ``reply_valid``
     - in
     - one-cycle reply, at most 7 core cycles after ``lookup_valid``
   * - ``reply_hit``, ``reply_error``
     - in
     - the entry's window is present; the window's refill returned an error
   * - ``reply_entry[127:0]``
     - in
     - the 16-byte PRDT entry, valid with ``reply_hit``
   * - ``refill_valid``, ``refill_ready``
     - out, in
     - refill request handshake
   * - ``refill_tag[4:0]``, ``refill_window[13:0]``, ``refill_addr[39:6]``
     - out
     - fetch entries 4 *window* to 4 *window* + 3 from ``refill_addr``
   * - ``refill_done``, ``refill_done_tag[4:0]``, ``refill_done_error``
     - in
     - the refill landed (or failed); one pulse each

The PRDT cache keeps one window of four entries for each tag. Accepting a refill request invalidates the tag's window at once, so a lookup never hits on an older window of the same tag. A lookup hits when the window is valid and ``lookup_entry[15:2]`` equals its window number. A slice keeps at most one refill outstanding for each tag.

AXI writes and reads (``clk_fab``)
----------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``aw_valid``, ``aw_ready``
     - out, in
     - write request handshake
   * - ``aw_entry[2:0]``, ``aw_addr[39:0]``, ``aw_len[1:0]``
     - out
     - in-flight write entry (the low ID bits), burst address and length
   * - ``w_valid``, ``w_ready``, ``w_data[127:0]``, ``w_strb[15:0]``, ``w_last``
     - out, in
     - write data, in AW order
   * - ``b_valid``, ``b_entry[2:0]``, ``b_error``
     - in
     - write response; no back-pressure
   * - ``ar_valid``, ``ar_ready``
     - out, in
     - read request handshake
   * - ``ar_addr[39:0]``, ``ar_len[1:0]``
     - out
     - burst address and length; the top adds ID ``{slice, 3'b000}``
   * - ``ar_slot[2:0]``, ``ar_offset[10:0]``, ``ar_dwords[4:0]``, ``ar_end``
     - out
     - data-out slot, frame dword of the burst's first dword relative to the RTT, dwords in the burst (1 to 16), last request of the RTT
   * - ``ar_abort``
     - out
     - with ``ar_valid``: no AXI request; every dword of the slot from ``ar_offset`` on is sent as zero (``ar_end`` is 1, and ``ar_addr``, ``ar_len`` and ``ar_dwords`` are 0)
   * - ``read_done``, ``read_error``
     - in
     - one pulse for each read burst at its last beat; error if any beat's response was an error

The top forwards ``aw_``, ``w_`` and ``ar_`` requests to the AXI port without changing their order within a slice. A read request that waits for ``ar_ready`` when its tag fails turns into ``ar_abort`` while ``ar_valid`` stays 1, so the top reads the ``ar_`` payload in the cycle that it takes the request. A slice issues the read requests of its RTTs in RTT order and, within an RTT, in offset order, so that one ID keeps them in order.

Sent frames (``clk_core``)
--------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``frame_sent``
     - in
     - one pulse for each DATA OUT frame of this slice whose last beat has been taken on ``tl_tx_``; registered in the top

A slice's DATA OUT frames leave in the order of its RTTs, and an RTT ended by ``ar_abort`` still sends its frame, so the slice credits each pulse to its oldest RTT whose frame has not been sent. Only then does it add the RTT's count to the tag's ``XFER_COUNT``, and until then the RTT keeps the tag from ``COMPLETE`` and from finishing a close. The framer turns the last beat into the pulse in ``clk_link`` and the top samples it in the ``link_start`` cycle, so pulses are at least eight core cycles apart.

Ring (``clk_ring``)
-------------------

``ring_in_valid``, ``ring_in_data[63:0]``, ``ring_out_valid`` and ``ring_out_data[63:0]`` carry ring words as at the top. The slice's node answers to node number 1 + ``slice_index``.
