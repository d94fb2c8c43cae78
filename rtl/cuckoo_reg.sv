module cuckoo_reg #(
    parameter int LAG_COUNT = 9
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         cfg_clk,
    input  logic         cfg_rst_n,

    input  logic         trans_in_valid,
    input  logic         trans_in_line_start,
    input  logic         trans_in_swath_start,
    input  logic [127:0] trans_in_data,
    input  logic         refl_in_valid,
    input  logic         refl_in_line_start,
    input  logic         refl_in_swath_start,
    input  logic [127:0] refl_in_data,

    output logic         trans_out_valid,
    output logic         trans_out_line_start,
    output logic         trans_out_swath_start,
    output logic [127:0] trans_out_data,
    output logic         refl_out_valid,
    output logic         refl_out_line_start,
    output logic         refl_out_swath_start,
    output logic [127:0] refl_out_data,

    output logic         fit_valid,
    input  logic         fit_ready,
    output logic [95:0]  fit_data,

    input  logic         cfg_req,
    input  logic         cfg_write,
    input  logic [7:0]   cfg_addr,
    input  logic [31:0]  cfg_wdata,
    output logic         cfg_ack,
    output logic [31:0]  cfg_rdata,

    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [8:0]   scan_in,
    output logic [8:0]   scan_out
);

    // scan chains are stitched in the layout
    assign scan_out = '0;

endmodule
