module resampler (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         write_phase,
    input  logic         fit_done,
    input  logic [31:0]  fit_offset,
    input  logic [31:0]  fit_shear,
    input  logic         line_start,
    input  logic [9:0]   line_word,
    output logic         read_enable,
    output logic [7:0]   read_addr_a,
    output logic [7:0]   read_addr_b,
    input  logic [255:0] row_even,
    input  logic [255:0] row_odd,
    output logic [127:0] beat_out
);

    localparam int LANES = 8;
    localparam logic signed [31:0] FIT_LIMIT = 32'sd1048576;
    localparam logic signed [38:0] PIXEL_STEP = 39'sd536870912;
    localparam logic [2:0] FROM_EVEN_ROW = 3'd3;
    localparam logic [2:0] FROM_ODD_ROW = 3'd4;

    logic               resample_clk;
    logic               busy;

    logic signed [31:0] pending_offset;
    logic signed [31:0] pending_shear;
    logic signed [21:0] clamped_offset;
    logic signed [21:0] limited_offset;
    logic signed [21:0] shear_limit;
    logic signed [21:0] shear_floor;
    logic signed [31:0] limited_shear;
    logic signed [31:0] shear_ceiling;
    logic signed [31:0] shear_bottom;
    logic signed [21:0] applied_offset;
    logic signed [21:0] applied_shear;
    logic signed [33:0] start_position;
    logic signed [21:0] start_shear;

    logic               stepper_valid;
    logic [7:0]         stepper_count;
    logic signed [38:0] ahead_position;
    logic signed [38:0] ahead_step;
    logic signed [21:0] ahead_shear;
    logic [9:0]         ahead_word;
    logic signed [33:0] line_position;
    logic signed [27:0] ahead_last_lane;
    logic [7:0]         ahead_low;
    logic               source_valid;
    logic [12:0]        source_index;
    logic [1:0]         source_low_bits;
    logic [9:0]         source_word;
    logic [1:0]         source_carry;
    logic [12:0]        source_last_index;
    logic [1:0]         source_high_bits;
    logic [1:0]         source_span;
    logic [8:0]         source_row_shift;

    logic [8:0]         plan_ahead_row;
    logic               plan_ahead_ok;
    logic               plan_ahead_need;
    logic [2:0]         plan_ahead_shift;
    logic [8:0]         plan_next_row;
    logic               plan_next_ok;
    logic               plan_next_need;
    logic [2:0]         plan_next_shift;
    logic [2:0]         shadow_valid;
    logic [2:0]         kept;
    logic [1:0]         ahead_kept;
    logic [3:0]         miss;
    logic [2:0]         choose;
    logic               read_now;
    logic [7:0]         next_round;
    logic [7:0]         next_above;
    logic [7:0]         ahead_round;
    logic [7:0]         ahead_above;
    logic               period_start;
    logic [2:0]         now_mask;
    logic [2:0]         later_mask;
    logic [2:0]         capture_later;
    logic [2:0]         in_capture;
    logic [2:0]         next_shadow;
    logic [2:0]         slot_select [3];
    logic [2:0]         select_delay [3][3];
    logic [7:0]         tail_valid;

    logic [4:0]         start_delay;
    logic signed [38:0] lane_position;
    logic signed [38:0] lane_step;
    logic signed [21:0] lane_shear;
    logic               lane_word_bit;
    logic [12:0]        first_index;
    logic [1:0]         lane_carry [1:LANES-1];
    logic [7:0]         lane_fraction [LANES];
    logic               first_word_bit;
    logic [3:0]         clipped_low [LANES];
    logic               clipped_step [LANES];
    logic [7:0]         clipped_fraction [LANES];
    logic [3:0]         window_offset;
    logic [3:0]         pixel_distance [LANES];
    logic               right_step [LANES];
    logic [7:0]         distance_fraction [LANES];

    logic [255:0]       window [3];
    logic [511:0]       window_pixels;
    logic [159:0]       extract;
    logic [15:0]        left_pixel [LANES];
    logic [15:0]        right_pixel [LANES];
    logic [7:0]         select_fraction [LANES];
    logic signed [16:0] pixel_diff [LANES];
    logic [15:0]        diff_base [LANES];
    logic [7:0]         diff_fraction [LANES];
    logic signed [20:0] product_low [LANES];
    logic signed [20:0] product_high [LANES];
    logic [15:0]        product_base [LANES];

    // gate
    assign busy = line_start || stepper_valid || source_valid || plan_ahead_ok || plan_next_ok || (|tail_valid) || (|start_delay);

    clock_gate u_resample_gate (
        .clk         (clk),
        .enable      (busy || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (resample_clk)
    );

    // pending fit
    always_ff @(posedge clk) begin
        if (fit_done) begin
            pending_offset <= fit_offset;
            pending_shear <= fit_shear;
        end
    end

    // applied fit clamp
    always_comb begin
        if (pending_offset > FIT_LIMIT) begin
            clamped_offset = FIT_LIMIT[21:0];
        end else if (pending_offset < -FIT_LIMIT) begin
            clamped_offset = -FIT_LIMIT[21:0];
        end else begin
            clamped_offset = pending_offset[21:0];
        end
    end

    always_ff @(posedge clk) begin
        limited_offset <= clamped_offset;
        limited_shear <= pending_shear;
        if (clamped_offset[21]) begin
            shear_limit <= FIT_LIMIT[21:0] + clamped_offset;
            shear_floor <= -FIT_LIMIT[21:0] - clamped_offset;
        end else begin
            shear_limit <= FIT_LIMIT[21:0] - clamped_offset;
            shear_floor <= clamped_offset - FIT_LIMIT[21:0];
        end
    end

    assign shear_ceiling = {{10{shear_limit[21]}}, shear_limit};
    assign shear_bottom = {{10{shear_floor[21]}}, shear_floor};

    always_ff @(posedge clk) begin
        applied_offset <= limited_offset;
        if (limited_shear > shear_ceiling) begin
            applied_shear <= shear_limit;
        end else if (limited_shear < shear_bottom) begin
            applied_shear <= shear_floor;
        end else begin
            applied_shear <= limited_shear[21:0];
        end
    end

    // position of pixel 0, offset*2^10 - ((shear*2047) >>> 1)
    always_ff @(posedge clk) begin
        start_position <= {{2{applied_offset[21]}}, applied_offset, 10'd0} - {{2{applied_shear[21]}}, applied_shear, 10'd0} + {{13{applied_shear[21]}}, applied_shear[21:1]} + {33'd0, applied_shear[0]};
        start_shear <= applied_shear;
    end

    // beat count
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stepper_valid <= 1'b0;
            stepper_count <= 8'd0;
        end else if (line_start) begin
            stepper_valid <= 1'b1;
            stepper_count <= 8'd0;
        end else if (stepper_valid) begin
            stepper_valid <= stepper_count != 8'd255;
            stepper_count <= stepper_count + 8'd1;
        end
    end

    // row planning position, five cycles ahead of the lanes
    assign ahead_step = PIXEL_STEP + {{14{ahead_shear[21]}}, ahead_shear, 3'd0};

    always_ff @(posedge resample_clk) begin
        if (line_start) begin
            ahead_position <= {{5{start_position[33]}}, start_position};
            ahead_shear <= start_shear;
            ahead_word <= line_word;
            line_position <= start_position;
        end else begin
            ahead_position <= ahead_position + ahead_step;
        end
    end

    assign ahead_last_lane = {2'd0, ahead_position[25:0]} + {{3{ahead_shear[21]}}, ahead_shear, 3'd0} - {{6{ahead_shear[21]}}, ahead_shear};

    always_comb begin
        if (ahead_position[38]) begin
            ahead_low = 8'd0;
        end else if (ahead_position[37]) begin
            ahead_low = 8'd255;
        end else begin
            ahead_low = ahead_position[36:29];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            source_valid <= 1'b0;
        end else begin
            source_valid <= stepper_valid;
        end
    end

    always_ff @(posedge resample_clk) begin
        source_index <= ahead_position[38:26];
        source_low_bits <= ahead_low[1:0];
        source_word <= ahead_word + {2'd0, ahead_low};
        source_carry <= ahead_last_lane[27:26];
    end

    // rows needed by a beat: the row of its first source word and maybe the next
    assign source_last_index = source_index + 13'd8 + {{11{source_carry[1]}}, source_carry};
    assign source_span = source_high_bits - source_low_bits;
    assign source_row_shift = source_word[9:1] - plan_ahead_row;

    always_comb begin
        if (source_last_index[12]) begin
            source_high_bits = 2'd0;
        end else if (source_last_index[11]) begin
            source_high_bits = 2'd3;
        end else begin
            source_high_bits = source_last_index[4:3];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            plan_ahead_ok <= 1'b0;
        end else begin
            plan_ahead_ok <= source_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (source_valid) begin
            plan_ahead_row <= source_word[9:1];
            plan_ahead_need <= source_span[1] || (source_span[0] && source_word[0]);
            plan_ahead_shift[0] <= source_row_shift == 9'd0;
            plan_ahead_shift[1] <= source_row_shift == 9'd1;
            plan_ahead_shift[2] <= source_row_shift == 9'd2;
        end else begin
            plan_ahead_shift <= 3'b001;
        end
    end

    // window planning, three cycles ahead of the window
    // the window stage comes 304 cycles, an even number, after the write of a line's first word, so that a line whose
    // first word is odd reaches the window in the second cycle of a read period, because its first two beats can need
    // three new rows, one more than a read brings, and a change of one stage breaks this
    assign period_start = !write_phase;

    always_comb begin
        kept[0] = plan_next_ok && ((plan_next_shift[0] && shadow_valid[0]) || (plan_next_shift[1] && shadow_valid[1]) || (plan_next_shift[2] && shadow_valid[2]));
        kept[1] = plan_next_ok && ((plan_next_shift[0] && shadow_valid[1]) || (plan_next_shift[1] && shadow_valid[2]));
        kept[2] = plan_next_ok && plan_next_shift[0] && shadow_valid[2];
        ahead_kept[0] = (plan_ahead_shift[0] && kept[0]) || (plan_ahead_shift[1] && kept[1]) || (plan_ahead_shift[2] && kept[2]);
        ahead_kept[1] = (plan_ahead_shift[0] && kept[1]) || (plan_ahead_shift[1] && kept[2]);
        miss[0] = plan_next_ok && !kept[0];
        miss[1] = plan_next_ok && plan_next_need && !kept[1];
        miss[2] = plan_ahead_ok && !ahead_kept[0];
        miss[3] = plan_ahead_ok && plan_ahead_need && !ahead_kept[1];
    end

    // the lowest missing row and the one after it, or a prefetch past the ahead beat
    assign choose[0] = miss[0];
    assign choose[1] = !miss[0] && miss[1];
    assign choose[2] = !miss[0] && !miss[1] && miss[2];
    assign read_now = (|miss) || plan_ahead_ok;

    assign next_round = plan_next_row[8:1] + {7'd0, plan_next_row[0]};
    assign next_above = plan_next_row[8:1] + 8'd1;
    assign ahead_round = plan_ahead_row[8:1] + {7'd0, plan_ahead_row[0]};
    assign ahead_above = plan_ahead_row[8:1] + 8'd1;

    always_comb begin
        if (choose[0]) begin
            read_addr_a = next_round;
            read_addr_b = plan_next_row[8:1];
        end else if (choose[1]) begin
            read_addr_a = next_above;
            read_addr_b = next_round;
        end else if (choose[2]) begin
            read_addr_a = ahead_round;
            read_addr_b = plan_ahead_row[8:1];
        end else begin
            read_addr_a = ahead_above;
            read_addr_b = ahead_round;
        end
    end

    assign read_enable = period_start && read_now;

    // rows of the read relative to the next beat's window, and to the ahead beat's
    always_comb begin
        now_mask = 3'd0;
        later_mask = 3'd0;
        if (choose[0]) begin
            now_mask = 3'b011;
            later_mask = plan_ahead_shift[0] ? 3'b011 : {2'b00, plan_ahead_shift[1]};
        end else if (choose[1]) begin
            now_mask = 3'b110;
            later_mask = plan_ahead_shift[0] ? 3'b110 : (plan_ahead_shift[1] ? 3'b011 : {2'b00, plan_ahead_shift[2]});
        end else if (choose[2]) begin
            now_mask = plan_ahead_shift[0] ? 3'b011 : {plan_ahead_shift[1] || plan_ahead_shift[2], plan_ahead_shift[1], 1'b0};
            later_mask = 3'b011;
        end else begin
            now_mask = {plan_ahead_shift[0] || plan_ahead_shift[1], plan_ahead_shift[0], 1'b0};
            later_mask = 3'b110;
        end
        if (!read_now) begin
            now_mask = 3'd0;
            later_mask = 3'd0;
        end
    end

    assign in_capture = period_start ? now_mask : capture_later;

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            next_shadow[k] = plan_next_ok && (in_capture[k] || kept[k]);
            if (in_capture[k]) begin
                slot_select[k] = (plan_next_row[0] ^ k[0]) ? FROM_ODD_ROW : FROM_EVEN_ROW;
            end else if (plan_next_shift[1] && k < 2) begin
                slot_select[k] = 3'(k + 1);
            end else if (plan_next_shift[2] && k < 1) begin
                slot_select[k] = 3'(k + 2);
            end else begin
                slot_select[k] = 3'(k);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            plan_next_ok <= 1'b0;
            shadow_valid <= 3'd0;
            tail_valid <= 8'd0;
        end else begin
            plan_next_ok <= plan_ahead_ok;
            shadow_valid <= next_shadow;
            tail_valid <= {tail_valid[6:0], plan_next_ok};
        end
    end

    always_ff @(posedge clk) begin
        plan_next_row <= plan_ahead_row;
        plan_next_need <= plan_ahead_need;
        plan_next_shift <= plan_ahead_shift;
        capture_later <= later_mask;
    end

    always_ff @(posedge resample_clk) begin
        for (int k = 0; k < 3; k++) begin
            select_delay[0][k] <= slot_select[k];
            select_delay[1][k] <= select_delay[0][k];
            select_delay[2][k] <= select_delay[1][k];
        end
    end

    // six-word window of three rows from the beat's first source row, the third a prefetch
    always_ff @(posedge resample_clk) begin
        for (int k = 0; k < 3; k++) begin
            case (select_delay[2][k])
                3'd1: window[k] <= window[1];
                3'd2: window[k] <= window[2];
                FROM_EVEN_ROW: window[k] <= row_even;
                FROM_ODD_ROW: window[k] <= row_odd;
                default: window[k] <= window[k];
            endcase
        end
    end

    // lane positions
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            start_delay <= 5'd0;
        end else begin
            start_delay <= {start_delay[3:0], line_start};
        end
    end

    assign lane_step = PIXEL_STEP + {{14{lane_shear[21]}}, lane_shear, 3'd0};

    always_ff @(posedge resample_clk) begin
        if (start_delay[4]) begin
            lane_position <= {{5{line_position[33]}}, line_position};
            lane_shear <= ahead_shear;
            lane_word_bit <= ahead_word[0];
        end else begin
            lane_position <= lane_position + lane_step;
        end
    end

    always_ff @(posedge resample_clk) begin
        first_index <= lane_position[38:26];
        lane_fraction[0] <= lane_position[25:18];
        first_word_bit <= lane_word_bit;
    end

    for (genvar m = 1; m < LANES; m++) begin : g_lane_position
        logic [27:0] lane_sum;

        assign lane_sum = {2'd0, lane_position[25:0]} + 28'(m) * {{6{lane_shear[21]}}, lane_shear};

        always_ff @(posedge resample_clk) begin
            lane_carry[m] <= lane_sum[27:26];
            lane_fraction[m] <= lane_sum[25:18];
        end
    end

    // clipped source index, low bits only, and whether the next pixel differs
    for (genvar m = 0; m < LANES; m++) begin : g_lane_index
        logic [12:0] index;

        if (m == 0) begin : g_first
            assign index = first_index;
        end else begin : g_other
            assign index = first_index + 13'(m) + {{11{lane_carry[m][1]}}, lane_carry[m]};
        end

        always_ff @(posedge resample_clk) begin
            if (index[12]) begin
                clipped_low[m] <= 4'd0;
            end else if (index[11] || index[10:0] == 11'd2047) begin
                clipped_low[m] <= 4'd15;
            end else begin
                clipped_low[m] <= index[3:0];
            end
            clipped_step[m] <= !index[12] && !index[11] && index[10:0] != 11'd2047;
            clipped_fraction[m] <= lane_fraction[m];
        end
    end

    always_ff @(posedge resample_clk) begin
        if (first_index[12]) begin
            window_offset <= {first_word_bit, 3'd0};
        end else if (first_index[11]) begin
            window_offset <= {!first_word_bit, 3'd7};
        end else begin
            window_offset <= {first_word_bit ^ first_index[3], first_index[2:0]};
        end
    end

    always_ff @(posedge resample_clk) begin
        for (int m = 0; m < LANES; m++) begin
            pixel_distance[m] <= clipped_low[m] - clipped_low[0];
            right_step[m] <= clipped_step[m];
            distance_fraction[m] <= clipped_fraction[m];
        end
    end

    // ten pixels from the first source pixel on
    assign window_pixels = {window[1], window[0]} >> {window_offset, 4'd0};

    always_ff @(posedge resample_clk) begin
        extract <= window_pixels[159:0];
    end

    // interpolation lanes
    for (genvar m = 0; m < LANES; m++) begin : g_lane_select
        logic [16*(m+3)-1:0] near;

        assign near = extract[16*(m+3)-1:0] >> {pixel_distance[m], 4'd0};

        always_ff @(posedge resample_clk) begin
            left_pixel[m] <= near[15:0];
            right_pixel[m] <= right_step[m] ? near[31:16] : near[15:0];
            select_fraction[m] <= distance_fraction[m];
        end
    end

    for (genvar m = 0; m < LANES; m++) begin : g_lane_product
        logic [20:0] diff_wide;
        logic [25:0] weighted;

        assign diff_wide = {{4{pixel_diff[m][16]}}, pixel_diff[m]};

        always_ff @(posedge resample_clk) begin
            pixel_diff[m] <= {1'b0, right_pixel[m]} - {1'b0, left_pixel[m]};
            diff_base[m] <= left_pixel[m];
            diff_fraction[m] <= select_fraction[m];
        end

        always_ff @(posedge resample_clk) begin
            product_low[m] <= diff_wide * {17'd0, diff_fraction[m][3:0]};
            product_high[m] <= diff_wide * {17'd0, diff_fraction[m][7:4]};
            product_base[m] <= diff_base[m];
        end

        // out = base + ((diff * f + 128) >>> 8)
        assign weighted = {product_high[m][20], product_high[m], 4'd0} + {{5{product_low[m][20]}}, product_low[m]} + 26'd128;

        always_ff @(posedge resample_clk) begin
            beat_out[16*m +: 16] <= product_base[m] + weighted[23:8];
        end
    end

    // every row a beat needs is in the window, and every missing row is read
    window_ready: assert property (@(posedge clk) rst_n !== 1'b1 || !plan_next_ok || (next_shadow[0] && (!plan_next_need || next_shadow[1])));
    read_covers: assert property (@(posedge clk) rst_n !== 1'b1 || !period_start || ((!miss[0] || now_mask[0]) && (!miss[1] || now_mask[1]) && (!miss[2] || later_mask[0]) && (!miss[3] || later_mask[1])));
    span_limit: assert property (@(posedge clk) rst_n !== 1'b1 || !source_valid || source_span != 2'd3);

endmodule
