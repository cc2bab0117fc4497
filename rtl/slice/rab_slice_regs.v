module rab_slice_regs #(
    parameter TAGS = 16
) (
    input                      clk,
    input                      rst_n,

    input                      reg_valid,
    input                      reg_write,
    input      [9:0]           reg_addr,
    input      [31:0]          reg_wdata,
    output reg                 reg_ready,
    output reg                 reg_error,
    output reg [31:0]          reg_rdata,

    input      [TAGS-1:0]      tag_open,
    input      [TAGS-1:0]      tag_dir,
    input      [TAGS-1:0]      tag_closing,
    input      [TAGS-1:0]      tag_failed,
    input      [TAGS-1:0]      tag_overrun,
    input      [TAGS-1:0]      tag_complete,
    input      [TAGS*2-1:0]    tag_source,
    input      [TAGS*33-1:0]   remaining,

    output     [TAGS*34-1:0]   base,
    output     [TAGS*16-1:0]   entries,
    output     [TAGS*32-1:0]   length,

    output reg [TAGS-1:0]      open_event,
    output reg                 open_dir,
    output reg                 open_empty,
    output reg [TAGS-1:0]      close_event,

    output                     fold_valid,
    output     [TAGS-1:0]      fold_tag,
    output     [32:0]          fold_value,
    input                      fold_taken,

    output                     busy
);

    localparam REG_PRDT_LO      = 5'd0;
    localparam REG_PRDT_HI      = 5'd1;
    localparam REG_PRDT_ENTRIES = 5'd2;
    localparam REG_XFER_LENGTH  = 5'd3;
    localparam REG_CONTROL      = 5'd4;
    localparam REG_STATUS       = 5'd5;
    localparam REG_XFER_COUNT   = 5'd6;

    localparam STATE_IDLE     = 3'd0;
    localparam STATE_ACCESS   = 3'd1;
    localparam STATE_LOW      = 3'd2;
    localparam STATE_HIGH     = 3'd3;
    localparam STATE_RESULT   = 3'd4;
    localparam STATE_RESPOND  = 3'd5;
    localparam STATE_SWAP     = 3'd6;
    localparam STATE_FOLD     = 3'd7;


    // setup registers
    reg [33:0] setup_base [0:TAGS-1];
    reg [15:0] setup_entries [0:TAGS-1];
    reg [31:0] setup_length [0:TAGS-1];

    // access sequence
    reg [2:0]      state;
    reg            access_write;
    reg [4:0]      access_register;
    reg [31:0]     access_data;
    reg [TAGS-1:0] access_tag;
    reg            response_fold;
    reg            fold_pass;

    // a length write to a closed tag subtracts twice: the count, then the new length less the count
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            fold_pass <= 1'b0;
        end else begin
            case (state)
                STATE_IDLE: state <= reg_valid ? STATE_ACCESS : STATE_IDLE;
                STATE_ACCESS: state <= STATE_LOW;
                STATE_LOW: state <= STATE_HIGH;
                STATE_HIGH: state <= !response_fold ? STATE_RESULT : (fold_pass ? STATE_FOLD : STATE_SWAP);
                STATE_SWAP: state <= STATE_LOW;
                STATE_FOLD: state <= fold_taken ? STATE_RESULT : STATE_FOLD;
                STATE_RESULT: state <= STATE_RESPOND;
                default: state <= STATE_IDLE;
            endcase
            fold_pass <= state == STATE_SWAP || (fold_pass && state != STATE_RESULT);
        end
    end

    genvar g;

    generate
        for (g = 0; g < TAGS; g = g + 1) begin : tag_decode
            always @(posedge clk) begin
                if (!rst_n) begin
                    access_tag[g] <= 1'b0;
                end else if (state == STATE_IDLE) begin
                    access_tag[g] <= reg_addr[9:5] == g;
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (state == STATE_IDLE) begin
            access_write <= reg_write;
            access_register <= reg_addr[4:0];
            access_data <= reg_wdata;
        end
    end

    // selected tag
    reg [33:0] read_base;
    reg [15:0] read_entries;
    reg [31:0] read_length;
    reg [32:0] read_remaining;
    reg [7:0]  read_status;
    reg        read_open;
    reg        read_closing;
    reg        tag_known;

    always @(*) begin : tag_read
        integer t;
        read_base = 34'd0;
        read_entries = 16'd0;
        read_length = 32'd0;
        read_remaining = 33'd0;
        read_status = 8'd0;
        for (t = 0; t < TAGS; t = t + 1) begin
            read_base = read_base | ({34{access_tag[t]}} & setup_base[t]);
            read_entries = read_entries | ({16{access_tag[t]}} & setup_entries[t]);
            read_length = read_length | ({32{access_tag[t]}} & setup_length[t]);
            read_remaining = read_remaining | ({33{access_tag[t]}} & remaining[t*33 +: 33]);
            read_status = read_status | ({8{access_tag[t]}} & {tag_source[t*2 +: 2], tag_overrun[t], tag_failed[t],
                                                               tag_closing[t], tag_complete[t], tag_dir[t], tag_open[t]});
        end
        read_open = read_status[0];
        read_closing = read_status[3];
        tag_known = |access_tag;
    end

    wire setup_register = access_register <= REG_XFER_LENGTH;
    wire control_open = access_data[0];
    wire control_close = access_data[2];

    reg write_error;

    always @(*) begin
        if (!tag_known) begin
            write_error = 1'b1;
        end else if (setup_register) begin
            write_error = read_open;
        end else if (access_register == REG_CONTROL) begin
            write_error = (control_open && control_close) || (control_open && read_open) ||
                          (control_close && !read_open);
        end else begin
            write_error = 1'b1;
        end
    end

    wire read_error = !tag_known || access_register > REG_XFER_COUNT;
    wire setup_write = state == STATE_ACCESS && access_write && !write_error && setup_register;
    wire control_write = state == STATE_ACCESS && access_write && !write_error && access_register == REG_CONTROL;

    // setup registers take writes only while the tag is closed
    generate
        for (g = 0; g < TAGS; g = g + 1) begin : tag_setup
            always @(posedge clk) begin
                if (!rst_n) begin
                    setup_base[g] <= 34'd0;
                    setup_entries[g] <= 16'd0;
                    setup_length[g] <= 32'd0;
                end else if (setup_write && access_tag[g]) begin
                    case (access_register)
                        REG_PRDT_LO: setup_base[g][25:0] <= access_data[31:6];
                        REG_PRDT_HI: setup_base[g][33:26] <= access_data[7:0];
                        REG_PRDT_ENTRIES: setup_entries[g] <= access_data[15:0];
                        default: setup_length[g] <= access_data;
                    endcase
                end
            end

            assign base[g*34 +: 34] = setup_base[g];
            assign entries[g*16 +: 16] = setup_entries[g];
            assign length[g*32 +: 32] = setup_length[g];
        end
    endgenerate

    // open and close commands
    always @(posedge clk) begin
        if (!rst_n) begin
            open_event <= {TAGS{1'b0}};
            close_event <= {TAGS{1'b0}};
            open_dir <= 1'b0;
            open_empty <= 1'b0;
        end else begin
            open_event <= (control_write && control_open) ? access_tag : {TAGS{1'b0}};
            close_event <= (control_write && control_close && !read_closing) ? access_tag : {TAGS{1'b0}};
            open_dir <= access_data[1];
            open_empty <= read_entries == 16'd0;
        end
    end

    // response, with the transfer count subtracted in two halves
    // the count is the length at open less the bytes still expected, so a length written to a
    // closed tag moves the bytes expected with it
    reg [31:0] response_data;
    reg [31:0] response_remaining;
    reg        response_count;
    reg        response_borrow;
    reg        response_error;

    always @(posedge clk) begin
        if (state == STATE_ACCESS) begin
            response_error <= access_write ? write_error : read_error;
            response_fold <= setup_write && access_register == REG_XFER_LENGTH;
            response_count <= access_register == REG_XFER_COUNT || (setup_write && access_register == REG_XFER_LENGTH);
            response_remaining <= read_remaining[31:0];
            case (access_register)
                REG_PRDT_LO: response_data <= {read_base[25:0], 6'd0};
                REG_PRDT_HI: response_data <= {24'd0, read_base[33:26]};
                REG_PRDT_ENTRIES: response_data <= {16'd0, read_entries};
                REG_XFER_LENGTH: response_data <= read_length;
                REG_XFER_COUNT: response_data <= read_length;
                REG_STATUS: response_data <= {24'd0, read_status};
                default: response_data <= 32'd0;
            endcase
        end else if (state == STATE_SWAP) begin
            response_data <= access_data;
            response_remaining <= response_data;
        end else if (state == STATE_LOW && response_count) begin
            {response_borrow, response_data[15:0]} <= {1'b0, response_data[15:0]} - {1'b0, response_remaining[15:0]};
        end else if (state == STATE_HIGH && response_count) begin
            response_data[31:16] <= response_data[31:16] - response_remaining[31:16] - {15'd0, response_borrow};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            reg_ready <= 1'b0;
            reg_error <= 1'b0;
            reg_rdata <= 32'd0;
        end else begin
            reg_ready <= state == STATE_RESULT;
            if (state == STATE_RESULT) begin
                reg_error <= response_error;
                reg_rdata <= (access_write || response_error) ? 32'd0 : response_data;
            end
        end
    end

    assign fold_valid = state == STATE_FOLD;
    assign fold_tag = access_tag;
    assign fold_value = {1'b0, response_data};

    assign busy = state != STATE_IDLE || reg_valid;

endmodule
