// Four-state reset check of rab_top (run by tests/four_state_reset.sh).
//
// Nothing in the block has an initial value, so every register starts X. Both resets
// are asserted at the start and held for their minimum lengths from doc/interface.rst
// (Resets): 8 clk_core cycles for rst_core_n and 4 clk_ring cycles for rst_ring_n. The
// block then idles with every input at its idle value, and each control output is
// sampled twice in every clk_core cycle (a quarter period after each edge of clk_core)
// from the release of its reset on. A sample that is X or Z counts as unknown.
//
// Control outputs: the two forwarded clocks, every valid and ready of the tl_ and axi_
// ports, and ring_out_valid. The other outputs are qualified by a valid (tl_tx_data,
// _first, _last, _bytes; the axi_ address, ID, length, data, strobe and last fields;
// ring_out_data) and may be unknown while it is 0, as AXI4 and the interface's stream
// rules allow, or they are scan data (scan_out, read only with scan_en). Those are
// counted and reported, not judged; +strict judges tl_tx_first, tl_tx_last and
// axi_wlast as control as well.
//
// The handshake outputs must also be 0 for the 32 clk_core cycles after rst_core_n
// rises (interface, Resets), which needs them known as well: every sample taken before
// the 32nd rising edge of clk_core after the release. That is the minimum; each port
// may open later, at its own clock's next edge, which this check does not pin down.
//
// plusargs: +cycles=N idle clk_core cycles after the core release (400)
//           +core_reset_cycles=N, +ring_reset_cycles=N (8 and 4, the minimums)
//           +x_data     data inputs X while their valid is 0 (default 0)
//           +strict     first and last outputs judged as control
//           +verbose=N  unknown samples printed (10)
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

    // clocks: clk_core from its first rising edge at CORE_LOW, clk_ring asynchronous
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

    // resets: unknown at power-up, asserted together, each released after its minimum
    // number of its own clock's rising edges, between edges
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
    localparam int NCONTROL = 13;
    wire [NCONTROL-1:0] control = {axi_wlast, tl_tx_last, tl_tx_first, ring_out_valid, axi_rready,
                                   axi_bready, axi_arvalid, axi_wvalid, axi_awvalid, tl_tx_valid,
                                   tl_rx_ready, clk_fab_out, clk_link_out};
    string names [NCONTROL] = '{"clk_link_out", "clk_fab_out", "tl_rx_ready", "tl_tx_valid",
                                "axi_awvalid", "axi_wvalid", "axi_arvalid", "axi_bready", "axi_rready",
                                "ring_out_valid", "tl_tx_first", "tl_tx_last", "axi_wlast"};
    localparam int NJUDGED = 10;          // the first ten are control in every mode
    localparam int RING_INDEX = 9;
    wire [6:0] handshakes = {axi_rready, axi_bready, axi_arvalid, axi_wvalid, axi_awvalid, tl_tx_valid,
                             tl_rx_ready};

    int core_cycle = 0;                   // clk_core rising edges since rst_core_n rose
    int samples = 0;                      // judged output samples
    int unknown = 0;                      // judged samples that were X or Z
    int hold_samples = 0;
    int hold_open = 0;                    // handshake samples not 0 within the hold
    int per_output [NCONTROL];
    int info_unknown [NCONTROL];          // qualified outputs, not judged
    int in_reset_unknown = 0;             // judged outputs during the assertion, after 3 cycles
    int payload_unknown = 0;              // samples with any other output bit unknown
    int payload_samples = 0;
    int scan_unknown = 0;                 // samples with scan_out unknown
    int first_open = -1;                  // core cycle in which the handshakes first leave 0
    bit done = 0;


    task automatic sample(string phase);
        int limit;
        limit = strict ? NCONTROL : NJUDGED;
        for (int i = 0; i < NCONTROL; i++) begin
            bit released;
            released = i == RING_INDEX ? ring_released : core_released;
            if (!released) begin
                if (i < NJUDGED && core_edges_in_reset > 3 && $isunknown(control[i]))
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

    // the count and the end in one process, so that they see the same edge
    always @(posedge clk_core) begin
        if (core_released)
            core_cycle++;
        if (core_cycle == cycles && !done) begin
            done = 1;
            for (int i = 0; i < NCONTROL; i++)
                if (per_output[i] != 0)
                    $display("OUTPUT %s unknown in %0d samples", names[i], per_output[i]);
            for (int i = NJUDGED; i < NCONTROL; i++)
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
                     strict ? NCONTROL : NJUDGED, samples, unknown, hold_samples, hold_open, cycles,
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
