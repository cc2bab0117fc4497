module rab_reset_gen (
    input  clk_core_root,
    input  clk_fab_root,
    input  clk_link_root,
    input  clk_ring,
    input  rst_core_n,
    input  rst_ring_n,
    input  test_mode,
    input  fab_phase,
    output core_sync_n,
    output core_rst_n,
    output fab_rst_n,
    output link_rst_n,
    output ring_rst_n,
    output fab_gate,
    output link_gate,
    output ring_gate
);

    rab_reset_sync u_core_sync (
        .clk        (clk_core_root),
        .rst_n      (rst_core_n),
        .test_mode  (test_mode),
        .rst_sync_n (core_sync_n)
    );

    // release hold
    // the core domain leaves reset 16 cycles after the synchronizer, and the port gates are
    // requested 32 cycles after rst_core_n rises, always at an edge that is not a clk_fab edge
    reg [4:0] hold_count;
    reg       core_release;
    reg       open_reg;

    always @(posedge clk_core_root) begin
        if (!core_sync_n) begin
            hold_count <= 5'd0;
            core_release <= 1'b0;
            open_reg <= 1'b0;
        end else begin
            if (hold_count != 5'd31) begin
                hold_count <= hold_count + 5'd1;
            end
            if (hold_count == 5'd15) begin
                core_release <= 1'b1;
            end
            if (hold_count >= 5'd29 && !fab_phase) begin
                open_reg <= 1'b1;
            end
        end
    end

    assign core_rst_n = (core_sync_n & core_release) | test_mode;

    // fab and link follow in that order
    rab_reset_sync u_fab_sync (
        .clk        (clk_fab_root),
        .rst_n      (core_rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (fab_rst_n)
    );

    rab_reset_sync u_link_sync (
        .clk        (clk_link_root),
        .rst_n      (fab_rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (link_rst_n)
    );

    rab_reset_sync u_ring_sync (
        .clk        (clk_ring),
        .rst_n      (rst_ring_n),
        .test_mode  (test_mode),
        .rst_sync_n (ring_rst_n)
    );

    // port gates
    // Each port's handshake outputs are gated by a register of the port's own clock, which
    // follows the request at that clock's next edge and which the core synchronizer clears
    // without a clock. A core register could not meet the port budgets of clk_fab and clk_link.
    reg fab_open;
    reg link_open;

    always @(posedge clk_fab_root or negedge core_sync_n) begin
        if (!core_sync_n) begin
            fab_open <= 1'b0;
        end else begin
            fab_open <= open_reg;
        end
    end

    always @(posedge clk_link_root or negedge core_sync_n) begin
        if (!core_sync_n) begin
            link_open <= 1'b0;
        end else begin
            link_open <= open_reg;
        end
    end

    assign fab_gate = fab_open | test_mode;
    assign link_gate = link_open | test_mode;
    assign ring_gate = ring_rst_n;

endmodule
