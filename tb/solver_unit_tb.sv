module solver_unit_tb;

    localparam int RESET_CYCLES = 8;
    localparam int LINE_CYCLES = 256;
    localparam int FIRST_SEGMENT = 52;
    localparam int SEGMENT_CYCLES = 32;
    localparam int DRAIN_CYCLES = 320;
    localparam int MAX_LINES = 4096;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        line_accept = 1'b0;
    logic        line_swath = 1'b0;
    logic        line_means_only = 1'b0;
    logic        line_end = 1'b0;
    logic [2:0]  line_flags = '0;
    logic        seg_valid = 1'b0;
    logic [2:0]  seg_index = '0;
    logic        seg_accept = 1'b0;
    logic [12:0] seg_shift = '0;
    logic [16:0] forget = '0;
    logic [31:0] inv_forget = '0;

    logic        fit_done;
    logic [31:0] fit_offset;
    logic [31:0] fit_shear;
    logic [7:0]  fit_mask;
    logic [7:0]  fit_flags;
    logic [15:0] fit_line;
    logic        status_solver_sat;
    logic        status_fit_clamp;

    solver dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (1'b0),
        .line_accept       (line_accept),
        .line_swath        (line_swath),
        .line_means_only   (line_means_only),
        .line_end          (line_end),
        .line_flags        (line_flags),
        .seg_valid         (seg_valid),
        .seg_index         (seg_index),
        .seg_accept        (seg_accept),
        .seg_shift         (seg_shift),
        .forget            (forget),
        .inv_forget        (inv_forget),
        .fit_done          (fit_done),
        .fit_offset        (fit_offset),
        .fit_shear         (fit_shear),
        .fit_mask          (fit_mask),
        .fit_flags         (fit_flags),
        .fit_line          (fit_line),
        .status_solver_sat (status_solver_sat),
        .status_fit_clamp  (status_fit_clamp)
    );

    always #5 clk = !clk;

    // stimulus, one solver line a row
    logic        line_swath_of [MAX_LINES];
    logic        line_means_only_of [MAX_LINES];
    logic [2:0]  line_flags_of [MAX_LINES];
    logic [16:0] forget_of [MAX_LINES];
    logic [31:0] inv_forget_of [MAX_LINES];
    logic [7:0]  accept_of [MAX_LINES];
    logic [12:0] shift_of [MAX_LINES][8];
    int          lines = 0;

    task automatic read_stimulus();
        string path;
        int    file;
        int    count;
        logic [31:0] field [14];
        if (!$value$plusargs("stimulus=%s", path)) begin
            $fatal(1, "no +stimulus file");
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "cannot open %s", path);
        end
        while (!$feof(file)) begin
            count = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h\n", field[0], field[1], field[2],
                            field[3], field[4], field[5], field[6], field[7], field[8], field[9], field[10],
                            field[11], field[12], field[13]);
            if (count == 14 && lines == MAX_LINES) begin
                $fatal(1, "more than %0d stimulus rows", MAX_LINES);
            end else if (count == 14) begin
                line_swath_of[lines]      = field[0][0];
                line_means_only_of[lines] = field[1][0];
                line_flags_of[lines]      = field[2][2:0];
                forget_of[lines]          = field[3][16:0];
                inv_forget_of[lines]      = field[4];
                accept_of[lines]          = field[5][7:0];
                for (int segment = 0; segment < 8; segment++) begin
                    shift_of[lines][segment] = field[6 + segment][12:0];
                end
                lines++;
            end else if (count > 0) begin
                $fatal(1, "unparsed stimulus row %0d", lines);
            end
        end
        $fclose(file);
    endtask

    // lines back to back, with segment 7 of a line in the next line's first cycles
    task automatic drive(input int position);
        int line;
        int offset;
        line            = position / LINE_CYCLES;
        offset          = position % LINE_CYCLES;
        line_accept     = line < lines && offset == 0;
        line_end        = line < lines && offset == LINE_CYCLES - 1;
        line_swath      = line < lines && offset == 0 && line_swath_of[line];
        line_means_only = line < lines && offset == 0 && line_means_only_of[line];
        line_flags      = (line < lines && offset == LINE_CYCLES - 1) ? line_flags_of[line] : '0;
        forget          = (line < lines && offset == 0) ? forget_of[line] : '0;
        inv_forget      = (line < lines && offset == 0) ? inv_forget_of[line] : '0;
        seg_valid       = 1'b0;
        seg_index       = '0;
        seg_accept      = 1'b0;
        seg_shift       = '0;
        for (int owner = line - 1; owner <= line; owner++) begin
            int distance;
            int segment;
            distance = position - owner * LINE_CYCLES - FIRST_SEGMENT;
            segment  = distance / SEGMENT_CYCLES;
            if (owner >= 0 && owner < lines && distance >= 0 && segment < 8 && distance % SEGMENT_CYCLES == 0) begin
                seg_valid  = 1'b1;
                seg_index  = 3'(segment);
                seg_accept = accept_of[owner][segment];
                seg_shift  = accept_of[owner][segment] ? shift_of[owner][segment] : '0;
            end
        end
    endtask

    initial begin
        read_stimulus();
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(negedge clk);
        for (int position = 0; position < lines * LINE_CYCLES + DRAIN_CYCLES; position++) begin
            drive(position);
            @(negedge clk);
        end
        $display("solver-unit: done");
        $finish;
    end

    // sampled at the edge that registers them
    int          cycle = 0;
    logic [31:0] lambda_used;
    logic [31:0] inv_lambda_used;
    logic [32:0] a0;
    logic [32:0] a1;
    logic [32:0] q;
    logic [32:0] den;
    logic [31:0] rec;
    logic [32:0] pil00;
    logic [32:0] pil01;
    logic [32:0] pil11;
    logic [32:0] g;
    logic [32:0] k0;
    logic [32:0] k1;
    logic [32:0] a0g;
    logic [32:0] a1g;
    logic [32:0] term00;
    logic [32:0] term01;
    logic [32:0] term11;
    logic [32:0] gain_error0;
    logic [32:0] gain_error1;

    function automatic string field(input string name, input logic [32:0] value);
        return $sformatf(" %s=%h:%0d", name, value[31:0], value[32]);
    endfunction

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (dut.active) begin
            case (dut.phase)
                dut.PHASE_GAIN: begin
                    a0 = dut.a0_next;
                    a1 = dut.a1_next;
                end
                dut.PHASE_Q: q = dut.q_next;
                dut.PHASE_DEN: begin
                    den             = dut.den_sum;
                    lambda_used     = 32'(dut.lambda_used);
                    inv_lambda_used = dut.inv_lambda_used;
                end
                dut.PHASE_FIRST_STEP: begin
                    pil00 = {dut.mul_a_saturated, dut.mul_a_product};
                    pil01 = {dut.mul_b_saturated, dut.mul_b_product};
                end
                dut.PHASE_P11: pil11 = {dut.mul_a_saturated, dut.mul_a_product};
                dut.PHASE_REC: rec = dut.rec;
                dut.PHASE_G: begin
                    g  = {dut.mul_a_saturated, dut.mul_a_product};
                    k0 = {dut.mul_b_saturated, dut.mul_b_product};
                end
                dut.PHASE_K1_DONE: k1 = {dut.mul_b_saturated, dut.mul_b_product};
                dut.PHASE_AG: begin
                    a0g = {dut.mul_a_saturated, dut.mul_a_product};
                    a1g = {dut.mul_b_saturated, dut.mul_b_product};
                end
                dut.PHASE_TERMS: begin
                    term00 = {dut.mul_a_saturated, dut.mul_a_product};
                    term01 = {dut.mul_b_saturated, dut.mul_b_product};
                end
                dut.PHASE_TERM11: term11 = {dut.mul_a_saturated, dut.mul_a_product};
                default: ;
            endcase
        end

        if (dut.absorb) begin
            $display("solver-unit: update %0d segment=%h lam=%h inv=%h rec=%h commit=%h%s%s%s%s%s%s%s%s%s%s%s%s%s%s%s%s%s%s%s%s",
                     cycle, seg_index, lambda_used, inv_lambda_used, rec, dut.commit_sat,
                     field("a0", a0), field("a1", a1), field("q", q), field("den", den),
                     field("pil00", pil00), field("pil01", pil01), field("pil11", pil11), field("g", g),
                     field("k0", k0), field("k1", k1), field("a0g", a0g), field("a1g", a1g),
                     field("term00", term00), field("term01", term01), field("term11", term11),
                     field("p00", dut.p00_next), field("p01", dut.p01_next), field("p11", dut.p11_next),
                     field("prediction", {dut.prediction_sat, dut.prediction}), field("error", dut.error_next));
        end
        if (dut.update_stage[4]) begin
            gain_error0 = {dut.mul_a_saturated, dut.mul_a_product};
            gain_error1 = {dut.mul_b_saturated, dut.mul_b_product};
        end
        if (dut.update_stage[5]) begin
            $display("solver-unit: state %0d%s%s%s%s", cycle, field("gain_error0", gain_error0),
                     field("gain_error1", gain_error1), field("offset", dut.offset_next),
                     field("shear", dut.shear_next));
        end

        // the record and the STATUS flags, which must not rise outside it
        if (seg_valid && seg_index == 3'd7) begin
            $display("solver-unit: last %0d", cycle);
        end
        if (fit_done) begin
            $display("solver-unit: record %0d offset=%h shear=%h mask=%h flags=%h number=%h status_sat=%h status_clamp=%h",
                     cycle, fit_offset, fit_shear, fit_mask, fit_flags, fit_line, status_solver_sat, status_fit_clamp);
        end
        if ((status_solver_sat || status_fit_clamp) && !fit_done) begin
            $display("solver-unit: stray %0d", cycle);
        end
    end

endmodule
