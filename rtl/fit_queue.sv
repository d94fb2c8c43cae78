module fit_queue (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        fit_done,
    input  logic [31:0] fit_offset,
    input  logic [31:0] fit_shear,
    input  logic [7:0]  fit_mask,
    input  logic [7:0]  fit_flags,
    input  logic [15:0] fit_line,

    output logic        fit_valid,
    input  logic        fit_ready,
    output logic [95:0] fit_data,

    output logic        status_fit_drop,
    output logic        drop_event,
    output logic [31:0] last_offset,
    output logic [31:0] last_shear
);

    logic        arriving;
    logic [31:0] arriving_offset;
    logic [31:0] arriving_shear;
    logic [7:0]  arriving_mask;
    logic [6:0]  arriving_flags;
    logic [15:0] arriving_line;
    logic        dropped_before;

    logic [95:0] record;
    logic [95:0] second;
    logic        second_valid;
    logic        take;
    logic        push;

    // record stage, one cycle ahead of the queue
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            arriving <= 1'b0;
        end else begin
            arriving <= fit_done;
        end
    end

    always_ff @(posedge clk) begin
        if (fit_done) begin
            arriving_offset <= fit_offset;
            arriving_shear  <= fit_shear;
            arriving_mask   <= fit_mask;
            arriving_flags  <= {fit_flags[7], fit_flags[5:0]};
            arriving_line   <= fit_line;
        end
    end

    // flag bit 6 is set here, for a record dropped since the last one that entered
    assign record = {arriving_flags[6], dropped_before, arriving_flags[5:0], arriving_mask, arriving_line,
                     arriving_shear, arriving_offset};

    // two entries, with a zero head when empty
    assign take       = fit_valid && fit_ready;
    assign push       = arriving && (!second_valid || take);
    assign drop_event = arriving && second_valid && !take;

    assign status_fit_drop = drop_event;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fit_valid    <= 1'b0;
            fit_data     <= '0;
            second_valid <= 1'b0;
        end else if (take) begin
            if (second_valid) begin
                fit_data     <= second;
                second_valid <= push;
            end else begin
                fit_data  <= push ? record : 96'd0;
                fit_valid <= push;
            end
        end else if (push) begin
            if (fit_valid) begin
                second_valid <= 1'b1;
            end else begin
                fit_data  <= record;
                fit_valid <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (push && fit_valid && (second_valid || !take)) begin
            second <= record;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            dropped_before <= 1'b0;
        end else if (drop_event) begin
            dropped_before <= 1'b1;
        end else if (push) begin
            dropped_before <= 1'b0;
        end
    end

    // FIT_OFFSET and FIT_SHEAR follow every record, written or dropped
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            last_offset <= '0;
            last_shear  <= '0;
        end else if (arriving) begin
            last_offset <= arriving_offset;
            last_shear  <= arriving_shear;
        end
    end

endmodule
