`timescale 1ns/1ps

module four_state_tb;

    localparam real CORE_PERIOD = 0.941;
    localparam real CORE_HIGH = 0.471;
    localparam real CORE_LOW = CORE_PERIOD - CORE_HIGH;
    localparam real RING_PERIOD = 5.0;
    localparam real RING_OFFSET = 1.3;
    localparam int  HOLD_CYCLES = 32;

    // inputs
    logic           clk_core = 1'b0;
    logic           clk_ring = 1'b0;
    logic           rst_core_n = 1'bx;
    logic           rst_ring_n = 1'bx;
    logic           test_mode = 1'b0;
    logic           scan_en = 1'b0;
    logic [103:0]   scan_in = '0;
    logic           tl_rx_valid = 1'b0;
    logic [255:0]   tl_rx_data;
    logic           tl_rx_first;
    logic           tl_rx_last;
    logic [5:0]     tl_rx_bytes;
    logic           tl_tx_ready = 1'b1;
    logic           axi_awready = 1'b1;
    logic           axi_wready = 1'b1;
    logic           axi_bvalid = 1'b0;
    logic [5:0]     axi_bid;
    logic [1:0]     axi_bresp;
    logic           axi_arready = 1'b1;
    logic           axi_rvalid = 1'b0;
    logic [5:0]     axi_rid;
    logic [127:0]   axi_rdata;
    logic [1:0]     axi_rresp;
    logic           axi_rlast;
    logic           ring_in_valid = 1'b0;
    logic [63:0]    ring_in_data;

    // outputs
    wire            clk_link_out;
    wire            clk_fab_out;
    wire [103:0]    scan_out;
    wire            tl_rx_ready;
    wire            tl_tx_valid;
    wire [255:0]    tl_tx_data;
    wire            tl_tx_first;
    wire            tl_tx_last;
    wire [5:0]      tl_tx_bytes;
    wire            axi_awvalid;
    wire [5:0]      axi_awid;
    wire [39:0]     axi_awaddr;
    wire [7:0]      axi_awlen;
    wire [2:0]      axi_awsize;
    wire [1:0]      axi_awburst;
    wire [3:0]      axi_awcache;
    wire [2:0]      axi_awprot;
    wire            axi_wvalid;
    wire [127:0]    axi_wdata;
    wire [15:0]     axi_wstrb;
    wire            axi_wlast;
    wire            axi_bready;
    wire            axi_arvalid;
    wire [5:0]      axi_arid;
    wire [39:0]     axi_araddr;
    wire [7:0]      axi_arlen;
    wire [2:0]      axi_arsize;
    wire [1:0]      axi_arburst;
    wire [3:0]      axi_arcache;
    wire [2:0]      axi_arprot;
    wire            axi_rready;
    wire            ring_out_valid;
    wire [63:0]     ring_out_data;

    rab_top dut (.*);

    // settings
    int cycles = 400;
    int core_reset_cycles = 8;
    int ring_reset_cycles = 4;
    int verbose = 10;
    bit x_data = 0;
    bit strict = 0;

    string mode;

    initial begin
        void'($value$plusargs("cycles=%d", cycles));
        void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
        void'($value$plusargs("ring_reset_cycles=%d", ring_reset_cycles));
        void'($value$plusargs("verbose=%d", verbose));
        x_data = $test$plusargs("x_data");
        strict = $test$plusargs("strict");
        mode = strict ? "strict" : "control";
        if (x_data)
            mode = {mode, ",x_data"};

        // data inputs while their valid is 0
        {tl_rx_data, tl_rx_first, tl_rx_last, tl_rx_bytes} = x_data ? 'x : '0;
        {axi_bid, axi_bresp} = x_data ? 'x : '0;
        {axi_rid, axi_rdata, axi_rresp, axi_rlast} = x_data ? 'x : '0;
        ring_in_data = x_data ? 'x : '0;
    end

    // clocks
    always begin
        #(CORE_LOW) clk_core = 1'b1;
        #(CORE_HIGH) clk_core = 1'b0;
    end

    initial begin
        #(RING_OFFSET);
        forever begin
            clk_ring = 1'b1;
            #(RING_PERIOD / 2);
            clk_ring = 1'b0;
            #(RING_PERIOD / 2);
        end
    end

    // resets
    realtime core_release_time = -1;
    realtime ring_release_time = -1;
    bit core_released = 0;
    bit ring_released = 0;
    int core_edges_in_reset = 0;
    int ring_edges_in_reset = 0;

    initial begin
        #0.1;
        rst_core_n = 1'b0;
        rst_ring_n = 1'b0;
    end

    always @(posedge clk_core) begin
        if (rst_core_n === 1'b0) begin
            core_edges_in_reset++;
            if (core_edges_in_reset == core_reset_cycles) begin
                #(CORE_PERIOD / 2);
                rst_core_n = 1'b1;
                core_release_time = $realtime;
                core_released = 1;
            end
        end
    end

    always @(posedge clk_ring) begin
        if (rst_ring_n === 1'b0) begin
            ring_edges_in_reset++;
            if (ring_edges_in_reset == ring_reset_cycles) begin
                #(RING_PERIOD / 2);
                rst_ring_n = 1'b1;
                ring_release_time = $realtime;
                ring_released = 1;
            end
        end
    end

    // sampling
    localparam int CONTROL_COUNT = 13;
    wire [CONTROL_COUNT-1:0] control = {axi_wlast, tl_tx_last, tl_tx_first, ring_out_valid, axi_rready,
                                        axi_bready, axi_arvalid, axi_wvalid, axi_awvalid, tl_tx_valid,
                                        tl_rx_ready, clk_fab_out, clk_link_out};
    string names [CONTROL_COUNT] = '{"clk_link_out", "clk_fab_out", "tl_rx_ready", "tl_tx_valid",
                                     "axi_awvalid", "axi_wvalid", "axi_arvalid", "axi_bready", "axi_rready",
                                     "ring_out_valid", "tl_tx_first", "tl_tx_last", "axi_wlast"};
    localparam int JUDGED_COUNT = 10;     // judged in every mode
    localparam int RING_INDEX = 9;
    wire [6:0] handshakes = {axi_rready, axi_bready, axi_arvalid, axi_wvalid, axi_awvalid, tl_tx_valid,
                             tl_rx_ready};

    // counts
    int core_cycle = 0;                   // edges since the core release
    int samples = 0;
    int unknown = 0;
    int hold_samples = 0;
    int hold_open = 0;
    int per_output [CONTROL_COUNT];
    int info_unknown [CONTROL_COUNT];     // qualified outputs
    int in_reset_unknown = 0;             // after 3 cycles of assertion
    int payload_unknown = 0;
    int payload_samples = 0;
    int scan_unknown = 0;
    int first_open = -1;
    bit done = 0;

    task automatic sample(string phase);
        int limit;
        limit = strict ? CONTROL_COUNT : JUDGED_COUNT;
        for (int i = 0; i < CONTROL_COUNT; i++) begin
            bit released;
            released = i == RING_INDEX ? ring_released : core_released;
            if (!released) begin
                if (i < JUDGED_COUNT && core_edges_in_reset > 3 && $isunknown(control[i]))
                    in_reset_unknown++;
                continue;
            end
            if (i < limit) begin
                samples++;
                if ($isunknown(control[i])) begin
                    unknown++;
                    per_output[i]++;
                    if (unknown <= verbose)
                        $display("UNKNOWN %s = %b at %0.3f ns, after clk_core edge %0d from the release (%s)",
                                 names[i], control[i], $realtime, core_cycle, phase);
                end
            end else if ($isunknown(control[i])) begin
                info_unknown[i]++;
            end
        end
        if (core_released) begin
            payload_samples++;
            if ($isunknown({tl_tx_data, tl_tx_bytes, axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst,
                            axi_awcache, axi_awprot, axi_wdata, axi_wstrb, axi_arid, axi_araddr, axi_arlen,
                            axi_arsize, axi_arburst, axi_arcache, axi_arprot, ring_out_data}))
                payload_unknown++;
            if ($isunknown(scan_out))
                scan_unknown++;
            if (core_cycle < HOLD_CYCLES) begin
                hold_samples++;
                if (handshakes !== 7'd0) begin
                    hold_open++;
                    if (hold_open <= verbose)
                        $display("HOLD handshakes %b (rx_ready tx_valid aw w ar bready rready, LSB first) at %0.3f ns, after edge %0d",
                                 handshakes, $realtime, core_cycle);
                end
            end else if (first_open < 0 && handshakes !== 7'd0) begin
                first_open = core_cycle;
            end
        end
    endtask

    always @(posedge clk_core) begin
        #(CORE_PERIOD / 4);
        sample("high");
    end

    always @(negedge clk_core) begin
        #(CORE_PERIOD / 4);
        sample("low");
    end

    // count and finish in one process so that both see the same edge
    always @(posedge clk_core) begin
        if (core_released)
            core_cycle++;
        if (core_cycle == cycles && !done) begin
            done = 1;
            for (int i = 0; i < CONTROL_COUNT; i++)
                if (per_output[i] != 0)
                    $display("OUTPUT %s unknown in %0d samples", names[i], per_output[i]);
            for (int i = JUDGED_COUNT; i < CONTROL_COUNT; i++)
                if (!strict)
                    $display("INFO %s (qualified by its valid, not judged) unknown in %0d of the samples",
                             names[i], info_unknown[i]);
            $display("INFO data and field outputs (qualified, not judged) unknown in %0d of %0d sample times",
                     payload_unknown, payload_samples);
            $display("INFO scan_out (scan data, not judged) unknown in %0d of %0d sample times",
                     scan_unknown, payload_samples);
            $display("INFO judged outputs unknown during the assertion, after its first 3 cycles: %0d samples",
                     in_reset_unknown);
            $display("INFO resets: rst_core_n %0d clk_core edges, released at %0.3f ns; rst_ring_n %0d clk_ring edges, released at %0.3f ns",
                     core_edges_in_reset, core_release_time, ring_edges_in_reset, ring_release_time);
            $display("INFO handshakes first leave 0 after clk_core edge %0d from the release", first_open);
            $display("RESULT outputs=%0d samples=%0d unknown=%0d hold_samples=%0d hold_open=%0d cycles=%0d mode=%s",
                     strict ? CONTROL_COUNT : JUDGED_COUNT, samples, unknown, hold_samples, hold_open, cycles,
                     mode);
            $finish;
        end
    end

    initial begin
        #(100000.0);
        $display("RESULT timeout");
        $finish;
    end

endmodule
