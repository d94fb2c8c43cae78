module image_path (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         beat_valid,
    input  logic [7:0]   beat_index,
    input  logic [127:0] beat_trans,
    input  logic [127:0] beat_refl,
    input  logic         beat_swath,

    input  logic         fit_done,
    input  logic [31:0]  fit_offset,
    input  logic [31:0]  fit_shear,

    output logic         trans_out_valid,
    output logic         trans_out_line_start,
    output logic         trans_out_swath_start,
    output logic [127:0] trans_out_data,
    output logic         refl_out_valid,
    output logic         refl_out_line_start,
    output logic         refl_out_swath_start,
    output logic [127:0] refl_out_data
);

    logic [9:0]   write_beat;
    logic [127:0] trans_beat;
    logic         resample_start;
    logic [9:0]   resample_word;
    logic         output_start;
    logic         output_swath;
    logic         read_enable;
    logic [7:0]   read_addr_a;
    logic [7:0]   read_addr_b;
    logic [255:0] row_even;
    logic [255:0] row_odd;
    logic [127:0] refl_beat;

    // free-running buffer position, whose lowest bit is the write and read phase
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_beat <= 10'd0;
        end else begin
            write_beat <= write_beat + 10'd1;
        end
    end

    trans_delay_line u_trans_delay (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .write_beat (write_beat[8:0]),
        .beat_in    (beat_trans),
        .beat_out   (trans_beat)
    );

    refl_line_buffer u_refl_buffer (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .write_beat  (write_beat),
        .beat_in     (beat_refl),
        .read_enable (read_enable),
        .read_addr_a (read_addr_a),
        .read_addr_b (read_addr_b),
        .row_even    (row_even),
        .row_odd     (row_odd)
    );

    line_start_queue u_line_queue (
        .clk            (clk),
        .rst_n          (rst_n),
        .write_beat     (write_beat),
        .beat_valid     (beat_valid),
        .beat_index     (beat_index),
        .beat_swath     (beat_swath),
        .resample_start (resample_start),
        .resample_word  (resample_word),
        .output_start   (output_start),
        .output_swath   (output_swath)
    );

    resampler u_resampler (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .write_phase (write_beat[0]),
        .fit_done    (fit_done),
        .fit_offset  (fit_offset),
        .fit_shear   (fit_shear),
        .line_start  (resample_start),
        .line_word   (resample_word),
        .read_enable (read_enable),
        .read_addr_a (read_addr_a),
        .read_addr_b (read_addr_b),
        .row_even    (row_even),
        .row_odd     (row_odd),
        .beat_out    (refl_beat)
    );

    output_stage u_output_stage (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .line_start            (output_start),
        .line_swath            (output_swath),
        .trans_beat            (trans_beat),
        .refl_beat             (refl_beat),
        .trans_out_valid       (trans_out_valid),
        .trans_out_line_start  (trans_out_line_start),
        .trans_out_swath_start (trans_out_swath_start),
        .trans_out_data        (trans_out_data),
        .refl_out_valid        (refl_out_valid),
        .refl_out_line_start   (refl_out_line_start),
        .refl_out_swath_start  (refl_out_swath_start),
        .refl_out_data         (refl_out_data)
    );

endmodule
