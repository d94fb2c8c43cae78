module register_file #(
    parameter int LAG_COUNT = 9
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        access_start,
    input  logic        access_write,
    input  logic [7:0]  access_addr,
    input  logic [31:0] access_wdata,
    output logic        access_done,
    output logic [31:0] access_rdata,

    input  logic        line_accept,
    input  logic        line_end,
    input  logic [1:0]  line_flags,
    input  logic        line_flagged,
    input  logic        status_mark_mismatch,
    input  logic        status_sample_sat,
    input  logic        status_acc_sat,
    input  logic        status_solver_sat,
    input  logic        status_fit_clamp,
    input  logic        status_fit_drop,
    input  logic        drop_event,
    input  logic [31:0] fit_last_offset,
    input  logic [31:0] fit_last_shear,

    output logic [3:0]  sample_shift,
    output logic [7:0]  segment_enable,
    output logic [7:0]  shift_min,
    output logic [7:0]  shift_max,
    output logic [16:0] forget,
    output logic [31:0] inv_forget
);

    localparam logic [31:0] ID_VALUE        = 32'h4352_0100 + 32'(LAG_COUNT);
    localparam logic [7:0]  SHIFT_LIMIT     = 8'(LAG_COUNT - 2);
    localparam logic [16:0] FORGET_RESET    = 17'h0_FAE1;
    // RNA(2^45 / 0xFAE1)
    localparam logic [31:0] INV_FORGET_RESET = 32'h20A7_385A;
    localparam logic [16:0] FORGET_LOW      = 17'h0_8000;
    localparam logic [16:0] FORGET_HIGH     = 17'h1_0000;

    localparam logic [5:0] ADDR_ID         = 6'h00;
    localparam logic [5:0] ADDR_CONTROL    = 6'h01;
    localparam logic [5:0] ADDR_FORGET     = 6'h02;
    localparam logic [5:0] ADDR_SEGMENTS   = 6'h03;
    localparam logic [5:0] ADDR_SHIFT_MIN  = 6'h04;
    localparam logic [5:0] ADDR_SHIFT_MAX  = 6'h05;
    localparam logic [5:0] ADDR_STATUS     = 6'h06;
    localparam logic [5:0] ADDR_LINES      = 6'h07;
    localparam logic [5:0] ADDR_ERRORS     = 6'h08;
    localparam logic [5:0] ADDR_DROPS      = 6'h09;
    localparam logic [5:0] ADDR_FIT_OFFSET = 6'h0A;
    localparam logic [5:0] ADDR_FIT_SHEAR  = 6'h0B;

    logic        aligned;
    logic        write;
    logic        forget_write;
    logic [16:0] forget_clamped;

    logic [7:0]  status;
    logic [7:0]  status_set;
    logic [7:0]  status_clear;
    logic [31:0] line_count;
    logic [31:0] error_count;
    logic [31:0] drop_count;

    logic [5:0]  divide_count;
    logic        divide_done;
    logic [16:0] divisor;
    logic [16:0] remainder;
    logic [31:0] quotient;
    logic [17:0] doubled;
    logic        fits;

    assign aligned      = access_addr[1:0] == 2'b00;
    assign write        = access_start && access_write && aligned;
    assign forget_write = write && access_addr[7:2] == ADDR_FORGET;

    assign access_done = (access_start && !forget_write) || divide_done;

    // configuration
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sample_shift   <= 4'd4;
            segment_enable <= 8'hFF;
            shift_min      <= -SHIFT_LIMIT;
            shift_max      <= SHIFT_LIMIT;
        end else if (write) begin
            case (access_addr[7:2])
                ADDR_CONTROL:   sample_shift   <= access_wdata[3:0];
                ADDR_SEGMENTS:  segment_enable <= access_wdata[7:0];
                ADDR_SHIFT_MIN: shift_min      <= access_wdata[7:0];
                ADDR_SHIFT_MAX: shift_max      <= access_wdata[7:0];
                default: ;
            endcase
        end
    end

    // the written FORGET word is clamped, and inv_forget = RNA(2^45 / forget) takes 32 radix-2 steps
    always_comb begin
        if (access_wdata < 32'(FORGET_LOW)) begin
            forget_clamped = FORGET_LOW;
        end else if (access_wdata > 32'(FORGET_HIGH)) begin
            forget_clamped = FORGET_HIGH;
        end else begin
            forget_clamped = access_wdata[16:0];
        end
    end

    assign doubled = {remainder, 1'b0};
    assign fits    = doubled >= {1'b0, divisor};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            divide_count <= '0;
        end else if (forget_write) begin
            divide_count <= 6'd33;
        end else if (divide_count != 6'd0) begin
            divide_count <= divide_count - 6'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (forget_write) begin
            divisor   <= forget_clamped;
            remainder <= 17'd1 << 14;
            quotient  <= '0;
        end else if (divide_count > 6'd1) begin
            remainder <= fits ? 17'(doubled - {1'b0, divisor}) : doubled[16:0];
            quotient  <= {quotient[30:0], fits};
        end
    end

    // the quotient has no exact half, so rounding up the halved quotient is RNA
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            forget      <= FORGET_RESET;
            inv_forget  <= INV_FORGET_RESET;
            divide_done <= 1'b0;
        end else begin
            divide_done <= divide_count == 6'd1;
            if (divide_count == 6'd1) begin
                forget     <= divisor;
                inv_forget <= 32'((33'(quotient) + 33'd1) >> 1);
            end
        end
    end

    // status, set winning over clear
    assign status_set = {status_fit_clamp, status_solver_sat, status_acc_sat, status_sample_sat,
                         status_fit_drop, status_mark_mismatch,
                         line_end & line_flags[1], line_end & line_flags[0]};
    assign status_clear = (write && access_addr[7:2] == ADDR_STATUS) ? access_wdata[7:0] : 8'd0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            status <= '0;
        end else begin
            status <= (status & ~status_clear) | status_set;
        end
    end

    // counters
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            line_count  <= '0;
            error_count <= '0;
            drop_count  <= '0;
        end else begin
            if (line_accept) begin
                line_count <= line_count + 32'd1;
            end
            if (line_end && line_flagged) begin
                error_count <= error_count + 32'd1;
            end
            if (drop_event) begin
                drop_count <= drop_count + 32'd1;
            end
        end
    end

    // read
    always_comb begin
        access_rdata = '0;
        if (aligned) begin
            case (access_addr[7:2])
                ADDR_ID:         access_rdata = ID_VALUE;
                ADDR_CONTROL:    access_rdata = {28'd0, sample_shift};
                ADDR_FORGET:     access_rdata = {15'd0, forget};
                ADDR_SEGMENTS:   access_rdata = {24'd0, segment_enable};
                ADDR_SHIFT_MIN:  access_rdata = {{24{shift_min[7]}}, shift_min};
                ADDR_SHIFT_MAX:  access_rdata = {{24{shift_max[7]}}, shift_max};
                ADDR_STATUS:     access_rdata = {24'd0, status};
                ADDR_LINES:      access_rdata = line_count;
                ADDR_ERRORS:     access_rdata = error_count;
                ADDR_DROPS:      access_rdata = drop_count;
                ADDR_FIT_OFFSET: access_rdata = fit_last_offset;
                ADDR_FIT_SHEAR:  access_rdata = fit_last_shear;
                default:         access_rdata = '0;
            endcase
        end
    end

endmodule
