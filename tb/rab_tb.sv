`timescale 1ns/1ps

module rab_tb;

  import rab_model_pkg::*;
  import rab_bench_pkg::*;
  import rab_test_pkg::*;

  localparam real RING_OFFSET = 1.337;

  logic clk_core = 0;
  logic clk_ring = 0;
  wire rst_core_n;
  wire rst_ring_n;
  wire neighbor_reset;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [103:0] scan_in = 0;
  wire [103:0] scan_out;
  wire clk_link_out;
  wire clk_fab_out;

  wire tl_rx_valid;
  wire tl_rx_ready;
  wire [255:0] tl_rx_data;
  wire tl_rx_first;
  wire tl_rx_last;
  wire [5:0] tl_rx_bytes;
  wire tl_tx_valid;
  wire tl_tx_ready;
  wire [255:0] tl_tx_data;
  wire tl_tx_first;
  wire tl_tx_last;
  wire [5:0] tl_tx_bytes;

  wire axi_awvalid;
  wire axi_awready;
  wire [5:0] axi_awid;
  wire [39:0] axi_awaddr;
  wire [7:0] axi_awlen;
  wire [2:0] axi_awsize;
  wire [1:0] axi_awburst;
  wire [3:0] axi_awcache;
  wire [2:0] axi_awprot;
  wire axi_wvalid;
  wire axi_wready;
  wire [127:0] axi_wdata;
  wire [15:0] axi_wstrb;
  wire axi_wlast;
  wire axi_bvalid;
  wire axi_bready;
  wire [5:0] axi_bid;
  wire [1:0] axi_bresp;
  wire axi_arvalid;
  wire axi_arready;
  wire [5:0] axi_arid;
  wire [39:0] axi_araddr;
  wire [7:0] axi_arlen;
  wire [2:0] axi_arsize;
  wire [1:0] axi_arburst;
  wire [3:0] axi_arcache;
  wire [2:0] axi_arprot;
  wire axi_rvalid;
  wire axi_rready;
  wire [5:0] axi_rid;
  wire [127:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire axi_rlast;

  wire ring_in_valid;
  wire [63:0] ring_in_data;
  wire ring_out_valid;
  wire [63:0] ring_out_data;

  rab_top dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .clk_link_out   (clk_link_out),
    .clk_fab_out    (clk_fab_out),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .tl_rx_valid    (tl_rx_valid),
    .tl_rx_ready    (tl_rx_ready),
    .tl_rx_data     (tl_rx_data),
    .tl_rx_first    (tl_rx_first),
    .tl_rx_last     (tl_rx_last),
    .tl_rx_bytes    (tl_rx_bytes),
    .tl_tx_valid    (tl_tx_valid),
    .tl_tx_ready    (tl_tx_ready),
    .tl_tx_data     (tl_tx_data),
    .tl_tx_first    (tl_tx_first),
    .tl_tx_last     (tl_tx_last),
    .tl_tx_bytes    (tl_tx_bytes),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_awcache    (axi_awcache),
    .axi_awprot     (axi_awprot),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_arcache    (axi_arcache),
    .axi_arprot     (axi_arprot),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  rab_transport_source u_source (
    .clk_link_out   (clk_link_out),
    .neighbor_reset (neighbor_reset),
    .tl_rx_valid    (tl_rx_valid),
    .tl_rx_ready    (tl_rx_ready),
    .tl_rx_data     (tl_rx_data),
    .tl_rx_first    (tl_rx_first),
    .tl_rx_last     (tl_rx_last),
    .tl_rx_bytes    (tl_rx_bytes)
  );

  rab_transport_sink u_sink (
    .clk_link_out   (clk_link_out),
    .neighbor_reset (neighbor_reset),
    .tl_tx_valid    (tl_tx_valid),
    .tl_tx_ready    (tl_tx_ready),
    .tl_tx_data     (tl_tx_data),
    .tl_tx_first    (tl_tx_first),
    .tl_tx_last     (tl_tx_last),
    .tl_tx_bytes    (tl_tx_bytes)
  );

  rab_axi_memory u_memory (
    .clk_fab_out    (clk_fab_out),
    .neighbor_reset (neighbor_reset),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_awcache    (axi_awcache),
    .axi_awprot     (axi_awprot),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_arcache    (axi_arcache),
    .axi_arprot     (axi_arprot),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast)
  );

  rab_ring_master u_ring (
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  string test_name;
  int unsigned seed = 0;
  real high_ns = 0;
  real low_ns = 0;
  real budget_cycles = 0;
  rab_test test;

  assign rst_core_n = core_reset_n_level;
  assign rst_ring_n = ring_reset_n_level;
  assign neighbor_reset = neighbor_reset_level;

  always @(negedge clk_core)
    test_mode <= test_mode_level;

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    core_edge_phase = low_ns;
    fork
      forever begin
        #(low_ns) clk_core = 1;
        #(high_ns) clk_core = 0;
      end
      begin
        #(RING_OFFSET);
        forever begin
          clk_ring = 1;
          #(ring_period_ns / 2);
          clk_ring = 0;
          #(ring_period_ns / 2);
        end
      end
    join_none
  end

  // reset and clock checks
  realtime last_fab_edge = 0;
  realtime last_link_edge = 0;

  function automatic bit on_core_edge(realtime now);
    real n;
    n = (now - core_edge_phase) / period_ns;
    return n - $floor(n + 0.5) < 0.002 && $floor(n + 0.5) - n < 0.002;
  endfunction

  // the divided clocks start two edges after the core synchronizer, which releases at the
  // second or third clk_core edge after rst_core_n rises
  always @(posedge clk_fab_out) begin
    last_fab_edge_time = $realtime;
    if (!core_in_reset && !clock_checks_off) begin
      if (!on_core_edge($realtime))
        fail("clk_fab_out rises off a clk_core rising edge");
      if (last_fab_edge < core_release_time && (core_edge_index($realtime) < 5 || core_edge_index($realtime) > 6))
        fail($sformatf("clk_fab_out starts at clk_core edge %0d after rst_core_n rose, expected 5 or 6",
                       core_edge_index($realtime)));
      if (fab_edges > 1 && ($realtime - last_fab_edge - 2 * period_ns > 0.002 ||
                            2 * period_ns - ($realtime - last_fab_edge) > 0.002))
        fail("clk_fab_out period is not two clk_core periods");
      fab_edges++;
    end
    last_fab_edge = $realtime;
  end

  always @(posedge clk_link_out) begin
    last_link_edge_time = $realtime;
    if (!core_in_reset && !clock_checks_off) begin
      if (!on_core_edge($realtime))
        fail("clk_link_out rises off a clk_core rising edge");
      if (last_link_edge < core_release_time && (core_edge_index($realtime) < 5 || core_edge_index($realtime) > 6))
        fail($sformatf("clk_link_out starts at clk_core edge %0d after rst_core_n rose, expected 5 or 6",
                       core_edge_index($realtime)));
      if (link_edges > 1 && ($realtime - last_link_edge - 4 * period_ns > 0.002 ||
                             4 * period_ns - ($realtime - last_link_edge) > 0.002))
        fail("clk_link_out period is not four clk_core periods");
      link_edges++;
    end
    last_link_edge = $realtime;
  end

  always @(negedge clk_core) begin
    if (!test_mode_level && !rst_core_n && $realtime - core_assert_time > 5 * period_ns &&
        (clk_fab_out !== 1'b0 || clk_link_out !== 1'b0))
      fail("clk_fab_out or clk_link_out still runs five clk_core cycles into rst_core_n");
    if (!test_mode_level && !core_in_reset && !clock_checks_off && $realtime - core_release_time > 5 * period_ns &&
        $realtime - core_release_time < 6 * period_ns && (fab_edges == 0 || link_edges == 0))
      fail("clk_fab_out or clk_link_out has not started five clk_core cycles after rst_core_n rose");
  end

  always @(negedge clk_core) begin
    if (bypass_watch && (clk_fab_out !== 1'b0 || clk_link_out !== 1'b0))
      fail("clk_fab_out or clk_link_out high while clk_core is low in test_mode");
  end

  always @(posedge clk_core) begin
    #(0.1 * period_ns);
    if (bypass_watch && (clk_fab_out !== 1'b1 || clk_link_out !== 1'b1))
      fail("clk_fab_out or clk_link_out low while clk_core is high in test_mode");
  end

  always @(negedge clk_core) begin
    if (!test_mode_level && (!rst_core_n && $realtime - core_assert_time > 1.5 * period_ns ||
                             !core_in_reset && core_edge_index($realtime) <= 31)) begin
      if ({tl_rx_ready, tl_tx_valid, axi_awvalid, axi_wvalid, axi_arvalid, axi_bready, axi_rready} !== 7'd0)
        fail($sformatf("ready or valid high in reset (rx_ready %b tx_valid %b aw %b w %b ar %b bready %b rready %b)",
                       tl_rx_ready, tl_tx_valid, axi_awvalid, axi_wvalid, axi_arvalid, axi_bready, axi_rready));
    end
  end

  always @(negedge clk_ring) begin
    if (!rst_ring_n && $realtime - ring_assert_time > ring_period_ns && ring_out_valid !== 1'b0)
      fail("ring_out_valid high while rst_ring_n is asserted");
  end

  always @(negedge clk_core) begin
    if (idle_watch && (tl_tx_valid !== 1'b0 || axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0 || axi_arvalid !== 1'b0 ||
                       ring_out_valid !== 1'b0 || axi_bready !== 1'b1 || axi_rready !== 1'b1))
      fail($sformatf("idle block moves (tx_valid %b aw %b w %b ar %b ring %b bready %b rready %b)", tl_tx_valid,
                     axi_awvalid, axi_wvalid, axi_arvalid, ring_out_valid, axi_bready, axi_rready));
  end

  always @(posedge clk_fab_out) begin
    touch();
  end

  // port trace for debugging
  bit trace_ports = 0;
  logic [7:0] traced = 0;

  always @(negedge clk_core) begin
    if (trace_ports && {tl_rx_valid, tl_rx_ready, tl_tx_valid, axi_awvalid, axi_wvalid, axi_arvalid, axi_bready,
                        axi_rready} !== traced) begin
      traced = {tl_rx_valid, tl_rx_ready, tl_tx_valid, axi_awvalid, axi_wvalid, axi_arvalid, axi_bready, axi_rready};
      $display("%0.3f ns edge %0d: rx %b%b tx_valid %b aw %b w %b ar %b bready %b rready %b", $realtime,
               core_edge_index($realtime), traced[7], traced[6], traced[5], traced[4], traced[3], traced[2], traced[1],
               traced[0]);
    end
  end

  // watchdog
  initial begin
    #1;
    wait (budget_cycles > 0);
    #(budget_cycles * period_ns);
    fail($sformatf("watchdog: %s ran past its budget of %0.0f core cycles", test_name, budget_cycles));
  end


  initial begin
    int verbose_level;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace_ports = $test$plusargs("trace_ports");
    trace_ring = $test$plusargs("trace_ring");
    trace_axi = $test$plusargs("trace_axi");
    void'($value$plusargs("ready_slack=%d", ready_slack_cycles));
    void'($value$plusargs("ring_slack=%d", ring_ready_slack));
    void'($value$plusargs("ring_junk=%d", ring_junk_percent));
    lenient_data_out_close = $test$plusargs("lenient_data_out_close");
    if ($value$plusargs("verbose=%d", verbose_level))
      verbose = verbose_level != 0;
    seed_random(seed);
    budget_cycles = 0;
    #0.01;
    test = new;
    budget_cycles = test.test_budget(test_name);
    if ($test$plusargs("budget_cycles="))
      void'($value$plusargs("budget_cycles=%f", budget_cycles));
    test.start_block();
    test.run_test(test_name);
    $display("BENCH PASS");
    $finish;
  end

endmodule
