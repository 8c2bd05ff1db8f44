// Multiplier with its own input register and two output registers.
//
// The hierarchy is kept so that yosys cannot merge the input registers of two
// multipliers that share an operand. The MULT18X18D stays combinational, so
// both its input register and its first output register have a single load
// and can be placed next to it, and the second output register takes the
// long route to the adders.
(* keep_hierarchy *)
module chan_multiply #(
    parameter A_WIDTH = 18,
    parameter B_WIDTH = 18
) (
    input                                    clk,
    input                                    ce,
    input      signed [A_WIDTH-1:0]          a,
    input      signed [B_WIDTH-1:0]          b,
    output reg signed [A_WIDTH+B_WIDTH-1:0] product
);

    reg signed [A_WIDTH-1:0]         a_1;
    reg signed [B_WIDTH-1:0]         b_1;
    reg signed [A_WIDTH+B_WIDTH-1:0] product_1;

    always @(posedge clk) begin
        if (ce) begin
            a_1       <= a;
            b_1       <= b;
            product_1 <= a_1 * b_1;
            product   <= product_1;
        end
    end

endmodule
