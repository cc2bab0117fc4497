module rab_slice_status #(
    parameter TAGS = 16
) (
    input                   clk,
    input                   rst_n,

    input      [TAGS-1:0]   open_event,
    input                   open_dir,
    input                   open_empty,
    input      [TAGS-1:0]   close_event,

    input                   arrive_valid,
    input      [4:0]        arrive_tag,
    input      [TAGS-1:0]   frame_done,
    input      [TAGS-1:0]   rtt_done,
    input      [TAGS-1:0]   write_issued,
    input      [TAGS-1:0]   write_done,

    input      [TAGS-1:0]   entry_failed,
    input      [TAGS-1:0]   prdt_failed,
    input      [TAGS-1:0]   write_failed,
    input      [TAGS-1:0]   read_failed,

    input      [TAGS-1:0]   reached,
    input      [TAGS-1:0]   line_valid,
    input      [TAGS-1:0]   flush_pending,
    input      [TAGS-1:0]   reads_busy,
    input      [TAGS-1:0]   refill_pending,
    input      [TAGS-1:0]   lookup_busy,

    output     [TAGS-1:0]   tag_open,
    output     [TAGS-1:0]   tag_dir,
    output     [TAGS-1:0]   tag_closing,
    output     [TAGS-1:0]   tag_failed,
    output     [TAGS-1:0]   tag_overrun,
    output     [TAGS-1:0]   tag_complete,
    output     [TAGS*2-1:0] tag_source,
    output     [TAGS-1:0]   tag_quiet,

    output reg [23:0]       accept_in,
    output reg [23:0]       accept_rtt,
    output reg              tags_open
);

    localparam SOURCE_PRDT  = 2'd0;
    localparam SOURCE_WRITE = 2'd1;
    localparam SOURCE_READ  = 2'd2;

    reg [TAGS-1:0] open_q;
    reg [TAGS-1:0] dir_q;
    reg [TAGS-1:0] closing_q;
    reg [TAGS-1:0] failed_q;
    reg [TAGS-1:0] overrun_q;
    reg [TAGS-1:0] complete_q;
    reg [1:0]      source_q [0:TAGS-1];
    reg [4:0]      pending [0:TAGS-1];
    reg [3:0]      writes [0:TAGS-1];
    reg [5:0]      close_wait [0:TAGS-1];

    // count events, one cycle late
    reg [TAGS-1:0] done_q;
    reg [TAGS-1:0] issued_q;
    reg [TAGS-1:0] responded_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            done_q <= {TAGS{1'b0}};
            issued_q <= {TAGS{1'b0}};
            responded_q <= {TAGS{1'b0}};
        end else begin
            done_q <= frame_done | rtt_done;
            issued_q <= write_issued;
            responded_q <= write_done;
        end
    end

    genvar g;

    generate
        for (g = 0; g < TAGS; g = g + 1) begin : tag_status
            wire arrive_here = arrive_valid && arrive_tag == g;
            wire done_here = done_q[g];
            wire fail_here = entry_failed[g] || prdt_failed[g] || write_failed[g] || read_failed[g];
            wire idle_here = pending[g] == 5'd0 && !line_valid[g] && !flush_pending[g] && writes[g] == 4'd0 &&
                             !issued_q[g] && !reads_busy[g];

            // the top may still deliver descriptors judged on the old accept bit for 24 cycles
            wire quiet_here = closing_q[g] && close_wait[g] == 6'd0 && pending[g] == 5'd0;
            wire close_done = quiet_here && idle_here && !refill_pending[g] && !lookup_busy[g];

            always @(posedge clk) begin
                if (!rst_n) begin
                    open_q[g] <= 1'b0;
                    dir_q[g] <= 1'b0;
                    closing_q[g] <= 1'b0;
                    failed_q[g] <= 1'b0;
                    overrun_q[g] <= 1'b0;
                    complete_q[g] <= 1'b0;
                    source_q[g] <= SOURCE_PRDT;
                    close_wait[g] <= 6'd0;
                end else if (open_event[g]) begin
                    open_q[g] <= 1'b1;
                    dir_q[g] <= open_dir;
                    closing_q[g] <= 1'b0;
                    failed_q[g] <= open_empty;
                    overrun_q[g] <= 1'b0;
                    complete_q[g] <= 1'b0;
                    source_q[g] <= SOURCE_PRDT;
                end else begin
                    if (close_event[g]) begin
                        closing_q[g] <= 1'b1;
                        close_wait[g] <= 6'd32;
                    end else if (close_wait[g] != 6'd0) begin
                        close_wait[g] <= close_wait[g] - 6'd1;
                    end

                    if (close_done) begin
                        open_q[g] <= 1'b0;
                        closing_q[g] <= 1'b0;
                    end

                    if (fail_here && open_q[g] && !failed_q[g]) begin
                        failed_q[g] <= 1'b1;
                        source_q[g] <= (entry_failed[g] || prdt_failed[g]) ? SOURCE_PRDT :
                                       (write_failed[g] ? SOURCE_WRITE : SOURCE_READ);
                    end

                    if (entry_failed[g] && open_q[g] && !failed_q[g]) begin
                        overrun_q[g] <= 1'b1;
                    end

                    if (open_q[g] && !failed_q[g] && reached[g] && idle_here) begin
                        complete_q[g] <= 1'b1;
                    end
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    pending[g] <= 5'd0;
                    writes[g] <= 4'd0;
                end else begin
                    pending[g] <= pending[g] + {4'd0, arrive_here} - {4'd0, done_here};
                    writes[g] <= writes[g] + {3'd0, issued_q[g]} - {3'd0, responded_q[g]};
                end
            end

            assign tag_source[g*2 +: 2] = source_q[g];
            assign tag_quiet[g] = quiet_here;
        end
    endgenerate

    assign tag_open = open_q;
    assign tag_dir = dir_q;
    assign tag_closing = closing_q;
    assign tag_failed = failed_q;
    assign tag_overrun = overrun_q;
    assign tag_complete = complete_q;

    // boundary registers
    wire [TAGS-1:0] accept_data = open_q & ~dir_q & ~closing_q & ~failed_q;
    wire [TAGS-1:0] accept_read = open_q & dir_q & ~closing_q;

    reg [23:0] accept_in_next;
    reg [23:0] accept_rtt_next;

    always @(*) begin
        accept_in_next = 24'd0;
        accept_rtt_next = 24'd0;
        accept_in_next[TAGS-1:0] = accept_data;
        accept_rtt_next[TAGS-1:0] = accept_read;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            accept_in <= 24'd0;
            accept_rtt <= 24'd0;
            tags_open <= 1'b0;
        end else begin
            accept_in <= accept_in_next;
            accept_rtt <= accept_rtt_next;
            tags_open <= |open_q;
        end
    end

endmodule
