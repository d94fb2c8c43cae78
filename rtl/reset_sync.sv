module reset_sync (
    input  logic clk,
    input  logic rst_n_pin,
    input  logic test_mode,
    output logic rst_n
);

    logic stage1;
    logic stage2;
    logic test_mode_n;

    // assertion and release both pass the two stages, so that no register sees an untimed edge
    always_ff @(posedge clk) begin
        stage1 <= rst_n_pin;
        stage2 <= stage1;
    end

    // scan bypass as a kit cell: synthesis would add a consensus term that keeps the pin in the
    // functional cone, which case analysis on test_mode then cannot cut
    assign test_mode_n = ~test_mode;

    AO22x1_ASAP7_75t_L u_bypass (
        .A1 (test_mode),
        .A2 (rst_n_pin),
        .B1 (test_mode_n),
        .B2 (stage2),
        .Y  (rst_n)
    );

endmodule
