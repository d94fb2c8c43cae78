module line_start_queue (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [9:0] write_beat,
    input  logic       beat_valid,
    input  logic [7:0] beat_index,
    input  logic       beat_swath,
    output logic       resample_start,
    output logic [9:0] resample_word,
    output logic       output_start,
    output logic       output_swath
);

    // ages in cycles after beat 0 entered, one cycle before each pulse
    localparam logic [9:0] RESAMPLE_AGE = 10'd295;
    localparam logic [9:0] OUTPUT_AGE = 10'd308;

    logic       head_valid;
    logic [9:0] head_word;
    logic       head_swath;
    logic       tail_valid;
    logic [9:0] tail_word;
    logic       tail_swath;
    logic [9:0] head_age;
    logic       push;
    logic       pop;
    logic       head_free;

    assign head_age = write_beat - head_word;
    assign push = beat_valid && beat_index == 8'd0;
    assign pop = head_valid && head_age == OUTPUT_AGE;
    assign head_free = pop ? !tail_valid : !head_valid;

    // two entries
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            tail_valid <= 1'b0;
        end else begin
            if (push && head_free) begin
                head_valid <= 1'b1;
            end else if (pop) begin
                head_valid <= tail_valid;
            end
            if (push && !head_free) begin
                tail_valid <= 1'b1;
            end else if (pop) begin
                tail_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (push && head_free) begin
            head_word <= write_beat;
            head_swath <= beat_swath;
        end else if (pop) begin
            head_word <= tail_word;
            head_swath <= tail_swath;
        end
        if (push && !head_free) begin
            tail_word <= write_beat;
            tail_swath <= beat_swath;
        end
    end

    // pulses to the resampler and the output stage
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            resample_start <= 1'b0;
            output_start <= 1'b0;
        end else begin
            resample_start <= head_valid && head_age == RESAMPLE_AGE;
            output_start <= pop;
        end
    end

    always_ff @(posedge clk) begin
        resample_word <= head_word;
        output_swath <= head_swath;
    end

    no_overflow: assert property (@(posedge clk) rst_n !== 1'b1 || !push || head_free || !tail_valid || pop);

endmodule
