// Every state of rab_clock_gen that the core reset can reach, from the clear after a long reset
// under every sequence of core_sync_n, is visited once. In each, the next value of the counter and
// of the phase registers' input must not depend on core_sync_n, nor on reset_age[0], which may
// resolve either way when core_sync_n changes near the pin's edge.
module clock_gen_sample_tb;
  reg clk_core = 0;
  reg core_sync_n = 0;

  rab_clock_gen dut (
    .clk_core        (clk_core),
    .core_sync_n     (core_sync_n),
    .test_mode       (1'b0),
    .clk_core_root   (),
    .clk_fab_root    (),
    .clk_link_root   (),
    .clk_fab_out     (),
    .clk_link_out    (),
    .fab_phase       (),
    .link_phase      (),
    .link_start      (),
    .slice_fab_phase ()
  );

  bit seen [0:127];
  int queue [$];
  int states;
  int failures;

  // counter input and phase input of state s with input c, before the next pin edge
  task automatic inputs_of(input int s, input bit c, output bit [1:0] count_d, output bit [1:0] phase_d);
    dut.reset_age = s[4:0];
    dut.count = s[6:5];
    core_sync_n = c;
    #1;
    count_d = dut.settled ? 2'd0 : dut.count_next;
    phase_d = dut.count_next;
  endtask

  task automatic step(input int s, input bit c, output int next);
    dut.reset_age = s[4:0];
    dut.count = s[6:5];
    core_sync_n = c;
    #1 clk_core = 1;
    #1 clk_core = 0;
    next = {dut.count, dut.reset_age};
  endtask

  initial begin
    queue.push_back(0);
    seen[0] = 1;
    while (queue.size() != 0) begin
      int s;
      bit [1:0] count_d [2];
      bit [1:0] phase_d [2];
      bit [1:0] flipped_count_d;
      bit [1:0] flipped_phase_d;
      s = queue.pop_front();
      states++;
      for (int c = 0; c < 2; c++) begin
        inputs_of(s, c[0], count_d[c], phase_d[c]);
        inputs_of(s ^ 1, c[0], flipped_count_d, flipped_phase_d);
        if (flipped_count_d !== count_d[c] || flipped_phase_d !== phase_d[c]) begin
          $display("state %b: core_sync_n %0d, the counter's input follows reset_age[0]", s[6:0], c);
          failures++;
        end
      end
      if (count_d[0] !== count_d[1] || phase_d[0] !== phase_d[1]) begin
        $display("state %b: the counter's input follows core_sync_n", s[6:0]);
        failures++;
      end
      for (int c = 0; c < 2; c++) begin
        int next;
        step(s, c[0], next);
        for (int sibling = 0; sibling < 2; sibling++) begin
          int t;
          t = next ^ sibling;
          if (sibling == 0 || c[0] != s[0]) begin
            if (!seen[t]) begin
              seen[t] = 1;
              queue.push_back(t);
            end
          end
        end
      end
    end
    $display("%0d states reached, %0d failures", states, failures);
    if (states < 8 || failures != 0)
      $display("CLOCK GEN SAMPLE FAIL");
    else
      $display("CLOCK GEN SAMPLE PASS");
    $finish;
  end
endmodule
