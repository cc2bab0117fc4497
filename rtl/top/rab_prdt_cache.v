module rab_prdt_cache #(
    parameter TAGS_PER_SLICE = 12,
    parameter SLICES_PER_BANK = TAGS_PER_SLICE > 16 ? 2 : 4,
    parameter BANKS = 8 / SLICES_PER_BANK
) (
    input                    clk_core,
    input                    core_rst_n,
    input                    fab_phase,

    // lookups
    input  [7:0]             lookup_valid,
    input  [39:0]            lookup_tag,
    input  [127:0]           lookup_entry,
    output [7:0]             reply_valid,
    output [7:0]             reply_hit,
    output [7:0]             reply_error,
    output [511:0]           reply_entry,

    // refill requests
    input  [7:0]             refill_valid,
    output [7:0]             refill_ready,
    input  [39:0]            refill_tag,
    input  [111:0]           refill_window,
    input  [271:0]           refill_addr,
    output [7:0]             refill_done,
    output [19:0]            refill_done_tag,
    output [3:0]             refill_done_error,

    // AXI read, handed to clk_fab
    output                   ar_valid,
    input                    ar_ready,
    output [33:0]            ar_addr,
    output [2:0]             ar_slice,
    input                    r_refill,
    input  [127:0]           r_data,
    input                    r_error,

    output                   idle
);

    localparam T = TAGS_PER_SLICE;
    localparam TAG_BITS = T > 16 ? 5 : 4;
    localparam SLOT_BITS = SLICES_PER_BANK > 2 ? 2 : 1;
    localparam BANK_BITS = 3 - SLOT_BITS;
    localparam INDEX_BITS = 3 + TAG_BITS;
    localparam SLOTS = 1 << INDEX_BITS;
    localparam [4:0] T_TAG = T[4:0];

    // only the tag bits that the tag count needs are kept from the slices
    localparam [4:0] TAG_MASK = (5'd1 << TAG_BITS) - 5'd1;

    // window flags of each tag, at {slice, tag}
    // the window number itself is written into the reserved bytes 8 to 11 of each of the
    // window's four rows and compared after the bank read
    reg  [SLOTS-1:0] window_valid;
    reg  [SLOTS-1:0] window_error;

    reg  [1:0]  slot_count;

    always @(posedge clk_core) begin
        if (!core_rst_n) begin
            slot_count <= 2'd0;
        end else begin
            slot_count <= slot_count + 2'd1;
        end
    end

    // lookup requests, one held for each slice until its slot
    reg  [7:0]  request_valid;
    reg  [4:0]  request_tag [0:7];
    reg  [15:0] request_entry [0:7];

    wire [SLOT_BITS-1:0] owner = slot_count[SLOT_BITS-1:0];
    wire [7:0]  served;

    integer s;

    always @(posedge clk_core) begin
        for (s = 0; s < 8; s = s + 1) begin
            if (!core_rst_n) begin
                request_valid[s] <= 1'b0;
            end else if (lookup_valid[s]) begin
                request_valid[s] <= 1'b1;
            end else if (served[s]) begin
                request_valid[s] <= 1'b0;
            end
        end
    end

    always @(posedge clk_core) begin
        for (s = 0; s < 8; s = s + 1) begin
            if (lookup_valid[s]) begin
                request_tag[s] <= lookup_tag[5*s +: 5] & TAG_MASK;
                request_entry[s] <= lookup_entry[16*s +: 16];
            end
        end
    end

    // refill requests, registered beside each slice
    reg  [7:0]  request_seen;
    reg  [4:0]  seen_tag [0:7];
    reg  [13:0] seen_window [0:7];
    reg  [33:0] seen_addr [0:7];

    always @(posedge clk_core) begin
        if (!core_rst_n) begin
            request_seen <= 8'd0;
        end else begin
            request_seen <= refill_valid;
        end
    end

    always @(posedge clk_core) begin
        for (s = 0; s < 8; s = s + 1) begin
            seen_tag[s] <= refill_tag[5*s +: 5] & TAG_MASK;
            seen_window[s] <= refill_window[14*s +: 14];
            seen_addr[s] <= refill_addr[34*s +: 34];
        end
    end

    // refill engine, one refill at a time
    // ready is given for one cycle in GRANT, and the registered request of the next cycle
    // shows whether the slice's request was taken
    localparam IDLE = 3'd0;
    localparam GRANT = 3'd1;
    localparam CHECK = 3'd2;
    localparam REQUEST = 3'd3;
    localparam DATA = 3'd4;
    localparam WRITE = 3'd5;

    reg  [2:0]   state;
    reg  [7:0]   ready_reg;
    reg  [2:0]   turn;
    reg  [2:0]   fill_slice;
    reg  [4:0]   fill_tag;
    reg  [13:0]  fill_window;
    reg  [33:0]  fill_addr;
    reg          fill_error;
    reg  [1:0]   fill_count;
    reg  [127:0] fill_data [0:3];
    reg          ar_valid_reg;
    reg  [7:0]   done_reg;

    wire [2:0]   grant_slice = fill_slice;
    wire [INDEX_BITS-1:0] fill_tag_index = {fill_slice, fill_tag[TAG_BITS-1:0]};
    wire         fill_tag_legal = fill_tag < T_TAG;
    wire [BANK_BITS-1:0] fill_bank = fill_slice[2:SLOT_BITS];
    wire [SLOT_BITS-1:0] fill_owner = fill_slice[SLOT_BITS-1:0];

    reg  [2:0]   pick;
    reg          pick_valid;
    integer      i;

    always @(*) begin
        pick = 3'd0;
        pick_valid = 1'b0;
        for (i = 7; i >= 0; i = i - 1) begin
            if (request_seen[turn + i[2:0]]) begin
                pick = turn + i[2:0];
                pick_valid = 1'b1;
            end
        end
    end

    wire [BANKS-1:0] bank_claim;
    wire             fill_write = state == WRITE && !bank_claim[fill_bank];
    wire             granted = state == CHECK && request_seen[grant_slice];

    always @(posedge clk_core) begin
        if (!core_rst_n) begin
            state <= IDLE;
            ready_reg <= 8'd0;
            turn <= 3'd0;
            ar_valid_reg <= 1'b0;
            fill_count <= 2'd0;
            done_reg <= 8'd0;
        end else begin
            ready_reg <= 8'd0;
            done_reg <= 8'd0;
            case (state)
                IDLE: begin
                    if (pick_valid) begin
                        ready_reg <= 8'd1 << pick;
                        fill_slice <= pick;
                        state <= GRANT;
                    end
                end
                GRANT: begin
                    state <= CHECK;
                    turn <= grant_slice + 3'd1;
                end
                CHECK: begin
                    state <= granted ? REQUEST : IDLE;
                end
                REQUEST: begin
                    // the request changes only at edges that are not clk_fab edges, and the
                    // master's one-cycle pulse for the take is seen at one of them
                    if (!fab_phase) begin
                        if (ar_ready) begin
                            ar_valid_reg <= 1'b0;
                            state <= DATA;
                        end else begin
                            ar_valid_reg <= 1'b1;
                        end
                    end
                end
                DATA: begin
                    if (!fab_phase && r_refill) begin
                        fill_count <= fill_count + 2'd1;
                        if (fill_count == 2'd3) begin
                            state <= WRITE;
                        end
                    end
                end
                WRITE: begin
                    if (fill_write) begin
                        fill_count <= fill_count + 2'd1;
                        if (fill_count == 2'd3) begin
                            done_reg <= 8'd1 << fill_slice;
                            state <= IDLE;
                        end
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    always @(posedge clk_core) begin
        if (granted) begin
            fill_tag <= seen_tag[grant_slice];
            fill_window <= seen_window[grant_slice];
            fill_addr <= seen_addr[grant_slice];
            fill_error <= 1'b0;
        end else if (state == DATA && !fab_phase && r_refill) begin
            fill_error <= fill_error || r_error;
        end
    end

    // refill beats shift in as they arrive and shift out as they are written
    wire fill_shift = (state == DATA && !fab_phase && r_refill) || fill_write;

    always @(posedge clk_core) begin
        if (fill_shift) begin
            fill_data[0] <= fill_data[1];
            fill_data[1] <= fill_data[2];
            fill_data[2] <= fill_data[3];
            fill_data[3] <= r_data;
        end
    end

    // window flags
    // accepting a refill clears the tag's window in the same edge, and the landing sets it
    // after the last row is written
    wire [4:0] grant_tag = seen_tag[grant_slice];
    wire [INDEX_BITS-1:0] grant_tag_index = {grant_slice, grant_tag[TAG_BITS-1:0]};
    wire       grant_tag_legal = grant_tag < T_TAG;
    wire       landing = state == WRITE && fill_write && fill_count == 2'd3;

    always @(posedge clk_core) begin
        if (!core_rst_n) begin
            window_valid <= {SLOTS{1'b0}};
            window_error <= {SLOTS{1'b0}};
        end else begin
            if (granted && grant_tag_legal) begin
                window_valid[grant_tag_index] <= 1'b0;
            end
            if (landing && fill_tag_legal) begin
                window_valid[fill_tag_index] <= 1'b1;
                window_error[fill_tag_index] <= fill_error;
            end
        end
    end


    // banks
    // slice SLICES_PER_BANK * b + owner has the bank in this cycle, and a refill writes only
    // in a cycle that its owner leaves unclaimed
    reg  [BANKS-1:0] look_valid;
    reg  [2:0]       look_slice [0:BANKS-1];
    reg  [BANKS-1:0] look_open;
    reg  [BANKS-1:0] look_error;
    reg  [13:0]      look_window [0:BANKS-1];
    reg  [7:0]       answer_valid;
    reg  [7:0]       answer_hit;
    reg  [7:0]       answer_error;
    reg  [127:0]     answer_entry [0:BANKS-1];

    wire [127:0]     bank_read_data [0:BANKS-1];
    wire [BANKS-1:0] bank_enable;
    wire [BANKS-1:0] bank_write;
    wire [7:0]       bank_address [0:BANKS-1];
    wire [7:0]       served_slice [0:BANKS-1];
    wire [2:0]       bank_slice [0:BANKS-1];
    wire [BANKS-1:0] bank_open;
    wire [BANKS-1:0] bank_error;
    wire [13:0]      bank_window [0:BANKS-1];
    wire [127:0]     row_data = {fill_data[0][127:96], 18'd0, fill_window, fill_data[0][63:0]};

    integer k;
    genvar  b;

    generate
        for (b = 0; b < BANKS; b = b + 1) begin : bank
            wire [2:0]  slice = {b[BANK_BITS-1:0], owner};
            wire [4:0]  tag = request_tag[slice];
            wire [15:0] entry = request_entry[slice];
            wire [INDEX_BITS-1:0] index = {slice, tag[TAG_BITS-1:0]};
            wire        legal = tag < T_TAG;

            assign bank_claim[b] = request_valid[slice];
            assign bank_open[b] = legal && window_valid[index];
            assign bank_error[b] = window_error[index];
            assign bank_window[b] = entry[15:2];
            assign bank_write[b] = fill_write && fill_bank == b;
            assign bank_enable[b] = bank_claim[b] || bank_write[b];
            assign bank_address[b] = bank_claim[b] ? {owner, tag[TAG_BITS-1:0], entry[1:0]}
                                                   : {fill_owner, fill_tag[TAG_BITS-1:0], fill_count};
            assign served_slice[b] = bank_claim[b] ? 8'd1 << slice : 8'd0;
            assign bank_slice[b] = slice;
        end
    endgenerate

    reg [7:0] served_any;

    always @(*) begin
        served_any = 8'd0;
        for (k = 0; k < BANKS; k = k + 1) begin
            served_any = served_any | served_slice[k];
        end
    end

    assign served = served_any;

    rab_sram_256x128 u_bank0 (
        .clk        (clk_core),
        .enable     (bank_enable[0]),
        .write      (bank_write[0]),
        .address    (bank_address[0]),
        .write_data (row_data),
        .read_data  (bank_read_data[0])
    );

    rab_sram_256x128 u_bank1 (
        .clk        (clk_core),
        .enable     (bank_enable[1]),
        .write      (bank_write[1]),
        .address    (bank_address[1]),
        .write_data (row_data),
        .read_data  (bank_read_data[1])
    );

    // above 16 tags a slice a bank holds two slices, so two more banks are needed
    generate
        if (BANKS > 2) begin : wide
            rab_sram_256x128 u_bank2 (
                .clk        (clk_core),
                .enable     (bank_enable[2]),
                .write      (bank_write[2]),
                .address    (bank_address[2]),
                .write_data (row_data),
                .read_data  (bank_read_data[2])
            );

            rab_sram_256x128 u_bank3 (
                .clk        (clk_core),
                .enable     (bank_enable[3]),
                .write      (bank_write[3]),
                .address    (bank_address[3]),
                .write_data (row_data),
                .read_data  (bank_read_data[3])
            );
        end
    endgenerate

    // reply register after the bank read
    wire [BANKS-1:0] look_hit;

    generate
        for (b = 0; b < BANKS; b = b + 1) begin : compare
            assign look_hit[b] = look_open[b] && bank_read_data[b][77:64] == look_window[b];
        end
    endgenerate

    always @(posedge clk_core) begin
        if (!core_rst_n) begin
            look_valid <= {BANKS{1'b0}};
            answer_valid <= 8'd0;
        end else begin
            look_valid <= bank_claim;
            answer_valid <= 8'd0;
            for (k = 0; k < BANKS; k = k + 1) begin
                if (look_valid[k]) begin
                    answer_valid[look_slice[k]] <= 1'b1;
                end
            end
        end
    end

    always @(posedge clk_core) begin
        for (k = 0; k < BANKS; k = k + 1) begin
            look_slice[k] <= bank_slice[k];
            look_open[k] <= bank_open[k];
            look_error[k] <= bank_error[k];
            look_window[k] <= bank_window[k];
            if (look_valid[k]) begin
                answer_hit[look_slice[k]] <= look_hit[k];
                answer_error[look_slice[k]] <= look_hit[k] && look_error[k];
            end
            answer_entry[k] <= look_valid[k] && look_hit[k]
                             ? {bank_read_data[k][127:96], 32'd0, bank_read_data[k][63:0]} : 128'd0;
        end
    end

    // reply registers in the spine, one set for each pair of slices, with the refill
    // completions that go to the same slices
    reg  [7:0]   reply_valid_reg;
    reg  [7:0]   reply_hit_reg;
    reg  [7:0]   reply_error_reg;
    reg  [7:0]   done_out;
    reg  [127:0] pair_entry [0:3];
    reg  [4:0]   pair_tag [0:3];
    reg  [3:0]   pair_error;

    always @(posedge clk_core) begin
        if (!core_rst_n) begin
            reply_valid_reg <= 8'd0;
            done_out <= 8'd0;
        end else begin
            reply_valid_reg <= answer_valid;
            done_out <= done_reg;
        end
    end

    always @(posedge clk_core) begin
        reply_hit_reg <= answer_hit;
        reply_error_reg <= answer_error;
        for (k = 0; k < 4; k = k + 1) begin
            pair_entry[k] <= answer_entry[k * 2 / SLICES_PER_BANK];
            pair_tag[k] <= fill_tag;
            pair_error[k] <= fill_error;
        end
    end

    genvar g;

    generate
        for (g = 0; g < 4; g = g + 1) begin : pair
            assign reply_entry[128*g +: 128] = pair_entry[g];
            assign refill_done_tag[5*g +: 5] = pair_tag[g];
        end
    endgenerate

    assign reply_valid = reply_valid_reg;
    assign reply_hit = reply_hit_reg;
    assign reply_error = reply_error_reg;

    assign refill_ready = ready_reg;
    assign refill_done = done_out;
    assign refill_done_error = pair_error;

    assign ar_valid = ar_valid_reg;
    assign ar_addr = fill_addr;
    assign ar_slice = fill_slice;

    assign idle = state == IDLE && request_valid == 8'd0 && answer_valid == 8'd0 && reply_valid_reg == 8'd0;

`ifndef SYNTHESIS
    // reply latency at the slice port
    reg [7:0] pending;
    reg [3:0] age [0:7];

    always @(posedge clk_core) begin
        for (s = 0; s < 8; s = s + 1) begin
            if (!core_rst_n) begin
                pending[s] <= 1'b0;
            end else if (lookup_valid[s]) begin
                pending[s] <= 1'b1;
                age[s] <= 4'd1;
            end else if (pending[s]) begin
                if (reply_valid[s]) begin
                    pending[s] <= 1'b0;
                end else if (age[s] == 4'd7) begin
                    $error("lookup of slice %0d not answered within 7 core cycles", s);
                    pending[s] <= 1'b0;
                end
                age[s] <= age[s] + 4'd1;
            end
        end
    end
`endif

endmodule
