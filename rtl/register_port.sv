module register_port (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        cfg_clk,
    input  logic        cfg_rst_n,

    input  logic        cfg_req,
    input  logic        cfg_write,
    input  logic [7:0]  cfg_addr,
    input  logic [31:0] cfg_wdata,
    output logic        cfg_ack,
    output logic [31:0] cfg_rdata,

    output logic        access_start,
    output logic        access_write,
    output logic [7:0]  access_addr,
    output logic [31:0] access_wdata,
    input  logic        access_done,
    input  logic [31:0] access_rdata
);

    logic        request;
    logic        request_sync;
    logic        core_ack;
    logic        ack_sync;
    logic        busy;
    logic        pending;
    logic        answered;
    logic [31:0] read_hold;

    // cfg_clk pin registers
    always_ff @(posedge cfg_clk) begin
        if (!cfg_rst_n) begin
            request <= 1'b0;
        end else begin
            request <= cfg_req;
        end
    end

    // the access fields hold while the request is up
    always_ff @(posedge cfg_clk) begin
        if (!request) begin
            access_write <= cfg_write;
            access_addr  <= cfg_addr;
            access_wdata <= cfg_wdata;
        end
    end

    sync_2ff u_request_sync (
        .clk (clk),
        .d   (request),
        .q   (request_sync)
    );

    // the access fields have been steady for two clk cycles when the synchronized request rises
    assign access_start = request_sync && !core_ack && !busy && rst_n;
    assign answered     = access_done && (access_start || pending);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy    <= 1'b0;
            pending <= 1'b0;
        end else begin
            if (access_start && !access_done) begin
                busy <= 1'b1;
            end else if (access_done) begin
                busy <= 1'b0;
            end
            if (!request_sync || access_done) begin
                pending <= 1'b0;
            end else if (access_start) begin
                pending <= 1'b1;
            end
        end
    end

    // the acknowledge survives rst_n and falls only with the synchronized request
    always_ff @(posedge clk) begin
        if (!request_sync) begin
            core_ack <= 1'b0;
        end else if (answered) begin
            core_ack <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (answered) begin
            read_hold <= access_write ? 32'd0 : access_rdata;
        end
    end

    // acknowledge back to cfg_clk, cleared through its input while cfg_rst_n is low
    sync_2ff u_ack_sync (
        .clk (cfg_clk),
        .d   (core_ack & cfg_rst_n),
        .q   (ack_sync)
    );

    always_ff @(posedge cfg_clk) begin
        if (!cfg_rst_n) begin
            cfg_ack   <= 1'b0;
            cfg_rdata <= '0;
        end else begin
            cfg_ack <= ack_sync && (request || cfg_ack);
            if (ack_sync && request && !cfg_ack) begin
                cfg_rdata <= read_hold;
            end
        end
    end

endmodule
