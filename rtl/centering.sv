module centering (
    input  logic                    clk,
    input  logic                    rst_n,

    input  logic [3:0][16:0]        trans_sample,
    input  logic [3:0][16:0]        refl_sample,
    input  logic                    tracked_valid,
    input  logic [7:0]              tracked_index,
    input  logic                    tracked_means_only,
    input  logic [3:0]              tracked_sample_shift,
    input  logic [7:0]              tracked_segment_enable,
    input  logic                    line_good_end,
    input  logic                    beat_valid,
    input  logic [7:0]              beat_index,

    output logic                    centered_valid,
    output logic                    centered_use,
    output logic [7:0]              centered_index,
    output logic [3:0][7:0]         centered_trans,
    output logic [3:0][7:0]         centered_refl,
    output logic                    status_sample_sat
);

    logic [7:0][16:0]        kept_trans;
    logic [7:0][16:0]        kept_refl;
    logic [7:0][16:0]        pending_trans;
    logic [7:0][16:0]        pending_refl;
    logic [7:0]              commit;
    logic [7:0]              commit_now;
    logic [2:0]              next_segment;
    logic [2:0]              mean_segment;
    logic [16:0]             mean_trans;
    logic [16:0]             mean_refl;

    logic                    difference_use;
    logic                    difference_measured;
    logic [3:0]              difference_shift;
    logic [3:0][17:0]        trans_difference;
    logic [3:0][17:0]        refl_difference;
    logic [18:0]             trans_beat_sum;
    logic [18:0]             refl_beat_sum;
    logic [23:0]             trans_segment_sum;
    logic [23:0]             refl_segment_sum;

    logic [3:0][8:0]         trans_centered;
    logic [3:0][8:0]         refl_centered;
    logic [7:0]              limited;

    // shift and clamp to [-127, 127], with the limit flag in bit 8
    function automatic logic [8:0] center(input logic [17:0] difference, input logic [3:0] shift);
        logic signed [17:0] shifted;
        shifted = signed'(difference) >>> shift;
        if (shifted > 18'sd127) begin
            return {1'b1, 8'sd127};
        end else if (shifted < -18'sd127) begin
            return {1'b1, -8'sd127};
        end else begin
            return {1'b0, shifted[7:0]};
        end
    endfunction

    // the means of a line that ended well are moved from pending to kept when their segment next comes up
    assign next_segment = tracked_index[7:5] + 3'(&tracked_index[4:0]);
    assign mean_segment = tracked_valid ? next_segment : 3'd0;
    assign commit_now = commit | {8{line_good_end}};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            commit <= '0;
            kept_trans <= '0;
            kept_refl <= '0;
        end else begin
            commit <= {8{line_good_end}} | (commit & ~(8'd1 << mean_segment));
            if (commit_now[mean_segment]) begin
                kept_trans[mean_segment] <= pending_trans[mean_segment];
                kept_refl[mean_segment] <= pending_refl[mean_segment];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (commit_now[mean_segment]) begin
            mean_trans <= pending_trans[mean_segment];
            mean_refl <= pending_refl[mean_segment];
        end else begin
            mean_trans <= kept_trans[mean_segment];
            mean_refl <= kept_refl[mean_segment];
        end
    end

    // difference to the mean
    always_ff @(posedge clk) begin
        for (int k = 0; k < 4; k++) begin
            trans_difference[k] <= 18'(trans_sample[k]) - 18'(mean_trans);
            refl_difference[k] <= 18'(refl_sample[k]) - 18'(mean_refl);
        end
        trans_beat_sum <= 19'(trans_sample[0]) + 19'(trans_sample[1]) + 19'(trans_sample[2]) + 19'(trans_sample[3]);
        refl_beat_sum <= 19'(refl_sample[0]) + 19'(refl_sample[1]) + 19'(refl_sample[2]) + 19'(refl_sample[3]);
        difference_shift <= tracked_sample_shift;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            difference_use <= 1'b0;
            difference_measured <= 1'b0;
        end else begin
            difference_use <= tracked_valid && !tracked_means_only && tracked_segment_enable[tracked_index[7:5]];
            difference_measured <= tracked_valid && !tracked_means_only;
        end
    end

    // centered samples
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            trans_centered[k] = center(trans_difference[k], difference_shift);
            refl_centered[k] = center(refl_difference[k], difference_shift);
            limited[k] = trans_centered[k][8];
            limited[k+4] = refl_centered[k][8];
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < 4; k++) begin
            centered_trans[k] <= trans_centered[k][7:0];
            centered_refl[k] <= refl_centered[k][7:0];
        end
        centered_index <= beat_index;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            centered_valid <= 1'b0;
            centered_use <= 1'b0;
            status_sample_sat <= 1'b0;
        end else begin
            centered_valid <= beat_valid;
            centered_use <= difference_use;
            status_sample_sat <= difference_measured && (|limited);
        end
    end

    // segment means
    always_ff @(posedge clk) begin
        if (beat_index[4:0] == 5'd0) begin
            trans_segment_sum <= 24'(trans_beat_sum);
            refl_segment_sum <= 24'(refl_beat_sum);
        end else begin
            trans_segment_sum <= trans_segment_sum + 24'(trans_beat_sum);
            refl_segment_sum <= refl_segment_sum + 24'(refl_beat_sum);
        end
    end

    always_ff @(posedge clk) begin
        if (centered_valid && (centered_index[4:0] == 5'd31)) begin
            pending_trans[centered_index[7:5]] <= trans_segment_sum[23:7];
            pending_refl[centered_index[7:5]] <= refl_segment_sum[23:7];
        end
    end

endmodule
