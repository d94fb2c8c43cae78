module multiplier_32x32 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        issue,
    input  logic [31:0] a,
    input  logic [31:0] b,
    input  logic        shift29,
    output logic [31:0] product,
    output logic        saturated
);

    // sign-extension constant of the booth rows plus the rounding term 2^(k-1) - negative
    localparam logic [63:0] ROUND_24_POSITIVE = 64'h5555555600800000;
    localparam logic [63:0] ROUND_24_NEGATIVE = 64'h55555556007fffff;
    localparam logic [63:0] ROUND_29_POSITIVE = 64'h5555555610000000;
    localparam logic [63:0] ROUND_29_NEGATIVE = 64'h555555560fffffff;

    logic [2:0]  stage_valid;
    logic        bank_clk;

    logic [31:0] a_reg;
    logic [31:0] b_reg;
    logic        shift29_op;
    logic        shift29_tree;
    logic        shift29_sum;
    logic        shift29_out;

    logic [63:0] rows0 [18];
    logic [63:0] rows1 [12];
    logic [63:0] rows2 [8];
    logic [63:0] rows3 [6];
    logic [49:0] tree_row0;
    logic [44:5] tree_row1;
    logic [61:13] tree_row2;
    logic [57:19] tree_row3;
    logic [63:0] tree_row4;
    logic [63:0] tree_row5;
    logic [63:0] tree_rows [6];
    logic [63:0] rows4 [4];
    logic [63:0] rows5 [3];
    logic [63:0] sum_row;
    logic [63:0] carry_row;
    logic [63:24] total;
    logic [39:0] total_reg;

    logic [33:0] partial [16];
    logic [15:0] negate;
    logic [63:0] correction;
    logic        fits;
    logic [31:0] shifted;

    function automatic logic [63:0] csa_sum(input logic [63:0] x, input logic [63:0] y, input logic [63:0] z);
        return x ^ y ^ z;
    endfunction

    function automatic logic [63:0] csa_carry(input logic [63:0] x, input logic [63:0] y, input logic [63:0] z);
        return ((x & y) | (x & z) | (y & z)) << 1;
    endfunction

    // pipeline occupancy
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[1:0], issue};
        end
    end

    clock_gate u_bank_gate (
        .clk         (clk),
        .enable      (issue | (|stage_valid) | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (bank_clk)
    );

    // operands
    always_ff @(posedge bank_clk) begin
        a_reg      <= a;
        b_reg      <= b;
        shift29_op <= shift29;
    end

    // radix-4 booth rows
    always_comb begin
        for (int i = 0; i < 16; i++) begin
            logic low;
            logic [33:0] magnitude;
            low = (i == 0) ? 1'b0 : b_reg[2 * i - 1];
            negate[i] = b_reg[2 * i + 1];
            if (b_reg[2 * i] ^ low) begin
                magnitude = {{2{a_reg[31]}}, a_reg};
            end else if (b_reg[2 * i] != b_reg[2 * i + 1]) begin
                magnitude = {a_reg[31], a_reg, 1'b0};
            end else begin
                magnitude = '0;
            end
            partial[i] = magnitude ^ {34{negate[i]}};
        end
    end

    always_comb begin
        correction = '0;
        for (int i = 0; i < 16; i++) begin
            correction[2 * i] = negate[i];
        end
    end

    always_comb begin
        for (int i = 0; i < 16; i++) begin
            rows0[i] = {30'd0, ~partial[i][33], partial[i][32:0]} << (2 * i);
        end
        rows0[16] = correction;
        case ({shift29_op, a_reg[31] ^ b_reg[31]})
            2'b00:   rows0[17] = ROUND_24_POSITIVE;
            2'b01:   rows0[17] = ROUND_24_NEGATIVE;
            2'b10:   rows0[17] = ROUND_29_POSITIVE;
            default: rows0[17] = ROUND_29_NEGATIVE;
        endcase
    end

    // carry-save tree, first half
    always_comb begin
        for (int i = 0; i < 6; i++) begin
            rows1[2 * i]     = csa_sum(rows0[3 * i], rows0[3 * i + 1], rows0[3 * i + 2]);
            rows1[2 * i + 1] = csa_carry(rows0[3 * i], rows0[3 * i + 1], rows0[3 * i + 2]);
        end
        for (int i = 0; i < 4; i++) begin
            rows2[2 * i]     = csa_sum(rows1[3 * i], rows1[3 * i + 1], rows1[3 * i + 2]);
            rows2[2 * i + 1] = csa_carry(rows1[3 * i], rows1[3 * i + 1], rows1[3 * i + 2]);
        end
        for (int i = 0; i < 2; i++) begin
            rows3[2 * i]     = csa_sum(rows2[3 * i], rows2[3 * i + 1], rows2[3 * i + 2]);
            rows3[2 * i + 1] = csa_carry(rows2[3 * i], rows2[3 * i + 1], rows2[3 * i + 2]);
        end
        rows3[4] = rows2[6];
        rows3[5] = rows2[7];
    end

    // the bits outside these ranges are zero for all operands
    always_ff @(posedge bank_clk) begin
        tree_row0    <= rows3[0][49:0];
        tree_row1    <= rows3[1][44:5];
        tree_row2    <= rows3[2][61:13];
        tree_row3    <= rows3[3][57:19];
        tree_row4    <= rows3[4];
        tree_row5    <= rows3[5];
        shift29_tree <= shift29_op;
    end

    assign tree_rows[0] = {14'd0, tree_row0};
    assign tree_rows[1] = {19'd0, tree_row1, 5'd0};
    assign tree_rows[2] = {2'd0, tree_row2, 13'd0};
    assign tree_rows[3] = {6'd0, tree_row3, 19'd0};
    assign tree_rows[4] = tree_row4;
    assign tree_rows[5] = tree_row5;

    // carry-save tree, second half
    always_comb begin
        for (int i = 0; i < 2; i++) begin
            rows4[2 * i]     = csa_sum(tree_rows[3 * i], tree_rows[3 * i + 1], tree_rows[3 * i + 2]);
            rows4[2 * i + 1] = csa_carry(tree_rows[3 * i], tree_rows[3 * i + 1], tree_rows[3 * i + 2]);
        end
        rows5[0] = csa_sum(rows4[0], rows4[1], rows4[2]);
        rows5[1] = csa_carry(rows4[0], rows4[1], rows4[2]);
        rows5[2] = rows4[3];
    end

    always_ff @(posedge bank_clk) begin
        sum_row     <= csa_sum(rows5[0], rows5[1], rows5[2]);
        carry_row   <= csa_carry(rows5[0], rows5[1], rows5[2]);
        shift29_sum <= shift29_tree;
    end

    // carry-propagate add, keeping the bits above the smaller shift
    assign total = 40'((sum_row + carry_row) >> 24);

    always_ff @(posedge bank_clk) begin
        total_reg   <= total;
        shift29_out <= shift29_sum;
    end

    // shift and saturate
    always_comb begin
        if (shift29_out) begin
            fits    = (&total_reg[39:36]) | ~(|total_reg[39:36]);
            shifted = total_reg[36:5];
        end else begin
            fits    = (&total_reg[39:31]) | ~(|total_reg[39:31]);
            shifted = total_reg[31:0];
        end
    end

    assign saturated = !fits;
    assign product   = fits ? shifted : {total_reg[39], {31{~total_reg[39]}}};

endmodule
