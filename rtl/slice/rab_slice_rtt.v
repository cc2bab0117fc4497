module rab_slice_rtt #(
    parameter TAGS = 16
) (
    input                   clk,
    input                   rst_n,
    input                   clk_fab,
    input                   fab_rst_n,
    input                   fab_edge,
    input      [TAGS-1:0]   tag_failed,

    input                   rtt_ready,
    input      [4:0]        rtt_tag,
    input      [29:0]       rtt_offset,
    input      [13:0]       rtt_count,
    input      [2:0]        rtt_slot,
    output                  rtt_take,

    output                  request,
    output     [2:0]        kind,
    output     [TAGS-1:0]   tag,
    output     [29:0]       offset,
    output     [17:0]       delta,
    output     [4:0]        limit,
    output                  limit_all,
    output     [13:0]       bytes,
    input                   grant,

    input                   result_valid,
    input      [2:0]        result_code,
    input                   result_piece,
    input      [4:0]        result_dwords,
    input      [37:0]       result_address,
    input                   result_drop,
    input                   result_final,
    input      [17:0]       result_delta,

    output     [TAGS-1:0]   rtt_done,

    input                   frame_sent,
    output reg              sent_request,
    output reg [TAGS-1:0]   sent_tag,
    output reg [13:0]       sent_bytes,
    input                   sent_grant,

    output reg              ar_valid,
    input                   ar_ready,
    output reg [39:0]       ar_addr,
    output reg [1:0]        ar_len,
    output reg [2:0]        ar_slot,
    output reg [10:0]       ar_offset,
    output reg [4:0]        ar_dwords,
    output reg              ar_end,
    output reg              ar_abort,

    input                   read_done,
    input                   read_error,

    output     [TAGS-1:0]   reads_busy,
    output     [TAGS-1:0]   read_failed,
    output                  busy
);

    localparam OP_SEEK    = 3'd1;
    localparam OP_ADJUST  = 3'd2;
    localparam OP_ADVANCE = 3'd3;
    localparam OP_RESTART = 3'd4;
    localparam OP_STREAM  = 3'd5;

    localparam RESULT_GO      = 3'd0;
    localparam RESULT_FAILED  = 3'd2;
    localparam RESULT_BLOCKED = 3'd4;
    localparam RESULT_INSIDE  = 3'd5;
    localparam RESULT_BEFORE  = 3'd6;
    localparam RESULT_BEYOND  = 3'd7;

    // request stage and the queue toward clk_fab
    reg         stage_valid;
    reg [37:0]  stage_address;
    reg [3:0]   stage_lane;
    reg [4:0]   stage_dwords;
    reg [2:0]   stage_slot;
    reg [10:0]  stage_offset;
    reg         stage_end;
    reg         stage_abort;
    reg [2:0]   stage_entry;

    // rtt list in issue order, each entry kept until its reads are done and its frame is sent
    reg [2:0]   list_head;
    reg [2:0]   list_tail;
    reg [2:0]   read_head;
    reg [2:0]   sent_head;
    reg [7:0]   list_valid;
    reg [4:0]   list_tag [0:7];
    reg [13:0]  list_count [0:7];
    reg [11:0]  list_reads [0:7];
    reg [7:0]   list_ended;
    reg [7:0]   list_read;
    reg [7:0]   list_sent;

    wire list_full = &list_valid;
    wire [2:0] list_last = list_tail - 3'd1;

    // rtt walk
    reg            active;
    reg            seeking;
    reg            in_flight;
    reg [2:0]      op_kind;
    reg [TAGS-1:0] rtt_onehot;
    reg [29:0]     rtt_offset_q;
    reg [17:0]     delta_q;
    reg [11:0]     dwords_left;
    reg [10:0]     dwords_done;
    reg [13:0]     count_q;
    reg [2:0]      slot_q;

    reg            active_next;
    reg            seeking_next;
    reg [2:0]      op_kind_next;
    reg [17:0]     delta_next;
    reg [11:0]     dwords_left_next;
    reg [10:0]     dwords_done_next;
    reg            start;
    reg            produce;
    reg            finish;

    wire [11:0] count_dwords = rtt_count[13:2] + {11'd0, |rtt_count[1:0]};

    always @(*) begin
        active_next = active;
        seeking_next = seeking;
        op_kind_next = op_kind;
        delta_next = delta_q;
        dwords_left_next = dwords_left;
        dwords_done_next = dwords_done;
        start = 1'b0;
        produce = 1'b0;
        finish = 1'b0;

        if (!active && rtt_ready && !list_full) begin
            active_next = 1'b1;
            seeking_next = 1'b1;
            op_kind_next = OP_SEEK;
            dwords_left_next = count_dwords;
            dwords_done_next = 11'd0;
            start = 1'b1;
        end

        if (result_valid) begin
            case (op_kind)
                OP_SEEK: begin
                    case (result_code)
                        RESULT_GO: begin
                            op_kind_next = OP_STREAM;
                            seeking_next = 1'b0;
                        end
                        RESULT_INSIDE: begin
                            op_kind_next = OP_ADJUST;
                            delta_next = result_delta;
                        end
                        RESULT_BEFORE: begin
                            op_kind_next = OP_RESTART;
                        end
                        RESULT_BEYOND: begin
                            op_kind_next = OP_ADVANCE;
                        end
                        RESULT_FAILED: begin
                            op_kind_next = OP_STREAM;
                            seeking_next = 1'b0;
                        end
                        default: begin
                            op_kind_next = OP_SEEK;
                        end
                    endcase
                end

                OP_ADJUST: begin
                    op_kind_next = OP_STREAM;
                    seeking_next = 1'b0;
                end

                OP_ADVANCE: begin
                    if (result_code == RESULT_GO) begin
                        op_kind_next = seeking ? OP_SEEK : OP_STREAM;
                    end else if (result_code == RESULT_FAILED) begin
                        op_kind_next = OP_STREAM;
                        seeking_next = 1'b0;
                    end
                end

                OP_RESTART: begin
                    op_kind_next = OP_SEEK;
                end

                default: begin
                    if (result_piece) begin
                        produce = 1'b1;
                        dwords_left_next = dwords_left - {7'd0, result_dwords};
                        dwords_done_next = dwords_done + {6'd0, result_dwords};
                        if (result_final) begin
                            active_next = 1'b0;
                            finish = 1'b1;
                        end
                    end else if (result_code == RESULT_BLOCKED) begin
                        op_kind_next = OP_ADVANCE;
                    end
                end
            endcase
        end
    end

    assign rtt_take = start;

    // a stream op waits until the request stage is free
    wire stream_ready = !stage_valid && !produce;

    // only a stream continues in its result cycle, which keeps the seek classes off the op register
    wire streaming = result_valid && op_kind == OP_STREAM && result_piece;

    wire [2:0] request_kind = streaming ? OP_STREAM : (start ? OP_SEEK : op_kind);

    assign request = active_next && (!in_flight || streaming) && (request_kind != OP_STREAM || stream_ready);
    assign kind = request_kind;
    assign offset = active ? rtt_offset_q : rtt_offset;
    assign delta = delta_q;
    assign limit = (|dwords_left_next[11:4]) ? 5'd16 : {1'b0, dwords_left_next[3:0]};
    assign limit_all = !(|dwords_left_next[11:5]) && !(dwords_left_next[4] && |dwords_left_next[3:0]);
    assign bytes = active ? count_q : rtt_count;

    genvar g;

    generate
        for (g = 0; g < TAGS; g = g + 1) begin : tag_decode
            assign tag[g] = active ? rtt_onehot[g] : rtt_tag == g;
            assign rtt_done[g] = finish && rtt_onehot[g];
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b0;
            seeking <= 1'b0;
            in_flight <= 1'b0;
            op_kind <= OP_SEEK;
        end else begin
            active <= active_next;
            seeking <= seeking_next;
            in_flight <= grant || (in_flight && !result_valid);
            op_kind <= op_kind_next;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            rtt_onehot <= tag;
            rtt_offset_q <= rtt_offset;
            count_q <= rtt_count;
            slot_q <= rtt_slot;
        end
        delta_q <= delta_next;
        dwords_left <= dwords_left_next;
        dwords_done <= dwords_done_next;
    end

    // request stage
    wire queue_room;
    wire stage_move = stage_valid && queue_room && fab_edge;

    always @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
        end else if (produce) begin
            stage_valid <= 1'b1;
        end else if (stage_move) begin
            stage_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (produce) begin
            stage_address <= result_drop ? 38'd0 : result_address;
            stage_lane <= result_drop ? 4'd0 : result_address[3:0];
            stage_dwords <= result_drop ? 5'd1 : result_dwords;
            stage_slot <= slot_q;
            stage_offset <= dwords_done;
            stage_end <= result_final;
            stage_abort <= result_drop;
            stage_entry <= list_last;
        end
    end

    /* verilator lint_off UNUSEDSIGNAL */
    wire [3:0] stage_lane_last = stage_lane + stage_dwords[3:0] - 4'd1;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [1:0] stage_len = stage_lane_last[3:2] - stage_lane[3:2];

    // queue toward clk_fab, written only in the first core cycle of a fab cycle
    reg [63:0] queue_store [0:1];
    reg [1:0]  queue_write;
    reg [1:0]  queue_read;

    always @(posedge clk) begin
        if (stage_move) begin
            queue_store[queue_write[0]] <= {stage_entry, stage_address, stage_len, stage_slot, stage_offset,
                                            stage_abort ? 5'd0 : stage_dwords, stage_end, stage_abort};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            queue_write <= 2'd0;
        end else if (stage_move) begin
            queue_write <= queue_write + 2'd1;
        end
    end

    assign queue_room = queue_write != {!queue_read[1], queue_read[0]};

    wire        queue_ready = queue_read != queue_write;
    wire        queue_load = queue_ready && (!ar_valid || ar_ready);
    wire [63:0] queue_head = queue_store[queue_read[0]];
    wire [2:0]  head_entry = queue_head[63:61];

    // requests of a failed tag
    // the failed bits of the rtt entries are copied between clk_fab edges, and the first request of such an
    // rtt that is loaded into ar, or waits there untaken, becomes an ar_abort that ends the rtt, while its later
    // requests are dropped, so the slot is ended once and ar_valid never falls before the top takes it
    reg [7:0] entry_stop;
    reg [2:0] ar_entry;
    reg       stop_valid;
    reg [2:0] stop_entry;
    reg       discount_q;
    reg [2:0] discount_entry;

    always @(posedge clk) begin : stop_copy
        integer e;
        if (!rst_n) begin
            entry_stop <= 8'd0;
        end else if (fab_edge) begin
            for (e = 0; e < 8; e = e + 1) begin
                entry_stop[e] <= tag_failed[list_tag[e]];
            end
        end
    end

    wire head_dead = entry_stop[head_entry];
    wire head_drop = head_dead && stop_valid && stop_entry == head_entry;
    wire head_stop = head_dead && !head_drop;
    wire ar_stop = ar_valid && !ar_ready && !ar_abort && entry_stop[ar_entry];

    always @(posedge clk_fab) begin
        if (!fab_rst_n) begin
            ar_valid <= 1'b0;
            queue_read <= 2'd0;
            stop_valid <= 1'b0;
            discount_q <= 1'b0;
        end else begin
            if (queue_load) begin
                ar_valid <= !head_drop;
                queue_read <= queue_read + 2'd1;
            end else if (ar_ready) begin
                ar_valid <= 1'b0;
            end

            if (ar_stop) begin
                stop_valid <= 1'b1;
            end else if (queue_load) begin
                stop_valid <= head_dead;
            end

            discount_q <= ar_stop || (queue_load && head_dead && !queue_head[0]);
        end
    end

    always @(posedge clk_fab) begin
        if (ar_stop) begin
            stop_entry <= ar_entry;
            discount_entry <= ar_entry;
        end else if (queue_load) begin
            stop_entry <= head_entry;
            discount_entry <= head_entry;
        end
    end

    always @(posedge clk_fab) begin
        if (!fab_rst_n) begin
            ar_addr <= 40'd0;
            ar_len <= 2'd0;
            ar_slot <= 3'd0;
            ar_offset <= 11'd0;
            ar_dwords <= 5'd0;
            ar_end <= 1'b0;
            ar_abort <= 1'b0;
            ar_entry <= 3'd0;
        end else if (ar_stop) begin
            ar_addr <= 40'd0;
            ar_len <= 2'd0;
            ar_dwords <= 5'd0;
            ar_end <= 1'b1;
            ar_abort <= 1'b1;
        end else if (queue_load) begin
            ar_addr <= head_stop ? 40'd0 : {queue_head[60:23], 2'b00};
            ar_len <= head_stop ? 2'd0 : queue_head[22:21];
            ar_slot <= queue_head[20:18];
            ar_offset <= queue_head[17:7];
            ar_dwords <= head_stop ? 5'd0 : queue_head[6:2];
            ar_end <= queue_head[1] || head_stop;
            ar_abort <= queue_head[0] || head_stop;
            ar_entry <= head_entry;
        end
    end

    // read completions
    reg done_q;
    reg error_q;

    always @(posedge clk_fab) begin
        if (!fab_rst_n) begin
            done_q <= 1'b0;
            error_q <= 1'b0;
        end else begin
            done_q <= read_done;
            error_q <= read_error;
        end
    end

    // completions are credited a cycle late, to the oldest entry with reads left when taken
    wire       done_taken = done_q && fab_edge;
    wire       discount_taken = discount_q && fab_edge;

    reg [2:0] done_choice;

    always @(*) begin : done_pick
        integer k;
        done_choice = read_head;
        for (k = 7; k >= 0; k = k - 1) begin
            if (list_reads[read_head + k[2:0]] != 12'd0) begin
                done_choice = read_head + k[2:0];
            end
        end
    end

    reg       credit_valid;
    reg       credit_error;
    reg [2:0] done_target;

    always @(posedge clk) begin
        if (!rst_n) begin
            credit_valid <= 1'b0;
        end else begin
            credit_valid <= done_taken;
        end
    end

    always @(posedge clk) begin
        credit_error <= error_q;
        done_target <= done_choice;
    end

    wire       reads_end = list_valid[read_head] && !list_read[read_head] && list_ended[read_head] &&
                           list_reads[read_head] == 12'd0;
    wire       list_pop = list_valid[list_head] && list_read[list_head] && list_sent[list_head];
    wire       counted = produce && !result_drop;

    // frame credits
    // the count of a sent frame goes into the tag's expected length through the context, and
    // the entry leaves the list only once that write has landed
    reg       sent_q;
    reg [1:0] sent_owed;
    reg       sent_stage;
    reg       sent_mark;

    wire sent_load = sent_owed != 2'd0 && !sent_request && !sent_stage && !sent_mark;

    always @(posedge clk) begin
        if (!rst_n) begin
            sent_q <= 1'b0;
            sent_owed <= 2'd0;
            sent_request <= 1'b0;
            sent_stage <= 1'b0;
            sent_mark <= 1'b0;
        end else begin
            sent_q <= frame_sent;
            sent_owed <= sent_owed + {1'b0, sent_q} - {1'b0, sent_load};
            sent_request <= sent_load || (sent_request && !sent_grant);
            sent_stage <= sent_request && sent_grant;
            sent_mark <= sent_stage;
        end
    end

    wire [4:0]      sent_local = list_tag[sent_head];
    wire [TAGS-1:0] sent_onehot;

    always @(posedge clk) begin
        if (sent_load) begin
            sent_bytes <= list_count[sent_head];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            sent_tag <= {TAGS{1'b0}};
        end else if (sent_load) begin
            sent_tag <= sent_onehot;
        end
    end

    always @(posedge clk) begin : list_state
        integer e;
        if (!rst_n) begin
            list_head <= 3'd0;
            list_tail <= 3'd0;
            read_head <= 3'd0;
            sent_head <= 3'd0;
            list_valid <= 8'd0;
            list_ended <= 8'd0;
            list_read <= 8'd0;
            list_sent <= 8'd0;
        end else begin
            if (start) begin
                list_tail <= list_tail + 3'd1;
            end
            if (list_pop) begin
                list_head <= list_head + 3'd1;
            end
            if (reads_end) begin
                read_head <= read_head + 3'd1;
            end
            if (sent_mark) begin
                sent_head <= sent_head + 3'd1;
            end
            for (e = 0; e < 8; e = e + 1) begin
                if (start && list_tail == e[2:0]) begin
                    list_valid[e] <= 1'b1;
                    list_ended[e] <= 1'b0;
                    list_read[e] <= 1'b0;
                    list_sent[e] <= 1'b0;
                end else begin
                    if (list_pop && list_head == e[2:0]) begin
                        list_valid[e] <= 1'b0;
                    end
                    if (finish && list_last == e[2:0]) begin
                        list_ended[e] <= 1'b1;
                    end
                    if (reads_end && read_head == e[2:0]) begin
                        list_read[e] <= 1'b1;
                    end
                    if (sent_mark && sent_head == e[2:0]) begin
                        list_sent[e] <= 1'b1;
                    end
                end
            end
        end
    end

    always @(posedge clk) begin : list_counts
        integer e;
        for (e = 0; e < 8; e = e + 1) begin
            if (start && list_tail == e[2:0]) begin
                list_tag[e] <= rtt_tag;
                list_count[e] <= rtt_count;
                list_reads[e] <= 12'd0;
            end else begin
                list_reads[e] <= list_reads[e] + {11'd0, counted && list_last == e[2:0]}
                                               - {11'd0, credit_valid && done_target == e[2:0]}
                                               - {11'd0, discount_taken && discount_entry == e[2:0]};
            end
        end
    end

    wire [4:0] done_tag = list_tag[done_target];

    reg [TAGS-1:0] reads_busy_q;

    always @(*) begin : busy_tags
        integer e;
        integer t;
        reads_busy_q = {TAGS{1'b0}};
        for (t = 0; t < TAGS; t = t + 1) begin
            for (e = 0; e < 8; e = e + 1) begin
                if (list_valid[e] && list_tag[e] == t[4:0]) begin
                    reads_busy_q[t] = 1'b1;
                end
            end
        end
    end

    generate
        for (g = 0; g < TAGS; g = g + 1) begin : tag_errors
            assign read_failed[g] = credit_valid && credit_error && done_tag == g;
            assign sent_onehot[g] = sent_local == g;
        end
    endgenerate

    assign reads_busy = reads_busy_q;
    assign busy = active || stage_valid || queue_write != queue_read || ar_valid || done_q || credit_valid || |list_valid;

endmodule
