`timescale 1ns/1ps

package rab_bench_pkg;

  import rab_model_pkg::*;

  // host memory behaviour
  int aw_ready_percent = 100;
  int w_ready_percent = 100;
  int ar_ready_percent = 100;
  bit aw_hold = 0;
  bit w_hold = 0;
  bit ar_hold = 0;
  bit b_hold = 0;
  bit r_hold = 0;
  int write_latency_low = 2;
  int write_latency_high = 24;
  int read_latency_low = 2;
  int read_latency_high = 24;
  bit read_interleave = 1;
  bit ready_after_valid = 0;
  // awready and arready stay low from the address of a burst that will fail until its error response
  bit hold_to_error = 0;

  class address_range;
    bit [39:0] low;
    bit [39:0] high;
    int latency;
  endclass

  address_range write_errors [$];
  address_range read_errors [$];
  address_range slow_reads [$];
  address_range slow_writes [$];
  int unexpected_b_ids [$];
  int unexpected_r_ids [$];
  int axi_requests = 0;

  function automatic void add_range(ref address_range list [$], input bit [39:0] low, input bit [39:0] high,
                                    input int latency = 0);
    address_range r;
    r = new;
    r.low = low;
    r.high = high;
    r.latency = latency;
    list.push_back(r);
  endfunction

  function automatic int range_hit(ref address_range list [$], input bit [39:0] low, input bit [39:0] high);
    foreach (list[i])
      if (low <= list[i].high && high >= list[i].low)
        return i;
    return -1;
  endfunction

  // transport
  frame source_queue [$];
  int source_gap_percent = 0;
  bit source_hold = 0;
  int source_frames_taken = 0;
  int source_headers_taken = 0;
  int sink_ready_percent = 100;
  bit sink_hold = 0;
  int sink_frames = 0;
  bit record_beats = 0;
  realtime rx_beat_times [$];
  realtime tx_beat_times [$];

  // register ring
  class ring_access;
    bit [1:0] kind;
    bit [3:0] node;
    bit [9:0] address;
    bit [31:0] data;
    bit [7:0] serial;
    bit done;
    bit lost;
    bit taken;
    bit [1:0] response_kind;
    bit [31:0] response_data;
    realtime send_time;
    realtime response_time;
    int retries;
  endclass

  ring_access ring_requests [$];
  ring_access ring_first_access = null;
  int ring_send_percent = 60;
  int ring_junk_percent = 5;
  int ring_retry_limit = 4000;

  // resets and clocks
  real ring_period_ns = 5.0;
  bit core_reset_n_level = 0;
  bit ring_reset_n_level = 0;
  bit neighbor_reset_level = 1;
  int neighbor_resets = 0;
  realtime last_link_edge_time = 0;
  realtime last_fab_edge_time = 0;
  bit source_in_frame = 0;
  int source_stall_count = 0;
  bit idle_watch = 0;
  bit test_mode_level = 0;
  bit bypass_watch = 0;
  bit clock_checks_off = 0;
  bit trace_ring = 0;
  bit trace_axi = 0;
  int fab_edges = 0;
  int link_edges = 0;
  bit core_in_reset = 1;
  bit ring_in_reset = 1;
  realtime core_assert_time = 0;
  realtime core_release_time = 0;
  realtime ring_assert_time = 0;
  realtime ring_release_time = 0;

  // clk_core rising edges since rst_core_n rose, counted at or after the edge itself
  real core_edge_phase = 0;

  function automatic int core_edge_index(realtime now);
    real first;
    if (core_in_reset)
      return 0;
    first = core_edge_phase + $ceil((core_release_time - core_edge_phase) / period_ns) * period_ns;
    if (now < first - 0.0005)
      return 0;
    return int'($floor((now - first + 0.0005) / period_ns)) + 1;
  endfunction

  int ready_slack_cycles = 0;
  // words at edges less than three clk_ring cycles after rst_ring_n rises may be dropped
  int ring_ready_slack = 3;

  // a port's gate follows the hold at its own clock's next edge, so the first transfer comes
  // one period of that clock after the hold
  function automatic bit ready_due(realtime now, int port_period_cycles);
    return !core_in_reset && core_edge_index(now) > 32 + port_period_cycles + ready_slack_cycles;
  endfunction

  function automatic bit port_hold(realtime now);
    return core_in_reset || core_edge_index(now) <= 32;
  endfunction

endpackage
