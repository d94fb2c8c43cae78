module reciprocal (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        load,
    input  logic        step,
    input  logic [30:0] denominator,
    output logic [31:0] rec
);

    logic        bank_clk;
    logic [30:0] divisor;
    logic [32:0] divisor_3;
    logic [33:0] divisor_5;
    logic [33:0] divisor_7;
    logic [30:0] remainder;
    logic [31:0] quotient;

    logic [33:0] scaled;
    logic [34:0] difference [8];
    logic [2:0]  digit;

    clock_gate u_bank_gate (
        .clk         (clk),
        .enable      (load | step | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (bank_clk)
    );

    // radix-8 restoring steps on 2^54, whose bits below the quotient are all zero
    assign scaled        = {remainder, 3'b000};
    assign difference[0] = {1'b0, scaled};
    assign difference[1] = {1'b0, scaled} - {4'd0, divisor};
    assign difference[2] = {1'b0, scaled} - {3'd0, divisor, 1'b0};
    assign difference[3] = {1'b0, scaled} - {2'd0, divisor_3};
    assign difference[4] = {1'b0, scaled} - {2'd0, divisor, 2'b00};
    assign difference[5] = {1'b0, scaled} - {1'b0, divisor_5};
    assign difference[6] = {1'b0, scaled} - {1'b0, divisor_3, 1'b0};
    assign difference[7] = {1'b0, scaled} - {1'b0, divisor_7};

    always_comb begin
        digit = 3'd0;
        for (int i = 1; i < 8; i++) begin
            if (!difference[i][34]) begin
                digit = 3'(i);
            end
        end
    end

    // the odd multiples are held at their maximum for the first step, whose digit is at most 2
    always_ff @(posedge bank_clk) begin
        if (load) begin
            divisor   <= denominator;
            divisor_3 <= '1;
            divisor_5 <= '1;
            divisor_7 <= '1;
            remainder <= 31'd1 << 21;
            quotient  <= '0;
        end else begin
            divisor_3 <= {2'b00, divisor} + {1'b0, divisor, 1'b0};
            divisor_5 <= {3'b000, divisor} + {1'b0, divisor, 2'b00};
            divisor_7 <= {divisor, 3'b000} - {3'b000, divisor};
            remainder <= difference[digit][30:0];
            quotient  <= {quotient[28:0], digit};
        end
    end

    // the quotient is at most 2^31, so its top digit bit is never set and the result is at most 2^30
    assign rec = 32'((33'(quotient) + 33'd1) >> 1);

endmodule
