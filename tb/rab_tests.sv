`timescale 1ns/1ps

package rab_test_pkg;

  import rab_model_pkg::*;
  import rab_bench_pkg::*;

  class rab_test;

    localparam int REG_PRDT_LOW = 0;
    localparam int REG_PRDT_HIGH = 1;
    localparam int REG_PRDT_ENTRIES = 2;
    localparam int REG_XFER_LENGTH = 3;
    localparam int REG_CONTROL = 4;
    localparam int REG_STATUS = 5;
    localparam int REG_XFER_COUNT = 6;
    localparam int TOP_ID = 0;
    localparam int TOP_DRAIN = 1;
    localparam int TOP_DROP_COUNT = 2;
    localparam int TOP_AXI_UNEXPECTED = 3;
    localparam bit [1:0] KIND_READ = 2'd0;
    localparam bit [1:0] KIND_WRITE = 2'd1;
    localparam bit [1:0] KIND_OKAY = 2'd2;
    localparam bit [1:0] KIND_ERROR = 2'd3;

    bit [39:0] region_cursor;
    int frames_pushed;
    bit background_on;
    realtime margin_ns;
    int reset_epoch;
    realtime reset_window_low;
    realtime reset_window_high;
    int tag_in_use [int];
    int opened_since_reset [int];
    int forks_running;

    function new();
      margin_ns = 40 * period_ns;
      void'($value$plusargs("margin_ns=%f", margin_ns));
      region_cursor = {8'(random_range(16, 239)), 32'h4000_0000};
    endfunction

    task core_wait(int cycles);
      #(cycles * period_ns);
    endtask

    task ring_wait(int cycles);
      #(cycles * ring_period_ns);
    endtask

    // ring accesses
    task ring_do(bit [1:0] kind, int node, int address, bit [31:0] data, output ring_access a);
      int waited;
      a = new;
      a.kind = kind;
      a.node = 4'(node);
      a.address = 10'(address);
      a.data = data;
      ring_requests.push_back(a);
      waited = 0;
      while (!a.done) begin
        ring_wait(1);
        waited++;
        if (waited > 20000)
          fail($sformatf("ring access to node %0d address %h never answered", node, address));
      end
    endtask

    function int slice_address(int tag, int register);
      return ((tag % tags_per_slice) << 5) | register;
    endfunction

    task slice_write(int tag, int register, bit [31:0] value, bit [1:0] expected, output ring_access a);
      ring_do(KIND_WRITE, 1 + slice_of(tag), slice_address(tag, register), value, a);
      if (a.lost)
        fail("bench: a register write was lost in a ring reset");
      if (a.response_kind != expected)
        fail($sformatf("write of %h to register %0d of tag %0d got kind %0d, expected %0d", value, register, tag,
                       a.response_kind, expected));
    endtask

    task slice_read(int tag, int register, output bit [31:0] value, output ring_access a);
      ring_do(KIND_READ, 1 + slice_of(tag), slice_address(tag, register), 0, a);
      if (a.lost)
        fail("bench: a register read was lost in a ring reset");
      if (a.response_kind != KIND_OKAY)
        fail($sformatf("read of register %0d of tag %0d got kind %0d", register, tag, a.response_kind));
      value = a.response_data;
    endtask

    task top_write(int address, bit [31:0] value, bit [1:0] expected, output ring_access a);
      ring_do(KIND_WRITE, 0, address, value, a);
      if (a.lost)
        fail("bench: a register write was lost in a ring reset");
      if (a.response_kind != expected)
        fail($sformatf("write of %h to top register %0d got kind %0d, expected %0d", value, address, a.response_kind,
                       expected));
    endtask

    task top_read(int address, output bit [31:0] value, output ring_access a);
      ring_do(KIND_READ, 0, address, 0, a);
      if (a.lost)
        fail("bench: a register read was lost in a ring reset");
      if (a.response_kind != KIND_OKAY)
        fail($sformatf("read of top register %0d got kind %0d", address, a.response_kind));
      value = a.response_data;
    endtask

    function bit [31:0] id_value();
      return {16'h5241, 8'(tags_per_slice), 8'h01};
    endfunction

    // register checks
    function bit check_status(int tag, bit [31:0] value, realtime sent, realtime answered);
      tag_state t;
      bit closed_now;
      t = tags[tag];
      closed_now = 0;
      if (value[31:8] != 0)
        fail($sformatf("STATUS of tag %0d is %h", tag, value));
      if (t.closing) begin
        if (!value[0] && !value[3]) begin
          forget_optional_writes(tag);
          if (!close_due(t))
            fail($sformatf("tag %0d closed with work outstanding (lines %0d, writes %0d/%0d, frames %0d, refills %0d, reads %0d)",
                           tag, t.line_valid, t.writes_expected, t.writes_unanswered, t.frames_expected,
                           t.refills_outstanding, t.reads_outstanding));
          t.open = 0;
          t.closing = 0;
          closed_now = 1;
        end else if (!(value[0] && value[3]))
          fail($sformatf("STATUS of closing tag %0d is %h", tag, value));
      end else if (value[0] != t.open || value[3])
        fail($sformatf("STATUS of tag %0d is %h, open %0d expected", tag, value, t.open));
      if (value[1] != t.direction)
        fail($sformatf("STATUS of tag %0d is %h, DIR %0d expected", tag, value, t.direction));
      if (value[4]) begin
        if (!t.failed)
          fail($sformatf("STATUS of tag %0d shows FAILED (%h) with no cause", tag, value));
        if (value[7:6] != t.error_source)
          fail($sformatf("STATUS of tag %0d is %h, error source %0d expected", tag, value, t.error_source));
        if (value[5] != t.overrun)
          fail($sformatf("STATUS of tag %0d is %h, OVERRUN %0d expected", tag, value, t.overrun));
        if (t.unsettled) begin
          t.unsettled = 0;
          if (t.fail_time > answered)
            t.fail_time = answered;
          check_after_failure(t);
        end
      end else begin
        if (t.failed && t.fail_time < sent - margin_ns)
          fail($sformatf("STATUS of tag %0d is %h, FAILED since %0.3f ns expected", tag, value, t.fail_time));
        if (value[7:5] != 0)
          fail($sformatf("STATUS of tag %0d is %h with no failure", tag, value));
      end
      if (!t.failed && !(lenient_data_out_close && t.direction)) begin
        if (value[2] && !(t.complete_time != 0 && t.complete_time <= answered))
          fail($sformatf("STATUS of tag %0d shows COMPLETE early (%h)", tag, value));
        if (!value[2] && t.complete_time != 0 && t.complete_time < sent - margin_ns)
          fail($sformatf("STATUS of tag %0d lacks COMPLETE, due since %0.3f ns", tag, t.complete_time));
      end
      return closed_now;
    endfunction

    task read_status(int tag, output bit [31:0] value);
      ring_access a;
      slice_read(tag, REG_STATUS, value, a);
      void'(check_status(tag, value, a.send_time, a.response_time));
    endtask

    task check_count(int tag);
      ring_access a;
      bit [31:0] value;
      tag_state t;
      t = tags[tag];
      slice_read(tag, REG_XFER_COUNT, value, a);
      if (value != 32'(t.direction ? t.sent : t.received))
        fail($sformatf("XFER_COUNT of tag %0d is %0d, expected %0d", tag, value, t.direction ? t.sent : t.received));
    endtask

    task check_setup(int tag);
      ring_access a;
      bit [31:0] value;
      tag_state t;
      t = tags[tag];
      slice_read(tag, REG_PRDT_LOW, value, a);
      if (value != t.prdt_low)
        fail($sformatf("PRDT_LO of tag %0d reads %h, expected %h", tag, value, t.prdt_low));
      slice_read(tag, REG_PRDT_HIGH, value, a);
      if (value != t.prdt_high)
        fail($sformatf("PRDT_HI of tag %0d reads %h, expected %h", tag, value, t.prdt_high));
      slice_read(tag, REG_PRDT_ENTRIES, value, a);
      if (value != t.prdt_entries)
        fail($sformatf("PRDT_ENTRIES of tag %0d reads %h, expected %h", tag, value, t.prdt_entries));
      slice_read(tag, REG_XFER_LENGTH, value, a);
      if (value != t.xfer_length)
        fail($sformatf("XFER_LENGTH of tag %0d reads %h, expected %h", tag, value, t.xfer_length));
    endtask

    task wait_status(int tag, int bit_index, bit level, int limit = 400);
      bit [31:0] value;
      for (int i = 0; i < limit; i++) begin
        read_status(tag, value);
        if (value[bit_index] == level)
          return;
        ring_wait(4);
      end
      fail($sformatf("STATUS bit %0d of tag %0d never became %0d", bit_index, tag, level));
    endtask

    task check_drain(bit [31:0] value, realtime sent, realtime answered);
      if (value[31:2] != 0 || value[0] != drain_request)
        fail($sformatf("DRAIN reads %h, request %0d expected", value, drain_request));
      if (value[1]) begin
        if (!drain_request || busy() || last_busy_time > answered)
          fail($sformatf("DRAIN.IDLE while work is outstanding (lines %0d writes %0d/%0d frames %0d axi %0d)",
                         partial_lines, writes_expected_total - optional_writes_total, writes_unanswered_total,
                         frames_expected_total, axi_outstanding));
      end else if (drain_request && !busy() && last_busy_time < sent - margin_ns && source_idle())
        fail($sformatf("DRAIN.IDLE missing, idle since %0.3f ns", last_busy_time));
    endtask

    task read_drain(output bit [31:0] value);
      ring_access a;
      top_read(TOP_DRAIN, value, a);
      check_drain(value, a.send_time, a.response_time);
    endtask

    task check_counters();
      ring_access a;
      bit [31:0] value;
      top_read(TOP_DROP_COUNT, value, a);
      if (value != 32'(drop_count))
        fail($sformatf("DROP_COUNT is %0d, expected %0d", value, drop_count));
      top_read(TOP_AXI_UNEXPECTED, value, a);
      if (value != 32'(axi_unexpected))
        fail($sformatf("AXI_UNEXPECTED is %0d, expected %0d", value, axi_unexpected));
    endtask

    task clear_counters();
      ring_access a;
      top_write(TOP_DROP_COUNT, random32(), KIND_OKAY, a);
      drop_count = 0;
      top_write(TOP_AXI_UNEXPECTED, random32(), KIND_OKAY, a);
      axi_unexpected = 0;
    endtask

    // host memory layout
    function bit [39:0] allocate(longint bytes, int align, int misalign = 0);
      bit [39:0] base;
      region_cursor = (region_cursor + 40'(align - 1)) & ~40'(align - 1);
      base = region_cursor + 40'(misalign);
      region_cursor = base + 40'(bytes) + 40'(64 * random_range(1, 8));
      return base;
    endfunction

    // style 0 is one large entry, 1 is 4 KB entries, 2 unaligned entries, 3 unaligned and contiguous ones, 4 a mix,
    // 5 entries of 16 bytes
    function void plan_prdt(longint total, int style, ref bit [39:0] bases [$], ref longint sizes [$],
                                      input longint entry_size = 65536);
      longint covered;
      bit [39:0] next_base;
      bases.delete();
      sizes.delete();
      covered = 0;
      next_base = 0;
      while (covered < total || sizes.size() == 0) begin
        longint size;
        bit [39:0] base;
        int kind;
        kind = style == 4 ? random_range(0, 3) : style;
        case (kind)
          0: begin
            size = entry_size;
            base = allocate(size, 64);
          end
          1: begin
            size = 4096;
            base = allocate(size, 4096);
          end
          2: begin
            size = 4 * random_range(4, 600);
            if (size % 16 == 0)
              size += 4 * random_range(1, 3);
            base = allocate(size, 16, 4 * random_range(1, 3));
          end
          5: begin
            size = 16;
            base = allocate(size, 16, chance(50) ? 0 : 4 * random_range(1, 3));
          end
          default: begin
            size = 4 * random_range(1, 200);
            if (size % 16 == 0)
              size += 4;
            base = next_base != 0 && chance(80) ? next_base : allocate(size + 8192, 16, 4 * random_range(0, 3));
          end
        endcase
        bases.push_back(base);
        sizes.push_back(size);
        next_base = base + 40'(size);
        covered += size;
      end
    endfunction

    task write_prdt(bit [39:0] table_base, bit [39:0] bases [$], longint sizes [$], bit garbage);
      foreach (bases[k]) begin
        bit [39:0] address;
        address = table_base + 40'(16 * k);
        memory_write_word(address, bases[k][31:0]);
        memory_write_word(address + 4, {garbage ? 24'(random32()) : 24'd0, bases[k][39:32]});
        memory_write_word(address + 8, garbage ? random32() : 32'd0);
        memory_write_word(address + 12, {garbage ? 14'(random32()) : 14'd0, 18'(sizes[k] - 1)});
      end
    endtask

    // tag setup, open and close
    task setup_tag(int tag, bit direction, longint length, bit [39:0] bases [$], longint sizes [$],
                             bit garbage = 0, int entries = -1);
      tag_state t;
      ring_access a;
      bit [39:0] table_base;
      bit [31:0] value;
      bit [31:0] low_word;
      t = tags[tag];
      if (entries < 0)
        entries = bases.size();
      table_base = allocate(16 * bases.size() + 64, 64);
      write_prdt(table_base, bases, sizes, garbage);
      t.entry_base.delete();
      t.entry_bytes.delete();
      for (int k = 0; k < entries && k < bases.size(); k++) begin
        t.entry_base.push_back(bases[k]);
        t.entry_bytes.push_back(sizes[k]);
      end
      note($sformatf("tag %0d PRDT at %h, %0d entries of %0d, first entry %0d bytes at %h", tag, table_base, entries,
                     bases.size(), sizes[0], bases[0]));
      t.table_base = table_base;
      t.fail_time = 1.0e15;
      t.use_id = ++uses;
      t.table_windows = entries == 0 ? 1 : (entries + 3) / 4;
      t.setup_time = $realtime;
      low_word = {table_base[31:6], garbage ? 6'(random32()) : 6'd0};
      slice_write(tag, REG_PRDT_LOW, low_word, KIND_OKAY, a);
      t.prdt_low = {table_base[31:6], 6'd0};
      slice_write(tag, REG_PRDT_HIGH, {garbage ? 24'(random32()) : 24'd0, table_base[39:32]}, KIND_OKAY, a);
      t.prdt_high = {24'd0, table_base[39:32]};
      slice_write(tag, REG_PRDT_ENTRIES, {garbage ? 16'(random32()) : 16'd0, 16'(entries)}, KIND_OKAY, a);
      t.prdt_entries = 32'(entries);
      slice_write(tag, REG_XFER_LENGTH, 32'(length), KIND_OKAY, a);
      t.xfer_length = 32'(length);
      check_setup(tag);
      slice_read(tag, REG_CONTROL, value, a);
      if (value != 0)
        fail($sformatf("CONTROL of tag %0d reads %h", tag, value));
      open_tag(tag, direction);
    endtask

    task open_tag(int tag, bit direction);
      tag_state t;
      ring_access a;
      t = tags[tag];
      slice_write(tag, REG_CONTROL, {29'd0, 1'b0, direction, 1'b1}, KIND_OKAY, a);
      t.open = 1;
      t.direction = direction;
      t.closing = 0;
      t.failed = 0;
      t.overrun = 0;
      t.error_source = 0;
      t.received = 0;
      t.sent = 0;
      t.served = 0;
      t.complete_time = 0;
      t.unsettled = 0;
      t.open_time = $realtime;
      opened_since_reset[tag] = 1;
      if (t.prdt_entries == 0)
        fail_tag(t, ERROR_REFILL, 0);
      note($sformatf("tag %0d open, direction %0d, %0d bytes", tag, direction, t.xfer_length));
    endtask

    task close_tag(int tag, bit wait_done = 1);
      tag_state t;
      ring_access a;
      t = tags[tag];
      // the partial line can reach AXI before the response comes back
      if (t.direction)
        rtts_uncertain(tag);
      t.closing = 1;
      t.close_time = $realtime;
      if (t.line_valid && !t.failed)
        issue_line(t);
      slice_write(tag, REG_CONTROL, 32'h4, KIND_OKAY, a);
      if (wait_done)
        wait_closed(tag);
    endtask

    task wait_closed(int tag);
      ring_access a;
      bit [31:0] value;
      for (int i = 0; i < 600; i++) begin
        slice_read(tag, REG_STATUS, value, a);
        if (check_status(tag, value, a.send_time, a.response_time) || !tags[tag].open)
          return;
        ring_wait(4);
      end
      fail($sformatf("close of tag %0d never finished", tag));
    endtask

    // frames
    function frame new_frame(bit [5:0] kind, int tag, longint offset, bit plain_type = 0);
      frame f;
      f = new;
      for (int i = 0; i < 32; i++)
        f.header[i] = 8'(random32());
      f.header[0] = {plain_type ? 2'b00 : 2'(random32()), kind};
      f.header[3] = 8'(tag);
      f.header[12] = 8'(offset >> 24);
      f.header[13] = 8'(offset >> 16);
      f.header[14] = 8'(offset >> 8);
      f.header[15] = 8'(offset);
      return f;
    endfunction

    function frame data_in_frame(int tag, longint offset, int length);
      frame f;
      f = new_frame(TYPE_DATA_IN, tag, offset);
      for (int i = 0; i < length; i++)
        f.payload.push_back(8'(random32()));
      return f;
    endfunction

    function frame rtt_frame(int tag, longint offset, int count);
      frame f;
      f = new_frame(TYPE_RTT, tag, offset);
      f.header[16] = 8'(count >> 24);
      f.header[17] = 8'(count >> 16);
      f.header[18] = 8'(count >> 8);
      f.header[19] = 8'(count);
      return f;
    endfunction

    function frame other_frame(int payload_bytes);
      frame f;
      bit [5:0] kind;
      kind = 6'(random32());
      while (kind == TYPE_DATA_IN || kind == TYPE_RTT)
        kind = 6'(random32());
      f = new_frame(kind, random_range(0, 255), 4 * random_range(0, 1000));
      for (int i = 0; i < payload_bytes; i++)
        f.payload.push_back(8'(random32()));
      return f;
    endfunction

    task send(frame f);
      note($sformatf("queue frame type %h tag %0d offset %0d, %0d beats", f.kind(), f.tag(), f.offset(), f.beats()));
      source_queue.push_back(f);
      frames_pushed++;
    endtask

    function bit source_idle();
      return source_frames_taken == frames_pushed && source_queue.size() == 0;
    endfunction

    task wait_source_idle(int limit = 200000);
      int waited;
      waited = 0;
      while (!source_idle()) begin
        core_wait(1);
        waited++;
        if (waited % 2048 == 0)
          note($sformatf("source: %0d of %0d frames taken, stalled %0d, last clk_link edge %0.3f ns",
                         source_frames_taken, frames_pushed, source_stall_count, last_link_edge_time));
        if (waited > limit)
          fail("transport source never emptied");
      end
    endtask

    // chunks of [0, total) cut at multiples of 4, in a random order
    function void plan_chunks(longint total, int low, int high, bit shuffle, ref longint offsets [$],
                                        ref int lengths [$]);
      longint position;
      offsets.delete();
      lengths.delete();
      position = 0;
      while (position < total) begin
        longint length;
        length = 4 * random_range((low + 3) / 4, high / 4);
        if (position + length > total || total - position - length < 4)
          length = total - position;
        offsets.push_back(position);
        lengths.push_back(int'(length));
        position += length;
      end
      if (shuffle)
        for (int i = offsets.size() - 1; i > 0; i--) begin
          int j;
          longint o;
          int l;
          j = random_range(0, i);
          o = offsets[i];
          offsets[i] = offsets[j];
          offsets[j] = o;
          l = lengths[i];
          lengths[i] = lengths[j];
          lengths[j] = l;
        end
    endfunction

    task queue_transfer(int tag, int low, int high, bit shuffle, ref frame frames [$]);
      longint offsets [$];
      int lengths [$];
      tag_state t;
      t = tags[tag];
      plan_chunks(t.xfer_length, low, high, shuffle, offsets, lengths);
      foreach (offsets[i])
        frames.push_back(t.direction ? rtt_frame(tag, offsets[i], lengths[i]) : data_in_frame(tag, offsets[i],
                                                                                             lengths[i]));
    endtask

    function int required_writes();
      int count;
      count = 0;
      foreach (write_pending[line])
        foreach (write_pending[line].items[i])
          if (!write_pending[line].items[i].optional)
            count++;
      return count;
    endfunction

    function bit only_uncertain_frames();
      foreach (data_out_queue[i])
        if (!data_out_queue[i].maybe || data_out_queue[i].started)
          return 0;
      return 1;
    endfunction

    task wait_quiet(int limit = 200000);
      int waited;
      int settle_count;
      waited = 0;
      settle_count = 0;
      wait_source_idle(limit);
      while (required_writes() != 0 || writes_unanswered_total != 0 || frames_expected_total != 0 ||
             axi_outstanding != 0) begin
        core_wait(16);
        waited += 16;
        if (frames_expected_total != 0 && required_writes() == 0 && writes_unanswered_total == 0 &&
            axi_outstanding == 0 && only_uncertain_frames()) begin
          settle_count++;
          if (settle_count > 64)
            while (data_out_queue.size() != 0)
              data_out_dropped(data_out_queue.pop_front());
        end else
          settle_count = 0;
        if (waited % 2048 == 0)
          note($sformatf("waiting: writes %0d, unanswered %0d, DATA OUT frames %0d, AXI %0d, AXI requests %0d",
                         required_writes(), writes_unanswered_total, frames_expected_total, axi_outstanding,
                         axi_requests));
        if (waited > limit)
          fail($sformatf("block never went quiet: writes %0d, unanswered %0d, DATA OUT frames %0d, AXI %0d",
                         required_writes(), writes_unanswered_total, frames_expected_total, axi_outstanding));
      end
    endtask

    // every frame taken and every write answered, while DATA OUT frames may still wait at the sink
    task wait_writes(int limit = 100000);
      int waited;
      waited = 0;
      wait_source_idle(limit);
      while (required_writes() != 0 || writes_unanswered_total != 0) begin
        core_wait(16);
        waited += 16;
        if (waited > limit)
          fail($sformatf("writes never finished: writes %0d, unanswered %0d", required_writes(),
                         writes_unanswered_total));
      end
    endtask

    task finish_tag(int tag);
      tag_state t;
      t = tags[tag];
      if (!t.open)
        return;
      if (!t.failed && (t.direction ? t.sent : t.received) >= t.xfer_length)
        wait_status(tag, 2, 1);
      if (!t.failed)
        check_count(tag);
      close_tag(tag);
    endtask

    task check_memory();
      foreach (expected_memory[address]) begin
        if (use_failed.exists(expected_owner[address]))
          continue;
        if (memory_byte(address) != expected_memory[address])
          fail($sformatf("host byte %h is %h, expected %h (tag use %0d)", address, memory_byte(address),
                         expected_memory[address], expected_owner[address]));
      end
      expected_memory.delete();
      expected_owner.delete();
    endtask

    task finish_all();
      wait_quiet();
      for (int tag = 0; tag < tag_count(); tag++)
        finish_tag(tag);
      wait_quiet();
      check_memory();
      check_counters();
      if (data_out_queue.size() != 0)
        fail($sformatf("%0d DATA OUT frames never came", data_out_queue.size()));
      for (int s = 0; s < SLICES; s++)
        foreach (read_queue[s][i])
          if (!read_queue[s][i].optional)
            fail($sformatf("read of %h for tag %0d never came", read_queue[s][i].address, read_queue[s][i].tag));
    endtask

    // background ring traffic
    task background_access();
      ring_access a;
      int choice;
      bit [31:0] expected;
      bit [1:0] expected_kind;
      int epoch;
      epoch = reset_epoch;
      choice = random_range(0, 10);
      expected_kind = KIND_OKAY;
      expected = 0;
      case (choice)
        0, 1, 2, 3: begin
          ring_do(KIND_READ, 0, TOP_ID, 0, a);
          expected = id_value();
        end
        4: begin
          ring_do(KIND_READ, 0, random_range(4, 1023), 0, a);
          expected_kind = KIND_ERROR;
        end
        5, 6: begin
          ring_do(KIND_READ, random_range(1, 8), {5'(random32()), 5'(random_range(7, 31))}, 0, a);
          expected_kind = KIND_ERROR;
        end
        7: begin
          ring_do(KIND_READ, random_range(1, 8), {5'(random_range(tags_per_slice, 31)), 5'(random_range(0, 6))}, 0, a);
          expected_kind = KIND_ERROR;
        end
        8: begin
          ring_do(KIND_WRITE, random_range(1, 8), {5'(random32()), 5'(random_range(7, 31))}, random32(), a);
          expected_kind = KIND_ERROR;
        end
        default: begin
          ring_do(2'(random_range(0, 1)), random_range(9, 15), random32(), random32(), a);
          if (!a.lost && a.response_kind > 1)
            fail("bench: a request to a missing node was answered");
          return;
        end
      endcase
      if (a.lost)
        return;
      if (a.response_kind == KIND_ERROR && (epoch != reset_epoch || a.send_time < reset_window_high &&
                                            a.response_time > reset_window_low))
        return;
      if (a.response_kind != expected_kind || expected_kind == KIND_OKAY && a.response_data != expected)
        fail($sformatf("ring read of node %0d address %h got kind %0d data %h, expected kind %0d data %h", a.node,
                       a.address, a.response_kind, a.response_data, expected_kind, expected));
    endtask

    task background_loop();
      while (background_on) begin
        background_access();
        ring_wait(random_range(0, 6));
      end
    endtask

    // resets
    task release_core();
      core_reset_n_level = 1;
      core_release_time = $realtime;
      core_in_reset = 0;
      fab_edges = 0;
      link_edges = 0;
    endtask

    task assert_resets(bit core, bit ring, bit neighbors);
      if (core) begin
        if (!neighbors && (axi_outstanding != 0 || busy()))
          fail("bench: rst_core_n alone with work outstanding");
        core_reset_n_level = 0;
        core_in_reset = 1;
        core_assert_time = $realtime;
        reset_epoch++;
        reset_window_low = $realtime - 200.0;
        model_reset();
      end
      if (ring) begin
        ring_reset_n_level = 0;
        ring_in_reset = 1;
        ring_assert_time = $realtime;
        ring_release_time = $realtime + 4 * ring_period_ns;
      end
      if (neighbors) begin
        neighbor_reset_level = 1;
        neighbor_resets++;
        source_queue.delete();
        frames_pushed = source_frames_taken;
      end
    endtask

    task pulse_resets(bit core, bit ring, bit neighbors);
      realtime start;
      start = $realtime;
      assert_resets(core, ring, neighbors);
      if (core) begin
        #(8 * period_ns);
        if (neighbors)
          neighbor_reset_level = 0;
        release_core();
        reset_window_high = $realtime + 32 * period_ns + 200.0;
      end
      if (ring) begin
        #(start + 4 * ring_period_ns - $realtime);
        ring_reset_n_level = 1;
        ring_in_reset = 0;
      end
      if (neighbors)
        neighbor_reset_level = 0;
    endtask

    task start_block();
      ring_access a;
      bit [31:0] value;
      model_reset();
      core_in_reset = 1;
      ring_in_reset = 1;
      core_reset_n_level = 0;
      ring_reset_n_level = 0;
      neighbor_reset_level = 1;
      core_assert_time = 0;
      ring_release_time = 30.0;
      #30.0;
      ring_reset_n_level = 1;
      ring_in_reset = 0;
      #(0.4 * period_ns);
      neighbor_reset_level = 0;
      release_core();
      core_wait(40);
      note($sformatf("after the first reset: %0d clk_fab_out and %0d clk_link_out edges", fab_edges, link_edges));
      top_read(TOP_ID, value, a);
      if (value[31:16] != 16'h5241 || value[7:0] != 8'h01 || value[15:8] < 12 || value[15:8] > 24)
        fail($sformatf("ID reads %h", value));
      tags_per_slice = value[15:8];
      note($sformatf("%0d tags a slice", tags_per_slice));
    endtask

    // figures
    function real beat_rate(ref realtime times [$], input int skip_head, input int skip_tail);
      int first;
      int last;
      first = skip_head;
      last = times.size() - 1 - skip_tail;
      if (last - first + 1 < 1000)
        fail($sformatf("bench: only %0d beats in the measuring window", last - first + 1));
      return (times[last] - times[first]) / period_ns / (last - first);
    endfunction

    function real test_budget(string name);
      case (name)
        "workload": return 140000;
        "idle": return 12000;
        "random": return 90000;
        "hazard": return 80000;
        "prdt": return 90000;
        "prdt_top": return 700000;
        "rtt_order": return 70000;
        "errors": return 100000;
        "close": return 140000;
        "drop_drain": return 70000;
        "reset_core": return 90000;
        "reset_ring": return 90000;
        "reset_both": return 90000;
        default: return 20000;
      endcase
    endfunction


    function int pick_tag(int slice = -1);
      int tag;
      do begin
        tag = (slice < 0 ? random_range(0, 7) : slice) * tags_per_slice + random_range(0, tags_per_slice - 1);
      end while (tag_in_use.exists(tag) || tags[tag].open);
      tag_in_use[tag] = 1;
      return tag;
    endfunction

    // spare adds PRDT entries past the expected length
    task setup_plain(int tag, bit direction, longint length, int style, longint entry_size = 65536,
                               bit garbage = 0, longint spare = 0);
      bit [39:0] bases [$];
      longint sizes [$];
      plan_prdt(length + spare, style, bases, sizes, entry_size);
      setup_tag(tag, direction, length, bases, sizes, garbage);
    endtask


    task wait_forks();
      while (forks_running != 0)
        ring_wait(1);
    endtask

    task setup_many(int list [$], bit directions [$], longint lengths [$], int styles [$], bit garbage = 0,
                    longint spare = 0);
      foreach (list[i]) begin
        automatic int tag = list[i];
        automatic bit direction = directions[i];
        automatic longint length = lengths[i];
        automatic int style = styles[i];
        forks_running++;
        fork
          begin
            setup_plain(tag, direction, length, style, 65536, garbage, spare);
            forks_running--;
          end
        join_none
      end
      wait_forks();
    endtask

    // each tag must close once its own work is done, whatever other tags of its slice still hold
    task close_promptly(int list [$]);
      foreach (list[i]) begin
        automatic int tag = list[i];
        forks_running++;
        fork
          begin
            check_count(tag);
            close_tag(tag, 0);
            forks_running--;
          end
        join_none
      end
      wait_forks();
      wait_writes();
      core_wait(100);
      foreach (list[i]) begin
        automatic int tag = list[i];
        forks_running++;
        fork
          begin
            ring_access a;
            bit [31:0] value;
            slice_read(tag, REG_STATUS, value, a);
            if (!check_status(tag, value, a.send_time, a.response_time))
              fail($sformatf("close of tag %0d still waits after its own work finished (STATUS %h)", tag, value));
            forks_running--;
          end
        join_none
      end
      wait_forks();
      foreach (list[i])
        tag_in_use.delete(list[i]);
    endtask

    task finish_many(int list [$]);
      foreach (list[i]) begin
        automatic int tag = list[i];
        forks_running++;
        fork
          begin
            finish_tag(tag);
            forks_running--;
          end
        join_none
      end
      wait_forks();
      foreach (list[i])
        tag_in_use.delete(list[i]);
    endtask

    // the source has sent everything, or sits on a beat that the block does not take
    task wait_source_stalled();
      while (!source_idle() && source_stall_count < 64)
        core_wait(4);
    endtask

    task shuffle_frames(ref frame frames [$]);
      for (int i = frames.size() - 1; i > 0; i--) begin
        int j;
        frame f;
        j = random_range(0, i);
        f = frames[i];
        frames[i] = frames[j];
        frames[j] = f;
      end
    endtask

    task send_all(ref frame frames [$]);
      foreach (frames[i])
        send(frames[i]);
      frames.delete();
    endtask

    function int closed_tag();
      int tag;
      do
        tag = random_range(0, tag_count() - 1);
      while (tags[tag].open || tag_in_use.exists(tag));
      return tag;
    endfunction

    task start_background();
      background_on = 1;
      fork
        background_loop();
      join_none
    endtask

    task stop_background();
      background_on = 0;
      ring_wait(200);
    endtask

    // DATA OUT alone, with a tag in every slice and its RTTs sent ahead in turn across the tags
    task measure_out(string suffix, int rtt_bytes, int per_tag);
      int out_tags [8];
      real tx;
      int list [$];
      bit directions [$];
      longint lengths [$];
      int styles [$];
      for (int i = 0; i < 8; i++) begin
        out_tags[i] = pick_tag(i);
        list.push_back(out_tags[i]);
        directions.push_back(1);
        lengths.push_back(rtt_bytes * per_tag);
        styles.push_back(0);
      end
      setup_many(list, directions, lengths, styles);
      for (int quiet = 0; quiet < 200; quiet = axi_outstanding == 0 ? quiet + 4 : 0)
        core_wait(4);
      tx_beat_times.delete();
      record_beats = 1;
      for (int k = 0; k < 8 * per_tag; k++)
        send(rtt_frame(out_tags[k % 8], (k / 8) * rtt_bytes, rtt_bytes));
      wait_quiet();
      record_beats = 0;
      tx = beat_rate(tx_beat_times, 300, 300);
      $display("FIGURE tx%s_core_cycles_per_beat %0.4f", suffix, tx);
      if (tx > 4.1)
        fail($sformatf("DATA OUT throughput of %0.4f core cycles a beat", tx));
      finish_many(list);
    endtask

    task measure_throughput(string suffix, int style, int rtt_bytes = 8192, int rtts_ahead = 1);
      int in_tags [4];
      int out_tags [4];
      real rx;
      real tx;
      int rtts_per_round;
      int rtt_total;
      int rtt_next;
      int list [$];
      bit directions [$];
      longint lengths [$];
      int styles [$];
      for (int i = 0; i < 4; i++) begin
        in_tags[i] = pick_tag(i);
        out_tags[i] = pick_tag(i + 4);
        list.push_back(in_tags[i]);
        directions.push_back(0);
        lengths.push_back(16384);
        styles.push_back(style);
        list.push_back(out_tags[i]);
        directions.push_back(1);
        lengths.push_back(16384);
        styles.push_back(style);
      end
      setup_many(list, directions, lengths, styles);
      // the tags' first PRDT windows are fetched one at a time, so the streams start once the port has been
      // quiet for a while
      for (int quiet = 0; quiet < 200; quiet = axi_outstanding == 0 ? quiet + 4 : 0)
        core_wait(4);
      rx_beat_times.delete();
      tx_beat_times.delete();
      record_beats = 1;
      // the RTTs go rtts_ahead places ahead of the DATA IN frames, so the DATA OUT stream never waits for an RTT,
      // and take the tags in turn
      rtts_per_round = 8192 / rtt_bytes;
      rtt_total = 8 * rtts_per_round;
      rtt_next = 0;
      for (int round = -1; round < 8; round++) begin
        for (int last = round < 0 ? rtts_ahead : rtts_ahead + (round + 1) * rtts_per_round;
             rtt_next < last && rtt_next < rtt_total; rtt_next++)
          send(rtt_frame(out_tags[rtt_next % 4], (rtt_next / 4) * rtt_bytes, rtt_bytes));
        if (round >= 0)
          send(data_in_frame(in_tags[round % 4], (round / 4) * 8192, 8192));
      end
      wait_quiet();
      record_beats = 0;
      // the reads of the first 16 KB of RTTs are issued together and share the R channel, so their frames are
      // left out of the window
      rx = beat_rate(rx_beat_times, 258, 258);
      tx = beat_rate(tx_beat_times, 16384 / rtt_bytes * (rtt_bytes / 32 + 1), 257);
      $display("FIGURE rx%s_core_cycles_per_beat %0.4f", suffix, rx);
      $display("FIGURE tx%s_core_cycles_per_beat %0.4f", suffix, tx);
      // the goal of 4.0 is judged from the figures, and only a loss of more than 2.5% fails the run
      if (rx > 4.1 || tx > 4.1)
        fail($sformatf("throughput of %0.4f and %0.4f core cycles a beat", rx, tx));
      finish_many(list);
    endtask

    // full rate within the NoC latencies that the specification allows for one slice's writes and for RTTs of 8 KB,
    // 4 KB and 2 KB: the memory answers a write 14 to 19 clk_fab cycles after its last W (28 to 38 core cycles to B)
    // and a read 483, 743 or 879 after its AR handshake (968, 1,488 or 1,760 core cycles to the first R beat), with
    // DATA IN alongside, and for 2 KB RTTs also without it
    task test_workload();
      source_gap_percent = 0;
      sink_ready_percent = 100;
      write_latency_low = 14;
      write_latency_high = 19;
      read_latency_low = 483;
      read_latency_high = 483;
      ring_junk_percent = 0;
      measure_throughput("", 0);
      finish_all();

      read_latency_low = 743;
      read_latency_high = 743;
      measure_throughput("_rtt4k", 0, 4096, 8);
      finish_all();

      // each 8 KB DATA IN frame follows the four 2 KB RTTs of as many bytes, and holds back the next four while four
      // frames leave, so the block must keep four RTTs waiting besides the eight whose reads cover the latency
      read_latency_low = 879;
      read_latency_high = 879;
      measure_throughput("_rtt2k_both", 0, 2048, 0);
      finish_all();

      measure_out("_rtt2k", 2048, 8);
      finish_all();
    endtask

    // link up, no tag, ring quiet
    task test_idle();
      bit [31:0] value;
      ring_access a;
      ring_junk_percent = 0;
      check_counters();
      read_drain(value);
      core_wait(200);
      $display("FIGURE idle_start_ns %0.3f", $realtime);
      idle_watch = 1;
      core_wait(4000);
      idle_watch = 0;
      $display("FIGURE idle_end_ns %0.3f", $realtime);
      top_read(TOP_ID, value, a);
      if (value != id_value())
        fail($sformatf("ID reads %h after the idle time", value));

      // test_mode bypasses the dividers, and a reset follows as it does after a scan test
      clock_checks_off = 1;
      test_mode_level = 1;
      core_wait(4);
      bypass_watch = 1;
      core_wait(16);
      bypass_watch = 0;
      test_mode_level = 0;
      core_wait(2);
      fab_edges = 0;
      link_edges = 0;
      pulse_resets(1, 1, 1);
      clock_checks_off = 0;
      core_wait(40);
      top_read(TOP_ID, value, a);
      if (value != id_value())
        fail($sformatf("ID reads %h after the scan clock check", value));
      check_counters();
    endtask

    // many tags, offsets in any order, unaligned PRDT entries, reordered responses
    task test_random();
      int reuse [$];
      source_gap_percent = 15;
      sink_ready_percent = 75;
      aw_ready_percent = 75;
      w_ready_percent = 80;
      ar_ready_percent = 75;
      write_latency_low = 2;
      write_latency_high = 60;
      read_latency_low = 2;
      read_latency_high = 60;
      start_background();
      // the second and third rounds reuse the tags of the first with new PRDTs, lengths and directions, and in
      // the second the host memory raises each AXI ready only after it has seen the valid
      for (int round = 0; round < 3; round++) begin
        int list [$];
        bit directions [$];
        longint lengths [$];
        int styles [$];
        frame frames [$];
        ready_after_valid = round == 1;
        for (int i = 0; i < 8; i++) begin
          if (round == 0)
            reuse.push_back(pick_tag());
          else
            tag_in_use[reuse[i]] = 1;
          list.push_back(reuse[i]);
          directions.push_back(random_range(0, 1));
          lengths.push_back(random_range(64, 4000));
          styles.push_back(random_range(0, 4));
        end
        setup_many(list, directions, lengths, styles, 1);
        foreach (list[i])
          queue_transfer(list[i], 4, directions[i] ? 3000 : 1200, 1, frames);
        frames.push_back(data_in_frame(random_range(tag_count(), 255), 4 * random_range(0, 99), random_range(1, 90)));
        frames.push_back(rtt_frame(closed_tag(), 0, 64));
        frames.push_back(data_in_frame(closed_tag(), 0, 40));
        frames.push_back(other_frame(random_range(0, 100)));
        shuffle_frames(frames);
        send_all(frames);
        wait_quiet();
        finish_many(list);
      end
      stop_background();
      staging_levels();
      finish_all();
    endtask

    // push and pop of both stagings together when empty, at four words and when full
    task staging_levels();
      int tag;
      int other;
      int list [$];
      int in_levels [8];
      int out_levels [3];
      in_levels = '{0, 1, 2, 4, 5, 8, 64, 1200};
      out_levels = '{0, 4, 1024};
      source_gap_percent = 0;
      sink_ready_percent = 100;
      aw_ready_percent = 100;
      w_ready_percent = 100;
      ar_ready_percent = 100;
      read_latency_low = 2;
      read_latency_high = 6;
      write_latency_low = 2;
      write_latency_high = 6;
      tag = pick_tag(1);
      other = pick_tag(6);
      setup_plain(tag, 0, 1 << 20, 0, 262144);
      setup_plain(other, 0, 1 << 20, 0, 262144);
      for (int k = 0; k < 8; k++) begin
        automatic int level = in_levels[k];
        automatic longint base = 65536 * (k + 1);
        aw_hold = level != 0;
        for (int beats = 0; beats < level; beats += 32)
          send(data_in_frame((beats / 32) % 2 ? other : tag, base + 1024 * (beats / 32),
                             32 * (level - beats < 32 ? level - beats : 32)));
        wait_source_stalled();
        core_wait(40);
        for (int i = 0; i < 4; i++)
          send(data_in_frame(i % 2 ? tag : other, base + 40960 + 1024 * i, 1024));
        core_wait(random_range(1, 16));
        aw_hold = 0;
        wait_quiet();
      end
      close_tag(tag);
      close_tag(other);
      tag_in_use.delete(tag);
      tag_in_use.delete(other);

      // data-out staging full, then drained while RTTs arrive
      begin
        int readers [2];
        readers[0] = pick_tag(3);
        readers[1] = pick_tag(5);
        setup_plain(readers[0], 1, 65536, 1);
        setup_plain(readers[1], 1, 65536, 2);
        for (int k = 0; k < 3; k++) begin
          automatic int level = out_levels[k];
          sink_hold = level != 0;
          if (level == 4)
            send(rtt_frame(readers[0], 8192 * k, 64));
          if (level == 1024) begin
            send(rtt_frame(readers[0], 8192 * k, 8192));
            send(rtt_frame(readers[1], 8192 * k, 8192));
          end
          wait_source_idle();
          core_wait(300);
          for (int i = 0; i < 4; i++)
            send(rtt_frame(readers[i % 2], 32768 + 8192 * (i / 2) + 1024 * k, 1024));
          core_wait(random_range(1, 16));
          sink_hold = 0;
          wait_quiet();
        end
        list.push_back(readers[0]);
        list.push_back(readers[1]);
        finish_many(list);
      end
    endtask

    // same-line writes in flight, B out of order
    task test_hazard();
      int tag;
      bit [39:0] line;
      tag_state t;
      tag = pick_tag(2);
      setup_plain(tag, 0, 1 << 20, 0, 262144);
      t = tags[tag];
      add_range(slow_writes, t.entry_base[0], t.entry_base[0] + 40'd1023, 300);

      // overlapping bytes
      send(data_in_frame(tag, 0, 64));
      send(data_in_frame(tag, 0, 32));
      send(data_in_frame(tag, 128, 64));
      wait_quiet();

      // disjoint bytes of one line
      send(data_in_frame(tag, 256, 16));
      send(data_in_frame(tag, 512, 64));
      core_wait(100);
      send(data_in_frame(tag, 272, 16));
      send(data_in_frame(tag, 576, 64));
      wait_quiet();
      line = t.entry_base[0][39:6] + 40'd4;
      if (!write_history.exists(line[33:0]) || write_history[line[33:0]].items.size() != 2)
        fail("bench: the disjoint writes of one line were not seen");
      if (write_history[line[33:0]].items[1].aw_time > write_history[line[33:0]].items[0].b_time)
        fail("a write to other bytes of a line waited for the B of the line's earlier write");

      // overlapping writes with B returned out of order
      slow_writes.delete();
      write_latency_low = 2;
      write_latency_high = 120;
      for (int i = 0; i < 6; i++) begin
        send(data_in_frame(tag, 4096 + 64 * i, 64));
        send(data_in_frame(tag, 4096 + 64 * i + 4 * random_range(0, 8), 4 * random_range(1, 6)));
        send(data_in_frame(tag, 8192 + 64 * i, 64));
      end
      wait_quiet();
      close_tag(tag);
      tag_in_use.delete(tag);

      // every write entry of each slice holds a write that a later line overlaps while another entry is free,
      // first with seven lines whose B return one after another and then with eight lines whose first B returns early
      for (int round = 0; round < 2; round++) begin
        int list [$];
        bit directions [$];
        longint lengths [$];
        int styles [$];
        int lines;
        lines = round == 0 ? 7 : 8;
        for (int s = 0; s < SLICES; s++) begin
          list.push_back(pick_tag(s));
          directions.push_back(0);
          lengths.push_back(65536);
          styles.push_back(0);
        end
        setup_many(list, directions, lengths, styles);
        foreach (list[i])
          for (int k = 0; k < lines; k++) begin
            bit [39:0] address;
            address = tags[list[i]].entry_base[0] + 40'(64 * k);
            add_range(slow_writes, address, address + 40'd63,
                      round == 0 ? 300 + 200 * k : (k == 0 ? 100 : 600));
          end
        foreach (list[i])
          send(data_in_frame(list[i], 0, 64 * lines));
        for (int k = round == 0 ? 0 : lines - 1; k < lines; k++)
          foreach (list[i])
            send(data_in_frame(list[i], 64 * k, 32));
        foreach (list[i])
          send(data_in_frame(list[i], 1024, 64));
        wait_quiet();
        slow_writes.delete();
        finish_many(list);
      end

      finish_all();
    endtask

    // frames and RTTs in the last 256 KB entry of a 4 GB PRDT, so that the tag's position reaches offset 2^32
    task prdt_top_offsets();
      int list [$];
      bit [39:0] region;
      read_latency_low = 2;
      read_latency_high = 4;
      region = allocate(64'd16384 * 262208, 4096);
      for (int direction = 0; direction < 2; direction++) begin
        bit [39:0] bases [$];
        longint sizes [$];
        int tag;
        tag = pick_tag(direction ? 5 : 0);
        for (int k = 0; k < 16384; k++) begin
          bases.push_back(region + 40'(k) * 40'd262208 + 40'(64 * direction));
          sizes.push_back(262144);
        end
        setup_tag(tag, direction, 2048, bases, sizes);
        list.push_back(tag);
      end
      send(data_in_frame(list[0], 64'h1_0000_0000 - 1024, 1023));
      send(rtt_frame(list[1], 64'h1_0000_0000 - 1024, 1023));
      wait_quiet(600000);
      send(data_in_frame(list[0], 64'h1_0000_0000 - 2048, 1024));
      send(rtt_frame(list[1], 64'h1_0000_0000 - 2048, 1025));
      wait_quiet();
      check_memory();
      finish_many(list);
      finish_all();
    endtask

    // windows far from the tag's position, a slow miss in one slice, 4 KB entries
    task test_prdt();
      int short_tables [4];
      int far_in;
      int far_out;
      int slow;
      int streams [2];
      int list [$];
      address_range r;
      short_tables = '{1, 3, 4, 5};
      far_in = pick_tag(0);
      far_out = pick_tag(7);
      setup_plain(far_in, 0, 65536, 1);
      setup_plain(far_out, 1, 65536, 1);
      send(data_in_frame(far_in, 32768, 2048));
      send(rtt_frame(far_out, 32768, 2048));
      wait_quiet();
      send(data_in_frame(far_in, 0, 2048));
      send(rtt_frame(far_out, 0, 2048));
      wait_quiet();
      send(data_in_frame(far_in, 61440, 4096));
      send(rtt_frame(far_out, 61440, 4096));
      send(data_in_frame(far_in, 20480, 1000));
      send(rtt_frame(far_out, 20480, 1000));
      wait_quiet();
      close_tag(far_in);
      close_tag(far_out);
      tag_in_use.delete(far_in);
      tag_in_use.delete(far_out);

      // a seek from the first entry that steps over the entry edge at frame offset 1 MiB, 256 KB entries
      begin
        int deep;
        deep = pick_tag(2);
        setup_plain(deep, 0, 1310720, 0, 262144);
        send(data_in_frame(deep, 1048576 - 512, 1024));
        wait_quiet();
        close_tag(deep);
        check_count(deep);
        check_memory();
        tag_in_use.delete(deep);
      end

      // a PRDT of 260 entries, so that the last window is window 64, beside frames and RTTs that seek back
      // inside one entry across a 1 MiB host address
      begin
        int long_table;
        int backward [2];
        long_table = pick_tag(5);
        list.push_back(long_table);
        forks_running++;
        fork
          begin
            setup_plain(long_table, 0, 4160, 5);
            forks_running--;
          end
        join_none
        for (int i = 0; i < 2; i++) begin
          automatic bit [39:0] bases [$];
          automatic longint sizes [$];
          automatic int tag = pick_tag(i == 0 ? 2 : 6);
          automatic bit direction = i;
          bases.push_back(allocate(2 * 1048576, 1048576) + 40'd1048576 - 40'd32768);
          sizes.push_back(65536);
          backward[i] = tag;
          list.push_back(tag);
          forks_running++;
          fork
            begin
              setup_tag(tag, direction, 65536, bases, sizes);
              forks_running--;
            end
          join_none
        end
        wait_forks();
        send(data_in_frame(long_table, 0, 2080));
        send(data_in_frame(long_table, 2080, 2080));
        send(data_in_frame(backward[0], 40960, 1024));
        send(data_in_frame(backward[0], 0, 1024));
        send(rtt_frame(backward[1], 40960, 1024));
        send(rtt_frame(backward[1], 0, 1024));
        wait_quiet();
        finish_many(list);
        list.delete();
        check_memory();
      end

      // 16-byte entries under back-to-back beats of two tags of one slice
      begin
        int narrow [2];
        frame frames [$];
        narrow[0] = pick_tag(3);
        narrow[1] = pick_tag(3);
        setup_plain(narrow[0], 0, 640, 5);
        setup_plain(narrow[1], 1, 512, 5);
        send(data_in_frame(narrow[0], 16, 300));
        send(rtt_frame(narrow[1], 0, 512));
        send(data_in_frame(narrow[0], 316, 324));
        send(data_in_frame(narrow[0], 0, 16));
        wait_quiet();
        list.push_back(narrow[0]);
        list.push_back(narrow[1]);
        finish_many(list);
        list.delete();
      end

      // the last entry of a short PRDT, where no window follows
      foreach (short_tables[k]) begin
        automatic int entries = short_tables[k];
        automatic int tag = pick_tag(k);
        bit [39:0] bases [$];
        longint sizes [$];
        longint total;
        plan_prdt(64 * entries, 2, bases, sizes);
        while (bases.size() > entries) begin
          void'(bases.pop_back());
          void'(sizes.pop_back());
        end
        total = 0;
        foreach (sizes[i])
          total += sizes[i];
        setup_tag(tag, k % 2, total, bases, sizes);
        if (k % 2)
          send(rtt_frame(tag, 0, int'(total)));
        else
          send(data_in_frame(tag, 0, int'(total)));
        wait_quiet();
        finish_tag(tag);
        tag_in_use.delete(tag);
      end

      // frames in falling offset order across unaligned entry edges
      begin
        int falling;
        falling = pick_tag(1);
        setup_plain(falling, 0, 3000, 3);
        for (int i = 5; i >= 0; i--)
          send(data_in_frame(falling, 500 * i, 500));
        wait_quiet();
        finish_tag(falling);
        tag_in_use.delete(falling);
      end

      // a PRDT miss in one slice while the others stream, and while another tag of its own slice streams
      slow = pick_tag(4);
      streams[0] = pick_tag(5);
      streams[1] = pick_tag(6);
      setup_plain(slow, 0, 65536, 1);
      setup_plain(streams[0], 0, 32768, 2);
      setup_plain(streams[1], 1, 32768, 3);
      begin
        int neighbor;
        neighbor = pick_tag(4);
        setup_plain(neighbor, 0, 8192, 2);
        core_wait(300);
        add_range(slow_reads, tags[slow].table_base, tags[slow].table_base + 40'(64 * tags[slow].table_windows - 1),
                  1500);
        send(data_in_frame(slow, 49152, 1024));
        send(data_in_frame(neighbor, 0, 8192));
        list.push_back(neighbor);
      end
      for (int i = 0; i < 4; i++) begin
        send(data_in_frame(streams[0], 8192 * i, 8192));
        send(rtt_frame(streams[1], 8192 * i, 8192));
      end
      wait_quiet();
      slow_reads.delete();
      list.push_back(slow);
      list.push_back(streams[0]);
      list.push_back(streams[1]);
      finish_many(list);

      // 4 KB entries in both directions
      source_gap_percent = 0;
      sink_ready_percent = 100;
      write_latency_low = 4;
      write_latency_high = 8;
      read_latency_low = 4;
      read_latency_high = 8;
      measure_throughput("_4k", 1);
      finish_all();
    endtask

    // an RTT with no read left between two RTTs of another tag of its slice, while read completions come one
    // clk_fab cycle apart: the middle RTT lies past its tag's PRDT, or its first read fails; the second RTT's
    // reads must be credited to it
    task rtt_empty_between();
      read_latency_low = 2;
      read_latency_high = 6;
      for (int round = 0; round < 4; round++) begin
        int reader;
        int empty;
        int list [$];
        bit [39:0] bases [$];
        longint sizes [$];
        reader = pick_tag(round);
        empty = pick_tag(round);
        bases.push_back(allocate(65536, 64, 48));
        sizes.push_back(65536);
        setup_tag(reader, 1, 2048, bases, sizes);
        bases.delete();
        sizes.delete();
        bases.push_back(allocate(2048, 64));
        sizes.push_back(round % 2 ? 2048 : 256);
        setup_tag(empty, 1, 256, bases, sizes);
        if (round % 2)
          add_range(read_errors, bases[0], bases[0] + 40'd2047);
        core_wait(100);
        send(rtt_frame(reader, 0, 1024));
        send(rtt_frame(empty, 1024, 256));
        send(rtt_frame(reader, 1024, 1024));
        wait_quiet();
        read_errors.delete();
        wait_status(reader, 2, 1, 8);
        check_count(reader);
        list.push_back(reader);
        list.push_back(empty);
        finish_many(list);
      end
    endtask

    // RTT order with a miss first, data-out staging full and AR back-pressure
    task test_rtt_order();
      int first;
      int others [3];
      int list [$];
      first = pick_tag(2);
      others[0] = pick_tag(3);
      others[1] = pick_tag(5);
      others[2] = pick_tag(3);
      setup_plain(first, 1, 65536, 1);
      setup_plain(others[0], 1, 24576, 2);
      setup_plain(others[1], 1, 24576, 3);
      setup_plain(others[2], 1, 8192, 4);
      core_wait(300);
      add_range(slow_reads, tags[first].table_base, tags[first].table_base + 40'(64 * tags[first].table_windows - 1),
                1200);
      ar_ready_percent = 30;
      sink_hold = 1;
      read_latency_low = 20;
      read_latency_high = 20;
      send(rtt_frame(first, 49152, 4096));
      for (int i = 0; i < 3; i++) begin
        send(rtt_frame(others[0], 8192 * i, 8192));
        send(rtt_frame(others[1], 8192 * i, 8192));
      end
      send(rtt_frame(others[2], 0, 8192));
      send(rtt_frame(first, 0, 100));
      wait_source_idle();
      core_wait(3000);
      sink_hold = 0;
      sink_ready_percent = 60;
      wait_quiet();
      slow_reads.delete();
      ar_ready_percent = 100;
      read_latency_low = 2;
      read_latency_high = 40;
      for (int i = 0; i < 8; i++)
        send(rtt_frame(first, 4096 + 4 * random_range(0, 10000), random_range(1, 2000)));
      wait_quiet();
      list.push_back(first);
      list.push_back(others[0]);
      list.push_back(others[1]);
      list.push_back(others[2]);
      finish_many(list);
      rtt_empty_between();
      finish_all();
    endtask

    // B and R beats on IDs whose requests wait at the port for their address handshake are ignored and
    // counted, and the real responses are used
    task responses_before_handshake();
      int writer;
      int reader;
      int refiller;
      int list [$];
      writer = pick_tag(random_range(0, 7));
      reader = pick_tag(random_range(0, 7));
      refiller = pick_tag((slice_of(reader) + random_range(1, 7)) % SLICES);
      setup_plain(writer, 0, 256, 0);
      setup_plain(reader, 1, 1024, 0);
      core_wait(300);
      wait_quiet();

      aw_hold = 1;
      for (int k = 0; k < 4; k++)
        send(data_in_frame(writer, 64 * k, 64));
      wait_source_idle();
      core_wait(200);
      for (int e = 0; e < 8; e++)
        unexpected_b_ids.push_back({3'(slice_of(writer)), 3'(e)});
      core_wait(100);
      check_counters();
      aw_hold = 0;
      wait_quiet();

      // the refill of a new tag waits at the port with the reads of an RTT behind it
      ar_hold = 1;
      setup_plain(refiller, 1, 512, 0);
      send(rtt_frame(reader, 0, 1024));
      wait_source_idle();
      core_wait(200);
      unexpected_r_ids.push_back(64 + {3'(slice_of(reader)), 3'b000});
      unexpected_r_ids.push_back(64 + {3'(slice_of(refiller)), 3'b001});
      core_wait(100);
      check_counters();
      ar_hold = 0;
      send(rtt_frame(refiller, 0, 512));
      wait_quiet();
      check_counters();
      list.push_back(writer);
      list.push_back(reader);
      list.push_back(refiller);
      finish_many(list);
      check_memory();
    endtask

    // requests of a tag that fails while they wait in its slice: a line held for a free write entry when a
    // PRDT refill fails, lines queued behind a stalled AW when the tag runs past its PRDT, and reads waiting for
    // room at the top when one of the tag's reads fails; none may reach AXI after the failure
    task failed_tag_requests();
      int held;
      int healthy;
      int queued;
      int reader;
      int list [$];
      bit [39:0] bases [$];
      longint sizes [$];
      bit [39:0] line_base;

      held = pick_tag(2);
      line_base = allocate(64, 64);
      for (int k = 0; k < 3; k++) begin
        bases.push_back(line_base + 40'(4 * k));
        sizes.push_back(4);
      end
      bases.push_back(allocate(8192, 64));
      sizes.push_back(8192);
      for (int k = 0; k < 4; k++) begin
        bases.push_back(allocate(4096, 64));
        sizes.push_back(4096);
      end
      setup_tag(held, 0, 8204, bases, sizes);
      add_range(read_errors, tags[held].table_base + 40'd64, tags[held].table_base + 40'd127);
      add_range(slow_reads, tags[held].table_base + 40'd64, tags[held].table_base + 40'd127, 400);
      add_range(slow_writes, tags[held].entry_base[3], tags[held].entry_base[3] + 40'd8191, 1500);
      send(data_in_frame(held, 0, 8204));
      wait_status(held, 4, 1);
      wait_quiet();
      read_errors.delete();
      slow_reads.delete();
      slow_writes.delete();
      list.push_back(held);

      healthy = pick_tag(6);
      queued = pick_tag(6);
      setup_plain(healthy, 0, 4096, 0);
      bases.delete();
      sizes.delete();
      bases.push_back(allocate(128, 64));
      sizes.push_back(128);
      setup_tag(queued, 0, 4096, bases, sizes);
      aw_hold = 1;
      send(data_in_frame(healthy, 0, 256));
      send(data_in_frame(queued, 0, 192));
      wait_source_idle();
      wait_status(queued, 4, 1);
      core_wait(400);
      aw_hold = 0;
      wait_quiet();
      list.push_back(healthy);
      list.push_back(queued);

      // the AXI master's queues full of the failing tag's requests when its error response comes
      begin
        int writer;
        bit [39:0] address;
        reader = pick_tag(4);
        writer = pick_tag(5);
        setup_plain(reader, 1, 2048, 0);
        setup_plain(writer, 0, 2048, 0);
        void'(map_offset(tags[reader], 64, address));
        add_range(read_errors, address, address);
        add_range(slow_reads, address, address, 30);
        void'(map_offset(tags[writer], 1024, address));
        add_range(write_errors, address, address);
        add_range(slow_writes, address, address, 30);
        hold_to_error = 1;
        aw_hold = 1;
        send(data_in_frame(writer, 0, 2048));
        wait_source_idle();
        send(rtt_frame(reader, 0, 2048));
        aw_hold = 0;
        wait_status(reader, 4, 1);
        wait_status(writer, 4, 1);
        wait_quiet();
        hold_to_error = 0;
        read_errors.delete();
        write_errors.delete();
        slow_reads.delete();
        slow_writes.delete();
        list.push_back(reader);
        list.push_back(writer);
      end

      reader = pick_tag(3);
      setup_plain(reader, 1, 16384, 0);
      add_range(read_errors, tags[reader].entry_base[0], tags[reader].entry_base[0] + 40'd63);
      add_range(slow_reads, tags[reader].entry_base[0], tags[reader].entry_base[0] + 40'd63, 10);
      add_range(slow_reads, tags[reader].entry_base[0] + 40'd64, tags[reader].entry_base[0] + 40'd16383, 300);
      send(rtt_frame(reader, 0, 8192));
      send(rtt_frame(reader, 8192, 8192));
      wait_status(reader, 4, 1);
      wait_quiet();
      read_errors.delete();
      slow_reads.delete();
      list.push_back(reader);
      finish_many(list);
    endtask

    // error responses on refill, write and read, unexpected responses and overruns
    task test_errors();
      int writer;
      int reader;
      int refiller;
      int empty;
      int overrun_in;
      int overrun_out;
      int healthy;
      bit [31:0] value;
      ring_access a;
      longint drops;
      int list [$];

      // a write error in the second tag of every slice
      for (int s = 0; s < SLICES; s++) begin
        int second;
        second = s * tags_per_slice + 1;
        if (tag_in_use.exists(second) || tags[second].open)
          fail($sformatf("bench: tag %0d is busy before its write error", second));
        tag_in_use[second] = 1;
        setup_plain(second, 0, 4096, 0);
        add_range(write_errors, tags[second].entry_base[0], tags[second].entry_base[0] + 40'd63);
        send(data_in_frame(second, 0, 64));
        wait_status(second, 4, 1);
        wait_quiet();
        write_errors.delete();
        close_tag(second);
        tag_in_use.delete(second);
      end

      // write error
      writer = pick_tag(1);
      healthy = pick_tag(2);
      setup_plain(writer, 0, 8192, 0);
      setup_plain(healthy, 0, 8192, 2);
      core_wait(200);
      aw_hold = 1;
      send(data_in_frame(writer, 0, 2048));
      send(data_in_frame(writer, 2048, 2048));
      wait_source_idle();
      add_range(write_errors, tags[writer].entry_base[0] + 40'd1024, tags[writer].entry_base[0] + 40'd1087);
      aw_hold = 0;
      wait_status(writer, 4, 1);
      write_errors.delete();
      drops = drop_count;
      send(data_in_frame(writer, 4096, 512));
      send(data_in_frame(healthy, 0, 8192));
      wait_quiet();
      if (drop_count != drops + 1)
        fail("bench: the frame for the failed tag was not judged as dropped");
      check_counters();

      // read error, then an RTT of the failed tag
      reader = pick_tag(3);
      setup_plain(reader, 1, 16384, 2);
      begin
        bit [39:0] address;
        void'(map_offset(tags[reader], 256, address));
        add_range(read_errors, address, address);
      end
      send(rtt_frame(reader, 0, 4096));
      wait_status(reader, 4, 1);
      wait_quiet();
      read_errors.delete();
      send(rtt_frame(reader, 4096, 3000));
      wait_quiet();

      // refill error while frames of the tag sit in staging
      refiller = pick_tag(4);
      begin
        bit [39:0] bases [$];
        longint sizes [$];
        bit [39:0] table_base;
        plan_prdt(4096, 1, bases, sizes);
        table_base = region_cursor;
        add_range(read_errors, table_base, table_base + 40'hFFF, 0);
        add_range(slow_reads, table_base, table_base + 40'hFFF, 1000);
        setup_tag(refiller, 0, 4096, bases, sizes);
        if (tags[refiller].table_base < table_base || tags[refiller].table_base > table_base + 40'hFFF)
          fail("bench: the PRDT table moved");
      end
      send(data_in_frame(refiller, 0, 1024));
      send(data_in_frame(refiller, 1024, 1024));
      wait_status(refiller, 4, 1, 2000);
      wait_quiet();
      read_errors.delete();
      slow_reads.delete();
      send(data_in_frame(refiller, 2048, 256));
      send(rtt_frame(refiller, 0, 256));
      wait_quiet();

      // no PRDT entries
      empty = pick_tag(5);
      begin
        bit [39:0] bases [$];
        longint sizes [$];
        plan_prdt(4096, 0, bases, sizes);
        setup_tag(empty, 1, 4096, bases, sizes, 0, 0);
      end
      wait_status(empty, 4, 1);
      send(rtt_frame(empty, 0, 1000));
      wait_quiet();

      // bytes past the last entry
      overrun_in = pick_tag(6);
      overrun_out = pick_tag(7);
      setup_plain(overrun_in, 0, 3000, 2);
      setup_plain(overrun_out, 1, 3000, 2);
      begin
        longint reach_in;
        longint reach_out;
        reach_in = prdt_bytes(tags[overrun_in]);
        reach_out = prdt_bytes(tags[overrun_out]);
        send(data_in_frame(overrun_in, 0, 512));
        send(data_in_frame(overrun_in, (reach_in - 200) & ~64'd3, 400));
        send(rtt_frame(overrun_out, 0, 512));
        send(rtt_frame(overrun_out, (reach_out - 200) & ~64'd3, 400));
      end
      wait_status(overrun_in, 4, 1);
      wait_status(overrun_out, 4, 1);
      wait_quiet();
      send(rtt_frame(overrun_out, 0, 64));
      wait_quiet();

      // responses with nothing outstanding
      core_wait(200);
      unexpected_b_ids.push_back({3'(random_range(0, 7)), 3'(random_range(0, 7))});
      unexpected_r_ids.push_back({3'(random_range(0, 7)), 3'(random_range(2, 7))});
      unexpected_r_ids.push_back(64 + {3'(random_range(0, 7)), 3'(random_range(2, 7))});
      core_wait(200);
      check_counters();
      clear_counters();
      check_counters();
      responses_before_handshake();

      list.push_back(writer);
      list.push_back(healthy);
      list.push_back(reader);
      list.push_back(refiller);
      list.push_back(empty);
      list.push_back(overrun_in);
      list.push_back(overrun_out);
      finish_many(list);

      // a refill error in each slice while every other tag is open and walks the entries of its PRDT
      begin
        int walkers [$];
        int failing [$];
        bit directions [$];
        longint lengths [$];
        int styles [$];
        frame frames [$];
        for (int tag = 0; tag < tag_count(); tag++) begin
          tag_in_use[tag] = 1;
          if (tag % tags_per_slice == slice_of(tag)) begin
            failing.push_back(tag);
            continue;
          end
          walkers.push_back(tag);
          directions.push_back(random_range(0, 1));
          lengths.push_back(random_range(64, 1024));
          styles.push_back(3);
        end
        setup_many(walkers, directions, lengths, styles, 0, 1024);
        foreach (failing[i]) begin
          bit [39:0] bases [$];
          longint sizes [$];
          bit [39:0] table_base;
          plan_prdt(4096, 0, bases, sizes);
          table_base = region_cursor;
          add_range(read_errors, table_base, table_base + 40'hFFF, 0);
          add_range(slow_reads, table_base, table_base + 40'hFFF, 200);
          setup_tag(failing[i], 0, 4096, bases, sizes);
          if (tags[failing[i]].table_base < table_base || tags[failing[i]].table_base > table_base + 40'hFFF)
            fail("bench: the PRDT table moved");
          wait_status(failing[i], 4, 1);
          read_errors.delete();
          slow_reads.delete();
        end
        foreach (walkers[i])
          read_status(walkers[i], value);
        foreach (walkers[i])
          queue_transfer(walkers[i], 4, 400, 1, frames);
        shuffle_frames(frames);
        send_all(frames);
        wait_quiet();

        // the same tags open again for DATA IN, and a write error in each slice fails only its own tag
        // while every other tag of the slice stays open
        finish_many(failing);
        begin
          bit writer_directions [$];
          longint writer_lengths [$];
          int writer_styles [$];
          foreach (failing[i]) begin
            tag_in_use[failing[i]] = 1;
            writer_directions.push_back(0);
            writer_lengths.push_back(4096);
            writer_styles.push_back(0);
          end
          setup_many(failing, writer_directions, writer_lengths, writer_styles);
        end
        foreach (failing[i])
          add_range(write_errors, tags[failing[i]].entry_base[0], tags[failing[i]].entry_base[0] + 40'd63);
        foreach (failing[i])
          send(data_in_frame(failing[i], 0, 64));
        foreach (failing[i])
          wait_status(failing[i], 4, 1);
        wait_quiet();
        write_errors.delete();
        finish_many(walkers);
        finish_many(failing);
      end

      failed_tag_requests();

      // a failed tag opens clean again
      setup_plain(writer, 0, 1024, 0);
      send(data_in_frame(writer, 0, 1024));
      wait_quiet();
      finish_all();
    endtask

    // an RTT that waits for data-out space behind another while its tag is closed and opened again is dropped,
    // and the new use counts only its own frames
    task reopen_while_waiting();
      int filler;
      int waiter;
      int list [$];
      longint drops;
      filler = pick_tag(random_range(0, 7));
      waiter = pick_tag((slice_of(filler) + random_range(1, 7)) % SLICES);
      setup_plain(filler, 1, 24576, 0);
      setup_plain(waiter, 1, 4096, 0);
      core_wait(300);
      wait_quiet();
      // the third RTT of the filler waits first, so the waiter is not the RTT judged in each link cycle
      sink_hold = 1;
      for (int k = 0; k < 3; k++)
        send(rtt_frame(filler, 8192 * k, 8192));
      send(rtt_frame(waiter, 0, 4 * random_range(64, 163)));
      wait_source_idle();
      core_wait(300);
      drops = drop_count;
      close_tag(waiter);
      setup_plain(waiter, 1, 1024, 2);
      send(rtt_frame(waiter, 0, 1024));
      wait_source_idle();
      sink_hold = 0;
      wait_quiet();
      if (drop_count != drops + 1)
        fail("bench: the RTT that waited across its tag's close was not judged as dropped");
      check_counters();
      list.push_back(filler);
      list.push_back(waiter);
      finish_many(list);
    endtask

    task write_length(int tag, bit [31:0] length);
      ring_access a;
      slice_write(tag, REG_XFER_LENGTH, length, KIND_OKAY, a);
      tags[tag].xfer_length = length;
    endtask

    // XFER_COUNT of a closed tag keeps the bytes of its last use, or 0 if it was never opened, whatever
    // length is written after the close
    task count_after_close();
      int fresh;
      int used [2];
      int list [$];
      fresh = closed_tag();
      if (opened_since_reset.exists(fresh))
        fail($sformatf("bench: tag %0d was opened before the close test", fresh));
      write_length(fresh, 32'h3b85b661);
      check_count(fresh);
      check_setup(fresh);
      used[0] = pick_tag(0);
      used[1] = pick_tag(0);
      setup_plain(used[0], 0, 901, 2);
      setup_plain(used[1], 1, 1500, 2);
      send(data_in_frame(used[0], 0, 901));
      send(rtt_frame(used[1], 0, 700));
      wait_quiet();
      close_tag(used[0]);
      close_tag(used[1]);
      write_length(used[0], 100506);
      write_length(used[1], 32'hffff_fff0);
      foreach (used[i]) begin
        check_count(used[i]);
        tag_in_use.delete(used[i]);
      end
      write_length(used[0], 12);
      check_count(used[0]);
      setup_plain(used[0], 0, 64, 0);
      check_count(used[0]);
      list.push_back(used[0]);
      finish_many(list);
    endtask

    // closes: short transfers, data still in staging, last tag of a slice, reopening
    task test_close();
      int short_tag;
      int stalled;
      int last_of_slice;
      bit [31:0] value;
      ring_access a;
      int list [$];

      count_after_close();

      short_tag = pick_tag(0);
      setup_plain(short_tag, 0, 96, 2);
      send(data_in_frame(short_tag, 0, 36));
      wait_quiet();
      core_wait(100);
      read_status(short_tag, value);
      if (value[2])
        fail("a short transfer shows COMPLETE before its close");
      close_tag(short_tag);
      check_count(short_tag);
      read_status(short_tag, value);
      slice_write(short_tag, REG_CONTROL, 32'h4, KIND_ERROR, a);
      check_memory();

      // a CLOSE written just after a frame of the tag is taken
      begin
        int quick;
        int headers;
        quick = pick_tag(4);
        setup_plain(quick, 0, 65536, 2);
        headers = source_headers_taken;
        send(data_in_frame(quick, 0, 2000));
        while (source_headers_taken == headers)
          core_wait(1);
        close_tag(quick);
        check_count(quick);
        check_memory();
        tag_in_use.delete(quick);
      end

      // a stream of one-line frames while the CLOSE reaches the slice, so that frames are judged
      // in every cycle around the fall of the accept bit; the close must wait for each one taken
      for (int round = 0; round < 6; round++) begin
        int racer;
        int headers;
        realtime closed_time;
        racer = pick_tag(round % 8);
        setup_plain(racer, 0, 65536, 0);
        wait_quiet();
        check_counters();
        race_tag = racer;
        for (int k = 0; k < 48; k++)
          send(data_in_frame(racer, 64 * k, 64));
        headers = source_headers_taken;
        while (source_headers_taken < headers + 2)
          core_wait(1);
        core_wait(round % 4);
        close_tag(racer);
        closed_time = $realtime;
        wait_source_idle();
        wait_quiet();
        top_read(TOP_DROP_COUNT, value, a);
        if (race_pending.size() == 0)
          fail("bench: no frame of the close race was taken while the tag closed");
        race_settle(int'(value) - int'(drop_count), closed_time);
        race_tag = -1;
        check_count(racer);
        check_counters();
        check_memory();
        tag_in_use.delete(racer);
      end
      $display("close race: %0d frames taken while their tags closed were accepted and %0d dropped",
               race_accepted, race_dropped);
      if (race_accepted == 0 || race_dropped == 0)
        fail("bench: the close race never split its frames between accepted and dropped");

      // close while the tag's data waits in staging behind a stalled AXI
      stalled = pick_tag(3);
      setup_plain(stalled, 0, 65536, 0);
      aw_hold = 1;
      w_hold = 1;
      send(data_in_frame(stalled, 0, 4096));
      send(data_in_frame(stalled, 8192, 1000));
      wait_source_idle();
      slice_write(stalled, REG_PRDT_HIGH, tags[stalled].prdt_high ^ 32'h1, KIND_ERROR, a);
      slice_write(stalled, REG_PRDT_ENTRIES, tags[stalled].prdt_entries + 32'd5, KIND_ERROR, a);
      close_tag(stalled, 0);
      core_wait(300);
      read_status(stalled, value);
      if (!value[3])
        fail("the close finished while the tag's writes were stalled");
      slice_write(stalled, REG_PRDT_LOW, tags[stalled].prdt_low ^ 32'h1000, KIND_ERROR, a);
      slice_write(stalled, REG_XFER_LENGTH, 32'h1000, KIND_ERROR, a);
      slice_write(stalled, REG_CONTROL, 32'h1, KIND_ERROR, a);
      check_setup(stalled);
      send(data_in_frame(stalled, 16384, 256));
      core_wait(100);
      aw_hold = 0;
      w_hold = 0;
      wait_closed(stalled);
      wait_quiet();
      check_memory();

      // the last open tag of a slice closes while its last line waits for its B
      last_of_slice = pick_tag(6);
      setup_plain(last_of_slice, 0, 65536, 2);
      write_latency_low = 400;
      write_latency_high = 400;
      send(data_in_frame(last_of_slice, 0, 2000));
      wait_source_idle();
      core_wait(60);
      close_tag(last_of_slice);
      write_latency_low = 2;
      write_latency_high = 30;
      core_wait(2000);
      read_status(last_of_slice, value);
      check_count(last_of_slice);

      // close while a PRDT refill of the next window is in flight
      begin
        int prefetching;
        prefetching = pick_tag(2);
        setup_plain(prefetching, 0, 65536, 1);
        core_wait(300);
        add_range(slow_reads, tags[prefetching].table_base,
                  tags[prefetching].table_base + 40'(64 * tags[prefetching].table_windows - 1), 800);
        send(data_in_frame(prefetching, 8192, 4096));
        wait_source_idle();
        core_wait(200);
        close_tag(prefetching);
        slow_reads.delete();
        setup_plain(prefetching, 1, 3000, 2);
        send(rtt_frame(prefetching, 0, 3000));
        wait_quiet();
        finish_tag(prefetching);
        tag_in_use.delete(prefetching);
      end

      // close a DATA OUT tag while its frame waits at a stalled sink
      begin
        int reader;
        reader = pick_tag(5);
        setup_plain(reader, 1, 8192, 2);
        slice_write(reader, REG_CONTROL, 32'h1, KIND_ERROR, a);
        slice_write(reader, REG_CONTROL, 32'h3, KIND_ERROR, a);
        read_status(reader, value);
        sink_hold = 1;
        send(rtt_frame(reader, 0, 4096));
        wait_source_idle();
        core_wait(300);
        close_tag(reader, 0);
        core_wait(300);
        read_status(reader, value);
        if (!value[3])
          if (!lenient_data_out_close)
            fail("the close of a DATA OUT tag finished before its frame was sent");
        sink_hold = 0;
        wait_closed(reader);
        wait_quiet();
        tag_in_use.delete(reader);
      end

      // RTTs that wait for data-out space behind a full staging are dropped when their tags are closed, with a
      // waiter in each slice over two passes
      for (int pass = 0; pass < 2; pass++) begin
        int fillers [2];
        int waiters [$];
        bit directions [$];
        longint lengths [$];
        int styles [$];
        longint drops;
        fillers[0] = pick_tag(0);
        fillers[1] = pick_tag(7);
        setup_plain(fillers[0], 1, 8192, 2);
        setup_plain(fillers[1], 1, 8192, 3);
        for (int s = 4 * pass; s < 4 * pass + 4; s++) begin
          waiters.push_back(pick_tag(s));
          directions.push_back(1);
          lengths.push_back(4096);
          styles.push_back(0);
        end
        setup_many(waiters, directions, lengths, styles);
        sink_hold = 1;
        send(rtt_frame(fillers[0], 0, 8192));
        send(rtt_frame(fillers[1], 0, 8192));
        foreach (waiters[i])
          send(rtt_frame(waiters[i], 0, 1024));
        wait_source_idle();
        core_wait(300);
        drops = drop_count;
        foreach (waiters[i])
          close_tag(waiters[i], 0);
        core_wait(300);
        sink_hold = 0;
        foreach (waiters[i])
          wait_closed(waiters[i]);
        wait_quiet();
        foreach (waiters[i])
          tag_in_use.delete(waiters[i]);
        if (drop_count != drops + waiters.size())
          fail($sformatf("%0d of the %0d RTTs that waited for data-out space were dropped at their tags' close",
                         drop_count - drops, waiters.size()));
        check_counters();
        list.push_back(fillers[0]);
        list.push_back(fillers[1]);
        finish_many(list);
        list.delete();
      end

      reopen_while_waiting();

      // a tag that reached its second window opens again with a PRDT of one entry
      begin
        int reused;
        reused = pick_tag(1);
        setup_plain(reused, 0, 128, 5);
        send(data_in_frame(reused, 0, 128));
        wait_quiet();
        close_tag(reused);
        setup_plain(reused, 1, 1000, 0);
        send(rtt_frame(reused, 0, 1000));
        wait_quiet();
        finish_tag(reused);
        tag_in_use.delete(reused);
      end

      // reopen with a new PRDT and length
      setup_plain(short_tag, 1, 5000, 3);
      read_status(short_tag, value);
      check_count(short_tag);
      send(rtt_frame(short_tag, 0, 5000));
      setup_plain(stalled, 0, 3000, 4);
      send(data_in_frame(stalled, 1000, 2000));
      send(data_in_frame(stalled, 0, 1000));
      setup_plain(last_of_slice, 0, 2048, 1);
      send(data_in_frame(last_of_slice, 0, 2048));
      wait_quiet();
      list.push_back(short_tag);
      list.push_back(stalled);
      list.push_back(last_of_slice);
      finish_many(list);

      // every tag closed short, one local index in all slices per round, while the last tag of one slice
      // holds eight RTTs at a stalled sink, so that every entry of that slice's RTT list is in use
      wait_quiet();
      begin
        int holder;
        holder = random_range(0, 7) * tags_per_slice + tags_per_slice - 1;
        if (tags[holder].open || tag_in_use.exists(holder))
          fail($sformatf("bench: tag %0d is busy before it holds the RTT list", holder));
        tag_in_use[holder] = 1;
        setup_plain(holder, 1, 512, 0);
        sink_hold = 1;
        for (int k = 0; k < 8; k++)
          send(rtt_frame(holder, 64 * k, 64));
        wait_source_idle();
        core_wait(300);
        for (int index = 0; index < tags_per_slice; index++) begin
          bit directions [$];
          longint lengths [$];
          int styles [$];
          list.delete();
          for (int s = 0; s < SLICES; s++) begin
            int tag;
            tag = s * tags_per_slice + index;
            if (tags[tag].open || tag_in_use.exists(tag))
              continue;
            tag_in_use[tag] = 1;
            list.push_back(tag);
            directions.push_back(0);
            lengths.push_back(1024);
            styles.push_back(0);
          end
          setup_many(list, directions, lengths, styles);
          aw_hold = 1;
          foreach (list[i])
            send(data_in_frame(list[i], 0, 100));
          foreach (list[i])
            send(data_in_frame(list[i], 128, 36));
          wait_source_idle();
          aw_hold = 0;
          // XFER_COUNT counts the bytes once the slice takes them from staging, which the held AW delays
          wait_writes();
          close_promptly(list);
        end
        sink_hold = 0;
        wait_quiet();
        finish_tag(holder);
        tag_in_use.delete(holder);
      end
      finish_all();
    endtask

    // a failed DATA IN tag with a partial line, failed by a write error or by bytes past its PRDT, leaves its
    // slice idle once its writes are answered, so DRAIN.IDLE comes while the tag is still open
    task drain_failed_lines();
      ring_access a;
      bit [31:0] value;
      for (int variant = 0; variant < 2; variant++) begin
        int tag;
        bit [39:0] bases [$];
        longint sizes [$];
        tag = pick_tag(variant ? 0 : 5);
        bases.push_back(allocate(4096, 64));
        sizes.push_back(variant ? 1000 : 4096);
        setup_tag(tag, 0, 2000, bases, sizes);
        if (!variant)
          add_range(write_errors, bases[0], bases[0] + 40'd63);
        send(data_in_frame(tag, 0, 2000));
        wait_status(tag, 4, 1);
        wait_quiet();
        write_errors.delete();
        core_wait(100);
        top_write(TOP_DRAIN, 1, KIND_OKAY, a);
        drain_request = 1;
        for (int i = 0; i < 40; i++) begin
          read_drain(value);
          if (value[1])
            break;
          ring_wait(4);
        end
        if (!value[1])
          fail($sformatf("DRAIN.IDLE missing while failed tag %0d is open with nothing in flight", tag));
        top_write(TOP_DRAIN, 0, KIND_OKAY, a);
        drain_request = 0;
        close_tag(tag);
        tag_in_use.delete(tag);
      end
    endtask

    // frames and RTTs that must be dropped, and drain in mid-traffic
    task test_drop_drain();
      int writer;
      int reader;
      int partial;
      int list [$];
      bit [31:0] value;
      ring_access a;
      frame frames [$];

      writer = pick_tag(0);
      reader = pick_tag(7);
      partial = pick_tag(4);
      setup_plain(writer, 0, 32768, 2);
      setup_plain(reader, 1, 32768, 2);
      setup_plain(partial, 0, 4096, 0);
      source_gap_percent = 10;

      // drops between accepted frames
      send(data_in_frame(writer, 0, 3000));
      send(data_in_frame(reader, 0, 100));
      send(rtt_frame(writer, 0, 100));
      send(data_in_frame(closed_tag(), 0, 300));
      send(rtt_frame(closed_tag(), 0, 300));
      send(data_in_frame(tag_count() + random_range(0, 255 - tag_count()), 0, 64));
      send(rtt_frame(255, 0, 64));
      send(rtt_frame(reader, 0, 2000));
      send(other_frame(0));
      send(other_frame(200));
      begin
        frame f;
        f = new_frame(6'h02, reader, 0);
        send(f);
        f = new_frame(TYPE_DATA_IN, writer, 3000);
        send(f);
      end
      send(data_in_frame(writer, 3000, 1000));
      send(data_in_frame(partial, 0, 36));
      send(rtt_frame(reader, 2400, 0));
      send(rtt_frame(reader, 2400, 8193));
      send(rtt_frame(reader, 2400, 32'hFFFF_FFFC));
      wait_quiet();
      check_counters();
      clear_counters();
      check_counters();

      // frames for a failed tag and for a closing tag
      begin
        int failed;
        int closing;
        bit [39:0] bases [$];
        longint sizes [$];
        failed = pick_tag(2);
        closing = pick_tag(5);
        plan_prdt(4096, 0, bases, sizes);
        setup_tag(failed, 0, 4096, bases, sizes, 0, 0);
        wait_status(failed, 4, 1);
        setup_plain(closing, 0, 8192, 0);
        aw_hold = 1;
        send(data_in_frame(closing, 0, 2000));
        wait_source_idle();
        close_tag(closing, 0);
        send(data_in_frame(closing, 4096, 100));
        send(data_in_frame(failed, 0, 100));
        send(rtt_frame(failed, 0, 100));
        wait_source_idle();
        core_wait(100);
        aw_hold = 0;
        wait_closed(closing);
        wait_quiet();
        check_counters();
        close_tag(failed);
        tag_in_use.delete(failed);
        tag_in_use.delete(closing);
      end

      // drain while frames stream
      write_latency_low = 100;
      write_latency_high = 200;
      for (int i = 0; i < 6; i++) begin
        send(data_in_frame(writer, 4000 + 2000 * i, 2000));
        send(rtt_frame(reader, 2000 + 2000 * i, 2000));
      end
      core_wait(random_range(300, 600));
      source_hold = 1;
      while (source_in_frame)
        core_wait(1);
      rtts_uncertain(-1);
      top_write(TOP_DRAIN, 1, KIND_OKAY, a);
      drain_request = 1;
      source_hold = 0;
      for (int i = 0; i < 3; i++) begin
        send(data_in_frame(writer, 20000 + 1000 * i, 1000));
        send(rtt_frame(reader, 20000 + 1000 * i, 1000));
      end
      read_drain(value);
      wait_quiet();
      core_wait(200);
      read_drain(value);
      if (value[1])
        fail("DRAIN.IDLE with partial lines held");
      close_tag(partial);
      close_tag(writer);
      tag_in_use.delete(partial);
      tag_in_use.delete(writer);
      core_wait(100);
      read_drain(value);
      if (!value[1])
        fail("DRAIN.IDLE missing once everything was done");
      check_counters();
      top_write(TOP_DRAIN, 0, KIND_OKAY, a);
      drain_request = 0;
      read_drain(value);

      // a refill held back after an OPEN keeps DRAIN.IDLE low
      begin
        int opened;
        bit [39:0] bases [$];
        longint sizes [$];
        opened = pick_tag(6);
        plan_prdt(4096, 0, bases, sizes);
        add_range(slow_reads, region_cursor, region_cursor + 40'hFFF, 600);
        setup_tag(opened, 0, 4096, bases, sizes);
        top_write(TOP_DRAIN, 1, KIND_OKAY, a);
        drain_request = 1;
        for (int i = 0; i < 400; i++) begin
          read_drain(value);
          if (value[1])
            break;
          ring_wait(4);
        end
        if (!value[1])
          fail("DRAIN.IDLE never came after the refill returned");
        slow_reads.delete();
        top_write(TOP_DRAIN, 0, KIND_OKAY, a);
        drain_request = 0;
        close_tag(opened);
        tag_in_use.delete(opened);
      end

      // a line held behind an overlapping write with a slow B keeps DRAIN.IDLE low
      begin
        int held;
        held = pick_tag(3);
        setup_plain(held, 0, 8192, 0);
        add_range(slow_writes, tags[held].entry_base[0], tags[held].entry_base[0] + 40'd63, 500);
        send(data_in_frame(held, 0, 64));
        send(data_in_frame(held, 0, 32));
        send(data_in_frame(held, 128, 64));
        wait_source_idle();
        core_wait(60);
        top_write(TOP_DRAIN, 1, KIND_OKAY, a);
        drain_request = 1;
        for (int i = 0; i < 400; i++) begin
          read_drain(value);
          if (value[1])
            break;
          ring_wait(4);
        end
        if (!value[1])
          fail("DRAIN.IDLE never came after the held line was written");
        slow_writes.delete();
        top_write(TOP_DRAIN, 0, KIND_OKAY, a);
        drain_request = 0;
        close_tag(held);
        tag_in_use.delete(held);
      end

      // lines queued behind a held AW, and a frame held at the sink, keep DRAIN.IDLE low
      begin
        int queued;
        int sending;
        queued = pick_tag(2);
        sending = pick_tag(5);
        setup_plain(queued, 0, 8192, 0);
        setup_plain(sending, 1, 8192, 2);
        aw_hold = 1;
        sink_hold = 1;
        send(data_in_frame(queued, 0, 1024));
        send(rtt_frame(sending, 0, 2048));
        wait_source_idle();
        core_wait(300);
        top_write(TOP_DRAIN, 1, KIND_OKAY, a);
        drain_request = 1;
        read_drain(value);
        if (value[1])
          fail("DRAIN.IDLE with lines waiting for AW and a DATA OUT frame waiting for the sink");
        aw_hold = 0;
        core_wait(200);
        read_drain(value);
        sink_hold = 0;
        for (int i = 0; i < 400; i++) begin
          read_drain(value);
          if (value[1])
            break;
          ring_wait(4);
        end
        if (!value[1])
          fail("DRAIN.IDLE never came after the held work finished");
        top_write(TOP_DRAIN, 0, KIND_OKAY, a);
        drain_request = 0;
        list.delete();
        list.push_back(queued);
        list.push_back(sending);
        finish_many(list);
        list.delete();
      end

      // a partial line of each slice alone keeps DRAIN.IDLE low until its tag is closed
      for (int s = 0; s < SLICES; s++) begin
        int alone;
        alone = pick_tag(s);
        setup_plain(alone, 0, 4096, 0);
        send(data_in_frame(alone, 0, 100));
        wait_quiet();
        core_wait(100);
        top_write(TOP_DRAIN, 1, KIND_OKAY, a);
        drain_request = 1;
        read_drain(value);
        if (value[1])
          fail($sformatf("DRAIN.IDLE with a partial line of slice %0d held", s));
        close_tag(alone);
        tag_in_use.delete(alone);
        core_wait(100);
        read_drain(value);
        if (!value[1])
          fail($sformatf("DRAIN.IDLE missing once the tag of slice %0d was closed", s));
        top_write(TOP_DRAIN, 0, KIND_OKAY, a);
        drain_request = 0;
      end

      drain_failed_lines();

      // accepted again after the drain
      write_latency_low = 2;
      write_latency_high = 30;
      writer = pick_tag(1);
      setup_plain(writer, 0, 8768, 3);
      send(data_in_frame(writer, 0, 8768));
      send(rtt_frame(reader, 24000, 8768));
      wait_quiet();
      list.push_back(writer);
      list.push_back(reader);
      finish_many(list);
      finish_all();
    endtask

    // random traffic for the reset runs
    task random_traffic(ref int list [$]);
      bit directions [$];
      longint lengths [$];
      int styles [$];
      frame frames [$];
      list.delete();
      for (int i = 0; i < 6; i++) begin
        list.push_back(pick_tag());
        directions.push_back(random_range(0, 1));
        lengths.push_back(random_range(200, 6000));
        styles.push_back(random_range(0, 4));
      end
      setup_many(list, directions, lengths, styles);
      foreach (list[i])
        queue_transfer(list[i], 4, 2000, 1, frames);
      shuffle_frames(frames);
      send_all(frames);
    endtask

    task after_reset_checks();
      ring_access a;
      bit [31:0] value;
      int list [$];
      bit directions [$];
      longint lengths [$];
      int styles [$];
      frame frames [$];
      tag_in_use.delete();
      top_read(TOP_DRAIN, value, a);
      if (value != 0)
        fail($sformatf("DRAIN reads %h after the reset", value));
      for (int i = 0; i < 3; i++) begin
        int tag;
        tag = random_range(0, tag_count() - 1);
        slice_read(tag, random_range(0, 6), value, a);
        if (value != 0)
          fail($sformatf("register %0d of tag %0d reads %h after the reset", a.address[4:0], tag, value));
      end
      // tags opened before the reset count again from zero
      foreach (opened_since_reset[tag]) begin
        automatic int used = tag;
        forks_running++;
        fork
          begin
            ring_access r;
            bit [31:0] count;
            bit [31:0] status;
            slice_read(used, REG_XFER_COUNT, count, r);
            slice_read(used, REG_STATUS, status, r);
            if (count != 0 || status != 0)
              fail($sformatf("tag %0d reads XFER_COUNT %h and STATUS %h after the reset", used, count, status));
            forks_running--;
          end
        join_none
      end
      wait_forks();
      opened_since_reset.delete();
      wait_quiet();
      check_counters();
      list.push_back(pick_tag());
      directions.push_back(1);
      lengths.push_back(random_range(100, 3000));
      styles.push_back(random_range(0, 4));
      for (int s = 0; s < SLICES; s++) begin
        list.push_back(pick_tag(s));
        directions.push_back(0);
        lengths.push_back(random_range(100, 1000));
        styles.push_back(random_range(0, 4));
      end
      setup_many(list, directions, lengths, styles);
      foreach (list[i])
        queue_transfer(list[i], 4, 1500, 1, frames);
      send_all(frames);
      wait_quiet();
      finish_many(list);
      clear_counters();
    endtask

    task reset_phase(int phase);
      realtime next_edge;
      next_edge = last_link_edge_time;
      while (next_edge <= $realtime)
        next_edge += 4 * period_ns;
      #(next_edge - $realtime + phase * period_ns + 0.35 * period_ns);
    endtask

    // the divided clocks run on through the second clk_core edge after rst_core_n falls, then finish the
    // clk_link period under way and stop low
    task check_clock_stop(realtime link_edge);
      realtime second;
      realtime period_end;
      realtime fab_due;
      realtime link_due;
      second = core_edge_phase + ($floor((core_assert_time - core_edge_phase) / period_ns) + 2) * period_ns;
      period_end = link_edge + 3 * period_ns;
      while (period_end < second - 0.01)
        period_end += 4 * period_ns;
      link_due = period_end - 3 * period_ns;
      fab_due = period_end - period_ns;
      if (last_link_edge_time < link_due - 0.01 || last_link_edge_time > link_due + 0.01 ||
          last_fab_edge_time < fab_due - 0.01 || last_fab_edge_time > fab_due + 0.01)
        fail($sformatf("rst_core_n asserted at %0.3f ns: clk_link_out and clk_fab_out last rose at %0.3f and %0.3f ns, expected %0.3f and %0.3f ns",
                       core_assert_time, last_link_edge_time, last_fab_edge_time, link_due, fab_due));
    endtask

    // rst_core_n alone after DRAIN.IDLE, with the ring busy
    task test_reset_core();
      int list [$];
      ring_access a;
      bit [31:0] value;
      realtime link_edge;
      start_background();
      for (int phase = 0; phase < 4; phase++) begin
        random_traffic(list);
        core_wait(random_range(200, 2500));
        source_hold = 1;
        while (source_in_frame)
          core_wait(1);
        rtts_uncertain(-1);
        top_write(TOP_DRAIN, 1, KIND_OKAY, a);
        drain_request = 1;
        source_hold = 0;
        foreach (list[i])
          if (tags[list[i]].open)
            close_tag(list[i]);
        wait_quiet();
        source_hold = 1;
        for (int i = 0; i < 400; i++) begin
          read_drain(value);
          if (value[1])
            break;
          ring_wait(4);
        end
        if (!value[1])
          fail("DRAIN.IDLE never came");
        source_queue.delete();
        frames_pushed = source_frames_taken;
        reset_phase(phase);
        link_edge = last_link_edge_time;
        pulse_resets(1, 0, 0);
        check_clock_stop(link_edge);
        unexpected_b_ids.push_back({3'(random_range(0, 7)), 3'(random_range(0, 7))});
        send(data_in_frame(random_range(0, tag_count() - 1), 0, random_range(1, 100)));
        source_hold = 0;
        after_reset_checks();
      end
      stop_background();

      // a ring access that its node takes as rst_core_n is asserted completes with kind 3
      begin
        ring_access held;
        realtime take_time;
        realtime assert_time;
        int waited;
        top_write(TOP_DRAIN, 1, KIND_OKAY, a);
        drain_request = 1;
        for (int i = 0; i < 400; i++) begin
          read_drain(value);
          if (value[1])
            break;
          ring_wait(4);
        end
        if (!value[1])
          fail("DRAIN.IDLE never came");
        held = new;
        held.kind = KIND_READ;
        held.node = 1;
        held.address = 10'(slice_address(random_range(0, tags_per_slice - 1), REG_STATUS));
        ring_requests.push_back(held);
        while (held.send_time == 0)
          #0.1;
        // node n takes the word n + 1 clk_ring edges after the master drives it; the reset comes
        // about 2 ns before that edge, on a clk_core phase away from its edges
        take_time = held.send_time + (held.node + 1) * ring_period_ns;
        assert_time = core_edge_phase + $ceil((take_time - 2.5 - core_edge_phase) / period_ns) * period_ns +
                      0.35 * period_ns;
        #(assert_time - $realtime);
        pulse_resets(1, 0, 0);
        waited = 0;
        while (!held.done) begin
          ring_wait(1);
          waited++;
          if (waited > 2000)
            fail("the ring access taken at the core reset was never answered");
        end
        if (held.lost || !held.taken || held.response_kind != KIND_ERROR || held.response_data != 0)
          fail($sformatf("the ring access to node %0d taken at the core reset got kind %0d data %h (taken %0d)",
                         held.node, held.response_kind, held.response_data, held.taken));
        after_reset_checks();
      end
      finish_all();
    endtask

    // rst_ring_n alone with ring accesses in flight and data moving
    task test_reset_ring();
      int list [$];
      start_background();
      for (int phase = 0; phase < 4; phase++) begin
        random_traffic(list);
        core_wait(random_range(200, 2000));
        reset_phase(phase);
        begin
          ring_access first;
          int waited;
          first = new;
          first.kind = KIND_READ;
          first.node = 4'(random_range(0, 8));
          first.address = first.node == 0 ? 10'(TOP_ID) : 10'(REG_CONTROL);
          ring_first_access = first;
          pulse_resets(0, 1, 0);
          waited = 0;
          while (!first.done) begin
            ring_wait(1);
            waited++;
            if (waited > 2000)
              fail("the first ring access after rst_ring_n was never answered");
          end
          if (first.lost || first.response_kind != KIND_OKAY ||
              first.response_data != (first.node == 0 ? id_value() : 32'd0))
            fail($sformatf("the first ring access after rst_ring_n got kind %0d data %h", first.response_kind,
                           first.response_data));
        end
        wait_quiet();
        finish_many(list);
      end
      stop_background();
      finish_all();
    endtask

    // both resets together in mid-traffic, neighbors reset with them
    task test_reset_both();
      int list [$];
      start_background();
      for (int phase = 0; phase < 4; phase++) begin
        random_traffic(list);
        core_wait(random_range(200, 3000));
        reset_phase(phase);
        ring_first_access = new;
        ring_first_access.kind = KIND_READ;
        ring_first_access.node = 0;
        ring_first_access.address = TOP_ID;
        pulse_resets(1, 1, 1);
        unexpected_b_ids.push_back({3'(random_range(0, 7)), 3'(random_range(0, 7))});
        send(data_in_frame(random_range(0, tag_count() - 1), 0, random_range(1, 100)));
        after_reset_checks();
      end
      stop_background();
      finish_all();
    endtask

    task run_test(string name);
      case (name)
        "workload": test_workload();
        "idle": test_idle();
        "random": test_random();
        "hazard": test_hazard();
        "prdt": test_prdt();
        "prdt_top": prdt_top_offsets();
        "rtt_order": test_rtt_order();
        "errors": test_errors();
        "close": test_close();
        "drop_drain": test_drop_drain();
        "reset_core": test_reset_core();
        "reset_ring": test_reset_ring();
        "reset_both": test_reset_both();
        default: fail($sformatf("unknown test %s", name));
      endcase
    endtask

  endclass

endpackage
