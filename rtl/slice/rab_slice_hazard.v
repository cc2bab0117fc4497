module rab_slice_hazard #(
    parameter TAGS = 16
) (
    input                   clk,
    input                   rst_n,
    input                   fab_edge,
    input      [TAGS-1:0]   tag_failed,

    input                   issue_valid,
    input      [4:0]        issue_tag,
    input      [33:0]       issue_line,
    input      [511:0]      issue_data,
    input      [63:0]       issue_strobe,
    output                  hazard_busy,

    input                   queue_room,
    output                  queue_push,
    output     [2:0]        queue_entry,
    output     [33:0]       queue_line,
    output     [511:0]      queue_data,
    output     [63:0]       queue_strobe,
    output reg [3:0]        queue_first_dword,
    output reg [1:0]        queue_first_beat,
    output reg [1:0]        queue_last_beat,

    input                   pending_valid,
    input      [2:0]        pending_entry,
    input                   pending_killed,
    output                  pending_kill,

    input                   response_valid,
    input      [2:0]        response_entry,
    input                   response_error,

    output     [TAGS-1:0]   write_done,
    output     [TAGS-1:0]   write_failed,
    output                  busy
);


    // line waiting for its entry
    reg         hold_valid;
    reg [4:0]   hold_tag;
    reg [33:0]  hold_line;
    reg [511:0] hold_data;
    reg [63:0]  hold_strobe;

    // in-flight writes
    reg [7:0]   entry_valid;
    reg [33:0]  entry_line [0:7];
    reg [63:0]  entry_strobe [0:7];
    reg [4:0]   entry_tag [0:7];

    reg       conflict;
    reg [2:0] free_entry;
    reg       free_found;

    always @(*) begin : conflict_check
        integer e;
        conflict = 1'b0;
        for (e = 0; e < 8; e = e + 1) begin
            if (entry_valid[e] && entry_line[e] == hold_line && |(entry_strobe[e] & hold_strobe)) begin
                conflict = 1'b1;
            end
        end
    end

    always @(*) begin : free_search
        integer e;
        free_entry = 3'd0;
        free_found = 1'b0;
        for (e = 7; e >= 0; e = e - 1) begin
            if (!entry_valid[e]) begin
                free_entry = e[2:0];
                free_found = 1'b1;
            end
        end
    end

    // lines of a failed tag
    // the held line is dropped, and a queued line whose AW has not been loaded is killed in the first core
    // cycle of a fab cycle and frees its entry in the next, where no B response is taken
    // a drop waits for a cycle without such a release, so that the status sees one finished write a cycle
    reg       release_valid;
    reg [2:0] release_entry;

    wire hold_failed = tag_failed[hold_tag];
    wire drop = hold_valid && hold_failed && !fab_edge && !release_valid;

    assign pending_kill = fab_edge && pending_valid && !pending_killed && tag_failed[entry_tag[pending_entry]];

    always @(posedge clk) begin
        if (!rst_n) begin
            release_valid <= 1'b0;
        end else begin
            release_valid <= pending_kill;
        end
    end

    always @(posedge clk) begin
        release_entry <= pending_entry;
    end

    // queue written only in the first core cycle of a fab cycle
    wire move = hold_valid && !hold_failed && !conflict && free_found && queue_room && fab_edge;

    always @(posedge clk) begin
        if (!rst_n) begin
            hold_valid <= 1'b0;
        end else if (issue_valid) begin
            hold_valid <= 1'b1;
        end else if (move || drop) begin
            hold_valid <= 1'b0;
        end
    end

    // loaded whenever empty, so that the load does not wait for the issue decision
    always @(posedge clk) begin
        if (!hold_valid) begin
            hold_tag <= issue_tag;
            hold_line <= issue_line;
            hold_data <= issue_data;
            hold_strobe <= issue_strobe;
        end
    end

    assign hazard_busy = hold_valid;

    // burst shape from the strobes
    reg [15:0] dword_used;
    reg [3:0]  beat_used;

    always @(*) begin : burst_shape
        integer d;
        for (d = 0; d < 16; d = d + 1) begin
            dword_used[d] = |hold_strobe[d*4 +: 4];
        end
        for (d = 0; d < 4; d = d + 1) begin
            beat_used[d] = |dword_used[d*4 +: 4];
        end
        queue_first_dword = 4'd0;
        for (d = 15; d >= 0; d = d - 1) begin
            if (dword_used[d]) begin
                queue_first_dword = d[3:0];
            end
        end
        queue_first_beat = queue_first_dword[3:2];
        queue_last_beat = 2'd0;
        for (d = 0; d < 4; d = d + 1) begin
            if (beat_used[d]) begin
                queue_last_beat = d[1:0];
            end
        end
    end

    assign queue_push = move;
    assign queue_entry = free_entry;
    assign queue_line = hold_line;
    assign queue_data = hold_data;
    assign queue_strobe = hold_strobe;

    // responses taken once, in the first core cycle of a fab cycle
    wire response_taken = response_valid && fab_edge;

    always @(posedge clk) begin : entry_state
        integer e;
        if (!rst_n) begin
            entry_valid <= 8'd0;
        end else begin
            for (e = 0; e < 8; e = e + 1) begin
                if (move && free_entry == e[2:0]) begin
                    entry_valid[e] <= 1'b1;
                end else if ((response_taken && response_entry == e[2:0]) ||
                             (release_valid && release_entry == e[2:0])) begin
                    entry_valid[e] <= 1'b0;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (move) begin
            entry_line[free_entry] <= hold_line;
            entry_strobe[free_entry] <= hold_strobe;
            entry_tag[free_entry] <= hold_tag;
        end
    end

    wire [4:0] response_tag = entry_tag[response_entry];
    wire       response_known = response_taken && entry_valid[response_entry];
    wire [4:0] release_tag = entry_tag[release_entry];

    genvar g;

    generate
        for (g = 0; g < TAGS; g = g + 1) begin : tag_events
            assign write_done[g] = (response_known && response_tag == g) || (release_valid && release_tag == g) ||
                                   (drop && hold_tag == g);
            assign write_failed[g] = response_known && response_error && response_tag == g;
        end
    endgenerate

    assign busy = hold_valid || |entry_valid;

endmodule
