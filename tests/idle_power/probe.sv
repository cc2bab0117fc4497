`timescale 1ns/1ps

// Opens the activity dump at a falling edge of clk_core and ends the run at another, so that a
// window holds whole cycles of every clock. The run marked start ends one step after the dump
// opens: Verilator counts each bit that is 1 when the dump opens as a toggle, and the start
// run's counts are taken off the window's.
module idle_power_probe;

  import rab_model_pkg::*;
  import rab_bench_pkg::*;

  string window = "";
  string mark = "";
  string dump = "";
  int cycles = 0;
  bit open = 0;
  int counted = 0;
  int rx_first = 0;
  int tx_first = 0;

  initial begin
    if (!$value$plusargs("power_window=%s", window) || !(window inside {"idle", "workload"}))
      $fatal(1, "POWER ERROR +power_window=idle or workload is needed");
    if (!$value$plusargs("power_mark=%s", mark) || !(mark inside {"start", "end"}))
      $fatal(1, "POWER ERROR +power_mark=start or end is needed");
    if (!$value$plusargs("power_dump=%s", dump))
      $fatal(1, "POWER ERROR +power_dump=FILE is needed");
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
      rx_first = rx_beat_times.size();
      tx_first = tx_beat_times.size();
      $dumpfile(dump);
      $dumpvars;
      $display("POWER start_ns %0.3f", $realtime);
      if (mark == "start") begin
        #0.001;
        $finish;
      end
    end else if (open) begin
      counted++;
      if (closes()) begin
        $display("POWER end_ns %0.3f", $realtime);
        $display("POWER cycles %0d", counted);
        $display("POWER rx_beats %0d", rx_beat_times.size() - rx_first);
        $display("POWER tx_beats %0d", tx_beat_times.size() - tx_first);
        $display("POWER errors %0d", error_count);
        $finish;
      end
    end
  end

endmodule
