module rab_stage_out #(
    parameter READ_POOL = 256
) (
    input          clk_core,
    input          clk_fab,
    input          fab_rst_n,
    input          fab_phase,
    input          link_start,

    // read requests accepted by the AXI master
    input          read_take,
    input  [2:0]   read_slice,
    input  [2:0]   read_slot,
    input  [10:0]  read_offset,
    input  [1:0]   read_lane,
    input  [4:0]   read_dwords,
    input          read_end,
    input          read_abort,
    output         read_room,
    input          read_sent,
    input  [2:0]   read_sent_slice,

    // read data for slice reads
    input          r_valid,
    input  [2:0]   r_slice,
    input  [127:0] r_data,
    input          r_error,
    output         r_unexpected,
    output [7:0]   read_done,
    output         read_error,

    // slots
    input  [7:0]   slot_reserved,
    input  [71:0]  slot_base,
    output [95:0]  slot_dwords,
    output [7:0]   slot_settled,

    // framer reads, two words in the link_start cycle
    input          fetch_valid,
    input  [8:0]   fetch_beat,
    output [511:0] bank_data,

    output         idle
);

    localparam POOL_BITS = $clog2(READ_POOL);
    localparam COUNT_WIDTH = $clog2(READ_POOL + 1);
    localparam GROUPS = (READ_POOL + 7) / 8;
    localparam GROUP_BITS = GROUPS > 1 ? $clog2(GROUPS) : 1;
    localparam [COUNT_WIDTH-1:0] ONE = 1;

    genvar g;
    integer i;

    // read descriptors
    // One pool holds the descriptors of every read in flight (slot, first frame dword,
    // first host lane, dwords, end). Each slice threads its descriptors into a list in issue
    // order through a link for each pool entry, since reads of one slice return in order.
    reg  [21:0]            pool [0:READ_POOL-1];
    reg  [POOL_BITS-1:0]   link [0:READ_POOL-1];
    reg  [READ_POOL-1:0]   pool_free;
    reg  [COUNT_WIDTH-1:0] free_count;
    reg  [POOL_BITS-1:0]   list_head [0:7];
    reg  [POOL_BITS-1:0]   list_tail [0:7];
    reg  [COUNT_WIDTH-1:0] list_count [0:7];
    reg  [7:0]             list_empty;
    wire [7:0]             list_pop;
    wire                   pool_take = read_take && !read_abort;
    wire                   pool_release;
    wire [POOL_BITS-1:0]   release_index;

    // lowest free entry, first within groups of eight and then across the groups
    wire [8*GROUPS-1:0]    free_padded = {{(8*GROUPS-READ_POOL){1'b0}}, pool_free};
    reg  [GROUPS-1:0]      group_free;
    reg  [2:0]             group_first [0:GROUPS-1];
    reg  [GROUP_BITS-1:0]  first_group;
    integer                j;

    always @(*) begin
        for (i = 0; i < GROUPS; i = i + 1) begin
            group_free[i] = |free_padded[8*i +: 8];
            group_first[i] = 3'd0;
            for (j = 7; j >= 0; j = j - 1) begin
                if (free_padded[8*i + j]) begin
                    group_first[i] = j[2:0];
                end
            end
        end
        first_group = {GROUP_BITS{1'b0}};
        for (i = GROUPS - 1; i >= 0; i = i - 1) begin
            if (group_free[i]) begin
                first_group = i[GROUP_BITS-1:0];
            end
        end
    end

    wire [POOL_BITS+2:0] take_wide = {first_group, group_first[first_group]};
    wire [POOL_BITS-1:0] take_index = take_wide[POOL_BITS-1:0];

    wire [COUNT_WIDTH-1:0] free_next = free_count - {{(COUNT_WIDTH-1){1'b0}}, pool_take}
                                                 + {{(COUNT_WIDTH-1){1'b0}}, pool_release};

    always @(posedge clk_fab) begin
        if (!fab_rst_n) begin
            pool_free <= {READ_POOL{1'b1}};
            free_count <= READ_POOL[COUNT_WIDTH-1:0];
        end else begin
            for (i = 0; i < READ_POOL; i = i + 1) begin
                if (pool_take && take_index == i[POOL_BITS-1:0]) begin
                    pool_free[i] <= 1'b0;
                end else if (pool_release && release_index == i[POOL_BITS-1:0]) begin
                    pool_free[i] <= 1'b1;
                end
            end
            free_count <= free_next;
        end
    end

    // the taken entry is linked behind the slice's tail unless the list is empty by then
    wire                 take_pop = list_pop[read_slice];
    wire                 take_alone = list_count[read_slice] == {{(COUNT_WIDTH-1){1'b0}}, take_pop};

    always @(posedge clk_fab) begin
        if (pool_take) begin
            pool[take_index] <= {read_slot, read_offset, read_lane, read_dwords, read_end};
        end
        if (pool_take && !take_alone) begin
            link[list_tail[read_slice]] <= take_index;
        end
    end

    integer s;

    always @(posedge clk_fab) begin
        for (s = 0; s < 8; s = s + 1) begin
            if (!fab_rst_n) begin
                list_count[s] <= {COUNT_WIDTH{1'b0}};
                list_empty[s] <= 1'b1;
            end else begin
                if (pool_take && read_slice == s[2:0]) begin
                    list_tail[s] <= take_index;
                    if (take_alone) begin
                        list_head[s] <= take_index;
                    end else if (list_pop[s]) begin
                        list_head[s] <= link[list_head[s]];
                    end
                    list_count[s] <= list_count[s] + ONE - {{(COUNT_WIDTH-1){1'b0}}, list_pop[s]};
                    list_empty[s] <= 1'b0;
                end else if (list_pop[s]) begin
                    list_head[s] <= link[list_head[s]];
                    list_count[s] <= list_count[s] - ONE;
                    list_empty[s] <= list_count[s] == ONE;
                end
            end
        end
    end

    assign read_room = free_next != {COUNT_WIDTH{1'b0}};

    // reads past their AR handshake, the only ones whose beats are expected
    reg  [COUNT_WIDTH-1:0] sent_count [0:7];
    reg  [7:0]             sent_none;

    always @(posedge clk_fab) begin
        for (s = 0; s < 8; s = s + 1) begin
            if (!fab_rst_n) begin
                sent_count[s] <= {COUNT_WIDTH{1'b0}};
                sent_none[s] <= 1'b1;
            end else if (read_sent && read_sent_slice == s[2:0] && !list_pop[s]) begin
                sent_count[s] <= sent_count[s] + ONE;
                sent_none[s] <= 1'b0;
            end else if (list_pop[s] && !(read_sent && read_sent_slice == s[2:0])) begin
                sent_count[s] <= sent_count[s] - ONE;
                sent_none[s] <= sent_count[s] == ONE;
            end
        end
    end

    // current beat
    wire [POOL_BITS-1:0] head_index = list_head[r_slice];
    wire [21:0]  head = pool[head_index];
    wire [2:0]   head_slot = head[21:19];
    wire [10:0]  head_offset = head[18:8];
    wire [1:0]   head_lane = head[7:6];
    wire [4:0]   head_dwords = head[5:1];
    wire         head_end = head[0];
    wire         beat_take = r_valid && !sent_none[r_slice];

    reg  [4:0]   consumed [0:7];
    reg  [7:0]   burst_error;

    // carry of up to three dwords for each slice, for frame positions 0 to fill - 1 of word
    reg  [95:0]  carry_data [0:7];
    reg  [1:0]   carry_fill [0:7];
    reg  [8:0]   carry_word [0:7];
    reg  [2:0]   carry_slot [0:7];

    // slots
    reg  [11:0]  dwords [0:7];
    reg  [7:0]   failed;
    reg  [7:0]   ended;
    reg  [COUNT_WIDTH-1:0] outstanding [0:7];

    wire [4:0]   done_dwords = consumed[r_slice];
    wire [1:0]   start_lane = done_dwords == 5'd0 ? head_lane : 2'd0;
    wire [4:0]   left = head_dwords - done_dwords;
    wire [2:0]   lane_room = 3'd4 - {1'b0, start_lane};
    wire [2:0]   taken = left < {2'b0, lane_room} ? left[2:0] : lane_room;
    wire         burst_done = {2'b0, taken} == left;

    wire [10:0]  frame_dword = head_offset + {6'd0, done_dwords};
    wire [1:0]   position = frame_dword[1:0];
    wire [8:0]   word = frame_dword[10:2];
    wire [3:0]   total = {2'b0, position} + {1'b0, taken};
    wire         two_words = total > 4'd4;
    wire         zero = r_error || failed[head_slot];

    wire         carry_match = carry_slot[r_slice] == head_slot && carry_word[r_slice] == word
                            && carry_fill[r_slice] == position;
    wire [95:0]  prefix = carry_match ? carry_data[r_slice] : 96'd0;

    // beat dwords in frame order
    // host lane start_lane + i lands in frame lane position + i, so one rotation of the
    // beat by position - start_lane lanes serves both words
    wire [1:0]   turn = position - start_lane;
    wire [255:0] doubled = {r_data, r_data};
    wire [127:0] rotated = doubled[128 - {turn, 5'd0} +: 128];
    wire [255:0] placed = {rotated, rotated};
    wire [7:0]   prefix_lanes = (8'd1 << position) - 8'd1;
    wire [7:0]   data_lanes = zero ? 8'd0 : ((8'd1 << total) - 8'd1) & ~prefix_lanes;
    wire [255:0] frame_words;

    generate
        for (g = 0; g < 8; g = g + 1) begin : lane
            if (g < 3) begin : carried
                assign frame_words[32*g +: 32] = prefix_lanes[g] ? prefix[32*g +: 32]
                                               : data_lanes[g] ? placed[32*g +: 32] : 32'd0;
            end else begin : fresh
                assign frame_words[32*g +: 32] = data_lanes[g] ? placed[32*g +: 32] : 32'd0;
            end
        end
    endgenerate

    always @(posedge clk_fab) begin
        for (s = 0; s < 8; s = s + 1) begin
            if (!fab_rst_n) begin
                consumed[s] <= 5'd0;
                burst_error[s] <= 1'b0;
                carry_fill[s] <= 2'd0;
                carry_slot[s] <= 3'd0;
                carry_word[s] <= 9'd0;
            end else if (beat_take && r_slice == s[2:0]) begin
                if (burst_done) begin
                    consumed[s] <= 5'd0;
                    burst_error[s] <= 1'b0;
                end else begin
                    consumed[s] <= done_dwords + {2'd0, taken};
                    burst_error[s] <= burst_error[s] || r_error;
                end
                carry_slot[s] <= head_slot;
                carry_word[s] <= total >= 4'd4 ? word + 9'd1 : word;
                carry_fill[s] <= total[1:0];
            end
        end
    end

    always @(posedge clk_fab) begin
        if (beat_take) begin
            carry_data[r_slice] <= total >= 4'd4 ? frame_words[223:128] : frame_words[95:0];
        end
    end

    generate
        for (g = 0; g < 8; g = g + 1) begin : pop
            assign list_pop[g] = beat_take && burst_done && r_slice == g;
        end
    endgenerate

    assign pool_release = beat_take && burst_done;
    assign release_index = head_index;

    // slot state, cleared while the slot holds no reservation
    always @(posedge clk_fab) begin
        for (s = 0; s < 8; s = s + 1) begin
            if (!fab_rst_n || !slot_reserved[s]) begin
                dwords[s] <= 12'd0;
                failed[s] <= 1'b0;
                ended[s] <= 1'b0;
                outstanding[s] <= {COUNT_WIDTH{1'b0}};
            end else begin
                if (beat_take && head_slot == s[2:0]) begin
                    dwords[s] <= {1'b0, frame_dword} + {9'd0, taken};
                end
                if ((beat_take && head_slot == s[2:0] && r_error) || (read_take && read_abort && read_slot == s[2:0])) begin
                    failed[s] <= 1'b1;
                end
                if (beat_take && burst_done && head_end && head_slot == s[2:0]) begin
                    ended[s] <= 1'b1;
                end
                outstanding[s] <= outstanding[s]
                                  + {{(COUNT_WIDTH-1){1'b0}}, pool_take && read_slot == s[2:0]}
                                  - {{(COUNT_WIDTH-1){1'b0}}, beat_take && burst_done && head_slot == s[2:0]};
            end
        end
    end

    // completion pulses
    reg [7:0] done_reg;
    reg       done_error;
    reg       unexpected_reg;

    always @(posedge clk_fab) begin
        if (!fab_rst_n) begin
            done_reg <= 8'd0;
            unexpected_reg <= 1'b0;
        end else begin
            done_reg <= beat_take && burst_done ? 8'd1 << r_slice : 8'd0;
            unexpected_reg <= r_valid && sent_none[r_slice];
        end
    end

    always @(posedge clk_fab) begin
        if (beat_take && burst_done) begin
            done_error <= burst_error[r_slice] || r_error;
        end
    end

    // write stage, one or two consecutive words in the next fab_phase cycle
    // two consecutive words are always one even and one odd word, so the stage keeps them
    // by parity and each bank takes the word of its own parity
    wire [9:0]  base_word = {slot_base[9*head_slot +: 9], 1'b0};
    wire [9:0]  first_address = base_word + {1'b0, word};
    wire        first_odd = first_address[0];

    reg         write_even;
    reg         write_odd;
    reg  [8:0]  address_even;
    reg  [8:0]  address_odd;
    reg  [127:0] data_even;
    reg  [127:0] data_odd;

    always @(posedge clk_fab) begin
        if (!fab_rst_n) begin
            write_even <= 1'b0;
            write_odd <= 1'b0;
        end else begin
            write_even <= beat_take && (!first_odd || two_words);
            write_odd <= beat_take && (first_odd || two_words);
        end
    end

    always @(posedge clk_fab) begin
        address_even <= first_address[9:1] + {8'd0, first_odd};
        address_odd <= first_address[9:1];
        data_even <= first_odd ? frame_words[255:128] : frame_words[127:0];
        data_odd <= first_odd ? frame_words[127:0] : frame_words[255:128];
    end

    // banks, word w in bank w mod 4
    // writes use the fab_phase cycle and framer reads the link_start cycle, so a bank
    // never sees both
    wire         fetch_now = fetch_valid && link_start;
    wire [3:0]   bank_enable;
    wire [3:0]   bank_write;
    wire [7:0]   bank_address [0:3];
    wire [127:0] bank_write_data [0:3];
    wire [127:0] bank_read_data [0:3];

    generate
        for (g = 0; g < 4; g = g + 1) begin : bank
            wire       odd = g % 2 == 1;
            wire       upper = g >= 2;
            wire [8:0] address = odd ? address_odd : address_even;
            wire       write_here = (odd ? write_odd : write_even) && address[0] == upper;
            wire       fetch_here = fetch_now && fetch_beat[0] == upper;

            assign bank_write[g] = fab_phase && write_here;
            assign bank_enable[g] = bank_write[g] || fetch_here;
            assign bank_address[g] = fab_phase ? address[8:1] : fetch_beat[8:1];
            assign bank_write_data[g] = odd ? data_odd : data_even;
            assign bank_data[128*g +: 128] = bank_read_data[g];
        end
    endgenerate

    rab_sram_256x128 u_bank0 (
        .clk        (clk_core),
        .enable     (bank_enable[0]),
        .write      (bank_write[0]),
        .address    (bank_address[0]),
        .write_data (bank_write_data[0]),
        .read_data  (bank_read_data[0])
    );

    rab_sram_256x128 u_bank1 (
        .clk        (clk_core),
        .enable     (bank_enable[1]),
        .write      (bank_write[1]),
        .address    (bank_address[1]),
        .write_data (bank_write_data[1]),
        .read_data  (bank_read_data[1])
    );

    rab_sram_256x128 u_bank2 (
        .clk        (clk_core),
        .enable     (bank_enable[2]),
        .write      (bank_write[2]),
        .address    (bank_address[2]),
        .write_data (bank_write_data[2]),
        .read_data  (bank_read_data[2])
    );

    rab_sram_256x128 u_bank3 (
        .clk        (clk_core),
        .enable     (bank_enable[3]),
        .write      (bank_write[3]),
        .address    (bank_address[3]),
        .write_data (bank_write_data[3]),
        .read_data  (bank_read_data[3])
    );

    // slot progress for the framer
    // the framer runs on clk_link, so the progress is copied into clk_core registers that
    // change only at edges that are neither clk_fab nor clk_link edges
    reg [95:0] progress_dwords;
    reg [7:0]  progress_settled;

    always @(posedge clk_core) begin
        if (!fab_phase) begin
            for (s = 0; s < 8; s = s + 1) begin
                progress_dwords[12*s +: 12] <= dwords[s];
                progress_settled[s] <= ended[s] || (failed[s] && outstanding[s] == {COUNT_WIDTH{1'b0}});
            end
        end
    end

    assign slot_dwords = progress_dwords;
    assign slot_settled = progress_settled;

    assign r_unexpected = unexpected_reg;
    assign read_done = done_reg;
    assign read_error = done_error;

    assign idle = &list_empty && !write_even && !write_odd;

endmodule
