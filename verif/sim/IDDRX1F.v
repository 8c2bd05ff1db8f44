// Behavioural IDDRX1F: Q0 from the rising edge and Q1 from the falling edge after it, both on the next rising edge
`timescale 1ns/1ps
module IDDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  wire D,
    input  wire SCLK,
    input  wire RST,
    output reg  Q0,
    output reg  Q1
);

    reg rising, falling;
    initial begin
        rising  = 1'b0;
        falling = 1'b0;
        Q0      = 1'b0;
        Q1      = 1'b0;
    end

    always @(posedge SCLK or posedge RST)
        if (RST) begin
            rising <= 1'b0;
            Q0     <= 1'b0;
            Q1     <= 1'b0;
        end else begin
            rising <= D;
            Q0     <= rising;
            Q1     <= falling;
        end

    always @(negedge SCLK or posedge RST)
        if (RST)
            falling <= 1'b0;
        else
            falling <= D;

endmodule
