// Behavioural DELAYG: a fixed delay of DEL_VALUE taps, tap size from +tap_ps (25 ps)
`timescale 1ns/1ps
module DELAYG #(
    parameter DEL_MODE  = "USER_DEFINED",
    parameter DEL_VALUE = 0
) (
    input  wire A,
    output reg  Z
);

    integer tap_ps;
    initial
        if (!$value$plusargs("tap_ps=%d", tap_ps))
            tap_ps = 25;

    always @(A)
        Z <= #(DEL_VALUE * tap_ps * 0.001) A;

endmodule
