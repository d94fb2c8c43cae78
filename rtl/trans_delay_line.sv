module trans_delay_line (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [8:0]   write_beat,
    input  logic [127:0] beat_in,
    output logic [127:0] beat_out
);

    // a row read 153 rows behind the write row reaches beat_out 309 cycles after its first beat entered
    localparam logic [7:0] READ_DISTANCE = 8'd153;

    logic         even_clk;
    logic         odd_clk;
    logic [127:0] hold;
    logic [127:0] write_odd;
    logic         sram_write;
    logic [7:0]   sram_addr;
    logic [127:0] read_even;
    logic [127:0] read_odd;
    logic [127:0] capture_even;
    logic [127:0] capture_odd;

    clock_gate u_even_gate (
        .clk         (clk),
        .enable      (!write_beat[0] || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (even_clk)
    );

    clock_gate u_odd_gate (
        .clk         (clk),
        .enable      (write_beat[0] || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (odd_clk)
    );

    // row staging
    always_ff @(posedge even_clk) begin
        hold <= beat_in;
    end

    // the even beat waits in hold until its row is written
    always_ff @(posedge odd_clk) begin
        write_odd <= beat_in;
    end

    // even cycles write, odd cycles read
    always_ff @(posedge clk) begin
        sram_write <= write_beat[0];
        if (write_beat[0]) begin
            sram_addr <= write_beat[8:1];
        end else begin
            sram_addr <= write_beat[8:1] - READ_DISTANCE;
        end
    end

    sram_256x128 u_even (
        .clk   (clk),
        .ce    (1'b1),
        .we    (sram_write),
        .addr  (sram_addr),
        .wdata (hold),
        .rdata (read_even)
    );

    sram_256x128 u_odd (
        .clk   (clk),
        .ce    (1'b1),
        .we    (sram_write),
        .addr  (sram_addr),
        .wdata (write_odd),
        .rdata (read_odd)
    );

    // capture
    always_ff @(posedge even_clk) begin
        capture_even <= read_even;
        capture_odd <= read_odd;
    end

    assign beat_out = write_beat[0] ? capture_even : capture_odd;

endmodule
