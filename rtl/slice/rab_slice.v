module rab_slice #(
    parameter TAGS_PER_SLICE = 12
) (
    input          clk_core,
    input          clk_fab,
    input          clk_ring,
    input          core_rst_n,
    input          fab_rst_n,
    input          ring_rst_n,
    input          wake,
    input          fab_phase,
    input  [2:0]   slice_index,
    input          test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input          scan_en,
    input  [11:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output [11:0]  scan_out,
    output         tags_open,
    output reg     busy,
    output reg     ring_wake,
    output [23:0]  accept_in,
    output [23:0]  accept_rtt,

    input          desc_valid,
    input          desc_rtt,
    input  [4:0]   desc_tag,
    input  [31:0]  desc_offset,
    input  [13:0]  desc_count,
    input  [2:0]   desc_slot,
    output         desc_credit,
    input          beat_valid,
    input  [255:0] beat_data,
    input  [5:0]   beat_bytes,
    input          beat_last,
    output         beat_credit,
    input          frame_sent,

    output         lookup_valid,
    output [4:0]   lookup_tag,
    output [15:0]  lookup_entry,
    input          reply_valid,
    input          reply_hit,
    input          reply_error,
    input  [127:0] reply_entry,
    output         refill_valid,
    input          refill_ready,
    output [4:0]   refill_tag,
    output [13:0]  refill_window,
    output [39:6]  refill_addr,
    input          refill_done,
    input  [4:0]   refill_done_tag,
    input          refill_done_error,

    output         aw_valid,
    input          aw_ready,
    output [2:0]   aw_entry,
    output [39:0]  aw_addr,
    output [1:0]   aw_len,
    output         w_valid,
    input          w_ready,
    output [127:0] w_data,
    output [15:0]  w_strb,
    output         w_last,
    input          b_valid,
    input  [2:0]   b_entry,
    input          b_error,
    output         ar_valid,
    input          ar_ready,
    output [39:0]  ar_addr,
    output [1:0]   ar_len,
    output [2:0]   ar_slot,
    output [10:0]  ar_offset,
    output [4:0]   ar_dwords,
    output         ar_end,
    output         ar_abort,
    input          read_done,
    input          read_error,

    input          ring_in_valid,
    input  [63:0]  ring_in_data,
    output         ring_out_valid,
    output [63:0]  ring_out_data
);

    localparam TAGS = TAGS_PER_SLICE;

    // scan chains stitched by the flow
    assign scan_out = 12'd0;

    // reset registers
    reg core_awake_rst_n;
    reg core_rst_q;
    reg fab_rst_q;
    reg ring_rst_q;

    always @(posedge clk_core) begin
        core_awake_rst_n <= core_rst_n;
    end

    always @(posedge clk_ring) begin
        ring_rst_q <= ring_rst_n;
    end

    // root clock gates, also open while the core reset is applied so that it reaches a sleeping slice
    wire clk;
    wire clk_fab_gated;

    rab_clock_gate u_core_gate (
        .clk       (clk_core),
        .enable    (wake || !core_awake_rst_n),
        .test_mode (test_mode),
        .gated_clk (clk)
    );

    rab_clock_gate u_fab_gate (
        .clk       (clk_fab),
        .enable    (wake || !core_awake_rst_n || !fab_rst_q),
        .test_mode (test_mode),
        .gated_clk (clk_fab_gated)
    );

    always @(posedge clk) begin
        core_rst_q <= core_rst_n;
    end

    always @(posedge clk_fab_gated) begin
        fab_rst_q <= fab_rst_n;
    end

    wire rst_n = core_rst_q;

    // registered fab_phase marks the first core cycle of each fab cycle
    reg fab_edge;

    always @(posedge clk) begin
        if (!rst_n) begin
            fab_edge <= 1'b0;
        end else begin
            fab_edge <= fab_phase;
        end
    end

    // ring node on the ungated core clock
    wire        reg_valid;
    wire        reg_write;
    wire [9:0]  reg_addr;
    wire [31:0] reg_wdata;
    wire        reg_ready;
    wire        reg_error;
    wire [31:0] reg_rdata;
    wire        reg_pending;
    wire        regs_busy;

    rab_ring_node u_ring_node (
        .clk_ring       (clk_ring),
        .ring_rst_n     (ring_rst_q),
        .clk_core       (clk_core),
        .core_rst_n     (core_awake_rst_n),
        .node_id        ({1'b0, slice_index} + 4'd1),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .reg_valid      (reg_valid),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ready      (reg_ready),
        .reg_error      (reg_error),
        .reg_rdata      (reg_rdata),
        .reg_pending    (reg_pending)
    );

    always @(posedge clk_core) begin
        if (!core_awake_rst_n) begin
            ring_wake <= 1'b0;
        end else begin
            ring_wake <= reg_pending || regs_busy;
        end
    end

    // registers
    wire [TAGS-1:0]    tag_open;
    wire [TAGS-1:0]    tag_dir;
    wire [TAGS-1:0]    tag_closing;
    wire [TAGS-1:0]    tag_failed;
    wire [TAGS-1:0]    tag_overrun;
    wire [TAGS-1:0]    tag_complete;
    wire [TAGS*2-1:0]  tag_source;
    wire [TAGS-1:0]    tag_quiet;
    wire [TAGS*33-1:0] remaining;
    wire [TAGS*34-1:0] base;
    wire [TAGS*16-1:0] entries;
    wire [TAGS*32-1:0] length;
    wire [TAGS-1:0]    open_event;
    wire               open_dir;
    wire               open_empty;
    wire [TAGS-1:0]    close_event;
    wire               fold_valid;
    wire [TAGS-1:0]    fold_tag;
    wire [32:0]        fold_value;
    wire               fold_taken;

    rab_slice_regs #(.TAGS(TAGS)) u_regs (
        .clk          (clk),
        .rst_n        (rst_n),
        .reg_valid    (reg_valid),
        .reg_write    (reg_write),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_ready    (reg_ready),
        .reg_error    (reg_error),
        .reg_rdata    (reg_rdata),
        .tag_open     (tag_open),
        .tag_dir      (tag_dir),
        .tag_closing  (tag_closing),
        .tag_failed   (tag_failed),
        .tag_overrun  (tag_overrun),
        .tag_complete (tag_complete),
        .tag_source   (tag_source),
        .remaining    (remaining),
        .base         (base),
        .entries      (entries),
        .length       (length),
        .open_event   (open_event),
        .open_dir     (open_dir),
        .open_empty   (open_empty),
        .close_event  (close_event),
        .fold_valid   (fold_valid),
        .fold_tag     (fold_tag),
        .fold_value   (fold_value),
        .fold_taken   (fold_taken),
        .busy         (regs_busy)
    );

    // descriptor intake
    wire         arrive_valid;
    wire [4:0]   arrive_tag;
    wire         frame_ready;
    wire [4:0]   frame_tag;
    wire [29:0]  frame_offset;
    wire         frame_take;
    wire         rtt_ready;
    wire [4:0]   rtt_tag;
    wire [29:0]  rtt_offset;
    wire [13:0]  rtt_count;
    wire [2:0]   rtt_slot;
    wire         rtt_take;
    wire         split_valid;
    wire [1:0]   split_index;
    wire [5:0]   split_bytes;
    wire         split_last;
    wire         follow_valid;
    wire [5:0]   follow_bytes;
    wire         follow_last;
    wire         split_take;
    wire [1:0]   read_index;
    wire [255:0] read_data;
    wire         release_beat;
    wire         intake_busy;

    rab_slice_intake u_intake (
        .clk          (clk),
        .rst_n        (rst_n),
        .desc_valid   (desc_valid),
        .desc_rtt     (desc_rtt),
        .desc_tag     (desc_tag),
        .desc_offset  (desc_offset),
        .desc_count   (desc_count),
        .desc_slot    (desc_slot),
        .desc_credit  (desc_credit),
        .beat_valid   (beat_valid),
        .beat_data    (beat_data),
        .beat_bytes   (beat_bytes),
        .beat_last    (beat_last),
        .beat_credit  (beat_credit),
        .arrive_valid (arrive_valid),
        .arrive_tag   (arrive_tag),
        .frame_ready  (frame_ready),
        .frame_tag    (frame_tag),
        .frame_offset (frame_offset),
        .frame_take   (frame_take),
        .rtt_ready    (rtt_ready),
        .rtt_tag      (rtt_tag),
        .rtt_offset   (rtt_offset),
        .rtt_count    (rtt_count),
        .rtt_slot     (rtt_slot),
        .rtt_take     (rtt_take),
        .split_valid  (split_valid),
        .split_index  (split_index),
        .split_bytes  (split_bytes),
        .split_last   (split_last),
        .follow_valid (follow_valid),
        .follow_bytes (follow_bytes),
        .follow_last  (follow_last),
        .split_take   (split_take),
        .read_index   (read_index),
        .read_data    (read_data),
        .release_beat (release_beat),
        .busy         (intake_busy)
    );

    // context and its two walkers
    wire            in_request;
    wire [2:0]      in_kind;
    wire [TAGS-1:0] in_tag;
    wire [29:0]     in_offset;
    wire [17:0]     in_delta;
    wire [4:0]      in_limit;
    wire [13:0]     in_bytes;
    wire            in_grant;
    wire            rtt_request;
    wire [2:0]      rtt_kind;
    wire [TAGS-1:0] rtt_walk_tag;
    wire [29:0]     rtt_walk_offset;
    wire [17:0]     rtt_delta;
    wire [4:0]      rtt_limit;
    wire            rtt_limit_all;
    wire [13:0]     rtt_bytes;
    wire            rtt_grant;
    wire            sent_request;
    wire [TAGS-1:0] sent_tag;
    wire [13:0]     sent_bytes;
    wire            sent_grant;
    wire            result_valid;
    wire            result_rtt;
    wire [2:0]      result_code;
    wire            result_piece;
    wire [4:0]      result_dwords;
    wire [37:0]     result_address;
    wire            result_drop;
    wire            result_final;
    wire            result_reached;
    wire [17:0]     result_delta;

    wire            context_reply_valid;
    wire [TAGS-1:0] context_reply_tag;
    wire            context_reply_next;
    wire [15:0]     context_reply_index;
    wire            context_reply_hit;
    wire [37:0]     context_reply_address;
    wire [16:0]     context_reply_dwords;
    wire            context_reply_match;

    wire [TAGS-1:0]    cur_valid;
    wire [TAGS-1:0]    next_valid;
    wire [TAGS*16-1:0] entry_index;
    wire [TAGS-1:0]    reached;
    wire [TAGS-1:0]    entry_failed;

    rab_slice_context #(.TAGS(TAGS)) u_context (
        .clk            (clk),
        .rst_n          (rst_n),
        .in_request     (in_request),
        .in_kind        (in_kind),
        .in_tag         (in_tag),
        .in_offset      (in_offset),
        .in_delta       (in_delta),
        .in_limit       (in_limit),
        .in_bytes       (in_bytes),
        .in_grant       (in_grant),
        .rtt_request    (rtt_request),
        .rtt_kind       (rtt_kind),
        .rtt_tag        (rtt_walk_tag),
        .rtt_offset     (rtt_walk_offset),
        .rtt_delta      (rtt_delta),
        .rtt_limit      (rtt_limit),
        .rtt_limit_all  (rtt_limit_all),
        .rtt_bytes      (rtt_bytes),
        .rtt_grant      (rtt_grant),
        .sent_request   (sent_request),
        .sent_tag       (sent_tag),
        .sent_bytes     (sent_bytes),
        .sent_grant     (sent_grant),
        .result_valid   (result_valid),
        .result_rtt     (result_rtt),
        .result_code    (result_code),
        .result_piece   (result_piece),
        .result_dwords  (result_dwords),
        .result_address (result_address),
        .result_drop    (result_drop),
        .result_final   (result_final),
        .result_reached (result_reached),
        .result_delta   (result_delta),
        .reply_valid    (context_reply_valid),
        .reply_tag      (context_reply_tag),
        .reply_next     (context_reply_next),
        .reply_index    (context_reply_index),
        .reply_hit      (context_reply_hit),
        .reply_address  (context_reply_address),
        .reply_dwords   (context_reply_dwords),
        .reply_match    (context_reply_match),
        .open_event     (open_event),
        .length         (length),
        .entries        (entries),
        .tag_open       (tag_open),
        .tag_failed     (tag_failed),
        .fold_valid     (fold_valid),
        .fold_tag       (fold_tag),
        .fold_value     (fold_value),
        .fold_taken     (fold_taken),
        .cur_valid      (cur_valid),
        .next_valid     (next_valid),
        .entry_index    (entry_index),
        .reached        (reached),
        .remaining      (remaining),
        .overrun_event  (entry_failed)
    );

    // prdt lookups and refills
    wire [TAGS-1:0] refill_pending;
    wire [TAGS-1:0] lookup_busy;
    wire [TAGS-1:0] prdt_failed;
    wire            prdt_busy;

    rab_slice_prdt #(.TAGS(TAGS)) u_prdt (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .lookup_valid          (lookup_valid),
        .lookup_tag            (lookup_tag),
        .lookup_entry          (lookup_entry),
        .reply_valid           (reply_valid),
        .reply_hit             (reply_hit),
        .reply_error           (reply_error),
        .reply_entry           (reply_entry),
        .refill_valid          (refill_valid),
        .refill_ready          (refill_ready),
        .refill_tag            (refill_tag),
        .refill_window         (refill_window),
        .refill_addr           (refill_addr),
        .refill_done           (refill_done),
        .refill_done_tag       (refill_done_tag),
        .refill_done_error     (refill_done_error),
        .cur_valid             (cur_valid),
        .next_valid            (next_valid),
        .entry_index           (entry_index),
        .entries               (entries),
        .base                  (base),
        .tag_open              (tag_open),
        .tag_failed            (tag_failed),
        .tag_quiet             (tag_quiet),
        .open_event            (open_event),
        .context_reply_valid   (context_reply_valid),
        .context_reply_tag     (context_reply_tag),
        .context_reply_next    (context_reply_next),
        .context_reply_index   (context_reply_index),
        .context_reply_hit     (context_reply_hit),
        .context_reply_address (context_reply_address),
        .context_reply_dwords  (context_reply_dwords),
        .context_reply_match   (context_reply_match),
        .refill_pending        (refill_pending),
        .lookup_busy           (lookup_busy),
        .prdt_failed           (prdt_failed),
        .busy                  (prdt_busy)
    );

    // data-in pieces
    wire        piece_valid;
    wire [4:0]  piece_tag;
    wire [1:0]  piece_beat;
    wire [2:0]  piece_source_lane;
    wire [3:0]  piece_dwords;
    wire [3:0]  piece_line_lane;
    wire [33:0] piece_line;
    wire [3:0]  piece_mask;
    wire        piece_drop;
    wire        piece_beat_end;
    wire        piece_frame_end;
    wire        piece_flush;
    wire        piece_take;
    wire        splitter_busy;

    rab_slice_splitter #(.TAGS(TAGS)) u_splitter (
        .clk               (clk),
        .rst_n             (rst_n),
        .frame_ready       (frame_ready),
        .frame_tag         (frame_tag),
        .frame_offset      (frame_offset),
        .frame_take        (frame_take),
        .split_valid       (split_valid),
        .split_index       (split_index),
        .split_bytes       (split_bytes),
        .split_last        (split_last),
        .follow_valid      (follow_valid),
        .follow_bytes      (follow_bytes),
        .follow_last       (follow_last),
        .split_take        (split_take),
        .request           (in_request),
        .kind              (in_kind),
        .tag               (in_tag),
        .offset            (in_offset),
        .delta             (in_delta),
        .limit             (in_limit),
        .bytes             (in_bytes),
        .grant             (in_grant),
        .result_valid      (result_valid && !result_rtt),
        .result_code       (result_code),
        .result_piece      (result_piece),
        .result_dwords     (result_dwords),
        .result_address    (result_address),
        .result_drop       (result_drop),
        .result_final      (result_final),
        .result_reached    (result_reached),
        .result_delta      (result_delta),
        .piece_valid       (piece_valid),
        .piece_tag         (piece_tag),
        .piece_beat        (piece_beat),
        .piece_source_lane (piece_source_lane),
        .piece_dwords      (piece_dwords),
        .piece_line_lane   (piece_line_lane),
        .piece_line        (piece_line),
        .piece_mask        (piece_mask),
        .piece_drop        (piece_drop),
        .piece_beat_end    (piece_beat_end),
        .piece_frame_end   (piece_frame_end),
        .piece_flush       (piece_flush),
        .piece_take        (piece_take),
        .busy              (splitter_busy)
    );

    wire [63:0]     piece_enable;
    wire            piece_blocked;
    wire            merge_valid;
    wire [4:0]      merge_tag;
    wire [TAGS-1:0] merge_onehot;
    wire [33:0]     merge_line;
    wire [511:0]    merge_data;
    wire [63:0]     merge_enable;
    wire            merge_drop;
    wire            merge_frame_end;
    wire            merge_flush;
    wire            merge_take;

    rab_slice_rotator #(.TAGS(TAGS)) u_rotator (
        .clk               (clk),
        .rst_n             (rst_n),
        .piece_valid       (piece_valid),
        .piece_tag         (piece_tag),
        .piece_beat        (piece_beat),
        .piece_source_lane (piece_source_lane),
        .piece_dwords      (piece_dwords),
        .piece_line_lane   (piece_line_lane),
        .piece_line        (piece_line),
        .piece_mask        (piece_mask),
        .piece_drop        (piece_drop),
        .piece_beat_end    (piece_beat_end),
        .piece_frame_end   (piece_frame_end),
        .piece_flush       (piece_flush),
        .piece_take        (piece_take),
        .piece_enable      (piece_enable),
        .piece_blocked     (piece_blocked),
        .beat_index        (read_index),
        .beat_data         (read_data),
        .beat_release      (release_beat),
        .merge_valid       (merge_valid),
        .merge_tag         (merge_tag),
        .merge_onehot      (merge_onehot),
        .merge_line        (merge_line),
        .merge_data        (merge_data),
        .merge_enable      (merge_enable),
        .merge_drop        (merge_drop),
        .merge_frame_end   (merge_frame_end),
        .merge_flush       (merge_flush),
        .merge_take        (merge_take)
    );

    // partial lines
    wire            hazard_busy;
    wire            issue_valid;
    wire [4:0]      issue_tag;
    wire [33:0]     issue_line;
    wire [511:0]    issue_data;
    wire [63:0]     issue_strobe;
    wire [TAGS-1:0] frame_done;
    wire [TAGS-1:0] write_issued;
    wire [TAGS-1:0] line_valid;
    wire [TAGS-1:0] flush_pending;
    wire            combiner_busy;

    rab_slice_combiner #(.TAGS(TAGS)) u_combiner (
        .clk             (clk),
        .rst_n           (rst_n),
        .merge_valid     (merge_valid),
        .merge_tag       (merge_tag),
        .merge_onehot    (merge_onehot),
        .merge_line      (merge_line),
        .merge_data      (merge_data),
        .merge_enable    (merge_enable),
        .merge_drop      (merge_drop),
        .merge_frame_end (merge_frame_end),
        .merge_flush     (merge_flush),
        .merge_take      (merge_take),
        .next_tag        (piece_tag),
        .next_line       (piece_line),
        .next_enable     (piece_enable),
        .next_load       (piece_take),
        .next_blocked    (piece_blocked),
        .close_flush     (tag_quiet),
        .tag_failed      (tag_failed),
        .hazard_busy     (hazard_busy),
        .issue_valid     (issue_valid),
        .issue_tag       (issue_tag),
        .issue_line      (issue_line),
        .issue_data      (issue_data),
        .issue_strobe    (issue_strobe),
        .frame_done      (frame_done),
        .write_issued    (write_issued),
        .line_valid      (line_valid),
        .flush_pending   (flush_pending),
        .busy            (combiner_busy)
    );

    // in-flight writes
    wire            queue_room;
    wire            queue_push;
    wire [2:0]      queue_entry;
    wire [33:0]     queue_line;
    wire [511:0]    queue_data;
    wire [63:0]     queue_strobe;
    wire [3:0]      queue_first_dword;
    wire [1:0]      queue_first_beat;
    wire [1:0]      queue_last_beat;
    wire            response_valid;
    wire [2:0]      response_entry;
    wire            response_error;
    wire [TAGS-1:0] write_done;
    wire [TAGS-1:0] write_failed;
    wire            hazard_work;
    wire            pending_valid;
    wire [2:0]      pending_entry;
    wire            pending_killed;
    wire            pending_kill;

    rab_slice_hazard #(.TAGS(TAGS)) u_hazard (
        .clk               (clk),
        .rst_n             (rst_n),
        .fab_edge          (fab_edge),
        .tag_failed        (tag_failed),
        .issue_valid       (issue_valid),
        .issue_tag         (issue_tag),
        .issue_line        (issue_line),
        .issue_data        (issue_data),
        .issue_strobe      (issue_strobe),
        .hazard_busy       (hazard_busy),
        .queue_room        (queue_room),
        .queue_push        (queue_push),
        .queue_entry       (queue_entry),
        .queue_line        (queue_line),
        .queue_data        (queue_data),
        .queue_strobe      (queue_strobe),
        .queue_first_dword (queue_first_dword),
        .queue_first_beat  (queue_first_beat),
        .queue_last_beat   (queue_last_beat),
        .pending_valid     (pending_valid),
        .pending_entry     (pending_entry),
        .pending_killed    (pending_killed),
        .pending_kill      (pending_kill),
        .response_valid    (response_valid),
        .response_entry    (response_entry),
        .response_error    (response_error),
        .write_done        (write_done),
        .write_failed      (write_failed),
        .busy              (hazard_work)
    );

    wire issue_busy;

    rab_slice_issue u_issue (
        .clk               (clk),
        .rst_n             (rst_n),
        .clk_fab           (clk_fab_gated),
        .fab_rst_n         (fab_rst_q),
        .queue_push        (queue_push),
        .queue_entry       (queue_entry),
        .queue_line        (queue_line),
        .queue_data        (queue_data),
        .queue_strobe      (queue_strobe),
        .queue_first_dword (queue_first_dword),
        .queue_first_beat  (queue_first_beat),
        .queue_last_beat   (queue_last_beat),
        .queue_room        (queue_room),
        .pending_valid     (pending_valid),
        .pending_entry     (pending_entry),
        .pending_killed    (pending_killed),
        .pending_kill      (pending_kill),
        .aw_valid          (aw_valid),
        .aw_ready          (aw_ready),
        .aw_entry          (aw_entry),
        .aw_addr           (aw_addr),
        .aw_len            (aw_len),
        .w_valid           (w_valid),
        .w_ready           (w_ready),
        .w_data            (w_data),
        .w_strb            (w_strb),
        .w_last            (w_last),
        .b_valid           (b_valid),
        .b_entry           (b_entry),
        .b_error           (b_error),
        .response_valid    (response_valid),
        .response_entry    (response_entry),
        .response_error    (response_error),
        .busy              (issue_busy)
    );

    // rtt reads
    wire [TAGS-1:0] rtt_done;
    wire [TAGS-1:0] reads_busy;
    wire [TAGS-1:0] read_failed;
    wire            rtt_busy;

    rab_slice_rtt #(.TAGS(TAGS)) u_rtt (
        .clk            (clk),
        .rst_n          (rst_n),
        .clk_fab        (clk_fab_gated),
        .fab_rst_n      (fab_rst_q),
        .fab_edge       (fab_edge),
        .tag_failed     (tag_failed),
        .rtt_ready      (rtt_ready),
        .rtt_tag        (rtt_tag),
        .rtt_offset     (rtt_offset),
        .rtt_count      (rtt_count),
        .rtt_slot       (rtt_slot),
        .rtt_take       (rtt_take),
        .request        (rtt_request),
        .kind           (rtt_kind),
        .tag            (rtt_walk_tag),
        .offset         (rtt_walk_offset),
        .delta          (rtt_delta),
        .limit          (rtt_limit),
        .limit_all      (rtt_limit_all),
        .bytes          (rtt_bytes),
        .grant          (rtt_grant),
        .result_valid   (result_valid && result_rtt),
        .result_code    (result_code),
        .result_piece   (result_piece),
        .result_dwords  (result_dwords),
        .result_address (result_address),
        .result_drop    (result_drop),
        .result_final   (result_final),
        .result_delta   (result_delta),
        .rtt_done       (rtt_done),
        .frame_sent     (frame_sent),
        .sent_request   (sent_request),
        .sent_tag       (sent_tag),
        .sent_bytes     (sent_bytes),
        .sent_grant     (sent_grant),
        .ar_valid       (ar_valid),
        .ar_ready       (ar_ready),
        .ar_addr        (ar_addr),
        .ar_len         (ar_len),
        .ar_slot        (ar_slot),
        .ar_offset      (ar_offset),
        .ar_dwords      (ar_dwords),
        .ar_end         (ar_end),
        .ar_abort       (ar_abort),
        .read_done      (read_done),
        .read_error     (read_error),
        .reads_busy     (reads_busy),
        .read_failed    (read_failed),
        .busy           (rtt_busy)
    );

    // tag status and close
    wire [23:0] accept_in_q;
    wire [23:0] accept_rtt_q;

    rab_slice_status #(.TAGS(TAGS)) u_status (
        .clk            (clk),
        .rst_n          (rst_n),
        .open_event     (open_event),
        .open_dir       (open_dir),
        .open_empty     (open_empty),
        .close_event    (close_event),
        .arrive_valid   (arrive_valid),
        .arrive_tag     (arrive_tag),
        .frame_done     (frame_done),
        .rtt_done       (rtt_done),
        .write_issued   (write_issued),
        .write_done     (write_done),
        .entry_failed   (entry_failed),
        .prdt_failed    (prdt_failed),
        .write_failed   (write_failed),
        .read_failed    (read_failed),
        .reached        (reached),
        .line_valid     (line_valid),
        .flush_pending  (flush_pending),
        .reads_busy     (reads_busy),
        .refill_pending (refill_pending),
        .lookup_busy    (lookup_busy),
        .tag_open       (tag_open),
        .tag_dir        (tag_dir),
        .tag_closing    (tag_closing),
        .tag_failed     (tag_failed),
        .tag_overrun    (tag_overrun),
        .tag_complete   (tag_complete),
        .tag_source     (tag_source),
        .tag_quiet      (tag_quiet),
        .accept_in      (accept_in_q),
        .accept_rtt     (accept_rtt_q),
        .tags_open      (tags_open)
    );

    assign accept_in = accept_in_q;
    assign accept_rtt = accept_rtt_q;

    // busy, including credit pulses still on the outputs
    // ring accesses and closing tags keep the clocks on through ring_wake and tags_open, and are
    // left out here because the top takes DRAIN.IDLE from busy
    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
        end else begin
            busy <= intake_busy || splitter_busy || combiner_busy || hazard_work || issue_busy ||
                    rtt_busy || prdt_busy || result_valid || in_request || rtt_request;
        end
    end

