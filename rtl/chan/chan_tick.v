// One registered copy of the FFT tick enable.
//
// The hierarchy is kept so that yosys does not merge the copies back into one
// register driving the whole FFT.
(* keep_hierarchy *)
module chan_tick (
    input      clk,
    input      rst,
    input      in,
    output reg out
);

    always @(posedge clk) begin
        if (rst)
            out <= 1'b0;
        else
            out <= in;
    end

endmodule
