// Behavioural DELAYG: a fixed delay of DEL_VALUE taps of about 25 ps
`timescale 1ns/1ps
module DELAYG #(
    parameter DEL_MODE  = "USER_DEFINED",
    parameter DEL_VALUE = 0
) (
    input  wire A,
    output wire Z
);

    assign #(DEL_VALUE * 0.025) Z = A;

endmodule
