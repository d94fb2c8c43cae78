module correlator #(
    parameter int LAG_COUNT = 9
) (
    input  logic                              clk,
    input  logic                              rst_n,
    input  logic                              scan_en,

    input  logic                              window_valid,
    input  logic                              window_use,
    input  logic                              window_first,
    input  logic                              window_last,
    input  logic [2:0]                        window_segment,
    input  logic [LAG_COUNT-1:0][3:0][7:0]    window_trans,
    input  logic [LAG_COUNT+2:0][7:0]         window_refl,

    output logic [LAG_COUNT-1:0][15:0]        lane_value,
    output logic                              lanes_done,
    output logic [2:0]                        done_segment,
    output logic                              done_use,
    output logic                              status_acc_sat
);

    logic                 use_product;
    logic                 use_sum;
    logic                 last_product;
    logic                 last_sum;
    logic [2:0]           segment_product;
    logic [2:0]           segment_sum;
    logic                 lane_enable;
    logic [LAG_COUNT-1:0] saturated;

    // the lanes run only while a beat of a usable segment is in their pipeline
    assign lane_enable = window_use || use_product || use_sum;

    for (genvar lane = 0; lane < LAG_COUNT; lane++) begin : g_lane
        correlator_lane u_lane (
            .clk         (clk),
            .rst_n       (rst_n),
            .scan_en     (scan_en),
            .enable      (lane_enable),
            .first       (window_first),
            .trans       (window_trans[lane]),
            .refl        (window_refl[lane +: 4]),
            .accumulator (lane_value[lane]),
            .saturated   (saturated[lane])
        );
    end

    // segment tracking beside the lanes
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            use_product <= 1'b0;
            use_sum <= 1'b0;
            done_use <= 1'b0;
            last_product <= 1'b0;
            last_sum <= 1'b0;
            lanes_done <= 1'b0;
            status_acc_sat <= 1'b0;
        end else begin
            use_product <= window_use;
            use_sum <= use_product;
            done_use <= use_sum;
            last_product <= window_valid && window_last;
            last_sum <= last_product;
            lanes_done <= last_sum;
            status_acc_sat <= done_use && (|saturated);
        end
    end

    always_ff @(posedge clk) begin
        segment_product <= window_segment;
        segment_sum <= segment_product;
        done_segment <= segment_sum;
    end

endmodule
