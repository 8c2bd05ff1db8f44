// Local copy of a domain reset, one cycle late
//
// A copy is placed beside the unit it resets, so that the shared reset net
// drives a handful of copies instead of every flip-flop across the die. The
// keep stops yosys merging the copies back into one register.
module reset_copy (
    input  wire clk,
    input  wire rst_in,
    output wire rst_out
);

    (* keep *) reg copy;

    (* keep *) always @(posedge clk)
        copy <= rst_in;

    assign rst_out = copy;

endmodule
