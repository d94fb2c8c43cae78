module line_framing (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         trans_in_valid,
    input  logic         trans_in_line_start,
    input  logic         trans_in_swath_start,
    input  logic [127:0] trans_in_data,
    input  logic         refl_in_valid,
    input  logic         refl_in_line_start,
    input  logic         refl_in_swath_start,
    input  logic [127:0] refl_in_data,

    input  logic [3:0]   sample_shift,
    input  logic [7:0]   segment_enable,
    input  logic [7:0]   shift_min,
    input  logic [7:0]   shift_max,
    input  logic [16:0]  forget,
    input  logic [31:0]  inv_forget,

    output logic [127:0] input_trans,
    output logic [127:0] input_refl,

    output logic         tracked_valid,
    output logic [7:0]   tracked_index,
    output logic         tracked_means_only,
    output logic [3:0]   tracked_sample_shift,
    output logic [7:0]   tracked_segment_enable,
    output logic [7:0]   tracked_shift_min,
    output logic [7:0]   tracked_shift_max,
    output logic [16:0]  tracked_forget,
    output logic [31:0]  tracked_inv_forget,
    output logic         line_good_end,

    output logic         beat_valid,
    output logic [7:0]   beat_index,
    output logic [127:0] beat_trans,
    output logic [127:0] beat_refl,
    output logic         beat_swath,

    output logic         line_accept,
    output logic         line_swath,
    output logic         line_means_only,

    output logic         line_end,
    output logic [2:0]   line_flags,
    output logic         line_flagged,

    output logic         status_mark_mismatch
);

    logic         trans_valid;
    logic         trans_line_start;
    logic         trans_swath_start;
    logic         refl_valid;
    logic         refl_line_start;
    logic         refl_swath_start;
    logic [127:0] trans_delayed;
    logic [127:0] refl_delayed;
    logic         first_line;
    logic [2:0]   flags;
    logic         tracked_swath;
    logic         in_progress;
    logic         accept;
    logic         mark_mismatch;
    logic [2:0]   beat_flags;

    // input registers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            trans_valid <= 1'b0;
            trans_line_start <= 1'b0;
            trans_swath_start <= 1'b0;
            input_trans <= '0;
            refl_valid <= 1'b0;
            refl_line_start <= 1'b0;
            refl_swath_start <= 1'b0;
            input_refl <= '0;
        end else begin
            trans_valid <= trans_in_valid;
            trans_line_start <= trans_in_line_start;
            trans_swath_start <= trans_in_swath_start;
            input_trans <= trans_in_data;
            refl_valid <= refl_in_valid;
            refl_line_start <= refl_in_line_start;
            refl_swath_start <= refl_in_swath_start;
            input_refl <= refl_in_data;
        end
    end

    // beat checks
    assign in_progress = tracked_valid && (tracked_index != 8'd255);
    assign accept = !in_progress && trans_valid && trans_line_start;
    assign mark_mismatch = (refl_valid != trans_valid)
                        || (refl_line_start != trans_line_start)
                        || (refl_swath_start != trans_swath_start);
    assign beat_flags = {mark_mismatch, trans_line_start, !trans_valid};

    // line tracker
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tracked_valid <= 1'b0;
            flags <= '0;
            first_line <= 1'b1;
        end else if (in_progress) begin
            tracked_valid <= 1'b1;
            flags <= flags | beat_flags;
        end else if (accept) begin
            tracked_valid <= 1'b1;
            flags <= {mark_mismatch, 2'b00};
            first_line <= 1'b0;
        end else begin
            tracked_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (in_progress) begin
            tracked_index <= tracked_index + 8'd1;
        end else begin
            tracked_index <= 8'd0;
        end
    end

    // line configuration, sampled at acceptance
    always_ff @(posedge clk) begin
        if (accept) begin
            tracked_means_only <= trans_swath_start || first_line || (|flags);
            tracked_swath <= trans_swath_start;
            tracked_sample_shift <= sample_shift;
            tracked_segment_enable <= segment_enable;
            tracked_shift_min <= shift_min;
            tracked_shift_max <= shift_max;
            tracked_forget <= forget;
            tracked_inv_forget <= inv_forget;
        end
    end

    assign line_good_end = tracked_valid && (tracked_index == 8'd255) && !(|flags);
    assign line_swath = beat_swath;
    assign line_means_only = tracked_means_only;

    // beat stream
    always_ff @(posedge clk) begin
        trans_delayed <= input_trans;
        refl_delayed <= input_refl;
        beat_trans <= trans_delayed;
        beat_refl <= refl_delayed;
        beat_index <= tracked_index;
        beat_swath <= tracked_swath;
        line_flags <= flags;
        line_flagged <= |flags;
    end

    // line events
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            line_accept <= 1'b0;
            line_end <= 1'b0;
            status_mark_mismatch <= 1'b0;
        end else begin
            beat_valid <= tracked_valid;
            line_accept <= tracked_valid && (tracked_index == 8'd0);
            line_end <= tracked_valid && (tracked_index == 8'd255);
            status_mark_mismatch <= mark_mismatch;
        end
    end

endmodule
