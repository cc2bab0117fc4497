`timescale 1ns/1ps

// Opens the window at a falling edge of clk_core and closes it at another, so that it holds whole
// cycles of clk_core. The run ends 2 ps later, once the counters have taken the changes at the
// closing edge.
module idle_power_probe;

  import rab_model_pkg::*;
  import rab_bench_pkg::*;

  string window = "";
  int cycles = 0;
  bit open = 0;
  realtime opened_at = 0;
  realtime closed_at = 0;
  int counted = 0;
  int rx_first = 0;
  int tx_first = 0;

  initial begin
    if (!$value$plusargs("power_window=%s", window) || !(window inside {"idle", "workload"}))
      $fatal(1, "POWER ERROR +power_window=idle or workload is needed");
    if (window == "workload" && (!$value$plusargs("power_cycles=%d", cycles) || cycles < 4 || cycles % 4 != 0))
      $fatal(1, "POWER ERROR +power_cycles=N is needed, a multiple of 4");
  end

  // the bench's measuring window leaves out the first 258 DATA IN and 257 DATA OUT beats
  function automatic bit opens();
    if (window == "idle")
      return idle_watch;
    return record_beats && rx_beat_times.size() > 258 && tx_beat_times.size() > 257;
  endfunction

  function automatic bit closes();
    if (window == "idle")
      return !idle_watch;
    return counted == cycles;
  endfunction

  always @(negedge rab_tb.clk_core) begin
    if (!open && opens()) begin
      open = 1;
      opened_at = $realtime;
      rx_first = rx_beat_times.size();
      tx_first = tx_beat_times.size();
      $display("POWER start_ns %0.3f", $realtime);
    end else if (open) begin
      counted++;
      if (closes()) begin
        $display("POWER end_ns %0.3f", $realtime);
        $display("POWER cycles %0d", counted);
        $display("POWER rx_beats %0d", rx_beat_times.size() - rx_first);
        $display("POWER tx_beats %0d", tx_beat_times.size() - tx_first);
        $display("POWER errors %0d", error_count);
        closed_at = $realtime;
        #0.002;
        $finish;
      end
    end
  end

endmodule

// Counts the toggles and the time high of each net it is given while the window is open. Bit i
// is net FIRST + i of the list that tests/idle_power/power.py writes. The nets are compared 1 ps
// after a change, when the time step has settled, so that a net that changes and changes back
// within one step of the zero-delay simulation counts no toggle.
module idle_power_count #(
    parameter int WIDTH = 1,
    parameter int FIRST = 0
) (
    input logic [WIDTH-1:0] value
);

  int unsigned toggles [WIDTH];
  longint high_ps [WIDTH];
  realtime rose [WIDTH];
  logic [WIDTH-1:0] last;
  logic [WIDTH-1:0] changed;
  realtime changed_at;
  bit counting = 0;

  // the changes at the opening edge belong to the cycle before the window
  always @(posedge idle_power_probe.open) begin
    #0.001;
    last = value;
    for (int i = 0; i < WIDTH; i++) begin
      toggles[i] = 0;
      high_ps[i] = 0;
      rose[i] = idle_power_probe.opened_at;
    end
    counting = 1;
  end

  always @(value)
    if (counting) begin
      changed_at = $realtime;
      #0.001;
      changed = value ^ last;
      for (int i = 0; i < WIDTH; i++)
        if (changed[i]) begin
          toggles[i]++;
          if (value[i])
            rose[i] = changed_at;
          else
            high_ps[i] += longint'((changed_at - rose[i]) * 1000.0);
        end
      last = value;
    end

  final
    if (counting)
      for (int i = 0; i < WIDTH; i++) begin
        if (last[i])
          high_ps[i] += longint'((idle_power_probe.closed_at - rose[i]) * 1000.0);
        $display("POWER net %0d %0d %0d", FIRST + i, toggles[i], high_ps[i]);
      end

endmodule
