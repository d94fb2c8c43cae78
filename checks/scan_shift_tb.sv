`timescale 1ns/1ps

module scan_shift_tb;

    import scan_stream::*;

    logic       clk = 1'b0;
    logic       cfg_clk = 1'b0;
    logic [8:0] scan_in = '0;
    logic [8:0] scan_out;
    logic [8:0] finished = '0;

    // both clocks at 10 ns, cfg_clk 3 ns behind
    always #5 clk = ~clk;

    initial begin
        #3;
        forever #5 cfg_clk = ~cfg_clk;
    end

    cuckoo_reg dut (
        .clk                   (clk),
        .rst_n                 (1'b1),
        .cfg_clk               (cfg_clk),
        .cfg_rst_n             (1'b1),
        .trans_in_valid        (1'b0),
        .trans_in_line_start   (1'b0),
        .trans_in_swath_start  (1'b0),
        .trans_in_data         (128'd0),
        .refl_in_valid         (1'b0),
        .refl_in_line_start    (1'b0),
        .refl_in_swath_start   (1'b0),
        .refl_in_data          (128'd0),
        .trans_out_valid       (),
        .trans_out_line_start  (),
        .trans_out_swath_start (),
        .trans_out_data        (),
        .refl_out_valid        (),
        .refl_out_line_start   (),
        .refl_out_swath_start  (),
        .refl_out_data         (),
        .fit_valid             (),
        .fit_ready             (1'b0),
        .fit_data              (),
        .cfg_req               (1'b0),
        .cfg_write             (1'b0),
        .cfg_addr              (8'd0),
        .cfg_wdata             (32'd0),
        .cfg_ack               (),
        .cfg_rdata             (),
        .test_mode             (1'b1),
        .scan_en               (1'b1),
        .scan_in               (scan_in),
        .scan_out              (scan_out)
    );

    // sample each scan_out after the falling edge of its clock, then present the next stream bit
    for (genvar chain = 0; chain < 9; chain++) begin : g_chain
        initial begin
            for (int cycle = 0; cycle < CYCLES; cycle++) begin
                if (chain == 8) begin
                    @(negedge cfg_clk);
                end else begin
                    @(negedge clk);
                end
                #1;
                $display("sample %0d %0d %b", chain, cycle, scan_out[chain]);
                scan_in[chain] = STREAM[cycle];
            end
            finished[chain] = 1'b1;
        end
    end

    initial begin
        wait (&finished);
        $finish;
    end

endmodule
