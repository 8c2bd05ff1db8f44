// Toggle synchronizer carrying single-cycle events from src_clk to dst_clk
module cdc_pulse #(
    parameter STAGES = 2
) (
    input  wire src_clk,
    input  wire src_rst,
    input  wire src_pulse,
    input  wire dst_clk,
    input  wire dst_rst,
    output wire dst_pulse
);

    // The toggle and the edge detector have no reset, so a reset on
    // either side never produces a false event.
    reg toggle;
    initial toggle = 1'b0;
    always @(posedge src_clk)
        if (src_pulse && !src_rst)
            toggle <= !toggle;

    wire level;
    cdc_sync #(.STAGES(STAGES)) sync (.clk(dst_clk), .d(toggle), .q(level));

    reg seen;
    initial seen = 1'b0;
    always @(posedge dst_clk)
        seen <= level;

    assign dst_pulse = (level != seen) && !dst_rst;

endmodule
