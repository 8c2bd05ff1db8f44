// Behavioural DELAYF with its tap count loaded from DEL_VALUE and moved by MOVE, tap size from +tap_ps (25 ps)
`timescale 1ns/1ps
module DELAYF #(
    parameter DEL_MODE  = "USER_DEFINED",
    parameter DEL_VALUE = 0
) (
    input  wire A,
    input  wire LOADN,
    input  wire MOVE,
    input  wire DIRECTION,
    output reg  Z,
    output wire CFLAG
);

    integer taps;
    integer tap_ps;
    initial begin
        taps = DEL_VALUE;
        if (!$value$plusargs("tap_ps=%d", tap_ps))
            tap_ps = 25;
    end

    always @(negedge LOADN)
        taps = DEL_VALUE;

    always @(posedge MOVE)
        if (LOADN) begin
            if (DIRECTION && taps > 0)
                taps = taps - 1;
            else if (!DIRECTION && taps < 127)
                taps = taps + 1;
        end

    assign CFLAG = (DIRECTION && taps == 0) || (!DIRECTION && taps == 127);

    always @(A)
        Z <= #(taps * tap_ps * 0.001) A;

endmodule
