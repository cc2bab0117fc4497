module rab_rtt_queue #(
    parameter TAGS_PER_SLICE = 12
) (
    input                         clk_core,
    input                         core_rst_n,
    input                         fab_phase,
    input                         link_start,

    // RTTs from the parser, clk_link registers
    input                         push_valid,
    input  [7:0]                  push_tag,
    input  [31:0]                 push_offset,
    input  [13:0]                 push_count,
    input  [63:0]                 push_fields,
    output                        rtt_room_now,
    output                        rtt_room_ahead,

    // reservation
    input  [8*TAGS_PER_SLICE-1:0] accept_rtt_map,
    input  [7:0]                  desc_room,
    output                        desc_valid,
    output [2:0]                  desc_slice,
    output [4:0]                  desc_tag,
    output [31:0]                 desc_offset,
    output [13:0]                 desc_count,
    output [2:0]                  desc_slot,
    output                        drop,

    // oldest entry for the framer
    output                        head_valid,
    output                        head_reserved,
    output                        head_dropped,
    output [2:0]                  head_slot,
    output [7:0]                  head_tag,
    output [31:0]                 head_offset,
    output [13:0]                 head_count,
    output [63:0]                 head_fields,
    output [8:0]                  head_base,
    output [2:0]                  head_slice,
    input                         free_beat,
    input                         free_entry,

    // slots for the data-out assembler
    output [7:0]                  slot_reserved,
    output [71:0]                 slot_base,

    output                        idle
);

    localparam T = TAGS_PER_SLICE;
    localparam [4:0] T_LOCAL = TAGS_PER_SLICE[4:0];
    localparam DEPTH = 16;
    localparam SLOTS = 8;

    wire flag_update = !fab_phase && !link_start;

    reg  [7:0]  entry_tag [0:DEPTH-1];
    reg  [31:0] entry_offset [0:DEPTH-1];
    reg  [13:0] entry_count [0:DEPTH-1];
    reg  [63:0] entry_fields [0:DEPTH-1];
    reg  [15:0] reserved;
    reg  [15:0] dropped;
    reg  [15:0] lapsed;

    reg  [3:0]  tail;
    reg  [3:0]  judge;
    reg  [3:0]  head;
    reg  [4:0]  count;
    reg  [4:0]  waiting;

    // slots
    // Entries are judged and freed in order, and at most eight lie between head and judge,
    // so entry e and entry e + 8 never hold a slot at once and entry e uses slot e mod 8.
    reg  [8:0]  slot_base_reg [0:SLOTS-1];
    reg  [2:0]  slot_slice [0:SLOTS-1];

    wire [3:0]  judged = judge - head;
    wire        slot_free = !judged[3];

    // data-out space in beats
    reg  [9:0]  alloc_pointer;
    reg  [9:0]  free_pointer;

    wire        push_take = push_valid && link_start;
    wire        free_take = free_entry && link_start;

    // reservation, oldest waiting entry first
    wire [255:0] rtt_map = {{(256-8*T){1'b0}}, accept_rtt_map};
    wire [13:0] judge_count = entry_count[judge];
    wire [7:0]  judge_tag = entry_tag[judge];

    function [2:0] slice_of;
        input [7:0] tag;
        integer s;
        begin
            slice_of = 3'd0;
            for (s = 1; s < 8; s = s + 1) begin
                if ({24'd0, tag} >= s * T) begin
                    slice_of = s[2:0];
                end
            end
        end
    endfunction

    wire [2:0]  judge_slice = slice_of(judge_tag);

    wire [4:0]  slice_base = judge_slice * T_LOCAL;
    wire [4:0]  judge_local = judge_tag[4:0] - slice_base;
    wire [8:0]  judge_beats = judge_count[13:5] + {8'd0, judge_count[4:0] != 5'd0};
    wire [9:0]  space_used = alloc_pointer - free_pointer;
    wire [9:0]  space_left = 10'd512 - space_used;

    // candidate, registered in the cycles between link_start cycles
    // the queue changes only at the end of link_start cycles, so the oldest waiting entry
    // is judged from registers that were loaded after its last change
    reg        candidate_valid;
    reg        candidate_fits;
    reg [2:0]  candidate_slice;
    reg [4:0]  candidate_local;
    reg [8:0]  candidate_beats;

    always @(posedge clk_core) begin
        if (!core_rst_n) begin
            candidate_valid <= 1'b0;
        end else begin
            candidate_valid <= waiting != 5'd0 && !link_start;
        end
    end

    always @(posedge clk_core) begin
        candidate_fits <= space_left >= {1'b0, judge_beats};
        candidate_slice <= judge_slice;
        candidate_local <= judge_local;
        candidate_beats <= judge_beats;
    end

    // open bit of the judged tag
    // The map sits beside the slices, so the tag's local number is registered first, each
    // slice's bit is selected next to its part of the map, and the slice's bit is picked in
    // the link_start cycle. The map is still read in the cycle before link_start, as the
    // candidate registers are.
    reg  [4:0] judge_local_reg;
    reg  [7:0] slice_open;

    always @(posedge clk_core) begin
        judge_local_reg <= judge_local;
    end

    genvar g;

    generate
        for (g = 0; g < 8; g = g + 1) begin : open_select
            always @(posedge clk_core) begin
                slice_open[g] <= rtt_map[g * T + judge_local_reg];
            end
        end
    endgenerate

    wire        candidate_open = slice_open[candidate_slice] && !lapsed[judge];

    // closes while an RTT waits
    // An RTT whose tag stops taking RTTs while it waits is dropped when it is judged, even
    // if the tag is open again by then. A close holds the tag's bit low for at least 32 core
    // cycles, so the entries are checked in turn, one a cycle, in the judge's three steps.
    reg  [3:0] scan;
    reg  [3:0] scan_entry;
    reg  [2:0] scan_slice;
    reg  [4:0] scan_local;
    reg        scan_valid;
    reg  [3:0] check_entry;
    reg  [2:0] check_slice;
    reg        check_valid;
    reg  [7:0] check_open;

    wire [7:0] scan_tag = entry_tag[scan];
    wire [2:0] scan_tag_slice = slice_of(scan_tag);

    always @(posedge clk_core) begin
        if (!core_rst_n) begin
            scan <= 4'd0;
            scan_valid <= 1'b0;
            check_valid <= 1'b0;
        end else begin
            scan <= scan + 4'd1;
            scan_valid <= !(push_take && tail == scan);
            check_valid <= scan_valid && !(push_take && tail == scan_entry);
        end
    end

    always @(posedge clk_core) begin
        scan_entry <= scan;
        scan_slice <= scan_tag_slice;
        scan_local <= scan_tag[4:0] - scan_tag_slice * T_LOCAL;
        check_entry <= scan_entry;
        check_slice <= scan_slice;
    end

    generate
        for (g = 0; g < 8; g = g + 1) begin : scan_select
            always @(posedge clk_core) begin
                check_open[g] <= rtt_map[g * T + scan_local];
            end
        end
    endgenerate

    wire       scan_lapse = check_valid && !check_open[check_slice] && !(push_take && tail == check_entry);

    wire        judge_present = candidate_valid && link_start && slot_free;
    wire        judge_drop = judge_present && !candidate_open;
    wire        judge_reserve = judge_present && candidate_open && candidate_fits && desc_room[candidate_slice];

    wire [4:0]  count_next = count + {4'd0, push_take} - {4'd0, free_take};

    always @(posedge clk_core) begin
        if (!core_rst_n) begin
            tail <= 4'd0;
            judge <= 4'd0;
            head <= 4'd0;
            count <= 5'd0;
            waiting <= 5'd0;
            alloc_pointer <= 10'd0;
            free_pointer <= 10'd0;
            reserved <= 16'd0;
            dropped <= 16'd0;
            lapsed <= 16'd0;
        end else begin
            if (push_take) begin
                tail <= tail + 4'd1;
                lapsed[tail] <= 1'b0;
            end
            if (scan_lapse) begin
                lapsed[check_entry] <= 1'b1;
            end
            if (judge_drop || judge_reserve) begin
                judge <= judge + 4'd1;
            end
            if (free_take) begin
                head <= head + 4'd1;
                reserved[head] <= 1'b0;
                dropped[head] <= 1'b0;
            end
            if (judge_reserve) begin
                reserved[judge] <= 1'b1;
                alloc_pointer <= alloc_pointer + {1'b0, candidate_beats};
            end
            if (judge_drop) begin
                dropped[judge] <= 1'b1;
            end
            if (free_beat && link_start) begin
                free_pointer <= free_pointer + 10'd1;
            end
            count <= count_next;
            waiting <= waiting + {4'd0, push_take} - {4'd0, judge_drop || judge_reserve};
        end
    end

    always @(posedge clk_core) begin
        if (push_take) begin
            entry_tag[tail] <= push_tag;
            entry_offset[tail] <= push_offset;
            entry_count[tail] <= push_count;
            entry_fields[tail] <= push_fields;
        end
        if (judge_reserve) begin
            slot_base_reg[judge[2:0]] <= alloc_pointer[8:0];
            slot_slice[judge[2:0]] <= candidate_slice;
        end
    end

    reg room_now_reg;
    reg room_ahead_reg;

    always @(posedge clk_core) begin
        if (!core_rst_n) begin
            room_now_reg <= 1'b0;
            room_ahead_reg <= 1'b0;
        end else if (flag_update) begin
            room_now_reg <= count_next <= DEPTH - 1;
            room_ahead_reg <= count_next <= DEPTH - 2;
        end
    end

    assign rtt_room_now = room_now_reg;
    assign rtt_room_ahead = room_ahead_reg;

    assign desc_valid = judge_reserve;
    assign desc_slice = candidate_slice;
    assign desc_tag = candidate_local;
    assign desc_offset = entry_offset[judge];
    assign desc_count = judge_count;
    assign desc_slot = judge[2:0];
    assign drop = judge_drop;

    assign head_valid = count != 5'd0;
    assign head_reserved = reserved[head];
    assign head_dropped = dropped[head];
    assign head_slot = head[2:0];
    assign head_tag = entry_tag[head];
    assign head_offset = entry_offset[head];
    assign head_count = entry_count[head];
    assign head_fields = entry_fields[head];
    assign head_base = slot_base_reg[head[2:0]];
    assign head_slice = slot_slice[head[2:0]];

    generate
        for (g = 0; g < SLOTS; g = g + 1) begin : slot
            assign slot_base[9*g+8:9*g] = slot_base_reg[g];
        end
    endgenerate

    assign slot_reserved = reserved[7:0] | reserved[15:8];

    assign idle = count == 5'd0;

`ifndef SYNTHESIS
    // the open bit is selected two cycles ahead, so the judged entry must not change between
    // link_start cycles
    reg [4:0] judge_local_used;

    always @(posedge clk_core) begin
        judge_local_used <= judge_local_reg;
    end

    always @(posedge clk_core) begin
        if (core_rst_n && judge_present && judge_local_used != judge_local) begin
            $error("RTT queue: judged entry changed between link_start cycles");
        end
    end

    always @(posedge clk_core) begin
        if (core_rst_n && (reserved[7:0] & reserved[15:8]) != 8'd0) begin
            $error("RTT queue: two entries hold one data-out slot");
        end
    end
`endif

endmodule
