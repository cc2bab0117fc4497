module rab_slice_context #(
    parameter TAGS = 16
) (
    input                      clk,
    input                      rst_n,

    input                      in_request,
    input      [2:0]           in_kind,
    input      [TAGS-1:0]      in_tag,
    input      [29:0]          in_offset,
    input      [17:0]          in_delta,
    input      [4:0]           in_limit,
    input      [13:0]          in_bytes,
    output                     in_grant,

    input                      rtt_request,
    input      [2:0]           rtt_kind,
    input      [TAGS-1:0]      rtt_tag,
    input      [29:0]          rtt_offset,
    input      [17:0]          rtt_delta,
    input      [4:0]           rtt_limit,
    input                      rtt_limit_all,
    input      [13:0]          rtt_bytes,
    output                     rtt_grant,

    input                      sent_request,
    input      [TAGS-1:0]      sent_tag,
    input      [13:0]          sent_bytes,
    output                     sent_grant,

    output reg                 result_valid,
    output reg                 result_rtt,
    output reg [2:0]           result_code,
    output                     result_piece,
    output reg [4:0]           result_dwords,
    output reg [37:0]          result_address,
    output reg                 result_drop,
    output reg                 result_final,
    output reg                 result_reached,
    output reg [17:0]          result_delta,

    input                      reply_valid,
    input      [TAGS-1:0]      reply_tag,
    input                      reply_next,
    input      [15:0]          reply_index,
    input                      reply_hit,
    input      [37:0]          reply_address,
    input      [16:0]          reply_dwords,
    output                     reply_match,

    input      [TAGS-1:0]      open_event,
    input      [TAGS*32-1:0]   length,
    input      [TAGS*16-1:0]   entries,
    input      [TAGS-1:0]      tag_open,
    input      [TAGS-1:0]      tag_failed,

    input                      fold_valid,
    input      [TAGS-1:0]      fold_tag,
    input      [32:0]          fold_value,
    output                     fold_taken,

    output     [TAGS-1:0]      cur_valid,
    output     [TAGS-1:0]      next_valid,
    output     [TAGS*16-1:0]   entry_index,
    output     [TAGS-1:0]      reached,
    output     [TAGS*33-1:0]   remaining,
    output reg [TAGS-1:0]      overrun_event
);

    localparam OP_SEEK    = 3'd1;
    localparam OP_ADJUST  = 3'd2;
    localparam OP_ADVANCE = 3'd3;
    localparam OP_RESTART = 3'd4;
    localparam OP_STREAM  = 3'd5;
    localparam OP_SENT    = 3'd6;

    localparam RESULT_GO      = 3'd0;
    localparam RESULT_WAIT    = 3'd1;
    localparam RESULT_FAILED  = 3'd2;
    localparam RESULT_PIECE   = 3'd3;
    localparam RESULT_BLOCKED = 3'd4;
    localparam RESULT_INSIDE  = 3'd5;
    localparam RESULT_BEFORE  = 3'd6;
    localparam RESULT_BEYOND  = 3'd7;


    // per-tag context, all positions in dwords
    // a position can end at dword 2^30, one past the last offset, so positions and entry starts have 31 bits
    reg [37:0]     cur_address [0:TAGS-1];
    reg [16:0]     cur_left [0:TAGS-1];
    reg [30:0]     cur_offset [0:TAGS-1];
    reg [30:0]     cur_start [0:TAGS-1];
    reg [15:0]     cur_index [0:TAGS-1];
    reg [37:0]     next_address [0:TAGS-1];
    reg [16:0]     next_left [0:TAGS-1];
    reg [32:0]     expected_left [0:TAGS-1];
    reg [TAGS-1:0] cur_valid_q;
    reg [TAGS-1:0] next_valid_q;
    reg [TAGS-1:0] reached_q;

    // op arbitration
    reg prefer_in;

    // an adjust or an advance writes a cycle late, so the op slot behind it stays empty
    wire op_late;

    // a sent frame's count goes first, since it comes at most once in eight cycles
    assign sent_grant = sent_request && !op_late;
    assign in_grant = in_request && !op_late && !sent_request && (!rtt_request || prefer_in);
    assign rtt_grant = rtt_request && !op_late && !sent_request && !in_grant;

    always @(posedge clk) begin
        if (!rst_n) begin
            prefer_in <= 1'b1;
        end else if (in_request && rtt_request) begin
            prefer_in <= !in_grant;
        end
    end

    reg            op_valid;
    reg            op_sent;
    reg            op_rtt;
    reg [2:0]      op_kind;
    reg [TAGS-1:0] op_tag;
    reg [29:0]     op_offset;
    reg [17:0]     op_delta;
    reg [4:0]      op_limit;
    reg            op_limit_all;
    reg [13:0]     op_bytes;

    always @(posedge clk) begin
        if (!rst_n) begin
            op_valid <= 1'b0;
            op_tag <= {TAGS{1'b0}};
        end else begin
            op_valid <= in_grant || rtt_grant || sent_grant;
            op_tag <= ({TAGS{in_grant}} & in_tag) | ({TAGS{rtt_grant}} & rtt_tag) | ({TAGS{sent_grant}} & sent_tag);
        end
    end

    always @(posedge clk) begin
        op_sent <= sent_request;
        op_rtt <= !in_grant;
        op_kind <= sent_request ? OP_SENT : (in_grant ? in_kind : rtt_kind);
        op_offset <= in_grant ? in_offset : rtt_offset;
        op_delta <= in_grant ? in_delta : rtt_delta;
        op_limit <= in_grant ? in_limit : rtt_limit;
        op_limit_all <= in_grant || rtt_limit_all;
        op_bytes <= sent_request ? sent_bytes : (in_grant ? in_bytes : rtt_bytes);
    end

    assign op_late = op_valid && (op_kind == OP_ADJUST || op_kind == OP_ADVANCE);

    // context read, one-hot select
    reg [37:0] read_address;
    reg [16:0] read_left;
    reg [30:0] read_offset;
    reg [30:0] read_start;
    reg [15:0] read_index;
    reg [15:0] read_entries;
    reg [37:0] read_next_address;
    reg [16:0] read_next_left;
    reg [32:0] read_expected;
    reg        read_cur_valid;
    reg        read_next_valid;
    reg        read_dead;

    always @(*) begin : context_read
        integer t;
        read_address = 38'd0;
        read_left = 17'd0;
        read_offset = 31'd0;
        read_start = 31'd0;
        read_index = 16'd0;
        read_entries = 16'd0;
        read_next_address = 38'd0;
        read_next_left = 17'd0;
        read_expected = 33'd0;
        read_cur_valid = 1'b0;
        read_next_valid = 1'b0;
        read_dead = 1'b0;
        for (t = 0; t < TAGS; t = t + 1) begin
            read_address = read_address | ({38{op_tag[t]}} & cur_address[t]);
            read_left = read_left | ({17{op_tag[t]}} & cur_left[t]);
            read_offset = read_offset | ({31{op_tag[t]}} & cur_offset[t]);
            read_start = read_start | ({31{op_tag[t]}} & cur_start[t]);
            read_index = read_index | ({16{op_tag[t]}} & cur_index[t]);
            read_entries = read_entries | ({16{op_tag[t]}} & entries[t*16 +: 16]);
            read_next_address = read_next_address | ({38{op_tag[t]}} & next_address[t]);
            read_next_left = read_next_left | ({17{op_tag[t]}} & next_left[t]);
            read_expected = read_expected | ({33{op_tag[t]}} & expected_left[t]);
            read_cur_valid = read_cur_valid | (op_tag[t] & cur_valid_q[t]);
            read_next_valid = read_next_valid | (op_tag[t] & next_valid_q[t]);
            read_dead = read_dead | (op_tag[t] & (tag_failed[t] | !tag_open[t]));
        end
    end

    // piece length: the request, the room left in the host line and in the entry
    wire [4:0]  line_room = 5'd16 - {1'b0, read_address[3:0]};
    wire        entry_long = |read_left[16:4];
    wire [4:0]  entry_room = entry_long ? 5'd16 : {1'b0, read_left[3:0]};
    wire        limit_first = op_limit <= line_room && op_limit <= entry_room;
    wire        line_first = !limit_first && line_room <= entry_room;
    wire [4:0]  stream_dwords = limit_first ? op_limit : (line_first ? line_room : entry_room);
    wire        entry_end = read_left <= {12'd0, op_limit} && read_left <= {12'd0, line_room};

    wire [14:0] expected_low_difference = {1'b0, read_expected[13:0]} - {1'b0, op_bytes};
    wire        expected_reached = read_expected[32] || read_expected[31:0] <= {18'd0, op_bytes};

    // seek compares
    wire [31:0] seek_difference = {2'b0, op_offset} - {1'b0, read_offset};
    wire        seek_equal = {1'b0, op_offset} == read_offset;
    wire        seek_behind = seek_difference[31];
    wire        seek_far = |seek_difference[30:17];
    wire        seek_before = {1'b0, op_offset} < read_start;

    wire [15:0] index_next = read_index + 16'd1;

    // op decode
    localparam FORM_STREAM  = 3'd0;
    localparam FORM_STEP    = 3'd1;
    localparam FORM_ADVANCE = 3'd2;
    localparam FORM_ADJUST  = 3'd3;
    localparam FORM_RESTART = 3'd4;

    reg        op_write_position;
    reg        op_write_step;
    reg        op_write_expected;
    reg [2:0]  op_form;
    reg [2:0]  op_code;
    reg [4:0]  op_dwords;
    reg        op_drop;
    reg        op_final;
    reg        op_check_last;

    always @(*) begin
        op_write_position = 1'b0;
        op_write_step = 1'b0;
        op_write_expected = 1'b0;
        op_form = FORM_STREAM;
        op_code = RESULT_GO;
        op_dwords = stream_dwords;
        op_drop = 1'b0;
        op_final = op_limit_all && limit_first;
        op_check_last = 1'b0;

        case (op_kind)
            OP_STREAM: begin
                if (read_dead) begin
                    op_code = RESULT_PIECE;
                    op_dwords = op_limit;
                    op_drop = 1'b1;
                    op_final = 1'b1;
                    op_write_expected = !op_rtt;
                end else if (!read_cur_valid) begin
                    op_code = RESULT_WAIT;
                end else if (read_left == 17'd0) begin
                    op_code = RESULT_BLOCKED;
                end else begin
                    op_code = RESULT_PIECE;
                    op_write_position = 1'b1;
                    op_write_expected = op_final && !op_rtt;
                    // entry used up, step to the next entry
                    if (entry_end && read_next_valid) begin
                        op_form = FORM_STEP;
                        op_write_step = 1'b1;
                    end
                end
            end

            OP_ADVANCE: begin
                if (read_dead) begin
                    op_code = RESULT_FAILED;
                end else if (!read_cur_valid) begin
                    op_code = RESULT_WAIT;
                end else if (read_next_valid) begin
                    op_form = FORM_ADVANCE;
                    op_write_position = 1'b1;
                    op_write_step = 1'b1;
                end else begin
                    op_code = RESULT_WAIT;
                    op_check_last = 1'b1;
                end
            end

            OP_ADJUST: begin
                op_form = FORM_ADJUST;
                op_write_position = 1'b1;
            end

            OP_RESTART: begin
                op_form = FORM_RESTART;
                op_write_position = 1'b1;
                op_write_step = 1'b1;
            end

            // a DATA OUT tag's expected length shrinks as its frames are sent
            OP_SENT: begin
                op_write_expected = 1'b1;
            end

            default: begin
                op_code = RESULT_GO;
            end
        endcase
    end

    // write stage
    // sums with the piece length are split at bit 4 so that no cycle holds a wide add behind the read
    wire [4:0]  address_low_sum = {1'b0, read_address[3:0]} + stream_dwords;
    wire [4:0]  offset_low_sum = {1'b0, read_offset[3:0]} + stream_dwords;

    // and-tree increments
    reg [33:0] address_line_next;
    reg [26:0] offset_high_next;
    reg [11:0] left_high_less;
    reg [18:0] expected_high_less;

    wire [5:0] left_low_difference = {1'b0, read_left[4:0]} - {1'b0, stream_dwords};

    always @(*) begin : increment
        integer i;
        for (i = 0; i < 34; i = i + 1) begin
            address_line_next[i] = read_address[i+4] ^ (&(read_address[37:4] | ~((34'd1 << i) - 34'd1)));
        end
        for (i = 0; i < 27; i = i + 1) begin
            offset_high_next[i] = read_offset[i+4] ^ (&(read_offset[30:4] | ~((27'd1 << i) - 27'd1)));
        end
        for (i = 0; i < 12; i = i + 1) begin
            left_high_less[i] = read_left[i+5] ^ !(|(read_left[16:5] & ((12'd1 << i) - 12'd1)));
        end
        for (i = 0; i < 19; i = i + 1) begin
            expected_high_less[i] = read_expected[i+14] ^ !(|(read_expected[32:14] & ((19'd1 << i) - 19'd1)));
        end
    end

    reg            write_valid;
    reg [TAGS-1:0] write_tag;
    reg            write_position;
    reg            write_step;
    reg            write_restart;
    reg            write_expected;
    reg            write_check_last;
    reg            write_late;
    reg            write_adjust;
    reg [17:0]     write_late_add;
    reg [15:0]     write_entries;
    reg            write_use_next;
    reg [37:0]     write_next_address;
    reg [16:0]     write_next_left;
    reg [33:0]     write_address_line;
    reg [33:0]     write_address_line_next;
    reg [3:0]      write_address_low;
    reg            write_address_carry;
    reg [16:0]     write_left_base;
    reg [16:0]     write_left_sub;
    reg [11:0]     write_left_high;
    reg [11:0]     write_left_high_less;
    reg [4:0]      write_left_low;
    reg            write_left_borrow;
    reg [26:0]     write_offset_high;
    reg [26:0]     write_offset_high_next;
    reg [3:0]      write_offset_low;
    reg            write_offset_carry;
    reg [15:0]     write_index;
    reg [18:0]     write_expected_high;
    reg [18:0]     write_expected_high_less;
    reg [13:0]     write_expected_low;
    reg            write_expected_borrow;
    reg            write_reached;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= op_valid;
        end
    end

    always @(posedge clk) begin
        write_tag <= op_tag;
        write_position <= op_write_position;
        write_step <= op_write_step;
        write_restart <= op_form == FORM_RESTART;
        write_expected <= op_write_expected;
        write_check_last <= op_check_last;
        write_late <= op_form == FORM_ADJUST || op_form == FORM_ADVANCE;
        write_adjust <= op_form == FORM_ADJUST;
        write_late_add <= (op_form == FORM_ADJUST) ? op_delta : {1'b0, read_left};
        write_entries <= read_entries;
        write_index <= (op_form == FORM_RESTART) ? 16'd0 : index_next;
        write_expected_high <= read_expected[32:14];
        write_expected_high_less <= expected_high_less;
        write_expected_low <= expected_low_difference[13:0];
        write_expected_borrow <= expected_low_difference[14];
        write_reached <= expected_reached;
        write_address_line_next <= address_line_next;
        write_offset_high_next <= offset_high_next;

        case (op_form)
            FORM_ADJUST: begin
                {write_address_line, write_address_low} <= read_address;
                write_address_carry <= 1'b0;
                {write_left_high, write_left_low} <= read_left;
                write_left_borrow <= 1'b0;
            end
            default: begin
                write_address_line <= read_address[37:4];
                write_address_low <= address_low_sum[3:0];
                write_address_carry <= address_low_sum[4];
                write_left_high <= read_left[16:5];
                write_left_low <= left_low_difference[4:0];
                write_left_borrow <= left_low_difference[5];
            end
        endcase
        write_left_high_less <= left_high_less;
        write_use_next <= op_form == FORM_STEP || op_form == FORM_ADVANCE;
        write_next_address <= read_next_address;
        write_next_left <= read_next_left;
        write_left_base <= read_left;
        write_left_sub <= op_delta[16:0];

        case (op_form)
            FORM_ADVANCE: begin
                {write_offset_high, write_offset_low} <= read_offset;
                write_offset_carry <= 1'b0;
            end
            FORM_ADJUST: begin
                {write_offset_high, write_offset_low} <= {1'b0, op_offset};
                write_offset_carry <= 1'b0;
            end
            FORM_RESTART: begin
                {write_offset_high, write_offset_low} <= 31'd0;
                write_offset_carry <= 1'b0;
            end
            default: begin
                write_offset_high <= read_offset[30:4];
                write_offset_low <= offset_low_sum[3:0];
                write_offset_carry <= offset_low_sum[4];
            end
        endcase
    end

    wire [37:0] quick_address = write_use_next ? write_next_address :
                                {write_address_carry ? write_address_line_next : write_address_line, write_address_low};
    wire [16:0] quick_left = write_use_next ? write_next_left :
                             {write_left_borrow ? write_left_high_less : write_left_high, write_left_low};
    wire [30:0] quick_offset = {write_offset_carry ? write_offset_high_next : write_offset_high, write_offset_low};

    // late write of an adjust or an advance
    reg            late_valid;
    reg [TAGS-1:0] late_tag;
    reg            late_step;
    reg [37:0]     late_address;
    reg [16:0]     late_left;
    reg [30:0]     late_offset;
    reg [15:0]     late_index;

    always @(posedge clk) begin
        if (!rst_n) begin
            late_valid <= 1'b0;
        end else begin
            late_valid <= write_valid && write_late;
        end
    end

    // carry-select sums, split at bits 9 and 18
    wire [37:0] late_base = {write_address_line, write_address_low};
    wire [30:0] offset_base = {write_offset_high, write_offset_low};
    wire [17:0] offset_add = {1'b0, write_late_add[16:0]};

    wire [9:0]  address_part0 = {1'b0, late_base[8:0]} + {1'b0, write_late_add[8:0]};
    wire [9:0]  address_part1 = {1'b0, late_base[17:9]} + {1'b0, write_late_add[17:9]};
    wire [9:0]  address_part1_carry = {1'b0, late_base[17:9]} + {1'b0, write_late_add[17:9]} + 10'd1;
    wire [9:0]  address_upper = address_part0[9] ? address_part1_carry : address_part1;
    wire [18:0] late_address_low = {address_upper, address_part0[8:0]};

    wire [9:0]  offset_part0 = {1'b0, offset_base[8:0]} + {1'b0, offset_add[8:0]};
    wire [9:0]  offset_part1 = {1'b0, offset_base[17:9]} + {1'b0, offset_add[17:9]};
    wire [9:0]  offset_part1_carry = {1'b0, offset_base[17:9]} + {1'b0, offset_add[17:9]} + 10'd1;
    wire [9:0]  offset_upper = offset_part0[9] ? offset_part1_carry : offset_part1;
    wire [18:0] late_offset_low = {offset_upper, offset_part0[8:0]};

    reg [19:0] late_address_up;
    reg [19:0] late_address_down;
    reg [12:0] late_offset_up;

    always @(*) begin : late_steps
        integer i;
        for (i = 0; i < 20; i = i + 1) begin
            late_address_up[i] = late_base[i+18] ^ (&(late_base[37:18] | ~((20'd1 << i) - 20'd1)));
            late_address_down[i] = late_base[i+18] ^ !(|(late_base[37:18] & ((20'd1 << i) - 20'd1)));
        end
        for (i = 0; i < 13; i = i + 1) begin
            late_offset_up[i] = offset_base[i+18] ^ (&(offset_base[30:18] | ~((13'd1 << i) - 13'd1)));
        end
    end

    // high part of an adjust
    wire [19:0] late_address_high = (late_address_low[18] && !write_late_add[17]) ? late_address_up :
                                    ((!late_address_low[18] && write_late_add[17]) ? late_address_down : late_base[37:18]);
    wire [12:0] late_offset_high = late_offset_low[18] ? late_offset_up : offset_base[30:18];

    always @(posedge clk) begin
        late_tag <= write_tag;
        late_step <= write_step;
        late_address <= write_adjust ? {late_address_high, late_address_low[17:0]} : quick_address;
        late_left <= write_adjust ? write_left_base - write_left_sub : quick_left;
        late_offset <= write_adjust ? quick_offset : {late_offset_high, late_offset_low[17:0]};
        late_index <= write_index;
    end

    // context write port
    wire            port_valid = late_valid || (write_valid && !write_late);
    wire [TAGS-1:0] port_tag = late_valid ? late_tag : write_tag;
    wire            port_position = late_valid || write_position;
    wire            port_step = late_valid ? late_step : write_step;
    wire            port_restart = !late_valid && write_restart;
    wire            port_expected = !late_valid && write_expected;
    wire [37:0]     new_address = late_valid ? late_address : quick_address;
    wire [16:0]     new_left = late_valid ? late_left : quick_left;
    wire [30:0]     new_offset = late_valid ? late_offset : quick_offset;
    wire [15:0]     new_index = late_valid ? late_index : write_index;
    wire [32:0]     new_expected = {write_expected_borrow ? write_expected_high_less : write_expected_high, write_expected_low};

    // a closed tag's bytes expected, moved by a length write, share the bus in a cycle without a count write
    wire            count_write = port_valid && port_expected;
    assign          fold_taken = fold_valid && !count_write;
    wire [32:0]     expected_bus = fold_taken ? fold_value : new_expected;
    wire [TAGS-1:0] expected_tag = fold_taken ? fold_tag : ({TAGS{count_write}} & port_tag);

    // result register and seek classes
    reg        result_seek;
    reg [2:0]  result_code_q;
    reg        seek_equal_q;
    reg        seek_behind_q;
    reg        seek_far_q;
    reg        seek_before_q;
    reg [16:0] seek_left_q;
    reg        seek_ready_q;
    reg        seek_dead_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= op_valid && !op_sent;
        end
    end

    always @(posedge clk) begin
        result_rtt <= op_rtt;
        result_seek <= op_kind == OP_SEEK;
        result_code_q <= op_code;
        result_dwords <= op_dwords;
        result_address <= read_address;
        result_drop <= op_drop;
        result_final <= op_final;
        result_reached <= expected_reached;
        result_delta <= seek_difference[17:0];
        seek_equal_q <= seek_equal;
        seek_behind_q <= seek_behind;
        seek_far_q <= seek_far;
        seek_before_q <= seek_before;
        seek_left_q <= read_left;
        seek_ready_q <= read_cur_valid;
        seek_dead_q <= read_dead;
    end

    // piece flag from registers only, for the stream path
    assign result_piece = !result_seek && result_code_q == RESULT_PIECE;

    always @(*) begin
        if (!result_seek) begin
            result_code = result_code_q;
        end else if (seek_dead_q) begin
            result_code = RESULT_FAILED;
        end else if (!seek_ready_q) begin
            result_code = RESULT_WAIT;
        end else if (seek_equal_q && seek_left_q != 17'd0) begin
            result_code = RESULT_GO;
        end else if (!seek_behind_q) begin
            result_code = (!seek_far_q && result_delta[16:0] < seek_left_q) ? RESULT_INSIDE : RESULT_BEYOND;
        end else if (!seek_before_q) begin
            result_code = RESULT_INSIDE;
        end else begin
            result_code = RESULT_BEFORE;
        end
    end

    // last-entry check of an advance
    // it is made in the write stage, and the walker sees the failed tag on its next try
    always @(posedge clk) begin
        if (!rst_n) begin
            overrun_event <= {TAGS{1'b0}};
        end else begin
            overrun_event <= (write_valid && write_check_last && write_index == write_entries) ? write_tag : {TAGS{1'b0}};
        end
    end

    // reply check
    reg        reply_cur_valid;
    reg        reply_next_valid;
    reg [15:0] reply_cur_index;

    always @(*) begin : reply_read
        integer t;
        reply_cur_valid = 1'b0;
        reply_next_valid = 1'b0;
        reply_cur_index = 16'd0;
        for (t = 0; t < TAGS; t = t + 1) begin
            reply_cur_valid = reply_cur_valid | (reply_tag[t] & cur_valid_q[t]);
            reply_next_valid = reply_next_valid | (reply_tag[t] & next_valid_q[t]);
            reply_cur_index = reply_cur_index | ({16{reply_tag[t]}} & cur_index[t]);
        end
    end

    // a restart in the same cycle wins, and the lookup is made again
    wire reply_restarted = write_valid && write_restart && |(write_tag & reply_tag);
    wire reply_wanted = reply_next ? (reply_cur_valid && !reply_next_valid && reply_cur_index + 16'd1 == reply_index)
                                   : (!reply_cur_valid && reply_cur_index == reply_index);

    // registered while the lookup is outstanding, and cleared by a step or restart of the tag
    reg reply_wanted_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            reply_wanted_q <= 1'b0;
        end else begin
            reply_wanted_q <= reply_wanted && !(port_valid && (port_step || port_restart) && |(port_tag & reply_tag));
        end
    end

    assign reply_match = reply_valid && reply_wanted_q && !reply_restarted;

    // per-tag write-back
    genvar g;

    generate
        for (g = 0; g < TAGS; g = g + 1) begin : tag_state
            wire write_here = port_valid && port_tag[g];
            wire reply_cur_here = reply_match && reply_hit && reply_tag[g] && !reply_next;
            wire reply_next_here = reply_match && reply_hit && reply_tag[g] && reply_next;

            always @(posedge clk) begin
                if (!rst_n) begin
                    cur_valid_q[g] <= 1'b0;
                    next_valid_q[g] <= 1'b0;
                    reached_q[g] <= 1'b0;
                    expected_left[g] <= 33'd0;
                end else if (open_event[g]) begin
                    cur_valid_q[g] <= 1'b0;
                    next_valid_q[g] <= 1'b0;
                    reached_q[g] <= length[g*32 +: 32] == 32'd0;
                    expected_left[g] <= {1'b0, length[g*32 +: 32]};
                end else begin
                    if (write_here && port_restart) begin
                        cur_valid_q[g] <= 1'b0;
                    end else if (reply_cur_here) begin
                        cur_valid_q[g] <= 1'b1;
                    end

                    if (write_here && port_step) begin
                        next_valid_q[g] <= 1'b0;
                    end else if (reply_next_here) begin
                        next_valid_q[g] <= 1'b1;
                    end

                    if (expected_tag[g]) begin
                        expected_left[g] <= expected_bus;
                    end

                    if (write_here && port_expected) begin
                        reached_q[g] <= reached_q[g] | write_reached;
                    end
                end
            end

            always @(posedge clk) begin
                if (open_event[g]) begin
                    cur_offset[g] <= 31'd0;
                    cur_start[g] <= 31'd0;
                    cur_index[g] <= 16'd0;
                end else begin
                    if (write_here && port_position) begin
                        cur_address[g] <= new_address;
                        cur_left[g] <= new_left;
                        cur_offset[g] <= new_offset;
                    end else if (reply_cur_here) begin
                        cur_address[g] <= reply_address;
                        cur_left[g] <= reply_dwords;
                    end

                    if (write_here && port_step) begin
                        cur_start[g] <= new_offset;
                        cur_index[g] <= new_index;
                    end
                end

                if (reply_next_here) begin
                    next_address[g] <= reply_address;
                    next_left[g] <= reply_dwords;
                end
            end

            assign entry_index[g*16 +: 16] = cur_index[g];
            assign remaining[g*33 +: 33] = expected_left[g];
        end
    endgenerate

    assign cur_valid = cur_valid_q;
    assign next_valid = next_valid_q;
    assign reached = reached_q;

endmodule
