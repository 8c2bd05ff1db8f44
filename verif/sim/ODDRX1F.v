// Behavioural ODDRX1F: D0 leaves after the rising edge, D1 after the falling edge
`timescale 1ns/1ps
module ODDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  wire SCLK,
    input  wire RST,
    input  wire D0,
    input  wire D1,
    output wire Q
);

    reg first, second;
    initial begin
        first  = 1'b0;
        second = 1'b0;
    end

    always @(posedge SCLK or posedge RST)
        if (RST) begin
            first  <= 1'b0;
            second <= 1'b0;
        end else begin
            first  <= D0;
            second <= D1;
        end

    assign Q = SCLK ? first : second;

endmodule
