`timescale 1ns/1ps

package rab_model_pkg;

  localparam int MAX_TAGS = 192;
  localparam int SLICES = 8;
  localparam int RING_STAGES = 9;
  localparam bit [5:0] TYPE_DATA_IN = 6'h22;
  localparam bit [5:0] TYPE_RTT = 6'h31;
  localparam int ERROR_REFILL = 0;
  localparam int ERROR_WRITE = 1;
  localparam int ERROR_READ = 2;

  // run control
  real period_ns = 0.941;
  int tags_per_slice = 16;
  int unsigned error_count = 0;
  bit verbose = 0;

  function automatic void fail(string message);
    error_count++;
    $display("%0.3f ns: mismatch: %s", $realtime, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void note(string message);
    if (verbose)
      $display("%0.3f ns: %s", $realtime, message);
  endfunction

  function automatic real core_cycles(realtime span);
    return span / period_ns;
  endfunction

  function automatic int tag_count();
    return 8 * tags_per_slice;
  endfunction

  function automatic int slice_of(int tag);
    return tag / tags_per_slice;
  endfunction

  // random numbers
  bit [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic int unsigned random32();
    bit [63:0] x;
    x = random_state;
    x ^= x << 13;
    x ^= x >> 7;
    x ^= x << 17;
    random_state = x;
    return x[63:32];
  endfunction

  function automatic void seed_random(int unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ ({32'd0, seed} * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0)
      random_state = 1;
    repeat (8)
      void'(random32());
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    if (high <= low)
      return low;
    return low + random32() % (high - low + 1);
  endfunction

  function automatic bit chance(int unsigned percent);
    return (random32() % 100) < percent;
  endfunction

  function automatic bit [127:0] random128();
    return {random32(), random32(), random32(), random32()};
  endfunction

  // host memory
  bit [127:0] host_memory [bit [35:0]];
  bit [7:0] expected_memory [bit [39:0]];
  int expected_owner [bit [39:0]];
  bit use_failed [int];
  int uses = 0;

  function automatic bit [127:0] memory_pattern(bit [35:0] index);
    bit [63:0] a;
    bit [63:0] b;
    a = {28'd0, index} * 64'h9E37_79B9_7F4A_7C15 + 64'h1234_5678_9ABC_DEF1;
    b = (a ^ (a >> 29)) * 64'hBF58_476D_1CE4_E5B9;
    a = (b ^ (b >> 31)) * 64'h94D0_49BB_1331_11EB;
    return {a ^ (a >> 27), b ^ (a >> 13)};
  endfunction

  function automatic bit [127:0] memory_block(bit [35:0] index);
    if (host_memory.exists(index))
      return host_memory[index];
    return memory_pattern(index);
  endfunction

  function automatic bit [7:0] memory_byte(bit [39:0] address);
    bit [127:0] block;
    block = memory_block(address[39:4]);
    return block[address[3:0] * 8 +: 8];
  endfunction

  function automatic void memory_write(bit [35:0] index, bit [127:0] data, bit [15:0] strobe);
    bit [127:0] block;
    block = memory_block(index);
    for (int i = 0; i < 16; i++)
      if (strobe[i])
        block[i * 8 +: 8] = data[i * 8 +: 8];
    host_memory[index] = block;
  endfunction

  function automatic void memory_write_word(bit [39:0] address, bit [31:0] value);
    bit [127:0] data;
    data = 0;
    data[address[3:2] * 32 +: 32] = value;
    memory_write(address[39:4], data, 16'hF << (address[3:2] * 4));
  endfunction

  // frames
  typedef class line_write;

  class frame;
    bit [7:0] header [32];
    bit [7:0] payload [$];
    bit accepted;
    bit dropped;
    line_write race_write;
    realtime taken_time;

    function bit [5:0] kind();
      return header[0][5:0];
    endfunction

    function int tag();
      return header[3];
    endfunction

    function bit [31:0] offset();
      return {header[12], header[13], header[14], header[15]};
    endfunction

    function bit [31:0] count();
      return {header[16], header[17], header[18], header[19]};
    endfunction

    function int beats();
      return 1 + (payload.size() + 31) / 32;
    endfunction
  endclass

  class data_out;
    int tag;
    bit [7:0] header [32];
    bit [31:0] offset;
    int count;
    bit zeros;
    bit loose;
    bit maybe;
    bit started;
    int use_id;
    realtime accepted_time;
  endclass

  class read_burst;
    int tag;
    bit [39:0] address;
    int length;
    bit optional;
    data_out frame;
  endclass

  class line_write;
    int tag;
    bit [33:0] line;
    bit [63:0] mask;
    bit [511:0] data;
    bit optional;
    bit answered;
    realtime aw_time;
    realtime b_time;
  endclass

  class line_list;
    line_write items [$];
  endclass

  class tag_state;
    int number;
    bit [31:0] prdt_low;
    bit [31:0] prdt_high;
    bit [31:0] prdt_entries;
    bit [31:0] xfer_length;
    bit open;
    bit direction;
    bit closing;
    bit failed;
    bit overrun;
    bit [1:0] error_source;
    longint received;
    longint sent;
    longint served;
    bit [39:0] entry_base [$];
    longint entry_bytes [$];
    bit line_valid;
    bit [33:0] line_address;
    bit [63:0] line_mask;
    bit [511:0] line_data;
    int writes_expected;
    int writes_unanswered;
    int frames_expected;
    int refills_outstanding;
    int reads_outstanding;
    bit unsettled;
    realtime fail_time;
    realtime late_writes [$];
    realtime late_reads [$];
    realtime late_refills [$];
    realtime complete_time;
    realtime close_time;
    realtime open_time;
    realtime setup_time;
    int use_id;
    bit [39:0] table_base;
    int table_windows;
    bit [39:0] last_window_address;
    int last_window_use;
  endclass

  tag_state tags [MAX_TAGS];
  line_list write_pending [bit [33:0]];
  line_list write_history [bit [33:0]];
  read_burst read_queue [SLICES][$];
  data_out data_out_queue [$];

  bit drain_request = 0;
  longint drop_count = 0;
  longint axi_unexpected = 0;
  int partial_lines = 0;
  int writes_expected_total = 0;
  int optional_writes_total = 0;
  int writes_unanswered_total = 0;
  int frames_expected_total = 0;
  int axi_outstanding = 0;
  int accepted_frame_open = 0;
  realtime last_busy_time = 0;
  realtime fail_slack_ns = 120.0;

  // address handshakes of a failed tag after fail_time: those already in the AXI master and
  // those that its slice loads while the failure travels there
  int late_write_limit = 5;
  int late_read_limit = 5;
  int late_refill_limit = 1;

  bit lenient_data_out_close = 0;

  // DATA IN frames of the racing tag taken while it closes may be accepted or dropped, so each
  // one's line write is optional until DROP_COUNT settles them
  int race_tag = -1;
  frame race_pending [$];
  int race_accepted = 0;
  int race_dropped = 0;

  function automatic void reset_tag(int number);
    tag_state t;
    t = new;
    t.number = number;
    t.complete_time = 0;
    tags[number] = t;
  endfunction

  function automatic void model_reset();
    for (int i = 0; i < MAX_TAGS; i++)
      reset_tag(i);
    write_pending.delete();
    write_history.delete();
    for (int s = 0; s < SLICES; s++)
      read_queue[s].delete();
    data_out_queue.delete();
    expected_memory.delete();
    expected_owner.delete();
    drain_request = 0;
    drop_count = 0;
    axi_unexpected = 0;
    partial_lines = 0;
    writes_expected_total = 0;
    optional_writes_total = 0;
    writes_unanswered_total = 0;
    frames_expected_total = 0;
    axi_outstanding = 0;
    accepted_frame_open = 0;
  endfunction

  function automatic bit busy();
    return partial_lines != 0 || writes_expected_total != optional_writes_total || writes_unanswered_total != 0 ||
           frames_expected_total != 0 || axi_outstanding != 0 || accepted_frame_open != 0;
  endfunction

  function automatic void touch();
    if (busy())
      last_busy_time = $realtime;
  endfunction

  // prdt mapping
  function automatic longint prdt_bytes(tag_state t);
    longint total;
    total = 0;
    foreach (t.entry_bytes[k])
      total += t.entry_bytes[k];
    return total;
  endfunction

  function automatic bit find_entry(tag_state t, longint offset, output int entry, output longint start);
    longint first;
    first = 0;
    entry = 0;
    start = 0;
    foreach (t.entry_bytes[k]) begin
      if (offset < first + t.entry_bytes[k]) begin
        entry = k;
        start = first;
        return 1;
      end
      first += t.entry_bytes[k];
    end
    return 0;
  endfunction

  function automatic bit map_offset(tag_state t, longint offset, output bit [39:0] address);
    int entry;
    longint start;
    address = 0;
    if (!find_entry(t, offset, entry, start))
      return 0;
    address = t.entry_base[entry] + 40'(offset - start);
    return 1;
  endfunction

  function automatic void check_update_complete(tag_state t);
    if (t.complete_time != 0 || t.failed || !t.open)
      return;
    if (t.direction == 0) begin
      if (t.received >= t.xfer_length && !t.line_valid && t.writes_expected == 0 && t.writes_unanswered == 0)
        t.complete_time = $realtime;
    end else begin
      if (t.sent >= t.xfer_length)
        t.complete_time = $realtime;
    end
  endfunction

  // an RTT that may still be dropped at its second judgement does not hold the close
  function automatic bit close_due(tag_state t);
    int frames;
    frames = t.frames_expected;
    foreach (data_out_queue[i])
      if (data_out_queue[i].tag == t.number && data_out_queue[i].maybe && !data_out_queue[i].started)
        frames--;
    if (lenient_data_out_close)
      frames = 0;
    return t.closing && !t.line_valid && t.writes_expected == 0 && t.writes_unanswered == 0 &&
           frames == 0 && t.refills_outstanding == 0 && t.reads_outstanding == 0;
  endfunction

  function automatic void issue_line(tag_state t);
    line_write w;
    w = new;
    w.tag = t.number;
    w.line = t.line_address;
    w.mask = t.line_mask;
    w.data = t.line_data;
    if (!write_pending.exists(w.line))
      write_pending[w.line] = new;
    write_pending[w.line].items.push_back(w);
    t.writes_expected++;
    writes_expected_total++;
    t.line_valid = 0;
    partial_lines--;
    note($sformatf("tag %0d line %h mask %h issued", t.number, {w.line, 6'd0}, w.mask));
  endfunction

  function automatic int count_after(realtime times [$], realtime since);
    int count;
    count = 0;
    foreach (times[i])
      if (times[i] > since)
        count++;
    return count;
  endfunction

  // handshakes are kept from the bench's failure on, because an overrun's fail_time is known only later
  function automatic void check_after_failure(tag_state t);
    int writes;
    int reads;
    int refills;
    writes = count_after(t.late_writes, t.fail_time);
    reads = count_after(t.late_reads, t.fail_time);
    refills = count_after(t.late_refills, t.fail_time);
    if (writes > late_write_limit || reads > late_read_limit || refills > late_refill_limit)
      fail($sformatf("tag %0d failed at %0.3f ns and then passed %0d AW, %0d read and %0d refill handshakes",
                     t.number, t.fail_time, writes, reads, refills));
  endfunction

  function automatic void request_after_failure(tag_state t, int source, realtime handshake);
    if (!t.failed)
      return;
    case (source)
      ERROR_WRITE: t.late_writes.push_back(handshake);
      ERROR_READ: t.late_reads.push_back(handshake);
      default: t.late_refills.push_back(handshake);
    endcase
    check_after_failure(t);
  endfunction

  // an overrun is found when the frame is judged, long before the block meets it, so its time is left open
  // until STATUS shows the failure
  function automatic void fail_tag(tag_state t, int source, bit overrun);
    if (t.failed)
      return;
    t.overrun = overrun;
    t.failed = 1;
    use_failed[t.use_id] = 1;
    t.error_source = 2'(source);
    t.fail_time = overrun ? 1.0e15 : $realtime;
    t.late_writes.delete();
    t.late_reads.delete();
    t.late_refills.delete();
    t.unsettled = 1;
    note($sformatf("tag %0d fails, source %0d", t.number, source));
    if (t.line_valid) begin
      t.line_valid = 0;
      partial_lines--;
    end
    foreach (write_pending[line])
      foreach (write_pending[line].items[i])
        if (write_pending[line].items[i].tag == t.number && !write_pending[line].items[i].optional) begin
          write_pending[line].items[i].optional = 1;
          optional_writes_total++;
        end
    for (int s = 0; s < SLICES; s++)
      foreach (read_queue[s][i])
        if (read_queue[s][i].tag == t.number)
          read_queue[s][i].optional = 1;
    foreach (data_out_queue[i])
      if (data_out_queue[i].tag == t.number)
        data_out_queue[i].loose = 1;
  endfunction

  // pending writes of a failed tag may never come
  function automatic void forget_optional_writes(int tag);
    foreach (write_pending[line]) begin
      for (int i = write_pending[line].items.size() - 1; i >= 0; i--) begin
        if (write_pending[line].items[i].tag == tag && write_pending[line].items[i].optional) begin
          write_pending[line].items.delete(i);
          tags[tag].writes_expected--;
          writes_expected_total--;
          optional_writes_total--;
        end
      end
    end
    for (int s = 0; s < SLICES; s++)
      for (int i = read_queue[s].size() - 1; i >= 0; i--)
        if (read_queue[s][i].tag == tag && read_queue[s][i].optional)
          read_queue[s].delete(i);
  endfunction

  function automatic void data_in_accepted(frame f);
    tag_state t;
    longint offset;
    bit [39:0] address;
    t = tags[f.tag()];
    offset = f.offset();
    foreach (f.payload[i]) begin
      t.received++;
      if (t.failed)
        continue;
      if (!map_offset(t, offset + i, address)) begin
        fail_tag(t, ERROR_REFILL, 1);
        continue;
      end
      if (t.line_valid && t.line_address != address[39:6])
        issue_line(t);
      if (t.line_valid && t.line_mask[address[5:0]])
        fail($sformatf("bench: tag %0d offset %0d overlaps its own partial line", t.number, offset + i));
      if (!t.line_valid) begin
        t.line_valid = 1;
        t.line_address = address[39:6];
        t.line_mask = 0;
        t.line_data = 0;
        partial_lines++;
      end
      t.line_mask[address[5:0]] = 1;
      t.line_data[address[5:0] * 8 +: 8] = f.payload[i];
      expected_memory[address] = f.payload[i];
      expected_owner[address] = t.use_id;
      if (&t.line_mask)
        issue_line(t);
      else if (t.received == t.xfer_length)
        issue_line(t);
    end
    check_update_complete(t);
  endfunction

  function automatic void rtt_accepted(frame f);
    tag_state t;
    data_out d;
    longint position;
    longint stop;
    int slice;
    t = tags[f.tag()];
    slice = slice_of(t.number);
    d = new;
    d.tag = t.number;
    d.use_id = t.use_id;
    d.offset = f.offset();
    d.count = f.count();
    d.accepted_time = $realtime;
    for (int i = 0; i < 32; i++)
      d.header[i] = 0;
    d.header[0] = 8'h02;
    d.header[1] = f.header[1];
    d.header[2] = f.header[2];
    d.header[3] = f.header[3];
    for (int i = 4; i <= 9; i++)
      d.header[i] = f.header[i];
    d.header[10] = 8'(d.count >> 8);
    d.header[11] = 8'(d.count);
    for (int i = 12; i <= 19; i++)
      d.header[i] = f.header[i];
    d.zeros = t.failed;
    t.served += d.count;
    t.frames_expected++;
    frames_expected_total++;
    data_out_queue.push_back(d);
    if (t.failed)
      return;
    position = d.offset;
    stop = longint'(d.offset) + d.count;
    while (position < stop) begin
      int entry;
      longint start;
      longint run_end;
      bit [39:0] address;
      read_burst r;
      if (!find_entry(t, position, entry, start)) begin
        fail_tag(t, ERROR_REFILL, 1);
        d.loose = 1;
        break;
      end
      address = t.entry_base[entry] + 40'(position - start);
      run_end = start + t.entry_bytes[entry];
      if (run_end > stop)
        run_end = stop;
      if (run_end > position + 64 - address[5:0])
        run_end = position + 64 - address[5:0];
      r = new;
      r.tag = t.number;
      r.frame = d;
      r.address = address;
      r.length = int'((address + 40'(run_end - position) - 1) >> 4) - int'(address >> 4);
      read_queue[slice].push_back(r);
      position = run_end;
    end
  endfunction

  function automatic void frame_taken(frame f);
    bit drop;
    int tag;
    tag = f.tag();
    f.taken_time = $realtime;
    if (tag == race_tag && f.kind() == TYPE_DATA_IN && tags[tag].open && tags[tag].closing) begin
      race_deferred(f);
      return;
    end
    drop = 1;
    if (drain_request)
      drop = 1;
    else if (f.kind() == TYPE_DATA_IN) begin
      if (tag < tag_count()) begin
        tag_state t;
        t = tags[tag];
        if (t.unsettled)
          fail($sformatf("bench: DATA IN for tag %0d while its failure is unsettled", tag));
        drop = !t.open || t.direction || t.failed || t.closing;
      end
    end else if (f.kind() == TYPE_RTT) begin
      if (tag < tag_count()) begin
        tag_state t;
        t = tags[tag];
        if (t.unsettled)
          fail($sformatf("bench: RTT for tag %0d while its failure is unsettled", tag));
        drop = !t.open || !t.direction || t.closing || f.count() == 0 || f.count() > 8192;
      end
    end
    f.dropped = drop;
    f.accepted = !drop;
    if (drop) begin
      if (drop_count < 64'hFFFF_FFFF)
        drop_count++;
      note($sformatf("frame type %h tag %0d dropped", f.kind(), tag));
      return;
    end
    if (f.beats() > 1)
      accepted_frame_open++;
    if (f.kind() == TYPE_DATA_IN)
      data_in_accepted(f);
    else
      rtt_accepted(f);
    touch();
  endfunction

  function automatic void frame_finished(frame f);
    if (f.accepted && f.beats() > 1)
      accepted_frame_open--;
  endfunction

  // race frames are whole 64-byte host lines, each written by one burst of its own
  function automatic void race_deferred(frame f);
    tag_state t;
    line_write w;
    bit [39:0] address;
    t = tags[f.tag()];
    if (f.payload.size() != 64 || f.offset() % 64 != 0 || !map_offset(t, f.offset(), address) || address[5:0] != 0)
      fail($sformatf("bench: race frame of tag %0d offset %0d is not one host line", t.number, f.offset()));
    w = new;
    w.tag = t.number;
    w.line = address[39:6];
    w.mask = '1;
    foreach (f.payload[i])
      w.data[i * 8 +: 8] = f.payload[i];
    w.optional = 1;
    if (!write_pending.exists(w.line))
      write_pending[w.line] = new;
    write_pending[w.line].items.push_back(w);
    t.writes_expected++;
    writes_expected_total++;
    optional_writes_total++;
    f.race_write = w;
    race_pending.push_back(f);
  endfunction

  // the parser drops from the first frame that it judges on the fallen accept bit, so the
  // accepted race frames are the oldest ones, and each was written before the close finished
  function automatic void race_settle(int dropped, realtime closed_time);
    int accepted;
    accepted = race_pending.size() - dropped;
    if (dropped < 0 || accepted < 0)
      fail($sformatf("DROP_COUNT shows %0d drops among %0d frames taken while tag %0d closed", dropped,
                     race_pending.size(), race_tag));
    foreach (race_pending[i]) begin
      frame f;
      line_write w;
      tag_state t;
      f = race_pending[i];
      w = f.race_write;
      t = tags[f.tag()];
      if (i < accepted) begin
        if (w.aw_time == 0 || !w.answered || w.b_time > closed_time)
          fail($sformatf("frame of tag %0d offset %0d accepted while the tag closed, and not written before the close",
                         t.number, f.offset()));
        f.accepted = 1;
        t.received += 64;
        for (int b = 0; b < 64; b++) begin
          expected_memory[{w.line, 6'(b)}] = f.payload[b];
          expected_owner[{w.line, 6'(b)}] = t.use_id;
        end
        race_accepted++;
      end else begin
        if (w.aw_time != 0)
          fail($sformatf("frame of tag %0d offset %0d dropped while the tag closed, and still written",
                         t.number, f.offset()));
        f.dropped = 1;
        if (drop_count < 64'hFFFF_FFFF)
          drop_count++;
        race_dropped++;
      end
    end
    race_pending.delete();
  endfunction

  // expected DATA OUT byte, with allow_zero set where a zero also passes
  function automatic bit [7:0] data_out_byte(data_out d, int index, output bit allow_zero);
    tag_state t;
    bit [39:0] address;
    allow_zero = d.loose;
    if (d.zeros)
      return 0;
    t = tags[d.tag];
    if (!map_offset(t, longint'(d.offset) + index, address))
      return 0;
    return memory_byte(address);
  endfunction

  // an RTT still waiting for data-out space is judged again when a close or a drain comes, so it may be dropped
  function automatic void rtts_uncertain(int tag);
    foreach (data_out_queue[i]) begin
      data_out d;
      d = data_out_queue[i];
      if (d.started || tag >= 0 && d.tag != tag)
        continue;
      d.maybe = 1;
      for (int s = 0; s < SLICES; s++)
        foreach (read_queue[s][j])
          if (read_queue[s][j].frame == d)
            read_queue[s][j].optional = 1;
    end
  endfunction

  function automatic void data_out_dropped(data_out d);
    tag_state t;
    t = tags[d.tag];
    t.frames_expected--;
    frames_expected_total--;
    if (drop_count < 64'hFFFF_FFFF)
      drop_count++;
    note($sformatf("RTT of tag %0d offset %0d dropped when it was given space", d.tag, d.offset));
    for (int s = 0; s < SLICES; s++)
      for (int j = read_queue[s].size() - 1; j >= 0; j--)
        if (read_queue[s][j].frame == d)
          read_queue[s].delete(j);
  endfunction

  function automatic void data_out_sent(data_out d);
    tag_state t;
    t = tags[d.tag];
    t.sent += d.count;
    t.frames_expected--;
    frames_expected_total--;
    check_update_complete(t);
    touch();
  endfunction

  // write matching, from the AXI slave
  function automatic line_write match_write(bit [39:0] address, int length, bit [63:0] mask, bit [511:0] data,
                                            bit [5:0] id, realtime aw_time, realtime valid_time);
    bit [33:0] line;
    line_write found;
    line_list pending;
    int index;
    line = address[39:6];
    found = null;
    index = -1;
    if (!write_pending.exists(line)) begin
      fail($sformatf("write to %h mask %h that no frame asked for", {line, 6'd0}, mask));
      return null;
    end
    pending = write_pending[line];
    foreach (pending.items[i]) begin
      line_write w;
      w = pending.items[i];
      if ((w.mask & mask) == 0)
        continue;
      if (w.mask == mask) begin
        bit same;
        same = 1;
        for (int b = 0; b < 64; b++)
          if (mask[b] && w.data[b * 8 +: 8] != data[b * 8 +: 8])
            same = 0;
        if (same) begin
          found = w;
          index = i;
          break;
        end
        if (!w.optional)
          fail($sformatf("write to %h mask %h carries wrong data for tag %0d", {line, 6'd0}, mask, w.tag));
      end
      if (!w.optional)
        fail($sformatf("write to %h mask %h does not match the next write of its bytes (tag %0d mask %h)",
                       {line, 6'd0}, mask, w.tag, w.mask));
    end
    if (found == null) begin
      fail($sformatf("write to %h mask %h that no frame asked for", {line, 6'd0}, mask));
      return null;
    end
    pending.items.delete(index);
    if (found.optional)
      optional_writes_total--;
    if (id[5:3] != slice_of(found.tag))
      fail($sformatf("write of tag %0d carries AW ID %h", found.tag, id));
    if (tags[found.tag].failed && valid_time > tags[found.tag].fail_time + fail_slack_ns)
      fail($sformatf("tag %0d failed at %0.3f ns and still writes", found.tag, tags[found.tag].fail_time));
    request_after_failure(tags[found.tag], ERROR_WRITE, aw_time);
    if (!write_history.exists(line))
      write_history[line] = new;
    foreach (write_history[line].items[i]) begin
      line_write h;
      h = write_history[line].items[i];
      if ((h.mask & mask) != 0 && (!h.answered || h.b_time >= aw_time))
        fail($sformatf("write to %h mask %h issued before the B of the earlier write of its bytes",
                       {line, 6'd0}, mask));
    end
    if (write_history[line].items.size() >= 16)
      void'(write_history[line].items.pop_front());
    found.aw_time = aw_time;
    write_history[line].items.push_back(found);
    tags[found.tag].writes_expected--;
    tags[found.tag].writes_unanswered++;
    writes_expected_total--;
    writes_unanswered_total++;
    return found;
  endfunction

  function automatic void write_answered(line_write w, bit error);
    tag_state t;
    t = tags[w.tag];
    w.answered = 1;
    w.b_time = $realtime;
    t.writes_unanswered--;
    writes_unanswered_total--;
    if (error)
      fail_tag(t, ERROR_WRITE, 0);
    check_update_complete(t);
  endfunction

  // read matching, from the AXI slave
  function automatic int match_read(bit [5:0] id, bit [39:0] address, int length, realtime valid_time);
    int slice;
    slice = id[5:3];
    while (read_queue[slice].size() != 0) begin
      read_burst r;
      r = read_queue[slice][0];
      if (r.address == address && r.length == length) begin
        void'(read_queue[slice].pop_front());
        if (tags[r.tag].failed && valid_time > tags[r.tag].fail_time + fail_slack_ns)
          fail($sformatf("tag %0d failed at %0.3f ns and still reads", r.tag, tags[r.tag].fail_time));
        request_after_failure(tags[r.tag], ERROR_READ, $realtime);
        tags[r.tag].reads_outstanding++;
        return r.tag;
      end
      if (!r.optional)
        fail($sformatf("slice %0d reads %h len %0d, expected %h len %0d (tag %0d)",
                       slice, address, length, r.address, r.length, r.tag));
      void'(read_queue[slice].pop_front());
    end
    fail($sformatf("slice %0d reads %h len %0d with no RTT to serve", slice, address, length));
    return -1;
  endfunction

  function automatic void read_answered(int tag, bit error);
    tags[tag].reads_outstanding--;
    if (error)
      fail_tag(tags[tag], ERROR_READ, 0);
  endfunction

  function automatic int refill_owner(bit [5:0] id, bit [39:0] address);
    for (int local_tag = 0; local_tag < tags_per_slice; local_tag++) begin
      tag_state t;
      t = tags[id[5:3] * tags_per_slice + local_tag];
      if (t.table_windows != 0 && address >= t.table_base && address < t.table_base + 40'(64 * t.table_windows))
        return t.number;
    end
    return -1;
  endfunction

endpackage
