module refl_line_buffer (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [9:0]   write_beat,
    input  logic [127:0] beat_in,
    input  logic         read_enable,
    input  logic [7:0]   read_addr_a,
    input  logic [7:0]   read_addr_b,
    output logic [255:0] row_even,
    output logic [255:0] row_odd
);

    logic         even_clk;
    logic         odd_clk;
    logic         capture_clk;
    logic [127:0] hold;
    logic [127:0] write_odd;
    logic         pair_a_ce;
    logic         pair_a_we;
    logic [7:0]   pair_a_addr;
    logic         pair_b_ce;
    logic         pair_b_we;
    logic [7:0]   pair_b_addr;
    logic         read_issued;
    logic         capture_load;
    logic [127:0] pair_a_even_data;
    logic [127:0] pair_a_odd_data;
    logic [127:0] pair_b_even_data;
    logic [127:0] pair_b_odd_data;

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

    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (capture_load || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    // row staging
    always_ff @(posedge even_clk) begin
        hold <= beat_in;
    end

    // the even beat waits in hold until its row is written
    always_ff @(posedge odd_clk) begin
        write_odd <= beat_in;
    end

    // even cycles write one pair, odd cycles read a row from each pair
    always_ff @(posedge clk) begin
        if (write_beat[0]) begin
            pair_a_ce <= !write_beat[1];
            pair_a_we <= 1'b1;
            pair_a_addr <= write_beat[9:2];
            pair_b_ce <= write_beat[1];
            pair_b_we <= 1'b1;
            pair_b_addr <= write_beat[9:2];
        end else begin
            pair_a_ce <= read_enable;
            pair_a_we <= 1'b0;
            pair_a_addr <= read_addr_a;
            pair_b_ce <= read_enable;
            pair_b_we <= 1'b0;
            pair_b_addr <= read_addr_b;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_issued <= 1'b0;
            capture_load <= 1'b0;
        end else begin
            read_issued <= !write_beat[0] && read_enable;
            capture_load <= read_issued;
        end
    end

    sram_256x128 u_pair_a_even (
        .clk   (clk),
        .ce    (pair_a_ce),
        .we    (pair_a_we),
        .addr  (pair_a_addr),
        .wdata (hold),
        .rdata (pair_a_even_data)
    );

    sram_256x128 u_pair_a_odd (
        .clk   (clk),
        .ce    (pair_a_ce),
        .we    (pair_a_we),
        .addr  (pair_a_addr),
        .wdata (write_odd),
        .rdata (pair_a_odd_data)
    );

    sram_256x128 u_pair_b_even (
        .clk   (clk),
        .ce    (pair_b_ce),
        .we    (pair_b_we),
        .addr  (pair_b_addr),
        .wdata (hold),
        .rdata (pair_b_even_data)
    );

    sram_256x128 u_pair_b_odd (
        .clk   (clk),
        .ce    (pair_b_ce),
        .we    (pair_b_we),
        .addr  (pair_b_addr),
        .wdata (write_odd),
        .rdata (pair_b_odd_data)
    );

    // capture
    always_ff @(posedge capture_clk) begin
        row_even <= {pair_a_odd_data, pair_a_even_data};
        row_odd <= {pair_b_odd_data, pair_b_even_data};
    end

endmodule
