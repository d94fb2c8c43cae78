module reset_sync (
    input  logic clk,
    input  logic rst_n_pin,
    input  logic test_mode,
    output logic rst_n
);

    logic stage1;
    logic stage2;

    // assertion and release both pass the two stages, so that no register sees an untimed edge
    always_ff @(posedge clk) begin
        stage1 <= rst_n_pin;
        stage2 <= stage1;
    end

    // scan bypass: the pin controls reset directly in test mode
    assign rst_n = test_mode ? rst_n_pin : stage2;

endmodule
