`timescale 1ns/1ps

module rab_transport_source (
  input  logic         clk_link_out,
  input  logic         neighbor_reset,
  output logic         tl_rx_valid,
  input  logic         tl_rx_ready,
  output logic [255:0] tl_rx_data,
  output logic         tl_rx_first,
  output logic         tl_rx_last,
  output logic [5:0]   tl_rx_bytes
);

  import rab_model_pkg::*;
  import rab_bench_pkg::*;

  logic valid_q = 0;
  logic [255:0] data_q = 0;
  logic first_q = 0;
  logic last_q = 0;
  logic [5:0] bytes_q = 0;

  assign tl_rx_valid = valid_q & ~neighbor_reset;
  assign tl_rx_data = data_q;
  assign tl_rx_first = first_q;
  assign tl_rx_last = last_q;
  assign tl_rx_bytes = bytes_q;

  clocking cb @(posedge clk_link_out);
    default input #1step output #0.1;
    input tl_rx_ready;
    output valid_q, data_q, first_q, last_q, bytes_q;
  endclocking

  frame current = null;
  bit active = 0;
  int beat = 0;
  int beats = 0;
  int seen_neighbor_resets = 0;
  bit valid_now = 0;
  bit first_edge_pending = 0;

  function automatic void build_beat(frame f, int index, output bit [255:0] data, output bit first, output bit last,
                                     output bit [5:0] bytes);
    int beats;
    beats = f.beats();
    first = index == 0;
    last = index == beats - 1;
    bytes = 6'(random_range(0, 63));
    if (index == 0) begin
      for (int i = 0; i < 32; i++)
        data[i * 8 +: 8] = f.header[i];
    end else begin
      int base;
      base = (index - 1) * 32;
      for (int i = 0; i < 32; i++)
        data[i * 8 +: 8] = base + i < f.payload.size() ? f.payload[base + i] : 8'(random32());
      if (last)
        bytes = 6'(f.payload.size() - base);
    end
  endfunction

  initial forever begin
    @(cb);
    if (neighbor_reset || seen_neighbor_resets != neighbor_resets) begin
      seen_neighbor_resets = neighbor_resets;
      active = 0;
      valid_now = 0;
      cb.valid_q <= 0;
      source_in_frame = 0;
      continue;
    end

    // reset hold and the first transfer after it
    if (port_hold($realtime)) begin
      if (cb.tl_rx_ready !== 1'b0)
        fail("tl_rx_ready high in the reset hold");
    end else if (first_edge_pending && ready_due($realtime, 4)) begin
      first_edge_pending = 0;
      if (valid_now && cb.tl_rx_ready !== 1'b1)
        fail("tl_rx_ready low at the second clk_link edge after the reset hold");
    end

    source_stall_count = valid_now && cb.tl_rx_ready !== 1'b1 ? source_stall_count + 1 : 0;
    if (valid_now && cb.tl_rx_ready === 1'b1) begin
      if (beat == 0) begin
        frame_taken(current);
        source_headers_taken++;
      end
      if (record_beats)
        rx_beat_times.push_back($realtime);
      beat++;
      if (beat == beats) begin
        note($sformatf("frame type %h tag %0d offset %0d taken", current.kind(), current.tag(), current.offset()));
        frame_finished(current);
        source_frames_taken++;
        active = 0;
      end
      valid_now = 0;
    end

    if (!valid_now) begin
      if (!active && source_queue.size() != 0 && !source_hold) begin
        current = source_queue.pop_front();
        beats = current.beats();
        beat = 0;
        active = 1;
      end
      if (active && !chance(source_gap_percent)) begin
        bit [255:0] data;
        bit first;
        bit last;
        bit [5:0] bytes;
        build_beat(current, beat, data, first, last, bytes);
        valid_now = 1;
        cb.data_q <= data;
        cb.first_q <= first;
        cb.last_q <= last;
        cb.bytes_q <= bytes;
      end
    end
    cb.valid_q <= valid_now;
    source_in_frame = active;
  end

  always @(negedge core_in_reset) begin
    first_edge_pending = 1;
  end

endmodule
