module correlator_lane (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               enable,
    input  logic               first,
    input  logic [3:0][7:0]    trans,
    input  logic [3:0][7:0]    refl,
    output logic [15:0]        accumulator,
    output logic               saturated
);

    logic               gated_clk;
    logic signed [7:0]  trans_value [4];
    logic signed [7:0]  refl_value [4];
    logic signed [14:0] product [4];
    logic               product_first;
    logic signed [16:0] beat_sum;
    logic               sum_first;
    logic signed [17:0] total;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (enable || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // products of samples limited to [-127, 127] fit 15 bits, and four of them 17 bits
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            trans_value[k] = trans[k];
            refl_value[k] = refl[k];
        end
    end

    always_ff @(posedge gated_clk) begin
        for (int k = 0; k < 4; k++) begin
            product[k] <= trans_value[k] * refl_value[k];
        end
        product_first <= first;
    end

    // beat sum
    always_ff @(posedge gated_clk) begin
        beat_sum <= 17'(product[0]) + 17'(product[1]) + 17'(product[2]) + 17'(product[3]);
        sum_first <= product_first;
    end

    // accumulation, loaded at the first beat of a segment
    assign total = (sum_first ? 18'sd0 : 18'(signed'(accumulator))) + 18'(beat_sum);

    always_ff @(posedge gated_clk) begin
        if (total[17:15] == 3'b000 || total[17:15] == 3'b111) begin
            accumulator <= total[15:0];
            saturated <= 1'b0;
        end else if (total[17]) begin
            accumulator <= 16'h8000;
            saturated <= 1'b1;
        end else begin
            accumulator <= 16'h7fff;
            saturated <= 1'b1;
        end
    end

endmodule
