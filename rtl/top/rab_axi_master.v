module rab_axi_master (
    input             clk_fab,
    input             fab_rst_n,
    input             ports_open,

    // slices
    input  [7:0]      aw_valid,
    output [7:0]      aw_ready,
    input  [23:0]     aw_entry,
    input  [319:0]    aw_addr,
    input  [15:0]     aw_len,
    input  [7:0]      w_valid,
    output [7:0]      w_ready,
    input  [1023:0]   w_data,
    input  [127:0]    w_strb,
    input  [7:0]      w_last,
    input  [7:0]      ar_valid,
    output [7:0]      ar_ready,
    input  [319:0]    ar_addr,
    input  [15:0]     ar_len,
    input  [23:0]     ar_slot,
    input  [87:0]     ar_offset,
    input  [39:0]     ar_dwords,
    input  [7:0]      ar_end,
    input  [7:0]      ar_abort,
    output [7:0]      b_valid,
    output [2:0]      b_entry,
    output            b_error,

    // PRDT refill reads, clk_core registers stable at clk_fab edges
    input             refill_valid,
    output            refill_ready,
    input  [33:0]     refill_addr,
    input  [2:0]      refill_slice,

    // read descriptors for the data-out assembler
    input             read_room,
    output            read_take,
    output [2:0]      read_slice,
    output [2:0]      read_slot,
    output [10:0]     read_offset,
    output [1:0]      read_lane,
    output [4:0]      read_dwords,
    output            read_end,
    output            read_abort,
    output            read_sent,
    output [2:0]      read_sent_slice,

    // read data
    output            r_read,
    output            r_refill,
    output [2:0]      r_slice,
    output [127:0]    r_data,
    output            r_error,

    output [1:0]      unexpected,
    output            idle,

    // AXI4 port
    output            axi_awvalid,
    input             axi_awready,
    output [5:0]      axi_awid,
    output [39:0]     axi_awaddr,
    output [7:0]      axi_awlen,
    output [2:0]      axi_awsize,
    output [1:0]      axi_awburst,
    output [3:0]      axi_awcache,
    output [2:0]      axi_awprot,
    output            axi_wvalid,
    input             axi_wready,
    output [127:0]    axi_wdata,
    output [15:0]     axi_wstrb,
    output            axi_wlast,
    input             axi_bvalid,
    output            axi_bready,
    input  [5:0]      axi_bid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [1:0]      axi_bresp,
    /* verilator lint_on UNUSEDSIGNAL */
    output            axi_arvalid,
    input             axi_arready,
    output [5:0]      axi_arid,
    output [39:0]     axi_araddr,
    output [7:0]      axi_arlen,
    output [2:0]      axi_arsize,
    output [1:0]      axi_arburst,
    output [3:0]      axi_arcache,
    output [2:0]      axi_arprot,
    input             axi_rvalid,
    output            axi_rready,
    input  [5:0]      axi_rid,
    input  [127:0]    axi_rdata,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [1:0]      axi_rresp,
    /* verilator lint_on UNUSEDSIGNAL */
    input             axi_rlast
);

    // a request enters its output queue at the edge that takes it from the slice, and its
    // credit comes back when it leaves for the port register, so two entries keep one
    // request a cycle moving
    localparam QUEUE_DEPTH = 2;

    integer i;

    // port readiness, from the gate register of the fab domain
    wire port_ready = fab_rst_n && ports_open;

    // write responses, registered at the port
    reg         b_valid_in;
    reg  [5:0]  b_id_reg;
    reg         b_error_in;

    wire        b_known;

    // write address arbitration
    reg  [7:0]  aw_ready_reg;
    reg  [2:0]  aw_turn;
    reg  [1:0]  aw_credit;
    reg  [63:0] write_outstanding;

    wire [7:0]  aw_fire = aw_valid & aw_ready_reg;
    wire        aw_take = |aw_fire;
    reg  [2:0]  aw_take_slice;

    always @(*) begin
        aw_take_slice = 3'd0;
        for (i = 0; i < 8; i = i + 1) begin
            if (aw_fire[i]) begin
                aw_take_slice = i[2:0];
            end
        end
    end

    wire [2:0]  aw_take_entry = aw_entry[3*aw_take_slice +: 3];
    wire [39:0] aw_take_addr = aw_addr[40*aw_take_slice +: 40];
    wire [1:0]  aw_take_len = aw_len[2*aw_take_slice +: 2];

    // grant queue, the order in which W bursts must follow
    reg  [2:0]  grant_slice [0:7];
    reg  [2:0]  grant_head;
    reg  [2:0]  grant_tail;
    reg  [3:0]  grant_count;

    reg  [7:0]  w_ready_reg;
    reg  [1:0]  w_credit;

    wire [2:0]  w_source = grant_slice[grant_head];
    wire        w_take = |(w_valid & w_ready_reg);
    wire        w_burst_end = w_take && w_last[w_source];

    wire [3:0]  grant_count_next = grant_count + {3'd0, aw_take} - {3'd0, w_burst_end};
    wire        grant_room = grant_count_next != 4'd8;

    // output queues
    wire        aw_queue_empty;
    wire        aw_queue_pop;
    wire [47:0] aw_queue_head;
    wire        w_queue_empty;
    wire        w_queue_pop;
    wire [144:0] w_queue_head;
    wire        ar_queue_empty;
    wire        ar_queue_pop;
    wire [47:0] ar_queue_head;

    wire [1:0]  aw_credit_next = aw_credit - {1'b0, aw_take} + {1'b0, aw_queue_pop};
    wire [1:0]  w_credit_next = w_credit - {1'b0, w_take} + {1'b0, w_queue_pop};

    // round robin choice
    reg  [2:0]  aw_pick;
    reg         aw_pick_valid;
    wire [7:0]  aw_candidates = aw_valid & ~aw_fire;

    always @(*) begin
        aw_pick = 3'd0;
        aw_pick_valid = 1'b0;
        for (i = 7; i >= 0; i = i - 1) begin
            if (aw_candidates[aw_turn + i[2:0]]) begin
                aw_pick = aw_turn + i[2:0];
                aw_pick_valid = 1'b1;
            end
        end
    end

    always @(posedge clk_fab) begin
        if (!fab_rst_n) begin
            aw_ready_reg <= 8'd0;
            aw_turn <= 3'd0;
            aw_credit <= QUEUE_DEPTH;
        end else begin
            aw_ready_reg <= aw_pick_valid && aw_credit_next != 2'd0 && grant_room ? 8'd1 << aw_pick : 8'd0;
            if (aw_take) begin
                aw_turn <= aw_take_slice + 3'd1;
            end
            aw_credit <= aw_credit_next;
        end
    end

    // address handshakes on the port, registered
    // a request is outstanding from its handshake, so a response that comes while it still
    // waits in a queue or at the port is not taken as its own
    reg         aw_accepted;
    reg  [5:0]  aw_accepted_id;
    reg         ar_accepted;
    reg  [5:0]  ar_accepted_id;

    always @(posedge clk_fab) begin
        if (!fab_rst_n) begin
            write_outstanding <= 64'd0;
        end else begin
            for (i = 0; i < 64; i = i + 1) begin
                if (aw_accepted && aw_accepted_id == i[5:0]) begin
                    write_outstanding[i] <= 1'b1;
                end else if (b_known && b_id_reg == i[5:0]) begin
                    write_outstanding[i] <= 1'b0;
                end
            end
        end
    end

    // grant queue and write data
    wire [2:0]  grant_head_next = grant_head + {2'd0, w_burst_end};
    wire        grant_bypass = grant_count_next == 4'd1 && grant_count == {3'd0, w_burst_end};
    wire [2:0]  w_source_next = grant_bypass ? aw_take_slice : grant_slice[grant_head_next];

    always @(posedge clk_fab) begin
        if (!fab_rst_n) begin
            grant_head <= 3'd0;
            grant_tail <= 3'd0;
            grant_count <= 4'd0;
            w_ready_reg <= 8'd0;
            w_credit <= QUEUE_DEPTH;
        end else begin
            if (aw_take) begin
                grant_tail <= grant_tail + 3'd1;
            end
            grant_head <= grant_head_next;
            grant_count <= grant_count_next;
            w_ready_reg <= grant_count_next != 4'd0 && w_credit_next != 2'd0 ? 8'd1 << w_source_next : 8'd0;
            w_credit <= w_credit_next;
        end
    end

    always @(posedge clk_fab) begin
        if (aw_take) begin
            grant_slice[grant_tail] <= aw_take_slice;
        end
    end

    // read address arbitration over the slices and the refill engine
    reg  [8:0]  ar_ready_reg;
    reg  [3:0]  ar_turn;
    reg  [1:0]  ar_credit;

    // the refill request is a clk_core register, so it is registered here before it meets
    // the arbiter, and the take is reported back as a registered pulse
    reg         refill_request;
    reg         refill_taken;

    wire [8:0]  ar_request = {refill_request, ar_valid};
    wire [8:0]  ar_fire = ar_request & ar_ready_reg;
    wire        ar_take = |ar_fire;
    reg  [3:0]  ar_take_source;

    always @(*) begin
        ar_take_source = 4'd0;
        for (i = 0; i < 9; i = i + 1) begin
            if (ar_fire[i]) begin
                ar_take_source = i[3:0];
            end
        end
    end

    wire        ar_from_refill = ar_take_source == 4'd8;
    wire [2:0]  ar_take_slice = ar_from_refill ? refill_slice : ar_take_source[2:0];
    wire        ar_take_abort = !ar_from_refill && ar_abort[ar_take_source[2:0]];
    wire        ar_to_port = ar_take && !ar_take_abort;
    wire [39:0] ar_take_addr = ar_from_refill ? {refill_addr, 6'd0} : ar_addr[40*ar_take_source[2:0] +: 40];
    wire [1:0]  ar_take_len = ar_from_refill ? 2'd3 : ar_len[2*ar_take_source[2:0] +: 2];
    wire [1:0]  ar_credit_next = ar_credit - {1'b0, ar_to_port} + {1'b0, ar_queue_pop};

    // a slice source needs a free read descriptor as well as a queue credit
    wire [8:0]  ar_allowed = {1'b1, {8{read_room}}} & (ar_request & ~ar_fire);
    reg  [3:0]  ar_pick;
    reg         ar_pick_valid;
    reg  [4:0]  ar_index;

    always @(*) begin
        ar_pick = 4'd0;
        ar_pick_valid = 1'b0;
        for (i = 8; i >= 0; i = i - 1) begin
            ar_index = {1'b0, ar_turn} + i[4:0];
            if (ar_index >= 5'd9) begin
                ar_index = ar_index - 5'd9;
            end
            if (ar_allowed[ar_index[3:0]]) begin
                ar_pick = ar_index[3:0];
                ar_pick_valid = 1'b1;
            end
        end
    end

    reg         refill_busy;
    reg  [2:0]  refill_owner;

    always @(posedge clk_fab) begin
        if (!fab_rst_n) begin
            ar_ready_reg <= 9'd0;
            ar_turn <= 4'd0;
            ar_credit <= QUEUE_DEPTH;
        end else begin
            ar_ready_reg <= ar_pick_valid && ar_credit_next != 2'd0 && !(ar_pick == 4'd8 && (refill_busy || ar_from_refill))
                          ? 9'd1 << ar_pick : 9'd0;
            if (ar_take) begin
                ar_turn <= ar_take_source == 4'd8 ? 4'd0 : ar_take_source + 4'd1;
            end
            ar_credit <= ar_credit_next;
        end
    end

    // queues and port registers
    rab_fifo #(
        .WIDTH       (48),
        .DEPTH       (QUEUE_DEPTH),
        .COUNT_WIDTH (2)
    ) u_aw_queue (
        .clk       (clk_fab),
        .rst_n     (fab_rst_n),
        .push      (aw_take),
        .push_data ({aw_take_slice, aw_take_entry, aw_take_len, aw_take_addr}),
        .pop       (aw_queue_pop),
        .head      (aw_queue_head),
        .empty     (aw_queue_empty),
        .full      (),
        .count     ()
    );

    rab_fifo #(
        .WIDTH       (145),
        .DEPTH       (QUEUE_DEPTH),
        .COUNT_WIDTH (2)
    ) u_w_queue (
        .clk       (clk_fab),
        .rst_n     (fab_rst_n),
        .push      (w_take),
        .push_data ({w_last[w_source], w_strb[16*w_source +: 16], w_data[128*w_source +: 128]}),
        .pop       (w_queue_pop),
        .head      (w_queue_head),
        .empty     (w_queue_empty),
        .full      (),
        .count     ()
    );

    rab_fifo #(
        .WIDTH       (48),
        .DEPTH       (QUEUE_DEPTH),
        .COUNT_WIDTH (2)
    ) u_ar_queue (
        .clk       (clk_fab),
        .rst_n     (fab_rst_n),
        .push      (ar_to_port),
        .push_data ({ar_take_slice, 2'b00, ar_from_refill, ar_take_len, ar_take_addr}),
        .pop       (ar_queue_pop),
        .head      (ar_queue_head),
        .empty     (ar_queue_empty),
        .full      (),
        .count     ()
    );

    reg         awvalid_reg;
    reg  [47:0] aw_port;
    reg         wvalid_reg;
    reg  [144:0] w_port;
    reg         arvalid_reg;
    reg  [47:0] ar_port;

    assign aw_queue_pop = port_ready && !aw_queue_empty && (!awvalid_reg || axi_awready);
    assign w_queue_pop = port_ready && !w_queue_empty && (!wvalid_reg || axi_wready);
    assign ar_queue_pop = port_ready && !ar_queue_empty && (!arvalid_reg || axi_arready);

    always @(posedge clk_fab) begin
        if (!fab_rst_n) begin
            awvalid_reg <= 1'b0;
            wvalid_reg <= 1'b0;
            arvalid_reg <= 1'b0;
        end else begin
            if (!awvalid_reg || axi_awready) begin
                awvalid_reg <= aw_queue_pop;
            end
            if (!wvalid_reg || axi_wready) begin
                wvalid_reg <= w_queue_pop;
            end
            if (!arvalid_reg || axi_arready) begin
                arvalid_reg <= ar_queue_pop;
            end
        end
    end

    always @(posedge clk_fab) begin
        if (aw_queue_pop) begin
            aw_port <= aw_queue_head;
        end
        if (w_queue_pop) begin
            w_port <= w_queue_head;
        end
        if (ar_queue_pop) begin
            ar_port <= ar_queue_head;
        end
    end

    assign axi_awvalid = awvalid_reg;
    assign axi_awid = aw_port[47:42];
    assign axi_awlen = {6'd0, aw_port[41:40]};
    assign axi_awaddr = aw_port[39:0];
    assign axi_awsize = 3'd4;
    assign axi_awburst = 2'd1;
    assign axi_awcache = 4'b0011;
    assign axi_awprot = 3'b000;

    assign axi_wvalid = wvalid_reg;
    assign axi_wlast = w_port[144];
    assign axi_wstrb = w_port[143:128];
    assign axi_wdata = w_port[127:0];

    assign axi_arvalid = arvalid_reg;
    assign axi_arid = ar_port[47:42];
    assign axi_arlen = {6'd0, ar_port[41:40]};
    assign axi_araddr = ar_port[39:0];
    assign axi_arsize = 3'd4;
    assign axi_arburst = 2'd1;
    assign axi_arcache = 4'b0011;
    assign axi_arprot = 3'b000;

    assign axi_bready = port_ready;
    assign axi_rready = port_ready;

    always @(posedge clk_fab) begin
        if (!fab_rst_n) begin
            aw_accepted <= 1'b0;
            ar_accepted <= 1'b0;
        end else begin
            aw_accepted <= port_ready && awvalid_reg && axi_awready;
            ar_accepted <= port_ready && arvalid_reg && axi_arready;
        end
    end

    always @(posedge clk_fab) begin
        aw_accepted_id <= aw_port[47:42];
        ar_accepted_id <= ar_port[47:42];
    end

    // write responses
    always @(posedge clk_fab) begin
        if (!fab_rst_n) begin
            b_valid_in <= 1'b0;
        end else begin
            b_valid_in <= axi_bvalid && port_ready;
        end
    end

    always @(posedge clk_fab) begin
        b_id_reg <= axi_bid;
        b_error_in <= axi_bresp[1];
    end

    assign b_known = b_valid_in && write_outstanding[b_id_reg];

    reg  [7:0]  b_valid_reg;
    reg  [2:0]  b_entry_reg;
    reg         b_error_reg;

    always @(posedge clk_fab) begin
        if (!fab_rst_n) begin
            b_valid_reg <= 8'd0;
        end else begin
            b_valid_reg <= b_known ? 8'd1 << b_id_reg[5:3] : 8'd0;
        end
    end

    always @(posedge clk_fab) begin
        if (b_known) begin
            b_entry_reg <= b_id_reg[2:0];
            b_error_reg <= b_error_in;
        end
    end

    // read data
    reg         r_valid_in;
    reg  [5:0]  r_id_reg;
    reg  [127:0] r_data_reg;
    reg         r_error_reg;
    reg         r_last_reg;

    always @(posedge clk_fab) begin
        if (!fab_rst_n) begin
            r_valid_in <= 1'b0;
        end else begin
            r_valid_in <= axi_rvalid && port_ready;
        end
    end

    always @(posedge clk_fab) begin
        r_id_reg <= axi_rid;
        r_data_reg <= axi_rdata;
        r_error_reg <= axi_rresp[1];
        r_last_reg <= axi_rlast;
    end

    // the refill engine is busy from the take, and its beats are expected from the handshake
    reg  refill_sent;

    wire refill_beat = r_valid_in && r_id_reg[2:0] == 3'd1 && refill_sent && r_id_reg[5:3] == refill_owner;

    always @(posedge clk_fab) begin
        if (!fab_rst_n) begin
            refill_request <= 1'b0;
            refill_taken <= 1'b0;
        end else begin
            refill_request <= refill_valid && !(ar_take && ar_from_refill) && !refill_taken;
            refill_taken <= ar_take && ar_from_refill;
        end
    end

    always @(posedge clk_fab) begin
        if (!fab_rst_n) begin
            refill_busy <= 1'b0;
            refill_sent <= 1'b0;
            refill_owner <= 3'd0;
        end else if (ar_take && ar_from_refill) begin
            refill_busy <= 1'b1;
            refill_owner <= refill_slice;
        end else if (refill_beat && r_last_reg) begin
            refill_busy <= 1'b0;
            refill_sent <= 1'b0;
        end else if (ar_accepted && ar_accepted_id[0]) begin
            refill_sent <= 1'b1;
        end
    end

    // read descriptors
    wire [2:0] read_source = ar_take_source[2:0];

    assign read_take = ar_take && !ar_from_refill;
    assign read_slice = read_source;
    assign read_slot = ar_slot[3*read_source +: 3];
    assign read_offset = ar_offset[11*read_source +: 11];
    assign read_lane = ar_addr[40*read_source+2 +: 2];
    assign read_dwords = ar_dwords[5*read_source +: 5];
    assign read_end = ar_end[read_source];
    assign read_abort = ar_abort[read_source];
    assign read_sent = ar_accepted && !ar_accepted_id[0];
    assign read_sent_slice = ar_accepted_id[5:3];

    assign r_read = r_valid_in && r_id_reg[2:0] == 3'd0;
    assign r_refill = refill_beat;
    assign r_slice = r_id_reg[5:3];
    assign r_data = r_data_reg;
    assign r_error = r_error_reg;

    assign unexpected = {b_valid_in && !b_known, r_valid_in && r_id_reg[2:0] != 3'd0 && !refill_beat};

    assign aw_ready = aw_ready_reg;
    assign w_ready = w_ready_reg;
    assign ar_ready = ar_ready_reg[7:0];
    assign refill_ready = refill_taken;
    assign b_valid = b_valid_reg;
    assign b_entry = b_entry_reg;
    assign b_error = b_error_reg;

    assign idle = write_outstanding == 64'd0 && grant_count == 4'd0 && !refill_busy
               && !aw_accepted && !ar_accepted
               && aw_queue_empty && w_queue_empty && ar_queue_empty
               && !awvalid_reg && !wvalid_reg && !arvalid_reg;

endmodule
