module clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);

    // the kit's integrated clock gate, so that synthesis, the tree builder and the timer see a gate and not a latch
    ICGx2_ASAP7_75t_L u_cell (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (gated_clk)
    );

endmodule
