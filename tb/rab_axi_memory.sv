`timescale 1ns/1ps

module rab_axi_memory (
  input  logic         clk_fab_out,
  input  logic         neighbor_reset,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [5:0]   axi_awid,
  input  logic [39:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  input  logic [3:0]   axi_awcache,
  input  logic [2:0]   axi_awprot,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [127:0] axi_wdata,
  input  logic [15:0]  axi_wstrb,
  input  logic         axi_wlast,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [5:0]   axi_bid,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [5:0]   axi_arid,
  input  logic [39:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  input  logic [3:0]   axi_arcache,
  input  logic [2:0]   axi_arprot,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [5:0]   axi_rid,
  output logic [127:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast
);

  import rab_model_pkg::*;
  import rab_bench_pkg::*;

  class write_burst;
    bit [5:0] id;
    bit [39:0] address;
    int length;
    realtime aw_time;
    realtime valid_time;
    bit [127:0] data [4];
    bit [15:0] strobe [4];
    int beats;
  endclass

  class write_response;
    bit [5:0] id;
    longint due;
    bit [1:0] response;
    line_write handle;
  endclass

  class read_response;
    bit [5:0] id;
    bit [39:0] address;
    int length;
    int beat;
    longint due;
    int error_beat;
    int tag;
    bit refill;
    bit unexpected;
    bit hold;
  endclass

  logic awready_q = 0;
  logic wready_q = 0;
  logic arready_q = 0;
  logic bvalid_q = 0;
  logic [5:0] bid_q = 0;
  logic [1:0] bresp_q = 0;
  logic rvalid_q = 0;
  logic [5:0] rid_q = 0;
  logic [127:0] rdata_q = 0;
  logic [1:0] rresp_q = 0;
  logic rlast_q = 0;

  assign axi_awready = awready_q & ~neighbor_reset;
  assign axi_wready = wready_q & ~neighbor_reset;
  assign axi_arready = arready_q & ~neighbor_reset;
  assign axi_bvalid = bvalid_q & ~neighbor_reset;
  assign axi_bid = bid_q;
  assign axi_bresp = bresp_q;
  assign axi_rvalid = rvalid_q & ~neighbor_reset;
  assign axi_rid = rid_q;
  assign axi_rdata = rdata_q;
  assign axi_rresp = rresp_q;
  assign axi_rlast = rlast_q;

  clocking cb @(posedge clk_fab_out);
    default input #1step output #0.05;
    input axi_awvalid, axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awcache, axi_awprot;
    input axi_wvalid, axi_wdata, axi_wstrb, axi_wlast;
    input axi_bready;
    input axi_arvalid, axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arcache, axi_arprot;
    input axi_rready;
    output awready_q, wready_q, arready_q;
    output bvalid_q, bid_q, bresp_q;
    output rvalid_q, rid_q, rdata_q, rresp_q, rlast_q;
  endclocking

  write_burst write_bursts [$];
  bit [127:0] early_data [$];
  bit [15:0] early_strobe [$];
  bit early_last [$];
  write_response write_responses [$];
  read_response read_responses [$];
  bit write_id_busy [64];
  longint cycle = 0;
  int seen_neighbor_resets = 0;

  int error_holds = 0;
  bit aw_ready_now = 0;
  bit w_ready_now = 0;
  bit ar_ready_now = 0;
  write_response b_now = null;
  read_response r_now = null;
  bit r_new = 0;
  bit [127:0] r_data_now = 0;
  bit [1:0] r_response_now = 0;

  bit aw_waiting = 0;
  bit [65:0] aw_last_payload = 0;
  realtime aw_valid_time = 0;
  bit ar_waiting = 0;
  bit [65:0] ar_last_payload = 0;
  realtime ar_valid_time = 0;
  bit w_waiting = 0;
  bit [144:0] w_last_payload = 0;

  function automatic void clear_state();
    write_bursts.delete();
    early_data.delete();
    early_strobe.delete();
    early_last.delete();
    write_responses.delete();
    read_responses.delete();
    foreach (write_id_busy[i])
      write_id_busy[i] = 0;
    b_now = null;
    r_now = null;
    aw_ready_now = 0;
    w_ready_now = 0;
    ar_ready_now = 0;
    aw_waiting = 0;
    ar_waiting = 0;
    w_waiting = 0;
    error_holds = 0;
  endfunction

  function automatic void check_request(string channel, bit [39:0] address, bit [7:0] length, bit [2:0] size,
                                        bit [1:0] burst, bit [3:0] cache, bit [2:0] prot);
    if (burst != 2'd1 || size != 3'd4 || length > 3 || cache != 4'b0011 || prot != 3'b000)
      fail($sformatf("%s %h burst %0d size %0d len %0d cache %b prot %b", channel, address, burst, size, length,
                     cache, prot));
    if (address[1:0] != 0)
      fail($sformatf("%s address %h is not 4-byte aligned", channel, address));
    if (int'(address[5:4]) + int'(length) > 3)
      fail($sformatf("%s %h len %0d crosses a 64-byte boundary", channel, address, length));
  endfunction

  function automatic void attach_beat(bit [127:0] data, bit [15:0] strobe, bit last);
    if (trace_axi)
      $display("%0.3f ns W strb %h last %0d data %h", $realtime, strobe, last, data);
    foreach (write_bursts[i]) begin
      write_burst w;
      w = write_bursts[i];
      if (w.beats <= w.length) begin
        w.data[w.beats] = data;
        w.strobe[w.beats] = strobe;
        if (last != (w.beats == w.length))
          fail($sformatf("W beat %0d of the burst to %h (len %0d) has wlast %0d", w.beats, w.address, w.length, last));
        w.beats++;
        return;
      end
    end
    early_data.push_back(data);
    early_strobe.push_back(strobe);
    early_last.push_back(last);
  endfunction

  function automatic void finish_write(write_burst w);
    bit [63:0] mask;
    bit [511:0] data;
    int first;
    int lowest;
    bit [39:0] first_byte;
    write_response b;
    line_write handle;
    bit error;
    int slow;
    mask = 0;
    data = 0;
    first = w.address[5:4];
    for (int b = 0; b <= w.length; b++)
      for (int i = 0; i < 16; i++)
        if (w.strobe[b][i]) begin
          mask[(first + b) * 16 + i] = 1;
          data[((first + b) * 16 + i) * 8 +: 8] = w.data[b][i * 8 +: 8];
        end
    if (w.strobe[0] == 0 || w.strobe[w.length] == 0)
      fail($sformatf("burst to %h len %0d has an empty first or last beat", w.address, w.length));
    lowest = 0;
    while (!w.strobe[0][lowest])
      lowest++;
    first_byte = {w.address[39:4], 4'd0} + 40'(lowest);
    if ({first_byte[39:2], 2'd0} != w.address)
      fail($sformatf("burst to %h starts with byte %h", w.address, first_byte));
    handle = match_write(w.address, w.length, mask, data, w.id, w.aw_time, w.valid_time);
    if (handle == null)
      return;
    error = range_hit(write_errors, {w.address[39:6], 6'd0}, {w.address[39:6], 6'h3F}) >= 0;
    if (!error)
      for (int b = 0; b <= w.length; b++)
        memory_write(w.address[39:4] + 36'(b), w.data[b], w.strobe[b]);
    b = new;
    b.id = w.id;
    slow = range_hit(slow_writes, {w.address[39:6], 6'd0}, {w.address[39:6], 6'h3F});
    b.due = cycle + (slow >= 0 ? slow_writes[slow].latency : random_range(write_latency_low, write_latency_high));
    b.response = error ? 2'(random_range(2, 3)) : 2'd0;
    b.handle = handle;
    write_responses.push_back(b);
  endfunction

  function automatic void take_write_address();
    write_burst w;
    check_request("AW", cb.axi_awaddr, cb.axi_awlen, cb.axi_awsize, cb.axi_awburst, cb.axi_awcache, cb.axi_awprot);
    if (write_id_busy[cb.axi_awid])
      fail($sformatf("AW ID %h reused before its B", cb.axi_awid));
    write_id_busy[cb.axi_awid] = 1;
    if (trace_axi)
      $display("%0.3f ns AW id %h addr %h len %0d", $realtime, cb.axi_awid, cb.axi_awaddr, cb.axi_awlen);
    w = new;
    w.id = cb.axi_awid;
    w.address = cb.axi_awaddr;
    w.length = cb.axi_awlen;
    w.aw_time = $realtime;
    if (hold_to_error && range_hit(write_errors, {cb.axi_awaddr[39:6], 6'd0}, {cb.axi_awaddr[39:6], 6'h3F}) >= 0)
      error_holds++;
    w.valid_time = aw_valid_time;
    w.beats = 0;
    write_bursts.push_back(w);
    axi_outstanding++;
    axi_requests++;
    while (early_data.size() != 0 && w.beats <= w.length) begin
      attach_beat(early_data.pop_front(), early_strobe.pop_front(), early_last.pop_front());
    end
  endfunction

  function automatic void take_read_address();
    read_response r;
    int slow;
    check_request("AR", cb.axi_araddr, cb.axi_arlen, cb.axi_arsize, cb.axi_arburst, cb.axi_arcache, cb.axi_arprot);
    if (trace_axi)
      $display("%0.3f ns AR id %h addr %h len %0d", $realtime, cb.axi_arid, cb.axi_araddr, cb.axi_arlen);
    r = new;
    r.id = cb.axi_arid;
    r.address = cb.axi_araddr;
    r.length = cb.axi_arlen;
    r.beat = 0;
    r.error_beat = -1;
    if (cb.axi_arid[2:0] == 3'b000) begin
      r.tag = match_read(cb.axi_arid, cb.axi_araddr, cb.axi_arlen, ar_valid_time);
      r.refill = 0;
    end else if (cb.axi_arid[2:0] == 3'b001) begin
      if (cb.axi_arlen != 3 || cb.axi_araddr[5:0] != 0)
        fail($sformatf("PRDT refill at %h len %0d", cb.axi_araddr, cb.axi_arlen));
      r.tag = refill_owner(cb.axi_arid, cb.axi_araddr);
      if (r.tag < 0) begin
        for (int local_tag = 0; local_tag < tags_per_slice; local_tag++) begin
          tag_state t;
          t = tags[cb.axi_arid[5:3] * tags_per_slice + local_tag];
          if (t.table_windows != 0 && cb.axi_araddr >= t.table_base && cb.axi_araddr < t.table_base + 40'h1000)
            $display("tag %0d (slice %0d, %0d a slice) has its PRDT at %h, %0d entries in %0d windows", t.number,
                     cb.axi_arid[5:3], tags_per_slice, t.table_base, t.prdt_entries, t.table_windows);
        end
        fail($sformatf("PRDT refill at %h (ID %h) is outside every PRDT of its slice", cb.axi_araddr, cb.axi_arid));
      end
      if (tags[r.tag].failed && ar_valid_time > tags[r.tag].fail_time + fail_slack_ns)
        fail($sformatf("tag %0d failed and still refills its PRDT", r.tag));
      request_after_failure(tags[r.tag], ERROR_REFILL, $realtime);
      if (tags[r.tag].last_window_address == cb.axi_araddr && tags[r.tag].last_window_use == tags[r.tag].use_id)
        fail($sformatf("tag %0d fetches the window at %h twice in a row", r.tag, cb.axi_araddr));
      tags[r.tag].last_window_address = cb.axi_araddr;
      tags[r.tag].last_window_use = tags[r.tag].use_id;
      tags[r.tag].refills_outstanding++;
      r.refill = 1;
    end else
      fail($sformatf("AR with ID %h", cb.axi_arid));
    slow = range_hit(slow_reads, r.address, r.address + 40'(16 * r.length + 15));
    r.due = cycle + (slow >= 0 ? slow_reads[slow].latency : random_range(read_latency_low, read_latency_high));
    if (range_hit(read_errors, r.address, r.address + 40'(16 * r.length + 15)) >= 0)
      r.error_beat = random_range(0, r.length);
    if (hold_to_error && r.error_beat >= 0) begin
      r.hold = 1;
      error_holds++;
    end
    read_responses.push_back(r);
    axi_outstanding++;
    axi_requests++;
  endfunction

  function automatic void read_beat_done(read_response r);
    if (r.unexpected && axi_unexpected < 64'hFFFF_FFFF)
      axi_unexpected++;
    if (r.beat == r.error_beat && !r.unexpected)
      r.error_beat = -2;
    if (r.beat < r.length) begin
      r.beat++;
      return;
    end
    foreach (read_responses[i])
      if (read_responses[i] == r) begin
        read_responses.delete(i);
        break;
      end
    if (r.hold)
      error_holds--;
    if (r.unexpected)
      return;
    axi_outstanding--;
    if (r.refill) begin
      tags[r.tag].refills_outstanding--;
      if (r.error_beat == -2)
        fail_tag(tags[r.tag], ERROR_REFILL, 0);
    end else
      read_answered(r.tag, r.error_beat == -2);
  endfunction

  function automatic read_response pick_read();
    read_response heads [$];
    bit [63:0] seen;
    seen = 0;
    foreach (read_responses[i]) begin
      read_response r;
      r = read_responses[i];
      if (seen[r.id])
        continue;
      seen[r.id] = 1;
      if (r.due <= cycle)
        heads.push_back(r);
    end
    if (heads.size() == 0)
      return null;
    return heads[random_range(0, heads.size() - 1)];
  endfunction

  function automatic bit [127:0] read_data(read_response r, output bit [1:0] response);
    bit [39:0] address;
    bit [127:0] data;
    response = 0;
    if (r.unexpected)
      return random128();
    address = {r.address[39:4], 4'd0} + 40'(16 * r.beat);
    data = memory_block(address[39:4]);
    if (r.beat == 0)
      for (int i = 0; i < 16; i++)
        if (i < r.address[3:0])
          data[i * 8 +: 8] = 8'(random32());
    if (r.beat == r.error_beat) begin
      response = 2'(random_range(2, 3));
      data = random128();
    end
    return data;
  endfunction

  initial forever begin
    @(cb);
    cycle++;
    if (neighbor_reset || seen_neighbor_resets != neighbor_resets) begin
      seen_neighbor_resets = neighbor_resets;
      clear_state();
      cb.awready_q <= 0;
      cb.wready_q <= 0;
      cb.arready_q <= 0;
      cb.bvalid_q <= 0;
      cb.rvalid_q <= 0;
      continue;
    end

    // ready outputs in reset and after
    if (ready_due($realtime, 2)) begin
      if (cb.axi_bready !== 1'b1 || cb.axi_rready !== 1'b1)
        fail($sformatf("bready %b rready %b out of reset", cb.axi_bready, cb.axi_rready));
    end else if (port_hold($realtime) && (cb.axi_bready !== 1'b0 || cb.axi_rready !== 1'b0 ||
                                          cb.axi_awvalid !== 1'b0 || cb.axi_wvalid !== 1'b0 || cb.axi_arvalid !== 1'b0))
      fail("AXI ready or valid high in the reset hold");

    // write response
    if (b_now != null && cb.axi_bready) begin
      foreach (write_responses[i])
        if (write_responses[i] == b_now) begin
          write_responses.delete(i);
          break;
        end
      if (trace_axi)
        $display("%0.3f ns B id %h resp %0d", $realtime, b_now.id, b_now.response);
      if (b_now.handle == null) begin
        if (axi_unexpected < 64'hFFFF_FFFF)
          axi_unexpected++;
      end else begin
        write_id_busy[b_now.id] = 0;
        axi_outstanding--;
        write_answered(b_now.handle, b_now.response != 0);
        if (hold_to_error && b_now.response != 0)
          error_holds--;
      end
      b_now = null;
    end

    // write address
    if (aw_waiting && (!cb.axi_awvalid || aw_last_payload != {cb.axi_awid, cb.axi_awaddr, cb.axi_awlen, cb.axi_awsize,
                                                            cb.axi_awburst, cb.axi_awcache, cb.axi_awprot}))
      fail("AW changed before it was taken");
    if (cb.axi_awvalid && !aw_waiting)
      aw_valid_time = $realtime;
    aw_waiting = 0;
    if (cb.axi_awvalid === 1'b1) begin
      if (aw_ready_now)
        take_write_address();
      else begin
        aw_waiting = 1;
        aw_last_payload = {cb.axi_awid, cb.axi_awaddr, cb.axi_awlen, cb.axi_awsize, cb.axi_awburst, cb.axi_awcache,
                           cb.axi_awprot};
      end
    end

    // write data
    if (w_waiting && (!cb.axi_wvalid || w_last_payload != {cb.axi_wdata, cb.axi_wstrb, cb.axi_wlast}))
      fail("W changed before it was taken");
    w_waiting = 0;
    if (cb.axi_wvalid === 1'b1) begin
      if (w_ready_now)
        attach_beat(cb.axi_wdata, cb.axi_wstrb, cb.axi_wlast);
      else begin
        w_waiting = 1;
        w_last_payload = {cb.axi_wdata, cb.axi_wstrb, cb.axi_wlast};
      end
    end
    while (write_bursts.size() != 0 && write_bursts[0].beats > write_bursts[0].length)
      finish_write(write_bursts.pop_front());

    // read address
    if (ar_waiting && (!cb.axi_arvalid || ar_last_payload != {cb.axi_arid, cb.axi_araddr, cb.axi_arlen, cb.axi_arsize,
                                                            cb.axi_arburst, cb.axi_arcache, cb.axi_arprot}))
      fail("AR changed before it was taken");
    if (cb.axi_arvalid && !ar_waiting)
      ar_valid_time = $realtime;
    ar_waiting = 0;
    if (cb.axi_arvalid === 1'b1) begin
      if (ar_ready_now)
        take_read_address();
      else begin
        ar_waiting = 1;
        ar_last_payload = {cb.axi_arid, cb.axi_araddr, cb.axi_arlen, cb.axi_arsize, cb.axi_arburst, cb.axi_arcache,
                           cb.axi_arprot};
      end
    end

    // read data
    if (r_now != null && cb.axi_rready) begin
      read_beat_done(r_now);
      if (read_interleave || r_now.beat == 0)
        r_now = null;
      r_new = 1;
    end

    // unexpected responses
    if (unexpected_b_ids.size() != 0 && !write_id_busy[unexpected_b_ids[0]]) begin
      write_response b;
      b = new;
      b.id = 6'(unexpected_b_ids.pop_front());
      b.due = cycle;
      b.response = 0;
      b.handle = null;
      write_responses.push_back(b);
    end
    if (unexpected_r_ids.size() != 0) begin
      read_response r;
      r = new;
      r.length = unexpected_r_ids[0] / 64;
      r.id = 6'(unexpected_r_ids.pop_front());
      r.beat = 0;
      r.due = cycle;
      r.error_beat = -1;
      r.unexpected = 1;
      read_responses.push_back(r);
    end

    // next cycle
    // a slave may wait for valid before it raises ready, as AXI4 allows
    aw_ready_now = !aw_hold && error_holds == 0 && (!ready_after_valid || aw_waiting) && chance(aw_ready_percent);
    w_ready_now = !w_hold && (!ready_after_valid || w_waiting) && chance(w_ready_percent);
    ar_ready_now = !ar_hold && error_holds == 0 && (!ready_after_valid || ar_waiting) && chance(ar_ready_percent);
    cb.awready_q <= aw_ready_now;
    cb.wready_q <= w_ready_now;
    cb.arready_q <= ar_ready_now;

    if (b_now == null && !b_hold) begin
      automatic write_response ready [$];
      foreach (write_responses[i])
        if (write_responses[i].due <= cycle)
          ready.push_back(write_responses[i]);
      if (ready.size() != 0)
        b_now = ready[random_range(0, ready.size() - 1)];
    end
    cb.bvalid_q <= b_now != null;
    if (b_now != null) begin
      cb.bid_q <= b_now.id;
      cb.bresp_q <= b_now.response;
    end

    if (r_now == null && !r_hold) begin
      r_now = pick_read();
      r_new = 1;
    end
    if (r_now != null && r_new) begin
      r_data_now = read_data(r_now, r_response_now);
      r_new = 0;
    end
    cb.rvalid_q <= r_now != null;
    if (r_now != null) begin
      cb.rid_q <= r_now.id;
      cb.rdata_q <= r_data_now;
      cb.rresp_q <= r_response_now;
      cb.rlast_q <= r_now.beat == r_now.length;
    end
    touch();
  end

endmodule
