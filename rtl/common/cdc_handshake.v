// Request and acknowledge transfer of one word from src_clk to dst_clk
module cdc_handshake #(
    parameter WIDTH  = 32,
    parameter STAGES = 2
) (
    input  wire             src_clk,
    input  wire             src_rst,
    input  wire             src_valid,
    output wire             src_ready,
    input  wire [WIDTH-1:0] src_data,

    input  wire             dst_clk,
    input  wire             dst_rst,
    output wire             dst_valid,
    input  wire             dst_ready,
    output wire [WIDTH-1:0] dst_data
);

    // Two-phase toggles without reset. The source is busy while its request
    // and the returned acknowledge differ, and a destination in reset
    // acknowledges without delivering, so neither side can hang the other.
    // The word is held in the source register until it is acknowledged, so
    // the destination reads it directly.
    reg             request;
    reg [WIDTH-1:0] held;
    reg             seen;
    wire            acknowledge;
    wire            request_level;

    initial begin
        request = 1'b0;
        held    = {WIDTH{1'b0}};
        seen    = 1'b0;
    end

    assign src_ready = !src_rst && (request == acknowledge);

    always @(posedge src_clk)
        if (src_valid && src_ready) begin
            request <= !request;
            held    <= src_data;
        end

    cdc_sync #(.STAGES(STAGES)) request_sync (.clk(dst_clk), .d(request), .q(request_level));
    cdc_sync #(.STAGES(STAGES)) acknowledge_sync (.clk(src_clk), .d(seen), .q(acknowledge));

    assign dst_valid = (request_level != seen) && !dst_rst;
    assign dst_data  = held;

    always @(posedge dst_clk)
        if (dst_rst || dst_ready)
            seen <= request_level;

endmodule
