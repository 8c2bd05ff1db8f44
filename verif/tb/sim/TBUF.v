// Tristate buffer that yosys leaves for an inout driven in the fabric
module \$_TBUF_ (
    input  wire A,
    input  wire E,
    output wire Y
);

    assign Y = E ? A : 1'bz;

endmodule
