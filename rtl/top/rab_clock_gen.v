module rab_clock_gen (
    input        clk_core,
    input        core_sync_n,
    input        test_mode,
    output       clk_core_root,
    output       clk_fab_root,
    output       clk_link_root,
    output       clk_fab_out,
    output       clk_link_out,
    output       fab_phase,
    output       link_phase,
    output       link_start,
    output [7:0] slice_fab_phase
);

    // reset age
    // The counter stops and starts on its own second sample of core_sync_n, which comes
    // from the end of the core tree and so reaches these pin-clocked registers at no known
    // edge. settled also reads the first sample, but only while count already holds 0.
    reg [4:0] reset_age;

    always @(posedge clk_core) begin
        reset_age <= {reset_age[3:0], core_sync_n};
    end

    wire stopping = !reset_age[1];
    wire settled = reset_age == 5'd0;

    // divider
    // counting down makes every rising edge of clk_link one of clk_fab as well, and on
    // reset the counter runs on to 0 so that both clocks finish their period low; the
    // clear after five edges only gives it a known value in four-state simulation
    reg  [1:0] count;
    wire [1:0] count_next = stopping && count == 2'd0 ? 2'd0 : count - 2'd1;

    always @(posedge clk_core) begin
        if (settled) begin
            count <= 2'd0;
        end else begin
            count <= count_next;
        end
    end

    // roots
    // the core root passes a buffer chain in place of the counter's clock-to-output
    wire core_delayed;
    wire core_delay_mid;

    BUFx2_ASAP7_75t_R u_core_delay0 (
        .A (clk_core),
        .Y (core_delay_mid)
    );

    BUFx2_ASAP7_75t_R u_core_delay1 (
        .A (core_delay_mid),
        .Y (core_delayed)
    );

    rab_clock_mux u_core_mux (
        .clk0   (core_delayed),
        .clk1   (clk_core),
        .select (test_mode),
        .clk    (clk_core_root)
    );

    rab_clock_mux u_fab_mux (
        .clk0   (count[0]),
        .clk1   (clk_core),
        .select (test_mode),
        .clk    (clk_fab_root)
    );

    rab_clock_mux u_link_mux (
        .clk0   (count[1]),
        .clk1   (clk_core),
        .select (test_mode),
        .clk    (clk_link_root)
    );

    assign clk_fab_out = clk_fab_root;
    assign clk_link_out = clk_link_root;

    // phase enables
    // fab_phase marks core cycles that end on a clk_fab edge, link_phase those that end on
    // a clk_link edge and link_start the core cycle that begins on one, and each slice gets
    // its own fab_phase register to place beside its pins
    reg       fab_phase_reg;
    reg       link_phase_reg;
    reg       link_start_reg;
    reg [7:0] slice_fab_phase_reg;

    always @(posedge clk_core_root) begin
        fab_phase_reg <= !count_next[0];
        link_phase_reg <= count_next == 2'd0;
        link_start_reg <= link_phase_reg;
        slice_fab_phase_reg <= {8{!count_next[0]}};
    end

    assign fab_phase = fab_phase_reg;
    assign link_phase = link_phase_reg;
    assign link_start = link_start_reg;
    assign slice_fab_phase = slice_fab_phase_reg;

endmodule
