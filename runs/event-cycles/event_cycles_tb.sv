`timescale 1ns/1ps
// Probe of the cycles of register and output events at the ports of cuckoo_reg. Cycle n ends at rising
// edge n, which samples the inputs of cycle n; the registers are printed as they hold during a cycle.
//   SCENARIO 1  line start at the first edge out of reset, then a back-to-back line with a valid drop
//               at beat 10 and a mark mismatch at beat 20
//   SCENARIO 2  a mark mismatch outside lines
//   SCENARIO 3  line start at the edge before the first edge out of reset, then one 256 cycles later
//   SCENARIO 4  SEGMENT_ENABLE write requested while rst_n is low; SCENARIO 5 the same for FORGET
//   SCENARIO 6  SEGMENT_ENABLE write after reset, with rst_n low at the inputs of cycle N (+rst_at=N)
module event_cycles_tb #(parameter int SCENARIO = 1);
    logic clk = 0, cfg_clk = 0, rst_n = 0, cfg_rst_n = 0;
    logic trans_in_valid = 0, trans_in_line_start = 0, trans_in_swath_start = 0;
    logic refl_in_valid = 0, refl_in_line_start = 0, refl_in_swath_start = 0;
    logic [127:0] trans_in_data = '0, refl_in_data = '0;
    logic trans_out_valid, trans_out_line_start, trans_out_swath_start;
    logic refl_out_valid, refl_out_line_start, refl_out_swath_start;
    logic [127:0] trans_out_data, refl_out_data;
    logic fit_valid, fit_ready = 1;
    logic [95:0] fit_data;
    logic cfg_req = 0, cfg_write = 0, cfg_ack;
    logic [7:0] cfg_addr = 0;
    logic [31:0] cfg_wdata = 0, cfg_rdata;
    logic test_mode = 0, scan_en = 0;
    logic [8:0] scan_in = 0, scan_out;

    cuckoo_reg dut (.*);

    always #1 clk = ~clk;
    always #5.3 cfg_clk = ~cfg_clk;

    int edge_n = 0;           // after rising edge n, and until the next, edge_n is n
    int scenario, rst_at = -1, k = -1;
    always @(posedge clk) edge_n <= edge_n + 1;

    task automatic to_cycle(int n);   // returns where the inputs of cycle n are applied
        while (edge_n + 1 < n) @(negedge clk);
    endtask

    task automatic line(int flaw_drop, int flaw_mismatch);
        for (int b = 0; b < 256; b++) begin
            trans_in_valid = (b != flaw_drop);
            refl_in_valid = (b == flaw_mismatch) ? !trans_in_valid : trans_in_valid;
            trans_in_line_start = (b == 0);
            refl_in_line_start = (b == 0);
            trans_in_data = {8{16'(1000 + b)}};
            refl_in_data = {8{16'd1000}};
            @(negedge clk);
        end
        {trans_in_valid, refl_in_valid, trans_in_line_start, refl_in_line_start} = '0;
    endtask

    initial begin
        scenario = SCENARIO;
        void'($value$plusargs("rst_at=%d", rst_at));
        cfg_rst_n = 1;
        if (scenario == 4 || scenario == 5) begin
            @(negedge cfg_clk);
            cfg_req = 1; cfg_write = 1; cfg_addr = scenario == 4 ? 8'h0C : 8'h08; cfg_wdata = 32'h0000_805A;
            $display("request raised while rst_n is low");
        end
        repeat (40) @(negedge clk);
        rst_n = 1;
        k = edge_n + 1;
        $display("rst_n high at the inputs of cycle %0d: edge k = %0d samples it, edge %0d is the first out of reset", k, k, k + 2);
        case (scenario)
            1: begin
                to_cycle(k + 2);
                $display("line 1: first beat at the inputs in cycle a = %0d", edge_n + 1);
                line(-1, -1);
                $display("line 2: first beat at the inputs in cycle %0d, valid drop in %0d, mismatch in %0d", edge_n + 1, edge_n + 11, edge_n + 21);
                line(10, 20);
            end
            2: begin
                to_cycle(k + 10);
                refl_in_valid = 1;
                $display("mismatch outside lines at the inputs in cycle %0d", edge_n + 1);
                @(negedge clk);
                refl_in_valid = 0;
            end
            3: begin
                to_cycle(k + 1);
                $display("line 1: first beat at the inputs in cycle %0d", edge_n + 1);
                line(-1, -1);
                $display("line 2: first beat at the inputs in cycle %0d", edge_n + 1);
                line(-1, -1);
            end
            6: begin
                to_cycle(k + 20);
                @(negedge cfg_clk);
                cfg_req = 1; cfg_write = 1; cfg_addr = 8'h0C; cfg_wdata = 32'h33;
                $display("request raised in cycle %0d", edge_n + 1);
                if (rst_at >= 0) begin
                    to_cycle(rst_at);
                    rst_n = 0;
                    $display("rst_n low at the inputs of cycle %0d: edge %0d is the first in reset", edge_n + 1, edge_n + 3);
                    repeat (32) @(negedge clk);
                    rst_n = 1;
                    $display("rst_n high at the inputs of cycle %0d: edge %0d is the first out of reset", edge_n + 1, edge_n + 3);
                end
            end
            default: ;
        endcase
        repeat (700) @(negedge clk);
        $finish;
    end

    // the register port: lower the request once cfg_ack is seen
    int cfg_edge = 0, out_of_reset_cfg_edge = -1;
    always @(posedge cfg_clk) begin
        cfg_edge <= cfg_edge + 1;
        if (k >= 0 && out_of_reset_cfg_edge < 0 && edge_n >= k + 2) begin
            out_of_reset_cfg_edge = cfg_edge + 1;
            $display("cfg_clk edge %0d is the first after edge %0d", cfg_edge + 1, k + 2);
        end
        if (cfg_ack && cfg_req) begin
            $display("cfg_ack high from cfg_clk edge %0d", cfg_edge);
            cfg_req <= 0;
        end
    end

    always @(posedge clk) if (dut.access_start) $display("access cycle %0d", edge_n + 1);

    logic [31:0] count = 0;
    logic [7:0] status = 0, segments = 8'hFF;
    logic out = 0, fit = 0;
    always @(negedge clk) if (k >= 0) begin
        if (dut.u_register_file.line_count != count) $display("LINE_COUNT %0d from cycle %0d", dut.u_register_file.line_count, edge_n + 1);
        if (dut.u_register_file.status != status) $display("STATUS %02x from cycle %0d", dut.u_register_file.status, edge_n + 1);
        if (dut.u_register_file.segment_enable != segments) $display("SEGMENT_ENABLE %02x from cycle %0d", dut.u_register_file.segment_enable, edge_n + 1);
        if (trans_out_valid && !out) $display("trans_out_valid high from cycle %0d, pixel 0 = %0d, line_start %0d", edge_n + 1, trans_out_data[15:0], trans_out_line_start);
        if (fit_valid && !fit) $display("fit_valid high from cycle %0d", edge_n + 1);
        count = dut.u_register_file.line_count;
        status = dut.u_register_file.status;
        segments = dut.u_register_file.segment_enable;
        out = trans_out_valid;
        fit = fit_valid;
    end
endmodule
