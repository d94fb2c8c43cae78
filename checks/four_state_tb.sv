`timescale 1ps/1fs

module four_state_tb;

    localparam int CORE_RESET_CYCLES = 32;
    localparam int PORT_RESET_CYCLES = 4;
    localparam int LINES = 3;
    localparam int BEATS = 256;
    localparam int LATENCY = 312;
    localparam int SIGNALS = 13;
    localparam logic [31:0] ID_VALUE = 32'h43520109;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         cfg_clk = 1'b0;
    logic         cfg_rst_n = 1'b0;
    logic         trans_in_valid = 1'b0;
    logic         trans_in_line_start = 1'b0;
    logic         trans_in_swath_start = 1'b0;
    logic [127:0] trans_in_data = '0;
    logic         trans_out_valid;
    logic         trans_out_line_start;
    logic         trans_out_swath_start;
    logic [127:0] trans_out_data;
    logic         refl_out_valid;
    logic         refl_out_line_start;
    logic         refl_out_swath_start;
    logic [127:0] refl_out_data;
    logic [127:0] refl_in_data = '0;
    logic         fit_valid;
    logic [95:0]  fit_data;
    logic         cfg_req = 1'b0;
    logic         cfg_write = 1'b0;
    logic [7:0]   cfg_addr = '0;
    logic         cfg_ack;
    logic [31:0]  cfg_rdata;
    logic [8:0]   scan_out;

    string        names [SIGNALS] = '{"trans_out_valid", "trans_out_line_start", "trans_out_swath_start",
                                      "refl_out_valid", "refl_out_line_start", "refl_out_swath_start",
                                      "fit_valid", "scan_out", "trans_out_data", "refl_out_data", "fit_data",
                                      "cfg_ack", "cfg_rdata"};
    int unsigned  checked [SIGNALS];
    int unsigned  unknown [SIGNALS];
    int unsigned  nonzero [SIGNALS];
    longint       first_bad [SIGNALS];
    bit           core_checked = 1'b0;
    bit           port_checked = 1'b0;
    int unsigned  lines_out = 0;
    int unsigned  records = 0;
    logic [31:0]  read_id;
    logic [31:0]  read_lines;

    // clk at 1.066667 ns, cfg_clk at 5 ns
    always #533.3335 clk = ~clk;
    always #2500 cfg_clk = ~cfg_clk;

    cuckoo_reg dut (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .cfg_clk               (cfg_clk),
        .cfg_rst_n             (cfg_rst_n),
        .trans_in_valid        (trans_in_valid),
        .trans_in_line_start   (trans_in_line_start),
        .trans_in_swath_start  (trans_in_swath_start),
        .trans_in_data         (trans_in_data),
        .refl_in_valid         (trans_in_valid),
        .refl_in_line_start    (trans_in_line_start),
        .refl_in_swath_start   (trans_in_swath_start),
        .refl_in_data          (refl_in_data),
        .trans_out_valid       (trans_out_valid),
        .trans_out_line_start  (trans_out_line_start),
        .trans_out_swath_start (trans_out_swath_start),
        .trans_out_data        (trans_out_data),
        .refl_out_valid        (refl_out_valid),
        .refl_out_line_start   (refl_out_line_start),
        .refl_out_swath_start  (refl_out_swath_start),
        .refl_out_data         (refl_out_data),
        .fit_valid             (fit_valid),
        .fit_ready             (1'b1),
        .fit_data              (fit_data),
        .cfg_req               (cfg_req),
        .cfg_write             (cfg_write),
        .cfg_addr              (cfg_addr),
        .cfg_wdata             (32'd0),
        .cfg_ack               (cfg_ack),
        .cfg_rdata             (cfg_rdata),
        .test_mode             (1'b0),
        .scan_en               (1'b0),
        .scan_in               (9'd0),
        .scan_out              (scan_out)
    );

    function automatic void note(input int index, input bit is_unknown, input bit is_nonzero);
        checked[index]++;
        if (is_unknown) begin
            unknown[index]++;
        end
        if (is_nonzero) begin
            nonzero[index]++;
        end
        if ((is_unknown || is_nonzero) && first_bad[index] < 0) begin
            first_bad[index] = $time;
        end
    endfunction

    // data must be known, and 0 while its valid is low
    function automatic void note_data(input int index, input logic valid, input logic [127:0] data);
        note(index, $isunknown(data), !$isunknown(data) && valid !== 1'b1 && data != '0);
    endfunction

    always @(negedge clk) begin
        if (core_checked) begin
            note(0, $isunknown(trans_out_valid), 1'b0);
            note(1, $isunknown(trans_out_line_start), 1'b0);
            note(2, $isunknown(trans_out_swath_start), 1'b0);
            note(3, $isunknown(refl_out_valid), 1'b0);
            note(4, $isunknown(refl_out_line_start), 1'b0);
            note(5, $isunknown(refl_out_swath_start), 1'b0);
            note(6, $isunknown(fit_valid), 1'b0);
            note(7, $isunknown(scan_out), 1'b0);
            note_data(8, trans_out_valid, trans_out_data);
            note_data(9, refl_out_valid, refl_out_data);
            note_data(10, fit_valid, {32'd0, fit_data});
            if (trans_out_valid === 1'b1 && trans_out_line_start === 1'b1) begin
                lines_out++;
            end
            if (fit_valid === 1'b1) begin
                records++;
            end
        end
    end

    always @(negedge cfg_clk) begin
        if (port_checked) begin
            note(11, $isunknown(cfg_ack), 1'b0);
            note(12, $isunknown(cfg_rdata), 1'b0);
        end
    end

    task automatic register_read(input logic [7:0] address, output logic [31:0] value);
        int waited;
        @(negedge cfg_clk);
        cfg_write = 1'b0;
        cfg_addr = address;
        cfg_req = 1'b1;
        waited = 0;
        while (cfg_ack !== 1'b1 && waited < 64) begin
            @(negedge cfg_clk);
            waited++;
        end
        value = cfg_rdata;
        cfg_req = 1'b0;
        while (cfg_ack !== 1'b0 && waited < 128) begin
            @(negedge cfg_clk);
            waited++;
        end
        if (waited >= 64) begin
            $error("the read of %02h was not acknowledged", address);
        end
    endtask

    task automatic send_line(input bit swath_start);
        for (int beat = 0; beat < BEATS; beat++) begin
            @(negedge clk);
            trans_in_valid = 1'b1;
            trans_in_line_start = beat == 0;
            trans_in_swath_start = beat == 0 && swath_start;
            for (int word = 0; word < 4; word++) begin
                trans_in_data[32*word+:32] = $urandom;
                refl_in_data[32*word+:32] = $urandom;
            end
        end
        @(negedge clk);
        trans_in_valid = 1'b0;
        trans_in_line_start = 1'b0;
        trans_in_swath_start = 1'b0;
    endtask

    // both resets for their minimum lengths from the unknown start, then idle
    initial begin
        // the design's assertions read the synchronized reset, which is unknown for the first two edges
        $assertoff;
        for (int index = 0; index < SIGNALS; index++) begin
            first_bad[index] = -1;
        end
        fork
            begin
                repeat (CORE_RESET_CYCLES) begin
                    @(posedge clk);
                end
                #1;
                core_checked = 1'b1;
                $asserton;
                @(negedge clk);
                rst_n = 1'b1;
            end
            begin
                repeat (PORT_RESET_CYCLES) begin
                    @(posedge cfg_clk);
                end
                #1;
                port_checked = 1'b1;
                @(negedge cfg_clk);
                cfg_rst_n = 1'b1;
            end
        join
        repeat (8) begin
            @(negedge clk);
        end

        // lines back to back, with a register read while they pass
        fork
            for (int line = 0; line < LINES; line++) begin
                send_line(line == 0);
            end
            register_read(8'h00, read_id);
        join
        repeat (LATENCY + 64) begin
            @(negedge clk);
        end
        register_read(8'h1c, read_lines);

        $display("four-state: signal checked unknown nonzero-idle first-bad-ps");
        for (int index = 0; index < SIGNALS; index++) begin
            $display("four-state: %s %0d %0d %0d %0d", names[index], checked[index], unknown[index], nonzero[index],
                     first_bad[index]);
            if (unknown[index] != 0 || nonzero[index] != 0) begin
                $error("%s was unknown in %0d and not 0 while idle in %0d sampled cycles", names[index],
                       unknown[index], nonzero[index]);
            end
        end
        $display("four-state: lines_out %0d", lines_out);
        $display("four-state: fit_records %0d", records);
        $display("four-state: read ID %h", read_id);
        $display("four-state: read LINE_COUNT %h", read_lines);
        if (lines_out != LINES || records != LINES || read_id !== ID_VALUE || read_lines !== LINES) begin
            $error("expected %0d lines and records out, ID %h and LINE_COUNT %0d", LINES, ID_VALUE, LINES);
        end
        $finish;
    end

    initial begin
        #50_000_000;
        $error("time-out");
        $finish;
    end

endmodule