`ifndef SYNTHESIS
    // lookup reply checks
    // registers may start at any value, so the checks begin only after two cycles in reset
    reg       reset_seen;
    reg       checks_on;
    reg       lookup_waiting;
    reg [2:0] lookup_age;

    initial begin
        reset_seen = 1'b0;
        checks_on = 1'b0;
    end

    always @(posedge clk) begin
        reset_seen <= !rst_n;
        if (!rst_n && reset_seen) begin
            checks_on <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            lookup_waiting <= 1'b0;
            lookup_age <= 3'd0;
        end else if (lookup_valid) begin
            lookup_waiting <= 1'b1;
            lookup_age <= 3'd1;
        end else if (reply_valid) begin
            lookup_waiting <= 1'b0;
            lookup_age <= 3'd0;
        end else if (lookup_waiting && lookup_age != 3'd7) begin
            lookup_age <= lookup_age + 3'd1;
        end
    end

    always @(posedge clk) begin
        if (checks_on && rst_n && lookup_waiting && !reply_valid) begin
            assert (lookup_age != 3'd7) else $error("rab_slice: PRDT lookup without reply for 7 core cycles");
        end
    end

    always @(posedge clk) begin
        if (checks_on && rst_n && reply_valid) begin
            assert (lookup_waiting) else $error("rab_slice: PRDT reply with no lookup outstanding");
        end
    end
`endif

endmodule
