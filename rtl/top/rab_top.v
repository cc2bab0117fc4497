module rab_top #(
    parameter TAGS_PER_SLICE = 12
) (
    // clocks, resets and test
    input            clk_core,
    input            clk_ring,
    input            rst_core_n,
    input            rst_ring_n,
    output           clk_link_out,
    output           clk_fab_out,
    input            test_mode,
    input            scan_en,
    input  [103:0]   scan_in,
    output [103:0]   scan_out,

    // transport receive stream
    input            tl_rx_valid,
    output           tl_rx_ready,
    input  [255:0]   tl_rx_data,
    input            tl_rx_first,
    input            tl_rx_last,
    input  [5:0]     tl_rx_bytes,

    // transport transmit stream
    output           tl_tx_valid,
    input            tl_tx_ready,
    output [255:0]   tl_tx_data,
    output           tl_tx_first,
    output           tl_tx_last,
    output [5:0]     tl_tx_bytes,

    // AXI4 master
    output           axi_awvalid,
    input            axi_awready,
    output [5:0]     axi_awid,
    output [39:0]    axi_awaddr,
    output [7:0]     axi_awlen,
    output [2:0]     axi_awsize,
    output [1:0]     axi_awburst,
    output [3:0]     axi_awcache,
    output [2:0]     axi_awprot,
    output           axi_wvalid,
    input            axi_wready,
    output [127:0]   axi_wdata,
    output [15:0]    axi_wstrb,
    output           axi_wlast,
    input            axi_bvalid,
    output           axi_bready,
    input  [5:0]     axi_bid,
    input  [1:0]     axi_bresp,
    output           axi_arvalid,
    input            axi_arready,
    output [5:0]     axi_arid,
    output [39:0]    axi_araddr,
    output [7:0]     axi_arlen,
    output [2:0]     axi_arsize,
    output [1:0]     axi_arburst,
    output [3:0]     axi_arcache,
    output [2:0]     axi_arprot,
    input            axi_rvalid,
    output           axi_rready,
    input  [5:0]     axi_rid,
    input  [127:0]   axi_rdata,
    input  [1:0]     axi_rresp,
    input            axi_rlast,

    // register ring
    input            ring_in_valid,
    input  [63:0]    ring_in_data,
    output           ring_out_valid,
    output [63:0]    ring_out_data
);

    localparam T = TAGS_PER_SLICE;

    // clocks and resets
    wire clk_core_root;
    wire clk_fab;
    wire clk_link;
    wire fab_phase;
    wire link_phase;
    wire link_start;
    wire core_sync_n;
    wire core_rst_n;
    wire fab_rst_n;
    wire link_rst_n;
    wire ring_rst_n;
    wire fab_gate;
    wire link_gate;
    wire ring_gate;
    wire [7:0] slice_fab_phase;

    rab_clock_gen u_clock_gen (
        .clk_core        (clk_core),
        .core_sync_n     (core_sync_n),
        .test_mode       (test_mode),
        .clk_core_root   (clk_core_root),
        .clk_fab_root    (clk_fab),
        .clk_link_root   (clk_link),
        .clk_fab_out     (clk_fab_out),
        .clk_link_out    (clk_link_out),
        .fab_phase       (fab_phase),
        .link_phase      (link_phase),
        .link_start      (link_start),
        .slice_fab_phase (slice_fab_phase)
    );

    rab_reset_gen u_reset_gen (
        .clk_core_root (clk_core_root),
        .clk_fab_root  (clk_fab),
        .clk_link_root (clk_link),
        .clk_ring      (clk_ring),
        .rst_core_n    (rst_core_n),
        .rst_ring_n    (rst_ring_n),
        .test_mode     (test_mode),
        .fab_phase     (fab_phase),
        .core_sync_n   (core_sync_n),
        .core_rst_n    (core_rst_n),
        .fab_rst_n     (fab_rst_n),
        .link_rst_n    (link_rst_n),
        .ring_rst_n    (ring_rst_n),
        .fab_gate      (fab_gate),
        .link_gate     (link_gate),
        .ring_gate     (ring_gate)
    );

    // slice outputs
    wire [7:0]     slice_tags_open;
    wire [7:0]     slice_busy;
    wire [7:0]     slice_ring_wake;
    wire [191:0]   slice_accept_in;
    wire [191:0]   slice_accept_rtt;
    wire [7:0]     slice_desc_credit;
    wire [7:0]     slice_beat_credit;
    wire [7:0]     slice_lookup_valid;
    wire [39:0]    slice_lookup_tag;
    wire [127:0]   slice_lookup_entry;
    wire [7:0]     slice_refill_valid;
    wire [39:0]    slice_refill_tag;
    wire [111:0]   slice_refill_window;
    wire [271:0]   slice_refill_addr;
    wire [7:0]     slice_aw_valid;
    wire [23:0]    slice_aw_entry;
    wire [319:0]   slice_aw_addr;
    wire [15:0]    slice_aw_len;
    wire [7:0]     slice_w_valid;
    wire [1023:0]  slice_w_data;
    wire [127:0]   slice_w_strb;
    wire [7:0]     slice_w_last;
    wire [7:0]     slice_ar_valid;
    wire [319:0]   slice_ar_addr;
    wire [15:0]    slice_ar_len;
    wire [23:0]    slice_ar_slot;
    wire [87:0]    slice_ar_offset;
    wire [39:0]    slice_ar_dwords;
    wire [7:0]     slice_ar_end;
    wire [7:0]     slice_ar_abort;
    wire [8:0]     ring_valid;
    wire [575:0]   ring_data;

    // accept bitmaps and wake
    // the parser reads copies beside it, loaded with the drain request only at edges that are
    // not clk_link edges, so the wire from the maps beside the slices has a core cycle of its own
    wire           flag_update = !fab_phase && !link_start;
    wire           drain_request;
    reg  [8*T-1:0] accept_in_map;
    reg  [8*T-1:0] accept_rtt_map;
    reg  [8*T-1:0] parser_in_map;
    reg  [8*T-1:0] parser_rtt_map;
    reg            drain_copy;
    reg  [7:0]     wake;
    reg  [7:0]     busy;
    reg  [7:0]     desc_credit;
    reg  [7:0]     beat_credit;
    reg  [7:0]     frame_sent;
    wire           framer_sent;
    wire [2:0]     framer_sent_slice;

    integer s;

    always @(posedge clk_core_root) begin
        if (!core_rst_n) begin
            accept_in_map <= {8*T{1'b0}};
            accept_rtt_map <= {8*T{1'b0}};
        end else begin
            for (s = 0; s < 8; s = s + 1) begin
                accept_in_map[T*s +: T] <= slice_accept_in[24*s +: T];
                accept_rtt_map[T*s +: T] <= slice_accept_rtt[24*s +: T];
            end
        end
    end

    always @(posedge clk_core_root) begin
        if (!core_rst_n) begin
            parser_in_map <= {8*T{1'b0}};
            parser_rtt_map <= {8*T{1'b0}};
            drain_copy <= 1'b0;
        end else if (flag_update) begin
            parser_in_map <= accept_in_map;
            parser_rtt_map <= accept_rtt_map;
            drain_copy <= drain_request;
        end
    end

    // wake is forced on while the core domain is in reset, so the slices' clocks run
    // through their reset
    always @(posedge clk_core_root) begin
        if (!core_rst_n) begin
            wake <= 8'hff;
            busy <= 8'hff;
            desc_credit <= 8'd0;
            beat_credit <= 8'd0;
            frame_sent <= 8'd0;
        end else begin
            wake <= slice_tags_open | slice_busy | slice_ring_wake;
            busy <= slice_busy;
            desc_credit <= slice_desc_credit;
            beat_credit <= slice_beat_credit;
            frame_sent <= (framer_sent && link_start) ? 8'd1 << framer_sent_slice : 8'd0;
        end
    end

    // parser
    wire         push_valid;
    wire [255:0] push_data;
    wire         push_last;
    wire [5:0]   push_bytes;
    wire         frame_valid;
    wire [2:0]   frame_slice;
    wire         parser_desc_valid;
    wire [2:0]   parser_desc_slice;
    wire [4:0]   parser_desc_tag;
    wire [31:0]  parser_desc_offset;
    wire         parser_rtt_valid;
    wire [7:0]   parser_rtt_tag;
    wire [31:0]  parser_rtt_offset;
    wire [13:0]  parser_rtt_count;
    wire [63:0]  parser_rtt_fields;
    wire         parser_drop;
    wire         parser_idle;
    wire [7:0]   desc_room_now;
    wire [7:0]   desc_room_ahead;
    wire         side_room_now;
    wire         side_room_ahead;
    wire         rtt_room_now;
    wire         rtt_room_ahead;
    wire         stage_room;
    wire         rx_ready;

    rab_parser #(
        .TAGS_PER_SLICE (T)
    ) u_parser (
        .clk_link        (clk_link),
        .link_rst_n      (link_rst_n),
        .ports_open      (link_gate),
        .tl_rx_valid     (tl_rx_valid),
        .tl_rx_ready     (rx_ready),
        .tl_rx_data      (tl_rx_data),
        .tl_rx_first     (tl_rx_first),
        .tl_rx_last      (tl_rx_last),
        .tl_rx_bytes     (tl_rx_bytes),
        .accept_in_map   (parser_in_map),
        .accept_rtt_map  (parser_rtt_map),
        .drain_request   (drain_copy),
        .desc_room_now   (desc_room_now),
        .desc_room_ahead (desc_room_ahead),
        .side_room_now   (side_room_now),
        .side_room_ahead (side_room_ahead),
        .rtt_room_now    (rtt_room_now),
        .rtt_room_ahead  (rtt_room_ahead),
        .stage_room      (stage_room),
        .push_valid      (push_valid),
        .push_data       (push_data),
        .push_last       (push_last),
        .push_bytes      (push_bytes),
        .frame_valid     (frame_valid),
        .frame_slice     (frame_slice),
        .desc_valid      (parser_desc_valid),
        .desc_slice      (parser_desc_slice),
        .desc_tag        (parser_desc_tag),
        .desc_offset     (parser_desc_offset),
        .rtt_valid       (parser_rtt_valid),
        .rtt_tag         (parser_rtt_tag),
        .rtt_offset      (parser_rtt_offset),
        .rtt_count       (parser_rtt_count),
        .rtt_fields      (parser_rtt_fields),
        .drop            (parser_drop),
        .idle            (parser_idle)
    );

    // data-in staging and broadcast
    wire [7:0]   stage_beat_valid;
    wire [255:0] stage_beat_data;
    wire [5:0]   stage_beat_bytes;
    wire         stage_beat_last;
    wire         stage_in_idle;

    rab_stage_in u_stage_in (
        .clk_core        (clk_core_root),
        .core_rst_n      (core_rst_n),
        .fab_phase       (fab_phase),
        .link_phase      (link_phase),
        .link_start      (link_start),
        .push_valid      (push_valid),
        .push_data       (push_data),
        .push_last       (push_last),
        .push_bytes      (push_bytes),
        .frame_valid     (frame_valid),
        .frame_slice     (frame_slice),
        .side_room_now   (side_room_now),
        .side_room_ahead (side_room_ahead),
        .stage_room      (stage_room),
        .beat_credit     (beat_credit),
        .beat_valid      (stage_beat_valid),
        .beat_data       (stage_beat_data),
        .beat_bytes      (stage_beat_bytes),
        .beat_last       (stage_beat_last),
        .idle            (stage_in_idle)
    );

    // RTT queue
    wire [7:0]   rtt_desc_room;
    wire         rtt_desc_valid;
    wire [2:0]   rtt_desc_slice;
    wire [4:0]   rtt_desc_tag;
    wire [31:0]  rtt_desc_offset;
    wire [13:0]  rtt_desc_count;
    wire [2:0]   rtt_desc_slot;
    wire         rtt_drop;
    wire         head_valid;
    wire         head_reserved;
    wire         head_dropped;
    wire [2:0]   head_slot;
    wire [7:0]   head_tag;
    wire [31:0]  head_offset;
    wire [13:0]  head_count;
    wire [63:0]  head_fields;
    wire [8:0]   head_base;
    wire [2:0]   head_slice;
    wire         free_beat;
    wire         free_entry;
    wire [7:0]   slot_reserved;
    wire [71:0]  slot_base;
    wire         rtt_idle;

    rab_rtt_queue #(
        .TAGS_PER_SLICE (T)
    ) u_rtt_queue (
        .clk_core       (clk_core_root),
        .core_rst_n     (core_rst_n),
        .fab_phase      (fab_phase),
        .link_start     (link_start),
        .push_valid     (parser_rtt_valid),
        .push_tag       (parser_rtt_tag),
        .push_offset    (parser_rtt_offset),
        .push_count     (parser_rtt_count),
        .push_fields    (parser_rtt_fields),
        .rtt_room_now   (rtt_room_now),
        .rtt_room_ahead (rtt_room_ahead),
        .accept_rtt_map (accept_rtt_map),
        .desc_room      (rtt_desc_room),
        .desc_valid     (rtt_desc_valid),
        .desc_slice     (rtt_desc_slice),
        .desc_tag       (rtt_desc_tag),
        .desc_offset    (rtt_desc_offset),
        .desc_count     (rtt_desc_count),
        .desc_slot      (rtt_desc_slot),
        .drop           (rtt_drop),
        .head_valid     (head_valid),
        .head_reserved  (head_reserved),
        .head_dropped   (head_dropped),
        .head_slot      (head_slot),
        .head_tag       (head_tag),
        .head_offset    (head_offset),
        .head_count     (head_count),
        .head_fields    (head_fields),
        .head_base      (head_base),
        .head_slice     (head_slice),
        .free_beat      (free_beat),
        .free_entry     (free_entry),
        .slot_reserved  (slot_reserved),
        .slot_base      (slot_base),
        .idle           (rtt_idle)
    );

    // descriptors
    wire [7:0]   bus_desc_valid;
    wire         bus_desc_rtt;
    wire [4:0]   bus_desc_tag;
    wire [31:0]  bus_desc_offset;
    wire [13:0]  bus_desc_count;
    wire [2:0]   bus_desc_slot;
    wire         desc_idle;

    rab_descriptor u_descriptor (
        .clk_core        (clk_core_root),
        .core_rst_n      (core_rst_n),
        .fab_phase       (fab_phase),
        .link_start      (link_start),
        .data_valid      (parser_desc_valid),
        .data_slice      (parser_desc_slice),
        .data_tag        (parser_desc_tag),
        .data_offset     (parser_desc_offset),
        .rtt_room        (rtt_desc_room),
        .rtt_valid       (rtt_desc_valid),
        .rtt_slice       (rtt_desc_slice),
        .rtt_tag         (rtt_desc_tag),
        .rtt_offset      (rtt_desc_offset),
        .rtt_count       (rtt_desc_count),
        .rtt_slot        (rtt_desc_slot),
        .desc_credit     (desc_credit),
        .desc_room_now   (desc_room_now),
        .desc_room_ahead (desc_room_ahead),
        .desc_valid      (bus_desc_valid),
        .desc_rtt        (bus_desc_rtt),
        .desc_tag        (bus_desc_tag),
        .desc_offset     (bus_desc_offset),
        .desc_count      (bus_desc_count),
        .desc_slot       (bus_desc_slot),
        .idle            (desc_idle)
    );

    // channel registers for the broadcast and the descriptors
    // one serves the two south rows of slices (0, 1, 4 and 5) and one the two north rows
    wire [7:0]   slice_beat_valid;
    wire [7:0]   slice_desc_valid;
    wire [317:0] channel_south;
    wire [317:0] channel_north;
    wire [317:0] channel_in = {bus_desc_slot, bus_desc_count, bus_desc_offset, bus_desc_tag, bus_desc_rtt,
                               stage_beat_last, stage_beat_bytes, stage_beat_data};

    rab_pipe #(
        .CONTROL_WIDTH (8),
        .DATA_WIDTH    (318)
    ) u_broadcast_south (
        .clk         (clk_core_root),
        .rst_n       (core_rst_n),
        .control_in  ({bus_desc_valid[5:4], bus_desc_valid[1:0], stage_beat_valid[5:4], stage_beat_valid[1:0]}),
        .data_in     (channel_in),
        .control_out ({slice_desc_valid[5:4], slice_desc_valid[1:0], slice_beat_valid[5:4], slice_beat_valid[1:0]}),
        .data_out    (channel_south)
    );

    rab_pipe #(
        .CONTROL_WIDTH (8),
        .DATA_WIDTH    (318)
    ) u_broadcast_north (
        .clk         (clk_core_root),
        .rst_n       (core_rst_n),
        .control_in  ({bus_desc_valid[7:6], bus_desc_valid[3:2], stage_beat_valid[7:6], stage_beat_valid[3:2]}),
        .data_in     (channel_in),
        .control_out ({slice_desc_valid[7:6], slice_desc_valid[3:2], slice_beat_valid[7:6], slice_beat_valid[3:2]}),
        .data_out    (channel_north)
    );

    // PRDT cache
    wire [7:0]           reply_valid;
    wire [7:0]           reply_hit;
    wire [7:0]           reply_error;
    wire [511:0]         reply_entry;
    wire [7:0]           refill_ready;
    wire [7:0]           refill_done;
    wire [19:0]          refill_done_tag;
    wire [3:0]           refill_done_error;
    wire                 refill_ar_valid;
    wire                 refill_ar_ready;
    wire [33:0]          refill_ar_addr;
    wire [2:0]           refill_ar_slice;
    wire                 r_refill;
    wire [127:0]         r_data;
    wire                 r_error;
    wire                 prdt_idle;

    rab_prdt_cache #(
        .TAGS_PER_SLICE (T)
    ) u_prdt_cache (
        .clk_core          (clk_core_root),
        .core_rst_n        (core_rst_n),
        .fab_phase         (fab_phase),
        .lookup_valid      (slice_lookup_valid),
        .lookup_tag        (slice_lookup_tag),
        .lookup_entry      (slice_lookup_entry),
        .reply_valid       (reply_valid),
        .reply_hit         (reply_hit),
        .reply_error       (reply_error),
        .reply_entry       (reply_entry),
        .refill_valid      (slice_refill_valid),
        .refill_ready      (refill_ready),
        .refill_tag        (slice_refill_tag),
        .refill_window     (slice_refill_window),
        .refill_addr       (slice_refill_addr),
        .refill_done       (refill_done),
        .refill_done_tag   (refill_done_tag),
        .refill_done_error (refill_done_error),
        .ar_valid          (refill_ar_valid),
        .ar_ready          (refill_ar_ready),
        .ar_addr           (refill_ar_addr),
        .ar_slice          (refill_ar_slice),
        .r_refill          (r_refill),
        .r_data            (r_data),
        .r_error           (r_error),
        .idle              (prdt_idle)
    );

    // AXI master
    wire [7:0]   aw_ready;
    wire [7:0]   w_ready;
    wire [7:0]   ar_ready;
    wire [7:0]   b_valid;
    wire [2:0]   b_entry;
    wire         b_error;
    wire         read_room;
    wire         read_take;
    wire [2:0]   read_slice;
    wire [2:0]   read_slot;
    wire [10:0]  read_offset;
    wire [1:0]   read_lane;
    wire [4:0]   read_dwords;
    wire         read_end;
    wire         read_abort;
    wire         read_sent;
    wire [2:0]   read_sent_slice;
    wire         r_read;
    wire [2:0]   r_slice;
    wire [1:0]   master_unexpected;
    wire         master_idle;
    wire         awvalid;
    wire         wvalid;
    wire         arvalid;
    wire         bready;
    wire         rready;

    rab_axi_master u_axi_master (
        .clk_fab      (clk_fab),
        .fab_rst_n    (fab_rst_n),
        .ports_open   (fab_gate),
        .aw_valid     (slice_aw_valid),
        .aw_ready     (aw_ready),
        .aw_entry     (slice_aw_entry),
        .aw_addr      (slice_aw_addr),
        .aw_len       (slice_aw_len),
        .w_valid      (slice_w_valid),
        .w_ready      (w_ready),
        .w_data       (slice_w_data),
        .w_strb       (slice_w_strb),
        .w_last       (slice_w_last),
        .ar_valid     (slice_ar_valid),
        .ar_ready     (ar_ready),
        .ar_addr      (slice_ar_addr),
        .ar_len       (slice_ar_len),
        .ar_slot      (slice_ar_slot),
        .ar_offset    (slice_ar_offset),
        .ar_dwords    (slice_ar_dwords),
        .ar_end       (slice_ar_end),
        .ar_abort     (slice_ar_abort),
        .b_valid      (b_valid),
        .b_entry      (b_entry),
        .b_error      (b_error),
        .refill_valid (refill_ar_valid),
        .refill_ready (refill_ar_ready),
        .refill_addr  (refill_ar_addr),
        .refill_slice (refill_ar_slice),
        .read_room    (read_room),
        .read_take    (read_take),
        .read_slice   (read_slice),
        .read_slot    (read_slot),
        .read_offset  (read_offset),
        .read_lane    (read_lane),
        .read_dwords  (read_dwords),
        .read_end     (read_end),
        .read_abort   (read_abort),
        .read_sent    (read_sent),
        .read_sent_slice (read_sent_slice),
        .r_read       (r_read),
        .r_refill     (r_refill),
        .r_slice      (r_slice),
        .r_data       (r_data),
        .r_error      (r_error),
        .unexpected   (master_unexpected),
        .idle         (master_idle),
        .axi_awvalid  (awvalid),
        .axi_awready  (axi_awready),
        .axi_awid     (axi_awid),
        .axi_awaddr   (axi_awaddr),
        .axi_awlen    (axi_awlen),
        .axi_awsize   (axi_awsize),
        .axi_awburst  (axi_awburst),
        .axi_awcache  (axi_awcache),
        .axi_awprot   (axi_awprot),
        .axi_wvalid   (wvalid),
        .axi_wready   (axi_wready),
        .axi_wdata    (axi_wdata),
        .axi_wstrb    (axi_wstrb),
        .axi_wlast    (axi_wlast),
        .axi_bvalid   (axi_bvalid),
        .axi_bready   (bready),
        .axi_bid      (axi_bid),
        .axi_bresp    (axi_bresp),
        .axi_arvalid  (arvalid),
        .axi_arready  (axi_arready),
        .axi_arid     (axi_arid),
        .axi_araddr   (axi_araddr),
        .axi_arlen    (axi_arlen),
        .axi_arsize   (axi_arsize),
        .axi_arburst  (axi_arburst),
        .axi_arcache  (axi_arcache),
        .axi_arprot   (axi_arprot),
        .axi_rvalid   (axi_rvalid),
        .axi_rready   (rready),
        .axi_rid      (axi_rid),
        .axi_rdata    (axi_rdata),
        .axi_rresp    (axi_rresp),
        .axi_rlast    (axi_rlast)
    );

    // data-out staging and framer
    wire [7:0]   read_done;
    wire         read_error;
    wire         stage_unexpected;
    wire [95:0]  slot_dwords;
    wire [7:0]   slot_settled;
    wire         fetch_valid;
    wire [8:0]   fetch_beat;
    wire [511:0] bank_data;
    wire         stage_out_idle;
    wire         tx_valid;
    wire         framer_idle;

    rab_stage_out u_stage_out (
        .clk_core      (clk_core_root),
        .clk_fab       (clk_fab),
        .fab_rst_n     (fab_rst_n),
        .fab_phase     (fab_phase),
        .link_start    (link_start),
        .read_take     (read_take),
        .read_slice    (read_slice),
        .read_slot     (read_slot),
        .read_offset   (read_offset),
        .read_lane     (read_lane),
        .read_dwords   (read_dwords),
        .read_end      (read_end),
        .read_abort    (read_abort),
        .read_room     (read_room),
        .read_sent     (read_sent),
        .read_sent_slice (read_sent_slice),
        .r_valid       (r_read),
        .r_slice       (r_slice),
        .r_data        (r_data),
        .r_error       (r_error),
        .r_unexpected  (stage_unexpected),
        .read_done     (read_done),
        .read_error    (read_error),
        .slot_reserved (slot_reserved),
        .slot_base     (slot_base),
        .slot_dwords   (slot_dwords),
        .slot_settled  (slot_settled),
        .fetch_valid   (fetch_valid),
        .fetch_beat    (fetch_beat),
        .bank_data     (bank_data),
        .idle          (stage_out_idle)
    );

    rab_framer u_framer (
        .clk_core      (clk_core_root),
        .clk_link      (clk_link),
        .link_rst_n    (link_rst_n),
        .ports_open    (link_gate),
        .fab_phase     (fab_phase),
        .link_start    (link_start),
        .head_valid    (head_valid),
        .head_reserved (head_reserved),
        .head_dropped  (head_dropped),
        .head_slot     (head_slot),
        .head_tag      (head_tag),
        .head_offset   (head_offset),
        .head_count    (head_count),
        .head_fields   (head_fields),
        .head_base     (head_base),
        .head_slice    (head_slice),
        .free_beat     (free_beat),
        .free_entry    (free_entry),
        .slot_dwords   (slot_dwords),
        .slot_settled  (slot_settled),
        .fetch_valid   (fetch_valid),
        .fetch_beat    (fetch_beat),
        .bank_data     (bank_data),
        .tl_tx_valid   (tx_valid),
        .tl_tx_ready   (tl_tx_ready),
        .tl_tx_data    (tl_tx_data),
        .tl_tx_first   (tl_tx_first),
        .tl_tx_last    (tl_tx_last),
        .tl_tx_bytes   (tl_tx_bytes),
        .frame_sent    (framer_sent),
        .sent_slice    (framer_sent_slice),
        .idle          (framer_idle)
    );

    // top registers and ring node
    wire        reg_valid;
    wire        reg_write;
    wire [9:0]  reg_addr;
    wire [31:0] reg_wdata;
    wire        reg_ready;
    wire        reg_error;
    wire [31:0] reg_rdata;
    wire        units_idle = parser_idle && stage_in_idle && desc_idle && rtt_idle && framer_idle
                          && stage_out_idle && master_idle && prdt_idle && busy == 8'd0;

    rab_ring_node u_ring_node (
        .clk_ring       (clk_ring),
        .ring_rst_n     (ring_rst_n),
        .clk_core       (clk_core_root),
        .core_rst_n     (core_rst_n),
        .node_id        (4'd0),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_valid[0]),
        .ring_out_data  (ring_data[63:0]),
        .reg_valid      (reg_valid),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ready      (reg_ready),
        .reg_error      (reg_error),
        .reg_rdata      (reg_rdata),
        .reg_pending    ()
    );

    rab_top_regs #(
        .TAGS_PER_SLICE (T)
    ) u_top_regs (
        .clk_core      (clk_core_root),
        .core_rst_n    (core_rst_n),
        .fab_phase     (fab_phase),
        .link_start    (link_start),
        .reg_valid     (reg_valid),
        .reg_write     (reg_write),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_ready     (reg_ready),
        .reg_error     (reg_error),
        .reg_rdata     (reg_rdata),
        .parser_drop   (parser_drop),
        .rtt_drop      (rtt_drop),
        .unexpected    ({stage_unexpected, master_unexpected}),
        .units_idle    (units_idle),
        .drain_request (drain_request)
    );

    // slices, on the ring after the top's node in index order
    rab_slice u_slice0 (
        .clk_core          (clk_core_root),
        .clk_fab           (clk_fab),
        .clk_ring          (clk_ring),
        .core_rst_n        (core_rst_n),
        .fab_rst_n         (fab_rst_n),
        .ring_rst_n        (ring_rst_n),
        .wake              (wake[0]),
        .fab_phase         (slice_fab_phase[0]),
        .slice_index       (3'd0),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[11:0]),
        .scan_out          (scan_out[11:0]),
        .tags_open         (slice_tags_open[0]),
        .busy              (slice_busy[0]),
        .ring_wake         (slice_ring_wake[0]),
        .accept_in         (slice_accept_in[23:0]),
        .accept_rtt        (slice_accept_rtt[23:0]),
        .desc_valid        (slice_desc_valid[0]),
        .desc_rtt          (channel_south[263]),
        .desc_tag          (channel_south[268:264]),
        .desc_offset       (channel_south[300:269]),
        .desc_count        (channel_south[314:301]),
        .desc_slot         (channel_south[317:315]),
        .desc_credit       (slice_desc_credit[0]),
        .beat_valid        (slice_beat_valid[0]),
        .beat_data         (channel_south[255:0]),
        .beat_bytes        (channel_south[261:256]),
        .beat_last         (channel_south[262]),
        .beat_credit       (slice_beat_credit[0]),
        .frame_sent        (frame_sent[0]),
        .lookup_valid      (slice_lookup_valid[0]),
        .lookup_tag        (slice_lookup_tag[4:0]),
        .lookup_entry      (slice_lookup_entry[15:0]),
        .reply_valid       (reply_valid[0]),
        .reply_hit         (reply_hit[0]),
        .reply_error       (reply_error[0]),
        .reply_entry       (reply_entry[127:0]),
        .refill_valid      (slice_refill_valid[0]),
        .refill_ready      (refill_ready[0]),
        .refill_tag        (slice_refill_tag[4:0]),
        .refill_window     (slice_refill_window[13:0]),
        .refill_addr       (slice_refill_addr[33:0]),
        .refill_done       (refill_done[0]),
        .refill_done_tag   (refill_done_tag[4:0]),
        .refill_done_error (refill_done_error[0]),
        .aw_valid          (slice_aw_valid[0]),
        .aw_ready          (aw_ready[0]),
        .aw_entry          (slice_aw_entry[2:0]),
        .aw_addr           (slice_aw_addr[39:0]),
        .aw_len            (slice_aw_len[1:0]),
        .w_valid           (slice_w_valid[0]),
        .w_ready           (w_ready[0]),
        .w_data            (slice_w_data[127:0]),
        .w_strb            (slice_w_strb[15:0]),
        .w_last            (slice_w_last[0]),
        .b_valid           (b_valid[0]),
        .b_entry           (b_entry),
        .b_error           (b_error),
        .ar_valid          (slice_ar_valid[0]),
        .ar_ready          (ar_ready[0]),
        .ar_addr           (slice_ar_addr[39:0]),
        .ar_len            (slice_ar_len[1:0]),
        .ar_slot           (slice_ar_slot[2:0]),
        .ar_offset         (slice_ar_offset[10:0]),
        .ar_dwords         (slice_ar_dwords[4:0]),
        .ar_end            (slice_ar_end[0]),
        .ar_abort          (slice_ar_abort[0]),
        .read_done         (read_done[0]),
        .read_error        (read_error),
        .ring_in_valid     (ring_valid[0]),
        .ring_in_data      (ring_data[63:0]),
        .ring_out_valid    (ring_valid[1]),
        .ring_out_data     (ring_data[127:64])
    );

    rab_slice u_slice1 (
        .clk_core          (clk_core_root),
        .clk_fab           (clk_fab),
        .clk_ring          (clk_ring),
        .core_rst_n        (core_rst_n),
        .fab_rst_n         (fab_rst_n),
        .ring_rst_n        (ring_rst_n),
        .wake              (wake[1]),
        .fab_phase         (slice_fab_phase[1]),
        .slice_index       (3'd1),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[23:12]),
        .scan_out          (scan_out[23:12]),
        .tags_open         (slice_tags_open[1]),
        .busy              (slice_busy[1]),
        .ring_wake         (slice_ring_wake[1]),
        .accept_in         (slice_accept_in[47:24]),
        .accept_rtt        (slice_accept_rtt[47:24]),
        .desc_valid        (slice_desc_valid[1]),
        .desc_rtt          (channel_south[263]),
        .desc_tag          (channel_south[268:264]),
        .desc_offset       (channel_south[300:269]),
        .desc_count        (channel_south[314:301]),
        .desc_slot         (channel_south[317:315]),
        .desc_credit       (slice_desc_credit[1]),
        .beat_valid        (slice_beat_valid[1]),
        .beat_data         (channel_south[255:0]),
        .beat_bytes        (channel_south[261:256]),
        .beat_last         (channel_south[262]),
        .beat_credit       (slice_beat_credit[1]),
        .frame_sent        (frame_sent[1]),
        .lookup_valid      (slice_lookup_valid[1]),
        .lookup_tag        (slice_lookup_tag[9:5]),
        .lookup_entry      (slice_lookup_entry[31:16]),
        .reply_valid       (reply_valid[1]),
        .reply_hit         (reply_hit[1]),
        .reply_error       (reply_error[1]),
        .reply_entry       (reply_entry[127:0]),
        .refill_valid      (slice_refill_valid[1]),
        .refill_ready      (refill_ready[1]),
        .refill_tag        (slice_refill_tag[9:5]),
        .refill_window     (slice_refill_window[27:14]),
        .refill_addr       (slice_refill_addr[67:34]),
        .refill_done       (refill_done[1]),
        .refill_done_tag   (refill_done_tag[4:0]),
        .refill_done_error (refill_done_error[0]),
        .aw_valid          (slice_aw_valid[1]),
        .aw_ready          (aw_ready[1]),
        .aw_entry          (slice_aw_entry[5:3]),
        .aw_addr           (slice_aw_addr[79:40]),
        .aw_len            (slice_aw_len[3:2]),
        .w_valid           (slice_w_valid[1]),
        .w_ready           (w_ready[1]),
        .w_data            (slice_w_data[255:128]),
        .w_strb            (slice_w_strb[31:16]),
        .w_last            (slice_w_last[1]),
        .b_valid           (b_valid[1]),
        .b_entry           (b_entry),
        .b_error           (b_error),
        .ar_valid          (slice_ar_valid[1]),
        .ar_ready          (ar_ready[1]),
        .ar_addr           (slice_ar_addr[79:40]),
        .ar_len            (slice_ar_len[3:2]),
        .ar_slot           (slice_ar_slot[5:3]),
        .ar_offset         (slice_ar_offset[21:11]),
        .ar_dwords         (slice_ar_dwords[9:5]),
        .ar_end            (slice_ar_end[1]),
        .ar_abort          (slice_ar_abort[1]),
        .read_done         (read_done[1]),
        .read_error        (read_error),
        .ring_in_valid     (ring_valid[1]),
        .ring_in_data      (ring_data[127:64]),
        .ring_out_valid    (ring_valid[2]),
        .ring_out_data     (ring_data[191:128])
    );

    rab_slice u_slice2 (
        .clk_core          (clk_core_root),
        .clk_fab           (clk_fab),
        .clk_ring          (clk_ring),
        .core_rst_n        (core_rst_n),
        .fab_rst_n         (fab_rst_n),
        .ring_rst_n        (ring_rst_n),
        .wake              (wake[2]),
        .fab_phase         (slice_fab_phase[2]),
        .slice_index       (3'd2),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[35:24]),
        .scan_out          (scan_out[35:24]),
        .tags_open         (slice_tags_open[2]),
        .busy              (slice_busy[2]),
        .ring_wake         (slice_ring_wake[2]),
        .accept_in         (slice_accept_in[71:48]),
        .accept_rtt        (slice_accept_rtt[71:48]),
        .desc_valid        (slice_desc_valid[2]),
        .desc_rtt          (channel_north[263]),
        .desc_tag          (channel_north[268:264]),
        .desc_offset       (channel_north[300:269]),
        .desc_count        (channel_north[314:301]),
        .desc_slot         (channel_north[317:315]),
        .desc_credit       (slice_desc_credit[2]),
        .beat_valid        (slice_beat_valid[2]),
        .beat_data         (channel_north[255:0]),
        .beat_bytes        (channel_north[261:256]),
        .beat_last         (channel_north[262]),
        .beat_credit       (slice_beat_credit[2]),
        .frame_sent        (frame_sent[2]),
        .lookup_valid      (slice_lookup_valid[2]),
        .lookup_tag        (slice_lookup_tag[14:10]),
        .lookup_entry      (slice_lookup_entry[47:32]),
        .reply_valid       (reply_valid[2]),
        .reply_hit         (reply_hit[2]),
        .reply_error       (reply_error[2]),
        .reply_entry       (reply_entry[255:128]),
        .refill_valid      (slice_refill_valid[2]),
        .refill_ready      (refill_ready[2]),
        .refill_tag        (slice_refill_tag[14:10]),
        .refill_window     (slice_refill_window[41:28]),
        .refill_addr       (slice_refill_addr[101:68]),
        .refill_done       (refill_done[2]),
        .refill_done_tag   (refill_done_tag[9:5]),
        .refill_done_error (refill_done_error[1]),
        .aw_valid          (slice_aw_valid[2]),
        .aw_ready          (aw_ready[2]),
        .aw_entry          (slice_aw_entry[8:6]),
        .aw_addr           (slice_aw_addr[119:80]),
        .aw_len            (slice_aw_len[5:4]),
        .w_valid           (slice_w_valid[2]),
        .w_ready           (w_ready[2]),
        .w_data            (slice_w_data[383:256]),
        .w_strb            (slice_w_strb[47:32]),
        .w_last            (slice_w_last[2]),
        .b_valid           (b_valid[2]),
        .b_entry           (b_entry),
        .b_error           (b_error),
        .ar_valid          (slice_ar_valid[2]),
        .ar_ready          (ar_ready[2]),
        .ar_addr           (slice_ar_addr[119:80]),
        .ar_len            (slice_ar_len[5:4]),
        .ar_slot           (slice_ar_slot[8:6]),
        .ar_offset         (slice_ar_offset[32:22]),
        .ar_dwords         (slice_ar_dwords[14:10]),
        .ar_end            (slice_ar_end[2]),
        .ar_abort          (slice_ar_abort[2]),
        .read_done         (read_done[2]),
        .read_error        (read_error),
        .ring_in_valid     (ring_valid[2]),
        .ring_in_data      (ring_data[191:128]),
        .ring_out_valid    (ring_valid[3]),
        .ring_out_data     (ring_data[255:192])
    );

    rab_slice u_slice3 (
        .clk_core          (clk_core_root),
        .clk_fab           (clk_fab),
        .clk_ring          (clk_ring),
        .core_rst_n        (core_rst_n),
        .fab_rst_n         (fab_rst_n),
        .ring_rst_n        (ring_rst_n),
        .wake              (wake[3]),
        .fab_phase         (slice_fab_phase[3]),
        .slice_index       (3'd3),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[47:36]),
        .scan_out          (scan_out[47:36]),
        .tags_open         (slice_tags_open[3]),
        .busy              (slice_busy[3]),
        .ring_wake         (slice_ring_wake[3]),
        .accept_in         (slice_accept_in[95:72]),
        .accept_rtt        (slice_accept_rtt[95:72]),
        .desc_valid        (slice_desc_valid[3]),
        .desc_rtt          (channel_north[263]),
        .desc_tag          (channel_north[268:264]),
        .desc_offset       (channel_north[300:269]),
        .desc_count        (channel_north[314:301]),
        .desc_slot         (channel_north[317:315]),
        .desc_credit       (slice_desc_credit[3]),
        .beat_valid        (slice_beat_valid[3]),
        .beat_data         (channel_north[255:0]),
        .beat_bytes        (channel_north[261:256]),
        .beat_last         (channel_north[262]),
        .beat_credit       (slice_beat_credit[3]),
        .frame_sent        (frame_sent[3]),
        .lookup_valid      (slice_lookup_valid[3]),
        .lookup_tag        (slice_lookup_tag[19:15]),
        .lookup_entry      (slice_lookup_entry[63:48]),
        .reply_valid       (reply_valid[3]),
        .reply_hit         (reply_hit[3]),
        .reply_error       (reply_error[3]),
        .reply_entry       (reply_entry[255:128]),
        .refill_valid      (slice_refill_valid[3]),
        .refill_ready      (refill_ready[3]),
        .refill_tag        (slice_refill_tag[19:15]),
        .refill_window     (slice_refill_window[55:42]),
        .refill_addr       (slice_refill_addr[135:102]),
        .refill_done       (refill_done[3]),
        .refill_done_tag   (refill_done_tag[9:5]),
        .refill_done_error (refill_done_error[1]),
        .aw_valid          (slice_aw_valid[3]),
        .aw_ready          (aw_ready[3]),
        .aw_entry          (slice_aw_entry[11:9]),
        .aw_addr           (slice_aw_addr[159:120]),
        .aw_len            (slice_aw_len[7:6]),
        .w_valid           (slice_w_valid[3]),
        .w_ready           (w_ready[3]),
        .w_data            (slice_w_data[511:384]),
        .w_strb            (slice_w_strb[63:48]),
        .w_last            (slice_w_last[3]),
        .b_valid           (b_valid[3]),
        .b_entry           (b_entry),
        .b_error           (b_error),
        .ar_valid          (slice_ar_valid[3]),
        .ar_ready          (ar_ready[3]),
        .ar_addr           (slice_ar_addr[159:120]),
        .ar_len            (slice_ar_len[7:6]),
        .ar_slot           (slice_ar_slot[11:9]),
        .ar_offset         (slice_ar_offset[43:33]),
        .ar_dwords         (slice_ar_dwords[19:15]),
        .ar_end            (slice_ar_end[3]),
        .ar_abort          (slice_ar_abort[3]),
        .read_done         (read_done[3]),
        .read_error        (read_error),
        .ring_in_valid     (ring_valid[3]),
        .ring_in_data      (ring_data[255:192]),
        .ring_out_valid    (ring_valid[4]),
        .ring_out_data     (ring_data[319:256])
    );

    rab_slice u_slice4 (
        .clk_core          (clk_core_root),
        .clk_fab           (clk_fab),
        .clk_ring          (clk_ring),
        .core_rst_n        (core_rst_n),
        .fab_rst_n         (fab_rst_n),
        .ring_rst_n        (ring_rst_n),
        .wake              (wake[4]),
        .fab_phase         (slice_fab_phase[4]),
        .slice_index       (3'd4),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[59:48]),
        .scan_out          (scan_out[59:48]),
        .tags_open         (slice_tags_open[4]),
        .busy              (slice_busy[4]),
        .ring_wake         (slice_ring_wake[4]),
        .accept_in         (slice_accept_in[119:96]),
        .accept_rtt        (slice_accept_rtt[119:96]),
        .desc_valid        (slice_desc_valid[4]),
        .desc_rtt          (channel_south[263]),
        .desc_tag          (channel_south[268:264]),
        .desc_offset       (channel_south[300:269]),
        .desc_count        (channel_south[314:301]),
        .desc_slot         (channel_south[317:315]),
        .desc_credit       (slice_desc_credit[4]),
        .beat_valid        (slice_beat_valid[4]),
        .beat_data         (channel_south[255:0]),
        .beat_bytes        (channel_south[261:256]),
        .beat_last         (channel_south[262]),
        .beat_credit       (slice_beat_credit[4]),
        .frame_sent        (frame_sent[4]),
        .lookup_valid      (slice_lookup_valid[4]),
        .lookup_tag        (slice_lookup_tag[24:20]),
        .lookup_entry      (slice_lookup_entry[79:64]),
        .reply_valid       (reply_valid[4]),
        .reply_hit         (reply_hit[4]),
        .reply_error       (reply_error[4]),
        .reply_entry       (reply_entry[383:256]),
        .refill_valid      (slice_refill_valid[4]),
        .refill_ready      (refill_ready[4]),
        .refill_tag        (slice_refill_tag[24:20]),
        .refill_window     (slice_refill_window[69:56]),
        .refill_addr       (slice_refill_addr[169:136]),
        .refill_done       (refill_done[4]),
        .refill_done_tag   (refill_done_tag[14:10]),
        .refill_done_error (refill_done_error[2]),
        .aw_valid          (slice_aw_valid[4]),
        .aw_ready          (aw_ready[4]),
        .aw_entry          (slice_aw_entry[14:12]),
        .aw_addr           (slice_aw_addr[199:160]),
        .aw_len            (slice_aw_len[9:8]),
        .w_valid           (slice_w_valid[4]),
        .w_ready           (w_ready[4]),
        .w_data            (slice_w_data[639:512]),
        .w_strb            (slice_w_strb[79:64]),
        .w_last            (slice_w_last[4]),
        .b_valid           (b_valid[4]),
        .b_entry           (b_entry),
        .b_error           (b_error),
        .ar_valid          (slice_ar_valid[4]),
        .ar_ready          (ar_ready[4]),
        .ar_addr           (slice_ar_addr[199:160]),
        .ar_len            (slice_ar_len[9:8]),
        .ar_slot           (slice_ar_slot[14:12]),
        .ar_offset         (slice_ar_offset[54:44]),
        .ar_dwords         (slice_ar_dwords[24:20]),
        .ar_end            (slice_ar_end[4]),
        .ar_abort          (slice_ar_abort[4]),
        .read_done         (read_done[4]),
        .read_error        (read_error),
        .ring_in_valid     (ring_valid[4]),
        .ring_in_data      (ring_data[319:256]),
        .ring_out_valid    (ring_valid[5]),
        .ring_out_data     (ring_data[383:320])
    );

    rab_slice u_slice5 (
        .clk_core          (clk_core_root),
        .clk_fab           (clk_fab),
        .clk_ring          (clk_ring),
        .core_rst_n        (core_rst_n),
        .fab_rst_n         (fab_rst_n),
        .ring_rst_n        (ring_rst_n),
        .wake              (wake[5]),
        .fab_phase         (slice_fab_phase[5]),
        .slice_index       (3'd5),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[71:60]),
        .scan_out          (scan_out[71:60]),
        .tags_open         (slice_tags_open[5]),
        .busy              (slice_busy[5]),
        .ring_wake         (slice_ring_wake[5]),
        .accept_in         (slice_accept_in[143:120]),
        .accept_rtt        (slice_accept_rtt[143:120]),
        .desc_valid        (slice_desc_valid[5]),
        .desc_rtt          (channel_south[263]),
        .desc_tag          (channel_south[268:264]),
        .desc_offset       (channel_south[300:269]),
        .desc_count        (channel_south[314:301]),
        .desc_slot         (channel_south[317:315]),
        .desc_credit       (slice_desc_credit[5]),
        .beat_valid        (slice_beat_valid[5]),
        .beat_data         (channel_south[255:0]),
        .beat_bytes        (channel_south[261:256]),
        .beat_last         (channel_south[262]),
        .beat_credit       (slice_beat_credit[5]),
        .frame_sent        (frame_sent[5]),
        .lookup_valid      (slice_lookup_valid[5]),
        .lookup_tag        (slice_lookup_tag[29:25]),
        .lookup_entry      (slice_lookup_entry[95:80]),
        .reply_valid       (reply_valid[5]),
        .reply_hit         (reply_hit[5]),
        .reply_error       (reply_error[5]),
        .reply_entry       (reply_entry[383:256]),
        .refill_valid      (slice_refill_valid[5]),
        .refill_ready      (refill_ready[5]),
        .refill_tag        (slice_refill_tag[29:25]),
        .refill_window     (slice_refill_window[83:70]),
        .refill_addr       (slice_refill_addr[203:170]),
        .refill_done       (refill_done[5]),
        .refill_done_tag   (refill_done_tag[14:10]),
        .refill_done_error (refill_done_error[2]),
        .aw_valid          (slice_aw_valid[5]),
        .aw_ready          (aw_ready[5]),
        .aw_entry          (slice_aw_entry[17:15]),
        .aw_addr           (slice_aw_addr[239:200]),
        .aw_len            (slice_aw_len[11:10]),
        .w_valid           (slice_w_valid[5]),
        .w_ready           (w_ready[5]),
        .w_data            (slice_w_data[767:640]),
        .w_strb            (slice_w_strb[95:80]),
        .w_last            (slice_w_last[5]),
        .b_valid           (b_valid[5]),
        .b_entry           (b_entry),
        .b_error           (b_error),
        .ar_valid          (slice_ar_valid[5]),
        .ar_ready          (ar_ready[5]),
        .ar_addr           (slice_ar_addr[239:200]),
        .ar_len            (slice_ar_len[11:10]),
        .ar_slot           (slice_ar_slot[17:15]),
        .ar_offset         (slice_ar_offset[65:55]),
        .ar_dwords         (slice_ar_dwords[29:25]),
        .ar_end            (slice_ar_end[5]),
        .ar_abort          (slice_ar_abort[5]),
        .read_done         (read_done[5]),
        .read_error        (read_error),
        .ring_in_valid     (ring_valid[5]),
        .ring_in_data      (ring_data[383:320]),
        .ring_out_valid    (ring_valid[6]),
        .ring_out_data     (ring_data[447:384])
    );

    rab_slice u_slice6 (
        .clk_core          (clk_core_root),
        .clk_fab           (clk_fab),
        .clk_ring          (clk_ring),
        .core_rst_n        (core_rst_n),
        .fab_rst_n         (fab_rst_n),
        .ring_rst_n        (ring_rst_n),
        .wake              (wake[6]),
        .fab_phase         (slice_fab_phase[6]),
        .slice_index       (3'd6),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[83:72]),
        .scan_out          (scan_out[83:72]),
        .tags_open         (slice_tags_open[6]),
        .busy              (slice_busy[6]),
        .ring_wake         (slice_ring_wake[6]),
        .accept_in         (slice_accept_in[167:144]),
        .accept_rtt        (slice_accept_rtt[167:144]),
        .desc_valid        (slice_desc_valid[6]),
        .desc_rtt          (channel_north[263]),
        .desc_tag          (channel_north[268:264]),
        .desc_offset       (channel_north[300:269]),
        .desc_count        (channel_north[314:301]),
        .desc_slot         (channel_north[317:315]),
        .desc_credit       (slice_desc_credit[6]),
        .beat_valid        (slice_beat_valid[6]),
        .beat_data         (channel_north[255:0]),
        .beat_bytes        (channel_north[261:256]),
        .beat_last         (channel_north[262]),
        .beat_credit       (slice_beat_credit[6]),
        .frame_sent        (frame_sent[6]),
        .lookup_valid      (slice_lookup_valid[6]),
        .lookup_tag        (slice_lookup_tag[34:30]),
        .lookup_entry      (slice_lookup_entry[111:96]),
        .reply_valid       (reply_valid[6]),
        .reply_hit         (reply_hit[6]),
        .reply_error       (reply_error[6]),
        .reply_entry       (reply_entry[511:384]),
        .refill_valid      (slice_refill_valid[6]),
        .refill_ready      (refill_ready[6]),
        .refill_tag        (slice_refill_tag[34:30]),
        .refill_window     (slice_refill_window[97:84]),
        .refill_addr       (slice_refill_addr[237:204]),
        .refill_done       (refill_done[6]),
        .refill_done_tag   (refill_done_tag[19:15]),
        .refill_done_error (refill_done_error[3]),
        .aw_valid          (slice_aw_valid[6]),
        .aw_ready          (aw_ready[6]),
        .aw_entry          (slice_aw_entry[20:18]),
        .aw_addr           (slice_aw_addr[279:240]),
        .aw_len            (slice_aw_len[13:12]),
        .w_valid           (slice_w_valid[6]),
        .w_ready           (w_ready[6]),
        .w_data            (slice_w_data[895:768]),
        .w_strb            (slice_w_strb[111:96]),
        .w_last            (slice_w_last[6]),
        .b_valid           (b_valid[6]),
        .b_entry           (b_entry),
        .b_error           (b_error),
        .ar_valid          (slice_ar_valid[6]),
        .ar_ready          (ar_ready[6]),
        .ar_addr           (slice_ar_addr[279:240]),
        .ar_len            (slice_ar_len[13:12]),
        .ar_slot           (slice_ar_slot[20:18]),
        .ar_offset         (slice_ar_offset[76:66]),
        .ar_dwords         (slice_ar_dwords[34:30]),
        .ar_end            (slice_ar_end[6]),
        .ar_abort          (slice_ar_abort[6]),
        .read_done         (read_done[6]),
        .read_error        (read_error),
        .ring_in_valid     (ring_valid[6]),
        .ring_in_data      (ring_data[447:384]),
        .ring_out_valid    (ring_valid[7]),
        .ring_out_data     (ring_data[511:448])
    );

    rab_slice u_slice7 (
        .clk_core          (clk_core_root),
        .clk_fab           (clk_fab),
        .clk_ring          (clk_ring),
        .core_rst_n        (core_rst_n),
        .fab_rst_n         (fab_rst_n),
        .ring_rst_n        (ring_rst_n),
        .wake              (wake[7]),
        .fab_phase         (slice_fab_phase[7]),
        .slice_index       (3'd7),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[95:84]),
        .scan_out          (scan_out[95:84]),
        .tags_open         (slice_tags_open[7]),
        .busy              (slice_busy[7]),
        .ring_wake         (slice_ring_wake[7]),
        .accept_in         (slice_accept_in[191:168]),
        .accept_rtt        (slice_accept_rtt[191:168]),
        .desc_valid        (slice_desc_valid[7]),
        .desc_rtt          (channel_north[263]),
        .desc_tag          (channel_north[268:264]),
        .desc_offset       (channel_north[300:269]),
        .desc_count        (channel_north[314:301]),
        .desc_slot         (channel_north[317:315]),
        .desc_credit       (slice_desc_credit[7]),
        .beat_valid        (slice_beat_valid[7]),
        .beat_data         (channel_north[255:0]),
        .beat_bytes        (channel_north[261:256]),
        .beat_last         (channel_north[262]),
        .beat_credit       (slice_beat_credit[7]),
        .frame_sent        (frame_sent[7]),
        .lookup_valid      (slice_lookup_valid[7]),
        .lookup_tag        (slice_lookup_tag[39:35]),
        .lookup_entry      (slice_lookup_entry[127:112]),
        .reply_valid       (reply_valid[7]),
        .reply_hit         (reply_hit[7]),
        .reply_error       (reply_error[7]),
        .reply_entry       (reply_entry[511:384]),
        .refill_valid      (slice_refill_valid[7]),
        .refill_ready      (refill_ready[7]),
        .refill_tag        (slice_refill_tag[39:35]),
        .refill_window     (slice_refill_window[111:98]),
        .refill_addr       (slice_refill_addr[271:238]),
        .refill_done       (refill_done[7]),
        .refill_done_tag   (refill_done_tag[19:15]),
        .refill_done_error (refill_done_error[3]),
        .aw_valid          (slice_aw_valid[7]),
        .aw_ready          (aw_ready[7]),
        .aw_entry          (slice_aw_entry[23:21]),
        .aw_addr           (slice_aw_addr[319:280]),
        .aw_len            (slice_aw_len[15:14]),
        .w_valid           (slice_w_valid[7]),
        .w_ready           (w_ready[7]),
        .w_data            (slice_w_data[1023:896]),
        .w_strb            (slice_w_strb[127:112]),
        .w_last            (slice_w_last[7]),
        .b_valid           (b_valid[7]),
        .b_entry           (b_entry),
        .b_error           (b_error),
        .ar_valid          (slice_ar_valid[7]),
        .ar_ready          (ar_ready[7]),
        .ar_addr           (slice_ar_addr[319:280]),
        .ar_len            (slice_ar_len[15:14]),
        .ar_slot           (slice_ar_slot[23:21]),
        .ar_offset         (slice_ar_offset[87:77]),
        .ar_dwords         (slice_ar_dwords[39:35]),
        .ar_end            (slice_ar_end[7]),
        .ar_abort          (slice_ar_abort[7]),
        .read_done         (read_done[7]),
        .read_error        (read_error),
        .ring_in_valid     (ring_valid[7]),
        .ring_in_data      (ring_data[511:448]),
        .ring_out_valid    (ring_valid[8]),
        .ring_out_data     (ring_data[575:512])
    );

    // top scan chains are stitched at scan insertion
    assign scan_out[103:96] = scan_in[103:96];

    // port gates
    // the output registers reset only at clock edges and the divided clocks stop in reset,
    // so the handshake outputs are gated by registers that the reset clears without a clock
    assign tl_rx_ready = rx_ready;
    assign tl_tx_valid = tx_valid && link_gate;
    assign axi_awvalid = awvalid && fab_gate;
    assign axi_wvalid = wvalid && fab_gate;
    assign axi_arvalid = arvalid && fab_gate;
    assign axi_bready = bready && fab_gate;
    assign axi_rready = rready && fab_gate;
    assign ring_out_valid = ring_valid[8] && ring_gate;
    assign ring_out_data = ring_data[575:512];

`ifndef SYNTHESIS
    // descriptor against the accept bit it was judged on
    // A closing slice waits 32 core cycles for descriptors judged on its old accept bits, so
    // each descriptor must reach its slice within 24 core cycles of its tag's bit last being 1.
    reg [5:0] in_age [0:8*T-1];
    reg [5:0] rtt_age [0:8*T-1];
    reg       arrival_rtt [0:7];
    reg [4:0] arrival_tag [0:7];
    reg [5:0] arrival_age;
    integer   index;

    always @(*) begin
        for (index = 0; index < 8; index = index + 1) begin
            arrival_rtt[index] = index % 4 < 2 ? channel_south[263] : channel_north[263];
            arrival_tag[index] = index % 4 < 2 ? channel_south[268:264] : channel_north[268:264];
        end
    end

    always @(posedge clk_core_root) begin
        for (index = 0; index < 8 * T; index = index + 1) begin
            if (!core_rst_n || slice_accept_in[24 * (index / T) + index % T]) begin
                in_age[index] <= 6'd0;
            end else if (in_age[index] != 6'd63) begin
                in_age[index] <= in_age[index] + 6'd1;
            end
            if (!core_rst_n || slice_accept_rtt[24 * (index / T) + index % T]) begin
                rtt_age[index] <= 6'd0;
            end else if (rtt_age[index] != 6'd63) begin
                rtt_age[index] <= rtt_age[index] + 6'd1;
            end
        end
        for (index = 0; index < 8; index = index + 1) begin
            if (core_rst_n && slice_desc_valid[index] && arrival_tag[index] < T) begin
                arrival_age = arrival_rtt[index] ? rtt_age[T * index + arrival_tag[index]]
                                                 : in_age[T * index + arrival_tag[index]];
                if (arrival_age > 6'd24) begin
                    $error("descriptor for tag %0d of slice %0d arrived %0d core cycles after its accept bit fell",
                           arrival_tag[index], index, arrival_age);
                end
            end
        end
    end
`endif

endmodule
