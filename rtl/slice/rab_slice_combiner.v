module rab_slice_combiner #(
    parameter TAGS = 16
) (
    input                   clk,
    input                   rst_n,

    input                   merge_valid,
    input      [4:0]        merge_tag,
    input      [TAGS-1:0]   merge_onehot,
    input      [33:0]       merge_line,
    input      [511:0]      merge_data,
    input      [63:0]       merge_enable,
    input                   merge_drop,
    input                   merge_frame_end,
    input                   merge_flush,
    output                  merge_take,

    input      [4:0]        next_tag,
    input      [33:0]       next_line,
    input      [63:0]       next_enable,
    input                   next_load,
    output                  next_blocked,

    input      [TAGS-1:0]   close_flush,
    input      [TAGS-1:0]   tag_failed,

    input                   hazard_busy,
    output                  issue_valid,
    output     [4:0]        issue_tag,
    output     [33:0]       issue_line,
    output     [511:0]      issue_data,
    output     [63:0]       issue_strobe,

    output     [TAGS-1:0]   frame_done,
    output     [TAGS-1:0]   write_issued,
    output     [TAGS-1:0]   line_valid,
    output     [TAGS-1:0]   flush_pending,
    output                  busy
);


    // per-tag partial lines
    reg [511:0]    line_data [0:TAGS-1];
    reg [63:0]     line_enable [0:TAGS-1];
    reg [33:0]     line_address [0:TAGS-1];
    reg [TAGS-1:0] line_valid_q;
    reg [TAGS-1:0] flush_request;

    // flush pick, one tag a cycle, registered
    // a failed tag's line is flushed too, and the flush drops it
    wire [TAGS-1:0] flush_wanted = flush_request | ((close_flush | tag_failed) & line_valid_q);

    reg  [TAGS-1:0] pick;
    reg             pick_valid;
    wire [TAGS-1:0] first_wanted = flush_wanted & (~flush_wanted + {{(TAGS-1){1'b0}}, 1'b1});
    wire            found = |flush_wanted;

    wire service_flush = pick_valid && !hazard_busy;
    wire service_piece = merge_valid && !hazard_busy && !pick_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            pick <= {TAGS{1'b0}};
            pick_valid <= 1'b0;
        end else if (service_flush || !pick_valid) begin
            pick <= service_flush ? {TAGS{1'b0}} : first_wanted;
            pick_valid <= !service_flush && found;
        end
    end

    assign merge_take = service_piece;

    // line read for the piece or the flush
    wire [TAGS-1:0] select = pick_valid ? pick : merge_onehot;

    reg [511:0] old_data;
    reg [63:0]  old_enable;
    reg [33:0]  old_address;
    reg         old_valid;
    reg         old_failed;

    always @(*) begin : line_read
        integer b;
        integer t;
        old_data = 512'd0;
        old_enable = 64'd0;
        old_address = 34'd0;
        old_valid = 1'b0;
        old_failed = 1'b0;
        for (t = 0; t < TAGS; t = t + 1) begin
            for (b = 0; b < 64; b = b + 1) begin
                old_data[b*8 +: 8] = old_data[b*8 +: 8] | ({8{select[t] & line_enable[t][b]}} & line_data[t][b*8 +: 8]);
            end
            old_enable = old_enable | ({64{select[t]}} & line_enable[t]);
            old_address = old_address | ({34{select[t]}} & line_address[t]);
            old_valid = old_valid | (select[t] & line_valid_q[t]);
            old_failed = old_failed | (select[t] & tag_failed[t]);
        end
    end

    // early line compare and full check
    // a piece whose tag is merged or flushed in the same cycle waits one cycle, so the early
    // compare never misses a write
    reg [TAGS-1:0] next_onehot;
    reg [33:0]     next_address;
    reg [63:0]     next_old_enable;

    always @(*) begin : next_read
        integer t;
        next_address = 34'd0;
        next_old_enable = 64'd0;
        for (t = 0; t < TAGS; t = t + 1) begin
            next_onehot[t] = next_tag == t[4:0];
            next_address = next_address | ({34{next_onehot[t]}} & line_address[t]);
            next_old_enable = next_old_enable | ({64{next_onehot[t]}} & line_enable[t]);
        end
    end

    wire [TAGS-1:0] busy_tags = ({TAGS{service_piece}} & merge_onehot) | ({TAGS{service_flush}} & pick);

    assign next_blocked = |(next_onehot & busy_tags);

    reg merge_same;
    reg merge_full;

    always @(posedge clk) begin
        if (next_load) begin
            merge_same <= next_address == next_line;
            merge_full <= &(next_old_enable | next_enable);
        end
    end

    // merge decision
    wire        replace = old_valid && !merge_same && !merge_drop;
    wire [63:0] merged_enable = old_enable | merge_enable;
    wire        merged_full = merge_full;

    reg [511:0] merged_data;

    always @(*) begin : line_merge
        integer b;
        for (b = 0; b < 64; b = b + 1) begin
            merged_data[b*8 +: 8] = merge_enable[b] ? merge_data[b*8 +: 8] : old_data[b*8 +: 8];
        end
    end

    wire piece_merge = service_piece && !merge_drop;

    // line left after the merge
    wire        line_kept = replace || !(merged_full || merge_flush);
    wire [63:0] line_kept_enable = replace ? merge_enable : (line_kept ? merged_enable : 64'd0);
    // a failed tag's pieces are taken so that its beats drain, but not kept
    wire piece_issue_old = piece_merge && replace && !old_failed;
    wire piece_issue_merged = piece_merge && !replace && (merged_full || merge_flush) && !old_failed;
    wire flush_issue = service_flush && old_valid && !old_failed;

    assign issue_valid = piece_issue_old || piece_issue_merged || flush_issue;
    assign issue_line = (piece_issue_merged) ? merge_line : old_address;
    // issue data, selected per byte to keep the late issue decision off the 512 data bits
    reg [511:0] issue_bytes;

    always @(*) begin : issue_select
        integer b;
        for (b = 0; b < 64; b = b + 1) begin
            issue_bytes[b*8 +: 8] = (piece_issue_merged && merge_enable[b]) ? merge_data[b*8 +: 8] : old_data[b*8 +: 8];
        end
    end

    assign issue_data = issue_bytes;
    assign issue_strobe = old_enable | ({64{piece_issue_merged}} & merge_enable);

    reg [4:0] pick_tag;

    always @(*) begin : pick_encode
        integer t;
        pick_tag = 5'd0;
        for (t = 0; t < TAGS; t = t + 1) begin
            if (pick[t]) begin
                pick_tag = pick_tag | t[4:0];
            end
        end
    end

    assign issue_tag = service_flush ? pick_tag : merge_tag;

    // line write-back
    // a merge rewrites the whole line from one bus, so each tag's line has a single enable
    genvar g;

    generate
        for (g = 0; g < TAGS; g = g + 1) begin : tag_line
            wire piece_here = piece_merge && merge_onehot[g];
            wire flush_here = service_flush && pick[g];

            always @(posedge clk) begin
                if (!rst_n) begin
                    line_valid_q[g] <= 1'b0;
                    flush_request[g] <= 1'b0;
                    line_enable[g] <= 64'd0;
                end else if (flush_here) begin
                    line_valid_q[g] <= 1'b0;
                    flush_request[g] <= 1'b0;
                    line_enable[g] <= 64'd0;
                end else if (piece_here) begin
                    line_valid_q[g] <= line_kept && !old_failed;
                    flush_request[g] <= replace && merge_flush && !old_failed;
                    line_enable[g] <= old_failed ? 64'd0 : line_kept_enable;
                end
            end

            always @(posedge clk) begin
                if (piece_here) begin
                    line_address[g] <= merge_line;
                    line_data[g] <= merged_data;
                end
            end

            assign write_issued[g] = issue_valid && (service_flush ? pick[g] : merge_onehot[g]);
            assign frame_done[g] = service_piece && merge_frame_end && merge_onehot[g];
        end
    endgenerate

    assign line_valid = line_valid_q;
    assign flush_pending = flush_request;
    assign busy = merge_valid || pick_valid || |line_valid_q || |flush_request;

endmodule
