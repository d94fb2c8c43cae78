module solver (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        line_accept,
    input  logic        line_swath,
    input  logic        line_means_only,
    input  logic        line_end,
    input  logic [2:0]  line_flags,
    input  logic        seg_valid,
    input  logic [2:0]  seg_index,
    input  logic        seg_accept,
    input  logic [12:0] seg_shift,
    input  logic [16:0] forget,
    input  logic [31:0] inv_forget,

    output logic        fit_done,
    output logic [31:0] fit_offset,
    output logic [31:0] fit_shear,
    output logic [7:0]  fit_mask,
    output logic [7:0]  fit_flags,
    output logic [15:0] fit_line,
    output logic        status_solver_sat,
    output logic        status_fit_clamp
);

    localparam logic [31:0] P_INITIAL      = 32'h1000_0000;
    localparam logic [31:0] P_BOUND        = 32'h0800_0000;
    localparam logic [16:0] LAMBDA_ONE     = 17'h1_0000;
    localparam logic [31:0] INV_LAMBDA_ONE = 32'h2000_0000;
    localparam logic [31:0] DEN_MINIMUM    = 32'h0080_0000;
    localparam logic [32:0] FIT_LIMIT      = 33'h0_0010_0000;

    // the gain and covariance of the next segment take 32 cycles
    localparam logic [4:0] PHASE_GAIN       = 5'd1;
    localparam logic [4:0] PHASE_SCALED     = 5'd2;
    localparam logic [4:0] PHASE_Q          = 5'd3;
    localparam logic [4:0] PHASE_DEN        = 5'd4;
    localparam logic [4:0] PHASE_FIRST_STEP = 5'd5;
    localparam logic [4:0] PHASE_P11        = 5'd6;
    localparam logic [4:0] PHASE_LAST_STEP  = 5'd15;
    localparam logic [4:0] PHASE_REC        = 5'd16;
    localparam logic [4:0] PHASE_K1         = 5'd17;
    localparam logic [4:0] PHASE_G          = 5'd20;
    localparam logic [4:0] PHASE_K1_DONE    = 5'd21;
    localparam logic [4:0] PHASE_AG         = 5'd24;
    localparam logic [4:0] PHASE_A1G        = 5'd25;
    localparam logic [4:0] PHASE_TERMS      = 5'd28;
    localparam logic [4:0] PHASE_TERM11     = 5'd29;
    localparam logic [4:0] PHASE_END        = 5'd31;

    // the first segment's precompute starts 20 cycles after line_accept, 32 cycles before its shift
    localparam logic [4:0] ACCEPT_DELAY = 5'd20;
    // fit_done follows the last segment's shift by 16 cycles
    localparam logic [3:0] FIT_DELAY    = 4'd15;

    function automatic logic [32:0] add_sat(input logic [31:0] x, input logic [31:0] y, input logic carry);
        logic [32:0] sum;
        sum = {x[31], x} + {y[31], y} + {32'd0, carry};
        if (sum[32] != sum[31]) begin
            return {1'b1, sum[32], {31{~sum[32]}}};
        end
        return {1'b0, sum[31:0]};
    endfunction

    // x * |u8|, with |u8| = 2 * select + 1
    function automatic logic [34:0] times_odd(input logic [31:0] x, input logic [1:0] select);
        logic [34:0] wide;
        wide = {{3{x[31]}}, x};
        case (select)
            2'd0:    return wide;
            2'd1:    return wide + (wide << 1);
            2'd2:    return wide + (wide << 2);
            default: return (wide << 3) + ~wide + 35'd1;
        endcase
    endfunction

    // add_sat(x, RNA(product * sign / 8)) with the rounding folded into the carry
    function automatic logic [32:0] add_eighth(input logic [31:0] x, input logic [34:0] product, input logic negative);
        logic round_up;
        round_up = product[34] ? (product[2:0] > 3'd4) : product[2];
        if (negative) begin
            return add_sat(x, ~product[34:3], !round_up);
        end
        return add_sat(x, product[34:3], round_up);
    endfunction

    logic        p_clk;
    logic        state_clk;
    logic        checkpoint_clk;
    logic        precompute_clk;
    logic        update_clk;

    // state
    logic [31:0] theta_offset;
    logic [31:0] theta_shear;
    logic [31:0] p00;
    logic [31:0] p01;
    logic [31:0] p11;

    logic [31:0] saved_offset;
    logic [31:0] saved_shear;
    logic [31:0] saved_p00;
    logic [31:0] saved_p01;
    logic [31:0] saved_p11;

    // line context
    logic [15:0] line_count;
    logic [15:0] current_line;
    logic        current_swath;
    logic        current_means_only;
    logic [16:0] line_lambda;
    logic [31:0] line_inv_lambda;
    logic [15:0] finish_line;
    logic        finish_swath;
    logic        finish_means_only;
    logic [2:0]  finish_flags;
    logic        finish_flagged;
    logic [7:0]  mask;
    logic        line_saturated;

    // segment control
    logic [2:0]  next_segment;
    logic [1:0]  next_select;
    logic        next_negative;
    logic        absorb;
    logic        first_segment;
    logic        swath_reset;
    logic        restore;
    logic [4:0]  accept_timer;
    logic        start;
    logic        active;
    logic [4:0]  phase;
    logic [3:0]  fit_timer;

    // precompute bank
    logic [34:0] scaled01;
    logic [34:0] scaled11;
    logic [16:0] lambda_used;
    logic [31:0] inv_lambda_used;
    logic [31:0] a0;
    logic [31:0] a1;
    logic [34:0] scaled_a1;
    logic [31:0] q;
    logic [31:0] pil00;
    logic [31:0] pil01;
    logic [31:0] pil11;
    logic [31:0] a1g;
    logic [31:0] term00;
    logic [31:0] term01;
    logic [31:0] term11;
    logic [31:0] k0;
    logic [31:0] k1;
    logic        precompute_sat;

    logic [32:0] a0_next;
    logic [32:0] a1_next;
    logic [32:0] q_next;
    logic [32:0] den_sum;
    logic [30:0] den;
    logic        den_load;
    logic        den_step;
    logic [31:0] rec;
    logic [32:0] p00_next;
    logic [32:0] p01_next;
    logic [32:0] p11_next;
    logic        commit_sat;

    // multipliers
    logic        mul_a_issue;
    logic [31:0] mul_a_x;
    logic [31:0] mul_a_y;
    logic        mul_a_shift29;
    logic [31:0] mul_a_product;
    logic        mul_a_saturated;
    logic        mul_b_issue;
    logic [31:0] mul_b_x;
    logic [31:0] mul_b_y;
    logic        mul_b_shift29;
    logic [31:0] mul_b_product;
    logic        mul_b_saturated;

    // state update
    logic [34:0] scaled_shear;
    logic [31:0] prediction;
    logic        prediction_sat;
    logic [32:0] error_next;
    logic [31:0] error;
    logic        error_sat;
    logic [5:0]  update_stage;
    logic [31:0] gain_error0;
    logic [31:0] gain_error1;
    logic        gain_error_sat;
    logic [32:0] offset_next;
    logic [32:0] shear_next;

    // applied-fit clamp
    logic [31:0] offset_magnitude;
    logic [31:0] shear_magnitude;
    logic        fit_clamped;
    logic        fit_saturated;
    logic [5:0]  fit_line_flags;

    // segment decode
    assign next_select   = next_segment[2] ? next_segment[1:0] : ~next_segment[1:0];
    assign next_negative = !next_segment[2];
    assign first_segment = seg_valid && seg_index == 3'd0;
    assign absorb        = seg_valid && seg_accept && !(seg_index == 3'd7 && finish_flagged);
    assign swath_reset   = first_segment && current_swath;
    assign restore       = line_end && |line_flags;

    // line context
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            line_count <= '0;
        end else if (line_accept) begin
            line_count <= line_count + 16'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (line_accept) begin
            current_line       <= line_count;
            current_swath      <= line_swath;
            current_means_only <= line_means_only;
            line_lambda        <= forget;
            line_inv_lambda    <= inv_forget;
        end
    end

    always_ff @(posedge clk) begin
        if (line_end) begin
            finish_line       <= current_line;
            finish_swath      <= current_swath;
            finish_means_only <= current_means_only;
            finish_flags      <= line_flags;
            finish_flagged    <= |line_flags;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            next_segment <= '0;
        end else if (seg_valid) begin
            next_segment <= seg_index + 3'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (seg_valid) begin
            mask[seg_index] <= absorb;
            if (first_segment) begin
                mask[7:1] <= '0;
            end
        end
    end

    // precompute sequencing
    assign start = (seg_valid && seg_index != 3'd7) || accept_timer == 5'd1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            accept_timer <= '0;
        end else if (line_accept) begin
            accept_timer <= ACCEPT_DELAY;
        end else if (accept_timer != 5'd0) begin
            accept_timer <= accept_timer - 5'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b0;
            phase  <= '0;
        end else if (start) begin
            active <= 1'b1;
            phase  <= '0;
        end else if (active) begin
            active <= phase != PHASE_END;
            phase  <= phase + 5'd1;
        end
    end

    clock_gate u_precompute_gate (
        .clk         (clk),
        .enable      (active | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (precompute_clk)
    );

    // a0, a1, q and the denominator
    assign a0_next = add_eighth(p00, scaled01, next_negative);
    assign a1_next = add_eighth(p01, scaled11, next_negative);
    assign q_next  = add_eighth(a0, scaled_a1, next_negative);
    assign den_sum = add_sat(q, {7'd0, lambda_used, 8'd0}, 1'b0);
    assign den     = ($signed(den_sum[31:0]) < $signed(DEN_MINIMUM)) ? DEN_MINIMUM[30:0] : den_sum[30:0];

    always_ff @(posedge precompute_clk) begin
        if (phase == 5'd0) begin
            scaled01 <= times_odd(p01, next_select);
            scaled11 <= times_odd(p11, next_select);
            if ($signed(p00) > $signed(P_BOUND) || $signed(p11) > $signed(P_BOUND)) begin
                lambda_used     <= LAMBDA_ONE;
                inv_lambda_used <= INV_LAMBDA_ONE;
            end else begin
                lambda_used     <= line_lambda;
                inv_lambda_used <= line_inv_lambda;
            end
        end
        if (phase == PHASE_GAIN) begin
            a0 <= a0_next[31:0];
            a1 <= a1_next[31:0];
        end
        if (phase == PHASE_SCALED) begin
            scaled_a1 <= times_odd(a1, next_select);
        end
        if (phase == PHASE_Q) begin
            q <= q_next[31:0];
        end
    end

    // every saturation of the precompute is kept for the commit
    always_ff @(posedge precompute_clk) begin
        if (phase == 5'd0) begin
            precompute_sat <= 1'b0;
        end else if (phase == PHASE_GAIN) begin
            precompute_sat <= precompute_sat | a0_next[32] | a1_next[32];
        end else if (phase == PHASE_Q) begin
            precompute_sat <= precompute_sat | q_next[32];
        end else if (phase == PHASE_DEN) begin
            precompute_sat <= precompute_sat | den_sum[32];
        end else if (phase == PHASE_FIRST_STEP || phase == PHASE_G || phase == PHASE_AG || phase == PHASE_TERMS) begin
            precompute_sat <= precompute_sat | mul_a_saturated | mul_b_saturated;
        end else if (phase == PHASE_P11 || phase == PHASE_TERM11) begin
            precompute_sat <= precompute_sat | mul_a_saturated;
        end else if (phase == PHASE_K1_DONE) begin
            precompute_sat <= precompute_sat | mul_b_saturated;
        end
    end

    // reciprocal of the denominator
    assign den_load = active && phase == PHASE_DEN;
    assign den_step = active && phase >= PHASE_FIRST_STEP && phase <= PHASE_LAST_STEP;

    reciprocal u_reciprocal (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .load        (den_load),
        .step        (den_step),
        .denominator (den),
        .rec         (rec)
    );

    // products of the precompute
    always_ff @(posedge precompute_clk) begin
        if (phase == PHASE_FIRST_STEP) begin
            pil00 <= mul_a_product;
            pil01 <= mul_b_product;
        end
        if (phase == PHASE_P11) begin
            pil11 <= mul_a_product;
        end
        if (phase == PHASE_G) begin
            k0 <= mul_b_product;
        end
        if (phase == PHASE_K1_DONE) begin
            k1 <= mul_b_product;
        end
        if (phase == PHASE_AG) begin
            a1g <= mul_b_product;
        end
        if (phase == PHASE_TERMS) begin
            term00 <= mul_a_product;
            term01 <= mul_b_product;
        end
        if (phase == PHASE_TERM11) begin
            term11 <= mul_a_product;
        end
    end

    // multiplier schedule, with g, a0 * g and a1 * g passed on as they leave the multipliers
    always_comb begin
        mul_a_issue   = 1'b1;
        mul_a_shift29 = 1'b1;
        mul_a_x       = k0;
        mul_a_y       = error;
        mul_b_issue   = 1'b1;
        mul_b_shift29 = 1'b1;
        mul_b_x       = k1;
        mul_b_y       = error;
        if (update_stage[0]) begin
            mul_a_shift29 = 1'b0;
            mul_b_shift29 = 1'b0;
        end else if (active && phase == PHASE_GAIN) begin
            mul_a_x = p00;
            mul_a_y = inv_lambda_used;
            mul_b_x = p01;
            mul_b_y = inv_lambda_used;
        end else if (active && phase == PHASE_SCALED) begin
            mul_a_x     = p11;
            mul_a_y     = inv_lambda_used;
            mul_b_issue = 1'b0;
        end else if (active && phase == PHASE_REC) begin
            mul_a_x = rec;
            mul_a_y = inv_lambda_used;
            mul_b_x = a0;
            mul_b_y = rec;
        end else if (active && phase == PHASE_K1) begin
            mul_a_issue = 1'b0;
            mul_b_x     = a1;
            mul_b_y     = rec;
        end else if (active && phase == PHASE_G) begin
            mul_a_x = a0;
            mul_a_y = mul_a_product;
            mul_b_x = a1;
            mul_b_y = mul_a_product;
        end else if (active && phase == PHASE_AG) begin
            mul_a_shift29 = 1'b0;
            mul_a_x       = a0;
            mul_a_y       = mul_a_product;
            mul_b_shift29 = 1'b0;
            mul_b_x       = a0;
            mul_b_y       = mul_b_product;
        end else if (active && phase == PHASE_A1G) begin
            mul_a_shift29 = 1'b0;
            mul_a_x       = a1;
            mul_a_y       = a1g;
            mul_b_issue   = 1'b0;
        end else begin
            mul_a_issue = 1'b0;
            mul_b_issue = 1'b0;
        end
    end

    multiplier_32x32 u_multiplier_a (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .issue     (mul_a_issue),
        .a         (mul_a_x),
        .b         (mul_a_y),
        .shift29   (mul_a_shift29),
        .product   (mul_a_product),
        .saturated (mul_a_saturated)
    );

    multiplier_32x32 u_multiplier_b (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .issue     (mul_b_issue),
        .a         (mul_b_x),
        .b         (mul_b_y),
        .shift29   (mul_b_shift29),
        .product   (mul_b_product),
        .saturated (mul_b_saturated)
    );

    // covariance of the next segment, committed with its shift
    assign p00_next   = add_sat(pil00, ~term00, 1'b1);
    assign p01_next   = add_sat(pil01, ~term01, 1'b1);
    assign p11_next   = add_sat(pil11, ~term11, 1'b1);
    assign commit_sat = precompute_sat | p00_next[32] | p01_next[32] | p11_next[32];

    clock_gate u_p_gate (
        .clk         (clk),
        .enable      (absorb | swath_reset | restore | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (p_clk)
    );

    always_ff @(posedge p_clk) begin
        if (!rst_n || swath_reset) begin
            p00 <= P_INITIAL;
            p01 <= '0;
            p11 <= P_INITIAL;
        end else if (restore) begin
            p00 <= saved_p00;
            p01 <= saved_p01;
            p11 <= saved_p11;
        end else begin
            p00 <= p00_next[31:0];
            p01 <= p01_next[31:0];
            p11 <= p11_next[31:0];
        end
    end

    // prediction for the next segment, following the state
    always_ff @(posedge clk) begin
        scaled_shear <= times_odd(theta_shear, next_select);
        {prediction_sat, prediction} <= add_eighth(theta_offset, scaled_shear, next_negative);
    end

    // state update from the error and the gains
    assign error_next = add_sat({{11{seg_shift[12]}}, seg_shift, 8'd0}, ~prediction, 1'b1);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            update_stage <= '0;
        end else begin
            update_stage <= {update_stage[4:0], absorb};
        end
    end

    clock_gate u_update_gate (
        .clk         (clk),
        .enable      (seg_valid | (|update_stage) | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (update_clk)
    );

    always_ff @(posedge update_clk) begin
        if (seg_valid) begin
            error     <= error_next[31:0];
            error_sat <= error_next[32] | prediction_sat;
        end
        if (update_stage[4]) begin
            gain_error0    <= mul_a_product;
            gain_error1    <= mul_b_product;
            gain_error_sat <= mul_a_saturated | mul_b_saturated;
        end
    end

    assign offset_next = add_sat(theta_offset, gain_error0, 1'b0);
    assign shear_next  = add_sat(theta_shear, gain_error1, 1'b0);

    clock_gate u_state_gate (
        .clk         (clk),
        .enable      (update_stage[5] | swath_reset | restore | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (state_clk)
    );

    always_ff @(posedge state_clk) begin
        if (!rst_n || swath_reset) begin
            theta_offset <= '0;
            theta_shear  <= '0;
        end else if (restore) begin
            theta_offset <= saved_offset;
            theta_shear  <= saved_shear;
        end else begin
            theta_offset <= offset_next[31:0];
            theta_shear  <= shear_next[31:0];
        end
    end

    // saturation of the line's updates
    always_ff @(posedge clk) begin
        if (first_segment) begin
            line_saturated <= absorb & commit_sat;
        end else if (absorb) begin
            line_saturated <= line_saturated | commit_sat;
        end else if (update_stage[0]) begin
            line_saturated <= line_saturated | error_sat;
        end else if (update_stage[5]) begin
            line_saturated <= line_saturated | gain_error_sat | offset_next[32] | shear_next[32];
        end
    end

    // checkpoint before the line's first update
    clock_gate u_checkpoint_gate (
        .clk         (clk),
        .enable      (first_segment | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (checkpoint_clk)
    );

    always_ff @(posedge checkpoint_clk) begin
        if (swath_reset) begin
            saved_offset <= '0;
            saved_shear  <= '0;
            saved_p00    <= P_INITIAL;
            saved_p01    <= '0;
            saved_p11    <= P_INITIAL;
        end else begin
            saved_offset <= theta_offset;
            saved_shear  <= theta_shear;
            saved_p00    <= p00;
            saved_p01    <= p01;
            saved_p11    <= p11;
        end
    end

    // the resampler clamps a fit whose |offset| + |shear| exceeds 16 pixels
    always_ff @(posedge clk) begin
        offset_magnitude <= theta_offset[31] ? -theta_offset : theta_offset;
        shear_magnitude  <= theta_shear[31] ? -theta_shear : theta_shear;
        fit_clamped      <= {1'b0, offset_magnitude} + {1'b0, shear_magnitude} > FIT_LIMIT;
    end

    // fit hand-over
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fit_timer <= '0;
        end else if (seg_valid && seg_index == 3'd7) begin
            fit_timer <= FIT_DELAY;
        end else if (fit_timer != 4'd0) begin
            fit_timer <= fit_timer - 4'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fit_done          <= 1'b0;
            status_solver_sat <= 1'b0;
            status_fit_clamp  <= 1'b0;
        end else begin
            fit_done          <= fit_timer == 4'd1;
            status_solver_sat <= fit_timer == 4'd1 && line_saturated && !finish_flagged;
            status_fit_clamp  <= fit_timer == 4'd1 && fit_clamped;
        end
    end

    // bit 6 of the flag byte is the queue's
    assign fit_flags = {fit_saturated, 1'b0, fit_line_flags};

    always_ff @(posedge clk) begin
        if (fit_timer == 4'd1) begin
            fit_offset <= theta_offset;
            fit_shear  <= theta_shear;
            fit_mask   <= finish_flagged ? 8'd0 : mask;
            fit_line   <= finish_line;
            fit_saturated  <= line_saturated & !finish_flagged;
            fit_line_flags <= {finish_means_only, finish_swath, fit_clamped, finish_flags};
        end
    end

endmodule
