module cuckoo_reg #(
    parameter int LAG_COUNT = 9
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         cfg_clk,
    input  logic         cfg_rst_n,

    input  logic         trans_in_valid,
    input  logic         trans_in_line_start,
    input  logic         trans_in_swath_start,
    input  logic [127:0] trans_in_data,
    input  logic         refl_in_valid,
    input  logic         refl_in_line_start,
    input  logic         refl_in_swath_start,
    input  logic [127:0] refl_in_data,

    output logic         trans_out_valid,
    output logic         trans_out_line_start,
    output logic         trans_out_swath_start,
    output logic [127:0] trans_out_data,
    output logic         refl_out_valid,
    output logic         refl_out_line_start,
    output logic         refl_out_swath_start,
    output logic [127:0] refl_out_data,

    output logic         fit_valid,
    input  logic         fit_ready,
    output logic [95:0]  fit_data,

    input  logic         cfg_req,
    input  logic         cfg_write,
    input  logic [7:0]   cfg_addr,
    input  logic [31:0]  cfg_wdata,
    output logic         cfg_ack,
    output logic [31:0]  cfg_rdata,

    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [8:0]   scan_in,
    output logic [8:0]   scan_out
);

    logic        core_rst_n;
    logic        cfg_core_rst_n;

    logic [3:0]   sample_shift;
    logic [7:0]   segment_enable;
    logic [7:0]   shift_min;
    logic [7:0]   shift_max;
    logic [16:0]  forget;
    logic [31:0]  inv_forget;

    logic         beat_valid;
    logic [7:0]   beat_index;
    logic [127:0] beat_trans;
    logic [127:0] beat_refl;
    logic         beat_swath;
    logic         line_accept;
    logic         line_swath;
    logic         line_means_only;
    logic         line_end;
    logic [2:0]   line_flags;
    logic         line_flagged;
    logic         seg_valid;
    logic [2:0]   seg_index;
    logic         seg_accept;
    logic [12:0]  seg_shift;
    logic [16:0]  line_forget;
    logic [31:0]  line_inv_forget;
    logic         status_mark_mismatch;
    logic         status_sample_sat;
    logic         status_acc_sat;

    logic         fit_done;
    logic [31:0]  fit_offset;
    logic [31:0]  fit_shear;
    logic [7:0]   fit_mask;
    logic [7:0]   fit_flags;
    logic [15:0]  fit_line;
    logic         status_solver_sat;
    logic         status_fit_clamp;

    logic         status_fit_drop;
    logic         drop_event;
    logic [31:0]  last_offset;
    logic [31:0]  last_shear;

    logic         access_start;
    logic         access_write;
    logic [7:0]   access_addr;
    logic [31:0]  access_wdata;
    logic         access_done;
    logic [31:0]  access_rdata;

    // resets
    reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_pin (rst_n),
        .test_mode (test_mode),
        .rst_n     (core_rst_n)
    );

    reset_sync u_cfg_reset (
        .clk       (cfg_clk),
        .rst_n_pin (cfg_rst_n),
        .test_mode (test_mode),
        .rst_n     (cfg_core_rst_n)
    );

    // measurement
    measure_path #(
        .LAG_COUNT (LAG_COUNT)
    ) u_measure (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .scan_en              (scan_en),
        .trans_in_valid       (trans_in_valid),
        .trans_in_line_start  (trans_in_line_start),
        .trans_in_swath_start (trans_in_swath_start),
        .trans_in_data        (trans_in_data),
        .refl_in_valid        (refl_in_valid),
        .refl_in_line_start   (refl_in_line_start),
        .refl_in_swath_start  (refl_in_swath_start),
        .refl_in_data         (refl_in_data),
        .sample_shift         (sample_shift),
        .segment_enable       (segment_enable),
        .shift_min            (shift_min),
        .shift_max            (shift_max),
        .forget               (forget),
        .inv_forget           (inv_forget),
        .beat_valid           (beat_valid),
        .beat_index           (beat_index),
        .beat_trans           (beat_trans),
        .beat_refl            (beat_refl),
        .beat_swath           (beat_swath),
        .line_accept          (line_accept),
        .line_swath           (line_swath),
        .line_means_only      (line_means_only),
        .line_end             (line_end),
        .line_flags           (line_flags),
        .line_flagged         (line_flagged),
        .seg_valid            (seg_valid),
        .seg_index            (seg_index),
        .seg_accept           (seg_accept),
        .seg_shift            (seg_shift),
        .line_forget          (line_forget),
        .line_inv_forget      (line_inv_forget),
        .status_mark_mismatch (status_mark_mismatch),
        .status_sample_sat    (status_sample_sat),
        .status_acc_sat       (status_acc_sat)
    );

    // fit
    solver u_solver (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .line_accept       (line_accept),
        .line_swath        (line_swath),
        .line_means_only   (line_means_only),
        .line_end          (line_end),
        .line_flags        (line_flags),
        .seg_valid         (seg_valid),
        .seg_index         (seg_index),
        .seg_accept        (seg_accept),
        .seg_shift         (seg_shift),
        .forget            (line_forget),
        .inv_forget        (line_inv_forget),
        .fit_done          (fit_done),
        .fit_offset        (fit_offset),
        .fit_shear         (fit_shear),
        .fit_mask          (fit_mask),
        .fit_flags         (fit_flags),
        .fit_line          (fit_line),
        .status_solver_sat (status_solver_sat),
        .status_fit_clamp  (status_fit_clamp)
    );

    fit_queue u_fit_queue (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .fit_done        (fit_done),
        .fit_offset      (fit_offset),
        .fit_shear       (fit_shear),
        .fit_mask        (fit_mask),
        .fit_flags       (fit_flags),
        .fit_line        (fit_line),
        .fit_valid       (fit_valid),
        .fit_ready       (fit_ready),
        .fit_data        (fit_data),
        .status_fit_drop (status_fit_drop),
        .drop_event      (drop_event),
        .last_offset     (last_offset),
        .last_shear      (last_shear)
    );

    // registers
    register_port u_register_port (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .cfg_clk      (cfg_clk),
        .cfg_rst_n    (cfg_core_rst_n),
        .cfg_req      (cfg_req),
        .cfg_write    (cfg_write),
        .cfg_addr     (cfg_addr),
        .cfg_wdata    (cfg_wdata),
        .cfg_ack      (cfg_ack),
        .cfg_rdata    (cfg_rdata),
        .access_start (access_start),
        .access_write (access_write),
        .access_addr  (access_addr),
        .access_wdata (access_wdata),
        .access_done  (access_done),
        .access_rdata (access_rdata)
    );

    register_file #(
        .LAG_COUNT (LAG_COUNT)
    ) u_register_file (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .access_start         (access_start),
        .access_write         (access_write),
        .access_addr          (access_addr),
        .access_wdata         (access_wdata),
        .access_done          (access_done),
        .access_rdata         (access_rdata),
        .line_accept          (line_accept),
        .line_end             (line_end),
        .line_flags           (line_flags[1:0]),
        .line_flagged         (line_flagged),
        .status_mark_mismatch (status_mark_mismatch),
        .status_sample_sat    (status_sample_sat),
        .status_acc_sat       (status_acc_sat),
        .status_solver_sat    (status_solver_sat),
        .status_fit_clamp     (status_fit_clamp),
        .status_fit_drop      (status_fit_drop),
        .drop_event           (drop_event),
        .fit_last_offset      (last_offset),
        .fit_last_shear       (last_shear),
        .sample_shift         (sample_shift),
        .segment_enable       (segment_enable),
        .shift_min            (shift_min),
        .shift_max            (shift_max),
        .forget               (forget),
        .inv_forget           (inv_forget)
    );

    // image
    image_path u_image (
        .clk                   (clk),
        .rst_n                 (core_rst_n),
        .scan_en               (scan_en),
        .beat_valid            (beat_valid),
        .beat_index            (beat_index),
        .beat_trans            (beat_trans),
        .beat_refl             (beat_refl),
        .beat_swath            (beat_swath),
        .fit_done              (fit_done),
        .fit_offset            (fit_offset),
        .fit_shear             (fit_shear),
        .trans_out_valid       (trans_out_valid),
        .trans_out_line_start  (trans_out_line_start),
        .trans_out_swath_start (trans_out_swath_start),
        .trans_out_data        (trans_out_data),
        .refl_out_valid        (refl_out_valid),
        .refl_out_line_start   (refl_out_line_start),
        .refl_out_swath_start  (refl_out_swath_start),
        .refl_out_data         (refl_out_data)
    );

    // scan chains are stitched in the layout
    assign scan_out = '0;

endmodule
