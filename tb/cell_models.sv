// behavioural model of the kit's clock gate, for simulations outside sign-off
module ICGx2_ASAP7_75t_L (
    input  logic CLK,
    input  logic ENA,
    input  logic SE,
    output logic GCLK
);

    logic latched;

    always_latch begin
        if (!CLK) begin
            latched = ENA | SE;
        end
    end

    assign GCLK = CLK & latched;

endmodule

module AO22x1_ASAP7_75t_L (
    input  logic A1,
    input  logic A2,
    input  logic B1,
    input  logic B2,
    output logic Y
);

    assign Y = (A1 & A2) | (B1 & B2);

endmodule
