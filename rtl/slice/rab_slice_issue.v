module rab_slice_issue (
    input              clk,
    input              rst_n,
    input              clk_fab,
    input              fab_rst_n,

    input              queue_push,
    input      [2:0]   queue_entry,
    input      [33:0]  queue_line,
    input      [511:0] queue_data,
    input      [63:0]  queue_strobe,
    input      [3:0]   queue_first_dword,
    input      [1:0]   queue_first_beat,
    input      [1:0]   queue_last_beat,
    output             queue_room,

    output             pending_valid,
    output     [2:0]   pending_entry,
    output             pending_killed,
    input              pending_kill,

    output reg         aw_valid,
    input              aw_ready,
    output reg [2:0]   aw_entry,
    output reg [39:0]  aw_addr,
    output reg [1:0]   aw_len,

    output reg         w_valid,
    input              w_ready,
    output reg [127:0] w_data,
    output reg [15:0]  w_strb,
    output reg         w_last,

    input              b_valid,
    input      [2:0]   b_entry,
    input              b_error,

    output reg         response_valid,
    output reg [2:0]   response_entry,
    output reg         response_error,

    output             busy
);

    // line queue, written on clk_core and read on clk_fab
    reg [511:0] store_data [0:1];
    reg [63:0]  store_strobe [0:1];
    reg [33:0]  store_line [0:1];
    reg [2:0]   store_entry [0:1];
    reg [3:0]   store_first_dword [0:1];
    reg [1:0]   store_first_beat [0:1];
    reg [1:0]   store_last_beat [0:1];
    reg [1:0]   store_killed;
    reg [1:0]   write_pointer;

    // fab-side pointers: address loaded, address accepted, data sent
    reg [1:0]   address_pointer;
    reg [1:0]   accepted_pointer;
    reg [1:0]   data_pointer;

    always @(posedge clk) begin
        if (queue_push) begin
            store_data[write_pointer[0]] <= queue_data;
            store_strobe[write_pointer[0]] <= queue_strobe;
            store_line[write_pointer[0]] <= queue_line;
            store_entry[write_pointer[0]] <= queue_entry;
            store_first_dword[write_pointer[0]] <= queue_first_dword;
            store_first_beat[write_pointer[0]] <= queue_first_beat;
            store_last_beat[write_pointer[0]] <= queue_last_beat;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
        end else if (queue_push) begin
            write_pointer <= write_pointer + 2'd1;
        end
    end

    assign queue_room = write_pointer != {!data_pointer[1], data_pointer[0]};

    // a line of a failed tag is killed before its AW is loaded and then passes without AW or W
    // the kill is written with the queue, in the core cycle that ends between clk_fab edges
    assign pending_valid = address_pointer != write_pointer;
    assign pending_entry = store_entry[address_pointer[0]];
    assign pending_killed = store_killed[address_pointer[0]];

    always @(posedge clk) begin
        if (!rst_n) begin
            store_killed <= 2'd0;
        end else begin
            if (queue_push) begin
                store_killed[write_pointer[0]] <= 1'b0;
            end
            if (pending_kill) begin
                store_killed[address_pointer[0]] <= 1'b1;
            end
        end
    end

    // write address
    wire address_ready = address_pointer != write_pointer;
    wire address_load = address_ready && (!aw_valid || aw_ready);
    wire address_index = address_pointer[0];
    wire address_skip = address_load && store_killed[address_index];

    always @(posedge clk_fab) begin
        if (!fab_rst_n) begin
            aw_valid <= 1'b0;
            address_pointer <= 2'd0;
            accepted_pointer <= 2'd0;
        end else begin
            accepted_pointer <= accepted_pointer + {1'b0, aw_valid && aw_ready} + {1'b0, address_skip};
            if (address_load) begin
                aw_valid <= !address_skip;
                address_pointer <= address_pointer + 2'd1;
            end else if (aw_ready) begin
                aw_valid <= 1'b0;
            end
        end
    end

    always @(posedge clk_fab) begin
        if (!fab_rst_n) begin
            aw_entry <= 3'd0;
            aw_addr <= 40'd0;
            aw_len <= 2'd0;
        end else if (address_load) begin
            aw_entry <= store_entry[address_index];
            aw_addr <= {store_line[address_index], store_first_dword[address_index], 2'b00};
            aw_len <= store_last_beat[address_index] - store_first_beat[address_index];
        end
    end

    // write data after its address, from the first to the last beat with bytes
    reg        data_started;
    reg [1:0]  data_beat;

    wire       data_index = data_pointer[0];
    wire       data_ready = data_pointer != accepted_pointer;
    wire       data_load = data_ready && (!w_valid || w_ready);
    wire       data_skip = store_killed[data_index];
    wire [1:0] beat = data_started ? data_beat : store_first_beat[data_index];
    wire       beat_last = beat == store_last_beat[data_index];

    always @(posedge clk_fab) begin
        if (!fab_rst_n) begin
            w_valid <= 1'b0;
            w_last <= 1'b0;
            data_pointer <= 2'd0;
            data_started <= 1'b0;
            data_beat <= 2'd0;
        end else begin
            if (data_load && data_skip) begin
                w_valid <= 1'b0;
                data_pointer <= data_pointer + 2'd1;
            end else if (data_load) begin
                w_valid <= 1'b1;
                w_last <= beat_last;
                data_started <= !beat_last;
                data_beat <= beat + 2'd1;
                if (beat_last) begin
                    data_pointer <= data_pointer + 2'd1;
                end
            end else if (w_ready) begin
                w_valid <= 1'b0;
            end
        end
    end

    always @(posedge clk_fab) begin
        if (!fab_rst_n) begin
            w_data <= 128'd0;
            w_strb <= 16'd0;
        end else if (data_load && !data_skip) begin
            w_data <= store_data[data_index][beat*128 +: 128];
            w_strb <= store_strobe[data_index][beat*16 +: 16];
        end
    end

    // write responses
    always @(posedge clk_fab) begin
        if (!fab_rst_n) begin
            response_valid <= 1'b0;
            response_entry <= 3'd0;
            response_error <= 1'b0;
        end else begin
            response_valid <= b_valid;
            response_entry <= b_entry;
            response_error <= b_error;
        end
    end

    assign busy = write_pointer != data_pointer || aw_valid || w_valid || response_valid;

endmodule
