`timescale 1ns/1ps

module cuckoo_reg_tb #(
    parameter int LAG_COUNT = 9
);

    localparam int LATENCY = 312;
    localparam int HISTORY = 1024;
    localparam int STIMULUS_DEPTH = 32768;
    localparam int FIT_DEPTH = 4096;
    localparam int COMMAND_DEPTH = 1024;
    localparam logic [31:0] ID_VALUE = 32'h43520100 + 32'(LAG_COUNT);
    localparam logic [31:0] SHIFT_LIMIT = 32'(LAG_COUNT - 2);
    localparam real CFG_PERIOD_NS = 5.0;

    localparam logic [7:0] OP_END = 8'd0;
    localparam logic [7:0] OP_READ = 8'd1;
    localparam logic [7:0] OP_WRITE = 8'd2;
    localparam logic [7:0] OP_CFG_RESET = 8'd3;
    localparam logic [7:0] OP_WRITE_CUT = 8'd4;
    localparam logic [7:0] OP_READ_CUT = 8'd5;

    logic         clk = 1'b0;
    logic         rst_n;
    logic         cfg_clk = 1'b0;
    logic         cfg_rst_n = 1'b0;
    logic         trans_in_valid;
    logic         trans_in_line_start;
    logic         trans_in_swath_start;
    logic [127:0] trans_in_data;
    logic         refl_in_valid;
    logic         refl_in_line_start;
    logic         refl_in_swath_start;
    logic [127:0] refl_in_data;
    logic         trans_out_valid;
    logic         trans_out_line_start;
    logic         trans_out_swath_start;
    logic [127:0] trans_out_data;
    logic         refl_out_valid;
    logic         refl_out_line_start;
    logic         refl_out_swath_start;
    logic [127:0] refl_out_data;
    logic         fit_valid;
    logic         fit_ready;
    logic [95:0]  fit_data;
    logic         cfg_req = 1'b0;
    logic         cfg_write = 1'b0;
    logic [7:0]   cfg_addr = '0;
    logic [31:0]  cfg_wdata = '0;
    logic         cfg_ack;
    logic [31:0]  cfg_rdata;
    logic         test_mode = 1'b0;
    logic         scan_en = 1'b0;
    logic [8:0]   scan_in = '0;
    logic [8:0]   scan_out;

    cuckoo_reg dut (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .cfg_clk               (cfg_clk),
        .cfg_rst_n             (cfg_rst_n),
        .trans_in_valid        (trans_in_valid),
        .trans_in_line_start   (trans_in_line_start),
        .trans_in_swath_start  (trans_in_swath_start),
        .trans_in_data         (trans_in_data),
        .refl_in_valid         (refl_in_valid),
        .refl_in_line_start    (refl_in_line_start),
        .refl_in_swath_start   (refl_in_swath_start),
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
        .fit_ready             (fit_ready),
        .fit_data              (fit_data),
        .cfg_req               (cfg_req),
        .cfg_write             (cfg_write),
        .cfg_addr              (cfg_addr),
        .cfg_wdata             (cfg_wdata),
        .cfg_ack               (cfg_ack),
        .cfg_rdata             (cfg_rdata),
        .test_mode             (test_mode),
        .scan_en               (scan_en),
        .scan_in               (scan_in),
        .scan_out              (scan_out)
    );

    // run settings
    real period_ns = 1.066667;
    int seed = 1;
    string test = "workload";
    string folder;
    string expected_root = "tests/cases";
    string expected_folder;
    int errors = 0;
    int report_limit = 12;

    logic [279:0] stimulus [STIMULUS_DEPTH];
    logic [175:0] expected [STIMULUS_DEPTH];
    logic [127:0] fit_events [FIT_DEPTH];
    logic [127:0] commands [COMMAND_DEPTH];
    int total_cycles = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= report_limit) begin
            $display("MISMATCH at %0.3f ns: %s", $realtime, message);
        end
    endtask

    initial begin
        if ($value$plusargs("period_ns=%f", period_ns)) begin
        end
        if ($value$plusargs("seed=%d", seed)) begin
        end
        if ($value$plusargs("test=%s", test)) begin
        end
        if ($value$plusargs("report_limit=%d", report_limit)) begin
        end
        if ($value$plusargs("expected=%s", expected_root)) begin
        end
        folder = {"tests/cases/", test, "/"};
        expected_folder = {expected_root, "/", test, "/"};
        $readmemh({folder, "stim.hex"}, stimulus);
        $readmemh({expected_folder, "expect.hex"}, expected);
        $readmemh({expected_folder, "fit.hex"}, fit_events);
        $readmemh({expected_folder, "cmd.hex"}, commands);
        for (int index = 0; index < STIMULUS_DEPTH; index++) begin
            if (stimulus[index][279:264] === 16'd0) begin
                break;
            end
            total_cycles += int'(stimulus[index][279:264]);
        end
        $display("test %s, seed %0d, clk period %0.6f ns, %0d cycles", test, seed, period_ns,
                 total_cycles);
        if (LAG_COUNT != 9 || expected_root != "tests/cases") begin
            $display("LAG_COUNT %0d, expected outputs from %s", LAG_COUNT, expected_folder);
        end
        if (total_cycles == 0) begin
            $display("no stimulus in %s", folder);
            $display("BENCH FAIL");
            $fatal(1, "no stimulus");
        end
    end

    // clocks
    initial begin
        #0.001;
        forever begin
            #(period_ns / 2.0) clk = ~clk;
        end
    end

    // the cfg_clk phase against clk is taken from the seed, so that each run meets the
    // synchronizers at other points while a rerun of the same run repeats exactly
    initial begin
        real phase;
        #0.001;
        phase = 0.41 + 1.913 * real'(seed);
        while (phase >= CFG_PERIOD_NS) begin
            phase = phase - CFG_PERIOD_NS;
        end
        #(phase);
        forever begin
            #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
        end
    end

    // pixel stimulus and per-cycle comparison
    int unsigned cycle = 0;
    int stimulus_index = 0;
    int stimulus_left = 0;
    bit stimulus_done = 1'b0;
    logic [279:0] stimulus_entry;
    int expected_index = 0;
    int expected_left = 0;
    bit expected_done = 1'b0;
    logic [175:0] expected_entry;
    int fit_index = 0;
    bit fit_judged = 1'b0;
    logic expected_fit_valid;
    logic [95:0] expected_fit_data;
    logic [127:0] trans_history [HISTORY];
    logic [7:0] control;
    int unsigned reset_last_low = 0;
    realtime reset_release_time = 0.0;
    realtime reset_fall_time = -1.0e9;

    function automatic void next_stimulus();
        if (stimulus_done) begin
            return;
        end
        if (stimulus_left == 0) begin
            if (stimulus[stimulus_index][279:264] === 16'd0) begin
                stimulus_done = 1'b1;
                return;
            end
            stimulus_entry = stimulus[stimulus_index];
            stimulus_left = int'(stimulus_entry[279:264]);
            stimulus_index++;
        end
        stimulus_left--;
    endfunction

    function automatic void next_expected();
        if (expected_done) begin
            return;
        end
        if (expected_left == 0) begin
            if (expected[expected_index][175:160] === 16'd0) begin
                expected_done = 1'b1;
                return;
            end
            expected_entry = expected[expected_index];
            expected_left = int'(expected_entry[175:160]);
            expected_index++;
        end
        expected_left--;
    endfunction

    task automatic drive_inputs(input int unsigned entry);
        next_stimulus();
        control = stimulus_entry[263:256];
        if (rst_n === 1'b1 && control[0] === 1'b0) begin
            reset_fall_time = $realtime;
        end
        if (rst_n === 1'b0 && control[0] === 1'b1) begin
            reset_release_time = $realtime;
        end
        rst_n = control[0];
        trans_in_valid = control[1];
        trans_in_line_start = control[2];
        trans_in_swath_start = control[3];
        refl_in_valid = control[4];
        refl_in_line_start = control[5];
        refl_in_swath_start = control[6];
        fit_ready = control[7];
        trans_in_data = stimulus_entry[255:128];
        refl_in_data = stimulus_entry[127:0];
        trans_history[entry % HISTORY] = stimulus_entry[255:128];
        if (!control[0]) begin
            reset_last_low = entry;
        end
    endtask

    function automatic string beat_text(input logic valid, input logic line_start,
                                        input logic swath_start, input logic [127:0] data);
        return $sformatf("valid %b line %b swath %b data %032h", valid, line_start, swath_start,
                         data);
    endfunction

    // previous cycle, for the queue hold rule
    logic previous_fit_valid = 1'b0;
    logic previous_fit_ready = 1'b0;
    logic [95:0] previous_fit_data = '0;

    task automatic check_outputs();
        logic [7:0] flags;
        logic [127:0] trans_expected;
        logic [127:0] refl_expected;
        int unsigned source;
        next_expected();
        flags = expected_entry[159:152];
        source = {8'd0, expected_entry[151:128]};
        refl_expected = expected_entry[127:0];
        trans_expected = flags[0] ? trans_history[source % HISTORY] : '0;

        while (fit_events[fit_index][127:100] !== 28'hfffffff
               && int'(fit_events[fit_index][127:100]) <= int'(cycle)) begin
            expected_fit_valid = fit_events[fit_index][96];
            expected_fit_data = fit_events[fit_index][95:0];
            fit_judged = 1'b1;
            fit_index++;
        end

        if (flags[6]) begin
            if ({trans_out_swath_start, trans_out_line_start, trans_out_valid} !== flags[2:0]
                || trans_out_data !== trans_expected) begin
                fail($sformatf("cycle %0d trans_out: %s, expected %s", cycle,
                               beat_text(trans_out_valid, trans_out_line_start,
                                         trans_out_swath_start, trans_out_data),
                               beat_text(flags[0], flags[1], flags[2], trans_expected)));
            end
            if ({refl_out_swath_start, refl_out_line_start, refl_out_valid} !== flags[5:3]
                || refl_out_data !== refl_expected) begin
                fail($sformatf("cycle %0d refl_out: %s, expected %s", cycle,
                               beat_text(refl_out_valid, refl_out_line_start,
                                         refl_out_swath_start, refl_out_data),
                               beat_text(flags[3], flags[4], flags[5], refl_expected)));
            end
            if (scan_out !== 9'd0) begin
                fail($sformatf("cycle %0d scan_out %09b in functional mode", cycle, scan_out));
            end
        end
        if (fit_judged) begin
            if (fit_valid !== expected_fit_valid || fit_data !== expected_fit_data) begin
                fail($sformatf("cycle %0d fit: valid %b data %024h, expected valid %b data %024h",
                               cycle, fit_valid, fit_data, expected_fit_valid,
                               expected_fit_data));
            end
        end

        // a record at the queue head holds until it is taken
        if (fit_judged && previous_fit_valid === 1'b1 && previous_fit_ready === 1'b0
            && cycle > reset_last_low + 4) begin
            assert (fit_valid === 1'b1 && fit_data === previous_fit_data)
            else begin
                $error("cycle %0d: fit record changed while it was not taken", cycle);
                errors++;
            end
        end
        previous_fit_valid = fit_valid;
        previous_fit_data = fit_data;
    endtask

    // sustained swath figures
    int unsigned input_starts [$];
    int trans_lines = 0;
    int refl_lines = 0;
    int latency_worst = 0;
    int unsigned first_output = 0;
    int unsigned last_output = 0;
    int trans_beats = 0;
    int refl_beats = 0;
    int trans_latency [$];
    int refl_latency [$];

    task automatic measure();
        if (rst_n === 1'b1 && trans_in_valid === 1'b1 && trans_in_line_start === 1'b1) begin
            input_starts.push_back(cycle);
        end
        if (trans_out_valid === 1'b1) begin
            if (trans_beats == 0) begin
                first_output = cycle;
            end
            trans_beats++;
            last_output = cycle;
            if (trans_out_line_start === 1'b1 && trans_lines < input_starts.size()) begin
                trans_latency.push_back(int'(cycle - input_starts[trans_lines]));
                trans_lines++;
            end
        end
        if (refl_out_valid === 1'b1) begin
            refl_beats++;
            last_output = cycle;
            if (refl_out_line_start === 1'b1 && refl_lines < input_starts.size()) begin
                refl_latency.push_back(int'(cycle - input_starts[refl_lines]));
                refl_lines++;
            end
        end
    endtask

    // entry t of the stimulus is sampled by rising edge t, and the outputs are compared after
    // that edge with entry t of the expected outputs
    initial begin
        #0.002;
        drive_inputs(0);
        forever begin
            @(negedge clk);
            check_outputs();
            if (test == "workload") begin
                measure();
            end
            drive_inputs(cycle + 1);
            previous_fit_ready = fit_ready;
            cycle++;
        end
    end

    // register port
    int unsigned cfg_edges = 0;
    bit port_judged = 1'b0;
    int unsigned port_reset_edge = 0;
    logic [31:0] shadow [16];
    int unsigned ack_armed_edge = 0;
    bit ack_armed = 1'b0;
    logic previous_ack = 1'b0;
    logic [31:0] previous_rdata = '0;
    bit ack_rose;

    always @(posedge cfg_clk) begin
        cfg_edges <= cfg_edges + 1;
    end

    function automatic void reset_shadow();
        foreach (shadow[index]) begin
            shadow[index] = '0;
        end
        shadow[0] = ID_VALUE;
        shadow[1] = 32'h4;
        shadow[2] = 32'hfae1;
        shadow[3] = 32'hff;
        shadow[4] = -SHIFT_LIMIT;
        shadow[5] = SHIFT_LIMIT;
    endfunction

    initial begin
        reset_shadow();
    end

    always @(negedge clk) begin
        if (rst_n === 1'b0) begin
            reset_shadow();
        end
    end

    function automatic logic [31:0] register_value(input logic [7:0] address,
                                                   input logic [31:0] data);
        case (address)
            8'h04: return {28'd0, data[3:0]};
            8'h08: begin
                if (data < 32'h8000) begin
                    return 32'h8000;
                end
                if (data > 32'h10000) begin
                    return 32'h10000;
                end
                return data;
            end
            8'h0c: return {24'd0, data[7:0]};
            8'h10, 8'h14: return {{24{data[7]}}, data[7:0]};
            default: return 32'd0;
        endcase
    endfunction

    function automatic bit shadowed(input logic [7:0] address);
        return address inside {8'h04, 8'h08, 8'h0c, 8'h10, 8'h14};
    endfunction

    // the port monitor: cfg_ack rises only for a request that was registered at least two
    // edges earlier, and cfg_rdata changes only as cfg_ack rises or the port is reset
    always @(negedge cfg_clk) begin
        ack_rose = cfg_ack === 1'b1 && previous_ack !== 1'b1;
        if (port_judged) begin
            assert (!ack_rose || (ack_armed && cfg_edges >= ack_armed_edge + 2))
            else begin
                $error("cfg edge %0d: cfg_ack rose without a registered request", cfg_edges);
                errors++;
            end
            assert (cfg_rdata === previous_rdata || ack_rose || cfg_edges <= port_reset_edge + 4)
            else begin
                $error("cfg edge %0d: cfg_rdata changed from %08h to %08h without cfg_ack rising",
                       cfg_edges, previous_rdata, cfg_rdata);
                errors++;
            end
        end
        if (ack_rose) begin
            ack_armed = 1'b0;
        end
        previous_ack = cfg_ack;
        previous_rdata = cfg_rdata;
    end

    // cfg_rst_n acts through its two-stage synchronizer, so a registered request may still be
    // acknowledged in the first two edges of a port reset
    int port_reset_length = 0;

    always @(posedge cfg_clk) begin
        if (cfg_rst_n === 1'b0) begin
            port_reset_length++;
            if (port_reset_length > 2) begin
                ack_armed = 1'b0;
            end
            port_reset_edge = cfg_edges + 1;
        end else if (cfg_req === 1'b1 && !ack_armed && previous_ack !== 1'b1) begin
            ack_armed = 1'b1;
            ack_armed_edge = cfg_edges + 1;
        end
        if (cfg_rst_n === 1'b1) begin
            port_reset_length = 0;
        end
    end

    function automatic int unsigned edge_after(input realtime moment);
        realtime now = $realtime;
        int unsigned behind;
        if (moment > now) begin
            return cfg_edges;
        end
        behind = int'((now - moment) / CFG_PERIOD_NS);
        return cfg_edges > behind ? cfg_edges - behind : 0;
    endfunction

    task automatic port_reset(input int length);
        cfg_rst_n = 1'b0;
        cfg_req = 1'b0;
        repeat (length) begin
            @(negedge cfg_clk);
        end
        if (cfg_ack !== 1'b0 || cfg_rdata !== 32'd0) begin
            fail($sformatf("cfg edge %0d: cfg_rst_n left cfg_ack %b cfg_rdata %08h", cfg_edges,
                           cfg_ack, cfg_rdata));
        end
        cfg_rst_n = 1'b1;
    endtask

    // one four-phase transfer; cut_step >= 0 asserts cfg_rst_n when the edge that many edges
    // after the request edge samples it, which ends the transfer
    task automatic transfer(input logic write, input logic [7:0] address, input logic [31:0] data,
                            input int cut_step, output logic [31:0] rdata, output bit cut);
        int unsigned request_edge;
        int unsigned low_edge;
        int unsigned reference;
        realtime started;
        int limit;
        bit touched;
        cut = 1'b0;
        rdata = 'x;
        started = $realtime;
        limit = (write && address == 8'h08) ? 12 : 6;
        cfg_write = write;
        cfg_addr = address;
        cfg_wdata = data;
        cfg_req = 1'b1;
        request_edge = cfg_edges + 1;
        touched = rst_n !== 1'b1 || reset_release_time > started - 10.0 * period_ns;
        if (cut_step == 0) begin
            port_reset(4);
            cut = 1'b1;
            return;
        end

        forever begin
            @(negedge cfg_clk);
            if (cut_step > 0 && cfg_edges + 1 == request_edge + cut_step) begin
                port_reset(4);
                cut = 1'b1;
                return;
            end
            if (cfg_ack === 1'b1) begin
                break;
            end
            if (cfg_edges > request_edge + 400) begin
                fail($sformatf("no cfg_ack for %s of %02h", write ? "write" : "read", address));
                $display("BENCH FAIL");
                $finish;
            end
        end

        // a reset of the clk domain delays the access until it ends
        reference = request_edge;
        touched = touched || reset_fall_time > started - 10.0 * period_ns;
        if (touched) begin
            reference = edge_after(reset_release_time) > reference ?
                        edge_after(reset_release_time) : reference;
            limit = limit + 2;
        end
        if (cfg_edges < request_edge + 2 || cfg_edges > reference + limit) begin
            fail($sformatf("cfg_ack rose %0d edges after the request edge (%s of %02h)",
                           cfg_edges - request_edge, write ? "write" : "read", address));
        end
        rdata = cfg_rdata;
        if (write) begin
            if (cfg_rdata !== 32'd0) begin
                fail($sformatf("cfg_rdata %08h after a write to %02h", cfg_rdata, address));
            end
            if (rst_n === 1'b1 && shadowed(address)) begin
                shadow[address[5:2]] = register_value(address, data);
            end
        end

        cfg_req = 1'b0;
        low_edge = cfg_edges + 1;
        forever begin
            @(negedge cfg_clk);
            if (cut_step > 0 && cfg_edges + 1 == request_edge + cut_step) begin
                port_reset(4);
                cut = 1'b1;
                return;
            end
            if (cfg_ack === 1'b0) begin
                break;
            end
            if (cfg_edges > low_edge + 400) begin
                fail($sformatf("cfg_ack stays high after the request of %02h", address));
                $display("BENCH FAIL");
                $finish;
            end
        end
        reference = low_edge;
        limit = 6;
        touched = touched || reset_fall_time > started - 10.0 * period_ns;
        if (touched) begin
            reference = edge_after(reset_release_time) > reference ?
                        edge_after(reset_release_time) : reference;
            limit = limit + 2;
        end
        if (cfg_edges < low_edge + 2 || cfg_edges > reference + limit) begin
            fail($sformatf("cfg_ack fell %0d edges after the edge that sampled cfg_req low",
                           cfg_edges - low_edge));
        end
    endtask

    function automatic logic [31:0] expected_read(input logic [7:0] address);
        if (address[1:0] != 2'd0) begin
            return 32'd0;
        end
        if (address == 8'h00 || shadowed(address)) begin
            return shadow[address[5:2]];
        end
        return 32'd0;
    endfunction

    task automatic read_check(input logic [7:0] address, input bit use_expect,
                              input logic [31:0] expect_value);
        logic [31:0] value;
        logic [31:0] wanted;
        bit cut;
        transfer(1'b0, address, 32'd0, -1, value, cut);
        if (!use_expect && address inside {[8'h18 : 8'h2f]} && address[1:0] == 2'd0) begin
            fail($sformatf("no expectation for a read of %02h", address));
        end
        wanted = use_expect ? expect_value : expected_read(address);
        if (value !== wanted) begin
            fail($sformatf("read of %02h gave %08h, expected %08h", address, value, wanted));
        end
    endtask

    // commands
    bit commands_done = 1'b0;
    int accesses = 0;

    initial begin
        logic [127:0] command;
        logic [7:0] op;
        logic [7:0] argument;
        logic [7:0] address;
        logic [7:0] flags;
        logic [31:0] data;
        logic [31:0] expect_value;
        int unsigned when;
        logic [31:0] value;
        logic [31:0] previous_value;
        bit cut;

        // power-up: cfg_rst_n low for six cfg_clk cycles
        #0.002;
        repeat (6) begin
            @(negedge cfg_clk);
        end
        cfg_rst_n = 1'b1;
        @(negedge cfg_clk);
        port_judged = 1'b1;

        for (int index = 0; index < COMMAND_DEPTH; index++) begin
            command = commands[index];
            when = int'(command[127:96]);
            op = command[95:88];
            argument = command[87:80];
            address = command[79:72];
            flags = command[71:64];
            data = command[63:32];
            expect_value = command[31:0];
            if (op === OP_END) begin
                break;
            end
            while (cycle < when) begin
                @(negedge cfg_clk);
            end
            if (flags[1] && cycle > when + 12) begin
                fail($sformatf("access %0d started in cycle %0d, scheduled for %0d", index, cycle,
                               when));
            end
            accesses++;
            case (op)
                OP_READ: begin
                    read_check(address, flags[0], expect_value);
                end
                OP_WRITE: begin
                    transfer(1'b1, address, data, -1, value, cut);
                end
                OP_CFG_RESET: begin
                    port_reset(int'(argument));
                end
                OP_WRITE_CUT, OP_READ_CUT: begin
                    previous_value = expected_read(address);
                    transfer(op == OP_WRITE_CUT, address, data, int'(argument), value, cut);
                    transfer(1'b0, address, 32'd0, -1, value, cut);
                    if (op == OP_WRITE_CUT && shadowed(address)
                        && value === register_value(address, data)) begin
                        shadow[address[5:2]] = value;
                    end else if (value !== previous_value) begin
                        fail($sformatf("after a transfer cut at step %0d, %02h reads %08h, expected %08h%s",
                                       argument, address, value, previous_value,
                                       op == OP_WRITE_CUT ? " or the written value" : ""));
                    end
                end
                default: begin
                    fail($sformatf("unknown command %0d", op));
                end
            endcase
        end
        commands_done = 1'b1;
    end

    // end of run
    initial begin
        #0.003;
        wait (stimulus_done && commands_done);
        repeat (8) begin
            @(negedge clk);
        end
        if (test == "workload") begin
            report_figures();
        end
        $display("%0d cycles, %0d register accesses, %0d mismatches", cycle, accesses, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
            $finish;
        end else begin
            $display("BENCH FAIL");
            $fatal(1, "%0d mismatches", errors);
        end
    end

    task automatic report_figures();
        real rate;
        int worst;
        if (trans_lines == 0 || trans_lines != refl_lines) begin
            fail($sformatf("%0d transmitted and %0d reflected output lines", trans_lines,
                           refl_lines));
            return;
        end
        worst = 0;
        for (int line = 0; line < trans_lines; line++) begin
            if (trans_latency[line] != refl_latency[line]) begin
                fail($sformatf("line %0d: latency %0d transmitted, %0d reflected", line,
                               trans_latency[line], refl_latency[line]));
            end
            if (trans_latency[line] > worst) begin
                worst = trans_latency[line];
            end
            if (refl_latency[line] > worst) begin
                worst = refl_latency[line];
            end
        end
        rate = 8.0 * real'(trans_beats < refl_beats ? trans_beats : refl_beats)
               / real'(last_output - first_output + 1);
        $display("FIGURE pixels_per_cycle %0.2f", rate);
        $display("FIGURE latency_cycles %0d", worst);
        $display("FIGURE cycles %0d", cycle);
    endtask

    // watchdog
    initial begin
        #1.0;
        #((real'(total_cycles) + 40000.0) * period_ns);
        $display("MISMATCH watchdog: run still going after %0d cycles", cycle);
        $display("BENCH FAIL");
        $finish;
    end

endmodule
