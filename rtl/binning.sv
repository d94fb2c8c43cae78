module binning (
    input  logic              clk,
    input  logic [127:0]      input_trans,
    input  logic [127:0]      input_refl,
    output logic [3:0][16:0]  trans_sample,
    output logic [3:0][16:0]  refl_sample
);

    // pixel pairs 2k and 2k+1 form sample k
    always_ff @(posedge clk) begin
        for (int k = 0; k < 4; k++) begin
            trans_sample[k] <= 17'(input_trans[32*k +: 16]) + 17'(input_trans[32*k+16 +: 16]);
            refl_sample[k] <= 17'(input_refl[32*k +: 16]) + 17'(input_refl[32*k+16 +: 16]);
        end
    end

endmodule
