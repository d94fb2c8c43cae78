module peak_finder #(
    parameter int LAG_COUNT = 9
) (
    input  logic                          clk,
    input  logic                          rst_n,

    input  logic                          lanes_done,
    input  logic [2:0]                    done_segment,
    input  logic                          done_use,
    input  logic [LAG_COUNT-1:0][15:0]    lane_value,
    input  logic [7:0]                    line_shift_min,
    input  logic [7:0]                    line_shift_max,

    output logic                          seg_valid,
    output logic [2:0]                    seg_index,
    output logic                          seg_accept,
    output logic [12:0]                   seg_shift
);

    function automatic int ceil_log2(input int value);
        int bits;
        bits = 0;
        while ((1 << bits) < value) begin
            bits++;
        end
        return bits;
    endfunction

    localparam int D = (LAG_COUNT - 1) / 2;
    localparam int REACH = (D + 3) / 4;
    localparam int LEVELS = ceil_log2(LAG_COUNT);
    localparam int SHIFT_BITS = ceil_log2(512 * (D - 1) + 257) + 1;
    localparam int SELECT_STEP = LEVELS + 1;
    localparam int SETUP_STEP = SELECT_STEP + 2;
    // the wider lag window at 11 lanes leaves one step less before seg_valid
    localparam int LAST_STEP = 14 - (REACH - 1);

    function automatic int node_count(input int level);
        return (LAG_COUNT + (1 << level) - 1) >> level;
    endfunction

    logic [LAST_STEP:0]             step_valid;
    logic [LAG_COUNT-1:0][15:0]     value;
    logic [2:0]                     segment;
    logic                           segment_use;
    logic [7:0]                     shift_min;
    logic [7:0]                     shift_max;

    logic [3:0]                     top_index;
    logic [15:0]                    top_value;
    logic [15:0]                    left_neighbour;
    logic [15:0]                    right_neighbour;
    logic [SHIFT_BITS-10:0]         peak_lag;
    logic [15:0]                    peak_a;
    logic [15:0]                    peak_b;
    logic [15:0]                    peak_c;
    logic                           edge_lane;

    logic [16:0]                    denominator_full;
    logic [16:0]                    difference;
    logic [15:0]                    negated_difference;
    logic [16:0]                    denominator;
    logic [15:0]                    magnitude;
    logic                           negative;

    logic [16:0]                    twice;
    logic                           quotient_top;
    logic                           quotient_next;
    logic [18:0]                    divisor_triple;
    logic [16:0]                    remainder;
    logic [9:0]                     quotient;
    logic                           dividing;
    logic [18:0]                    scaled;
    logic                           fits_one;
    logic                           fits_two;
    logic                           fits_three;

    logic [SHIFT_BITS-1:0]          shift;
    logic                           above_min;
    logic                           below_max;
    logic                           accept;

    // step valid bits
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            step_valid <= '0;
        end else begin
            step_valid <= {step_valid[LAST_STEP-1:0], lanes_done};
        end
    end

    assign seg_valid = step_valid[LAST_STEP];

    // capture the lanes
    always_ff @(posedge clk) begin
        if (lanes_done) begin
            value <= lane_value;
            segment <= done_segment;
            segment_use <= done_use;
        end
        if (lanes_done && (done_segment == 3'd0)) begin
            shift_min <= line_shift_min;
            shift_max <= line_shift_max;
        end
    end

    // argmax tree with ties to the lower index, each node holding the index within its subtree
    for (genvar level = 1; level <= LEVELS; level++) begin : g_level
        localparam int INPUTS = node_count(level - 1);
        localparam int OUTPUTS = node_count(level);

        logic [INPUTS-1:0][15:0]       in_value;
        logic [OUTPUTS-1:0][15:0]      node_value;
        logic [OUTPUTS-1:0][level-1:0] node_index;

        if (level == 1) begin : g_leaves
            assign in_value = value;
        end else begin : g_inner
            assign in_value = g_level[level-1].node_value;
        end

        for (genvar node = 0; node < OUTPUTS; node++) begin : g_node
            logic [level-1:0] left_index;

            if (level == 1) begin : g_leaf_left
                assign left_index = 1'b0;
            end else begin : g_inner_left
                assign left_index = {1'b0, g_level[level-1].node_index[2*node]};
            end

            if (2 * node + 1 < INPUTS) begin : g_pair
                logic [level-1:0] right_index;
                logic [15:0]      pair_value;
                logic [level-1:0] pair_index;

                if (level == 1) begin : g_leaf_right
                    assign right_index = 1'b1;
                end else begin : g_inner_right
                    assign right_index = {1'b1, g_level[level-1].node_index[2*node+1]};
                end

                always_ff @(posedge clk) begin
                    if (signed'(in_value[2*node+1]) > signed'(in_value[2*node])) begin
                        pair_value <= in_value[2*node+1];
                        pair_index <= right_index;
                    end else begin
                        pair_value <= in_value[2*node];
                        pair_index <= left_index;
                    end
                end

                assign node_value[node] = pair_value;
                assign node_index[node] = pair_index;
            end else begin : g_single
                // the captured values hold, so a node without a partner needs no register
                assign node_value[node] = in_value[2*node];
                assign node_index[node] = left_index;
            end
        end
    end

    assign top_index = 4'(g_level[LEVELS].node_index[0]);
    assign top_value = g_level[LEVELS].node_value[0];

    // neighbours of the peak
    always_comb begin
        left_neighbour = '0;
        right_neighbour = '0;
        for (int lane = 1; lane < LAG_COUNT; lane++) begin
            if (top_index == 4'(lane)) begin
                left_neighbour = value[lane-1];
            end
            if (top_index == 4'(lane - 1)) begin
                right_neighbour = value[lane];
            end
        end
    end

    always_ff @(posedge clk) begin
        peak_lag <= (SHIFT_BITS-9)'(top_index) - (SHIFT_BITS-9)'(D);
        peak_a <= left_neighbour;
        peak_b <= top_value;
        peak_c <= right_neighbour;
        edge_lane <= (top_index == 4'd0) || (top_index == 4'(LAG_COUNT - 1));
    end

    // denominator and numerator
    assign denominator_full = {peak_b, 1'b0} - 17'(signed'(peak_a)) - 17'(signed'(peak_c));
    assign difference = 17'(signed'(peak_c)) - 17'(signed'(peak_a));
    assign negated_difference = peak_a - peak_c;

    always_ff @(posedge clk) begin
        denominator <= denominator_full;
        negative <= difference[16];
        if (difference[16]) begin
            magnitude <= negated_difference;
        end else begin
            magnitude <= difference[15:0];
        end
    end

    // radix-4 divider for floor(512 * magnitude / denominator)
    // the captured lane values hold until the next segment, so the divider reads the denominator in place
    assign twice = {magnitude, 1'b0};
    assign quotient_top = {1'b0, magnitude} == denominator;
    assign quotient_next = !quotient_top && (twice >= denominator);
    assign dividing = |step_valid[SETUP_STEP+3:SETUP_STEP];
    assign scaled = {remainder, 2'b00};
    assign fits_one = scaled >= 19'(denominator);
    assign fits_two = scaled >= 19'({denominator, 1'b0});
    assign fits_three = scaled >= divisor_triple;

    always_ff @(posedge clk) begin
        if (step_valid[SETUP_STEP-1]) begin
            divisor_triple <= 19'(denominator) + 19'({denominator, 1'b0});
            quotient <= {8'd0, quotient_top, quotient_next};
            if (quotient_top) begin
                remainder <= '0;
            end else if (quotient_next) begin
                remainder <= twice - denominator;
            end else begin
                remainder <= twice;
            end
        end else if (dividing) begin
            if (fits_three) begin
                remainder <= scaled[16:0] - divisor_triple[16:0];
                quotient <= {quotient[7:0], 2'd3};
            end else if (fits_two) begin
                remainder <= scaled[16:0] - {denominator[15:0], 1'b0};
                quotient <= {quotient[7:0], 2'd2};
            end else if (fits_one) begin
                remainder <= scaled[16:0] - denominator;
                quotient <= {quotient[7:0], 2'd1};
            end else begin
                remainder <= scaled[16:0];
                quotient <= {quotient[7:0], 2'd0};
            end
        end
    end

    // shift = 512 * (j - D) +- RNA(256 * |c - a| / den), the rounding bit enters as the carry
    always_ff @(posedge clk) begin
        shift <= {peak_lag, 9'd0} + (SHIFT_BITS'(quotient[9:1]) ^ {SHIFT_BITS{negative}}) + SHIFT_BITS'(quotient[0] ^ negative);
    end

    // acceptance
    assign above_min = signed'(16'(signed'(shift))) >= signed'({shift_min, 8'd0});
    assign below_max = signed'(16'(signed'(shift))) <= signed'({shift_max, 8'd0});
    assign accept = segment_use && !edge_lane && above_min && below_max;

    always_ff @(posedge clk) begin
        seg_index <= segment;
        seg_accept <= accept;
        if (accept) begin
            seg_shift <= 13'(signed'(shift));
        end else begin
            seg_shift <= '0;
        end
    end

endmodule
