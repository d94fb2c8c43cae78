module output_stage (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         line_start,
    input  logic         line_swath,
    input  logic [127:0] trans_beat,
    input  logic [127:0] refl_beat,
    output logic         trans_out_valid,
    output logic         trans_out_line_start,
    output logic         trans_out_swath_start,
    output logic [127:0] trans_out_data,
    output logic         refl_out_valid,
    output logic         refl_out_line_start,
    output logic         refl_out_swath_start,
    output logic [127:0] refl_out_data
);

    logic [7:0] beat_count;
    logic       next_valid;

    assign next_valid = line_start || (trans_out_valid && beat_count != 8'd255);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_count <= 8'd0;
        end else if (line_start) begin
            beat_count <= 8'd0;
        end else if (trans_out_valid) begin
            beat_count <= beat_count + 8'd1;
        end
    end

    // output registers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            trans_out_valid <= 1'b0;
            trans_out_line_start <= 1'b0;
            trans_out_swath_start <= 1'b0;
            trans_out_data <= '0;
            refl_out_line_start <= 1'b0;
            refl_out_swath_start <= 1'b0;
            refl_out_data <= '0;
        end else begin
            trans_out_valid <= next_valid;
            trans_out_line_start <= line_start;
            trans_out_swath_start <= line_start && line_swath;
            trans_out_data <= next_valid ? trans_beat : '0;
            refl_out_valid <= next_valid;
            refl_out_line_start <= line_start;
            refl_out_swath_start <= line_start && line_swath;
            refl_out_data <= next_valid ? refl_beat : '0;
        end
    end

endmodule
