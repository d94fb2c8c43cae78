module measure_path #(
    parameter int LAG_COUNT = 9
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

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
    input  logic [16:0]  forget,
    input  logic [31:0]  inv_forget,
    input  logic [7:0]   shift_max,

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

    output logic         seg_valid,
    output logic [2:0]   seg_index,
    output logic         seg_accept,
    output logic [12:0]  seg_shift,
    output logic [16:0]  line_forget,
    output logic [31:0]  line_inv_forget,

    output logic         status_mark_mismatch,
    output logic         status_sample_sat,
    output logic         status_acc_sat
);

    logic [127:0]                       input_trans;
    logic [127:0]                       input_refl;
    logic                               tracked_valid;
    logic [7:0]                         tracked_index;
    logic                               tracked_means_only;
    logic [3:0]                         tracked_sample_shift;
    logic [7:0]                         tracked_segment_enable;
    logic [7:0]                         tracked_shift_min;
    logic [7:0]                         tracked_shift_max;
    logic                               line_good_end;

    logic [3:0][16:0]                   trans_sample;
    logic [3:0][16:0]                   refl_sample;

    logic                               centered_valid;
    logic                               centered_use;
    logic [7:0]                         centered_index;
    logic [3:0][7:0]                    centered_trans;
    logic [3:0][7:0]                    centered_refl;

    logic                               window_valid;
    logic                               window_use;
    logic                               window_first;
    logic                               window_last;
    logic [2:0]                         window_segment;
    logic [LAG_COUNT-1:0][3:0][7:0]     window_trans;
    logic [LAG_COUNT+2:0][7:0]          window_refl;

    logic [LAG_COUNT-1:0][15:0]         lane_value;
    logic                               lanes_done;
    logic [2:0]                         done_segment;
    logic                               done_use;

    line_framing u_framing (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .trans_in_valid         (trans_in_valid),
        .trans_in_line_start    (trans_in_line_start),
        .trans_in_swath_start   (trans_in_swath_start),
        .trans_in_data          (trans_in_data),
        .refl_in_valid          (refl_in_valid),
        .refl_in_line_start     (refl_in_line_start),
        .refl_in_swath_start    (refl_in_swath_start),
        .refl_in_data           (refl_in_data),
        .sample_shift           (sample_shift),
        .segment_enable         (segment_enable),
        .shift_min              (shift_min),
        .shift_max              (shift_max),
        .forget                 (forget),
        .inv_forget             (inv_forget),
        .input_trans            (input_trans),
        .input_refl             (input_refl),
        .tracked_valid          (tracked_valid),
        .tracked_index          (tracked_index),
        .tracked_means_only     (tracked_means_only),
        .tracked_sample_shift   (tracked_sample_shift),
        .tracked_segment_enable (tracked_segment_enable),
        .tracked_shift_min      (tracked_shift_min),
        .tracked_shift_max      (tracked_shift_max),
        .tracked_forget         (line_forget),
        .tracked_inv_forget     (line_inv_forget),
        .line_good_end          (line_good_end),
        .beat_valid             (beat_valid),
        .beat_index             (beat_index),
        .beat_trans             (beat_trans),
        .beat_refl              (beat_refl),
        .beat_swath             (beat_swath),
        .line_accept            (line_accept),
        .line_swath             (line_swath),
        .line_means_only        (line_means_only),
        .line_end               (line_end),
        .line_flags             (line_flags),
        .line_flagged           (line_flagged),
        .status_mark_mismatch   (status_mark_mismatch)
    );

    binning u_binning (
        .clk          (clk),
        .input_trans  (input_trans),
        .input_refl   (input_refl),
        .trans_sample (trans_sample),
        .refl_sample  (refl_sample)
    );

    centering u_centering (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .trans_sample           (trans_sample),
        .refl_sample            (refl_sample),
        .tracked_valid          (tracked_valid),
        .tracked_index          (tracked_index),
        .tracked_means_only     (tracked_means_only),
        .tracked_sample_shift   (tracked_sample_shift),
        .tracked_segment_enable (tracked_segment_enable),
        .line_good_end          (line_good_end),
        .beat_valid             (beat_valid),
        .beat_index             (beat_index),
        .centered_valid         (centered_valid),
        .centered_use           (centered_use),
        .centered_index         (centered_index),
        .centered_trans         (centered_trans),
        .centered_refl          (centered_refl),
        .status_sample_sat      (status_sample_sat)
    );

    lag_window #(
        .LAG_COUNT (LAG_COUNT)
    ) u_lag_window (
        .clk            (clk),
        .rst_n          (rst_n),
        .centered_valid (centered_valid),
        .centered_use   (centered_use),
        .centered_index (centered_index),
        .centered_trans (centered_trans),
        .centered_refl  (centered_refl),
        .window_valid   (window_valid),
        .window_use     (window_use),
        .window_first   (window_first),
        .window_last    (window_last),
        .window_segment (window_segment),
        .window_trans   (window_trans),
        .window_refl    (window_refl)
    );

    correlator #(
        .LAG_COUNT (LAG_COUNT)
    ) u_correlator (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .window_valid   (window_valid),
        .window_use     (window_use),
        .window_first   (window_first),
        .window_last    (window_last),
        .window_segment (window_segment),
        .window_trans   (window_trans),
        .window_refl    (window_refl),
        .lane_value     (lane_value),
        .lanes_done     (lanes_done),
        .done_segment   (done_segment),
        .done_use       (done_use),
        .status_acc_sat (status_acc_sat)
    );

    peak_finder #(
        .LAG_COUNT (LAG_COUNT)
    ) u_peak_finder (
        .clk            (clk),
        .rst_n          (rst_n),
        .lanes_done     (lanes_done),
        .done_segment   (done_segment),
        .done_use       (done_use),
        .lane_value     (lane_value),
        .line_shift_min (tracked_shift_min),
        .line_shift_max (tracked_shift_max),
        .seg_valid      (seg_valid),
        .seg_index      (seg_index),
        .seg_accept     (seg_accept),
        .seg_shift      (seg_shift)
    );

endmodule
