// Behavioural TRELLIS_IO: the pad is driven from I unless T is high, and O follows the pad
module TRELLIS_IO #(
    parameter DIR = "INPUT"
) (
    inout  wire B,
    input  wire I,
    input  wire T,
    output wire O
);

    assign B = (DIR == "INPUT" || T) ? 1'bz : I;
    assign O = B;

endmodule
