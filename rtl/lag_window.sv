module lag_window #(
    parameter int LAG_COUNT = 9
) (
    input  logic                              clk,
    input  logic                              rst_n,

    input  logic                              centered_valid,
    input  logic                              centered_use,
    input  logic [7:0]                        centered_index,
    input  logic [3:0][7:0]                   centered_trans,
    input  logic [3:0][7:0]                   centered_refl,

    output logic                              window_valid,
    output logic                              window_use,
    output logic                              window_first,
    output logic                              window_last,
    output logic [2:0]                        window_segment,
    output logic [LAG_COUNT-1:0][3:0][7:0]    window_trans,
    output logic [LAG_COUNT+2:0][7:0]         window_refl
);

    localparam int D = (LAG_COUNT - 1) / 2;
    localparam int REACH = (D + 3) / 4;

    logic [REACH:1][3:0][7:0]   trans_history;
    logic [REACH:1][7:0]        index_history;
    logic [REACH:1]             valid_history;
    logic [REACH:1]             use_history;
    logic [7:0]                 center_index;

    // window sample m comes from the beat that entered the history age cycles ago
    function automatic int sample_age(input int m);
        return REACH - ((m - D + 4 * REACH) / 4 - REACH);
    endfunction

    function automatic int sample_pair(input int m);
        return (m - D + 4 * REACH) % 4;
    endfunction

    // a history sample is kept if the window reads it at this age or later
    function automatic bit sample_kept(input int age, input int pair);
        for (int m = 0; m < LAG_COUNT + 3; m++) begin
            if (sample_pair(m) == pair && sample_age(m) >= age) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // reflected history
    for (genvar age = 1; age <= 2 * REACH; age++) begin : g_age
        for (genvar pair = 0; pair < 4; pair++) begin : g_pair
            if (sample_kept(age, pair)) begin : g_kept
                logic [7:0] sample;

                if (age == 1) begin : g_first
                    always_ff @(posedge clk) begin
                        sample <= centered_refl[pair];
                    end
                end else begin : g_later
                    always_ff @(posedge clk) begin
                        sample <= g_age[age-1].g_pair[pair].g_kept.sample;
                    end
                end
            end
        end
    end

    // transmitted history
    always_ff @(posedge clk) begin
        trans_history[1] <= centered_trans;
        index_history[1] <= centered_index;
        for (int age = 2; age <= REACH; age++) begin
            trans_history[age] <= trans_history[age-1];
            index_history[age] <= index_history[age-1];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_history <= '0;
            use_history <= '0;
        end else begin
            valid_history[1] <= centered_valid;
            use_history[1] <= centered_use;
            for (int age = 2; age <= REACH; age++) begin
                valid_history[age] <= valid_history[age-1];
                use_history[age] <= use_history[age-1];
            end
        end
    end

    assign center_index = index_history[REACH];

    // reflected samples 4b-D to 4b+3+D, zero outside the line, negated
    for (genvar m = 0; m < LAG_COUNT + 3; m++) begin : g_sample
        localparam int AGE = sample_age(m);
        localparam int OFFSET = REACH - AGE;
        localparam int PIXEL_PAIR = sample_pair(m);

        logic [7:0] sample;
        logic       outside;

        if (AGE == 0) begin : g_newest
            assign sample = centered_refl[PIXEL_PAIR];
        end else begin : g_older
            assign sample = g_age[AGE].g_pair[PIXEL_PAIR].g_kept.sample;
        end

        if (OFFSET > 0) begin : g_after
            assign outside = center_index > 8'(255 - OFFSET);
        end else if (OFFSET < 0) begin : g_before
            assign outside = center_index < 8'(-OFFSET);
        end else begin : g_center
            assign outside = 1'b0;
        end

        always_ff @(posedge clk) begin
            if (outside) begin
                window_refl[m] <= 8'd0;
            end else begin
                window_refl[m] <= 8'd0 - sample;
            end
        end
    end

    // transmitted beat, one copy for each lane
    always_ff @(posedge clk) begin
        for (int lane = 0; lane < LAG_COUNT; lane++) begin
            window_trans[lane] <= trans_history[REACH];
        end
        window_first <= center_index[4:0] == 5'd0;
        window_last <= center_index[4:0] == 5'd31;
        window_segment <= center_index[7:5];
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            window_valid <= 1'b0;
            window_use <= 1'b0;
        end else begin
            window_valid <= valid_history[REACH];
            window_use <= use_history[REACH];
        end
    end

endmodule
