// One register stage each way between a bridge's far half and one unit
//
// The bridge's fields and the unit's reply cross the die, so we register them
// beside the unit. Its reset is the domain's own reset, which the unit sees a
// cycle late from its local copy, so a request taken in the first cycle after
// the reset ends reaches the unit in its own first cycle out of reset.
module register_slice (
    input  wire        clk,
    input  wire        rst,

    input  wire        rg_request,
    input  wire        rg_write,
    input  wire [11:0] rg_address,
    input  wire [31:0] rg_write_data,
    output reg         rg_reply,
    output reg  [31:0] rg_read_data,

    output reg         unit_request,
    output reg         unit_write,
    output reg  [11:0] unit_address,
    output reg  [31:0] unit_write_data,
    input  wire        unit_reply,
    input  wire [31:0] unit_read_data
);

    always @(posedge clk) begin
        unit_write      <= rg_write;
        unit_address    <= rg_address;
        unit_write_data <= rg_write_data;
        rg_read_data    <= unit_read_data;
    end

    always @(posedge clk)
        if (rst) begin
            unit_request <= 1'b0;
            rg_reply     <= 1'b0;
        end else begin
            unit_request <= rg_request;
            rg_reply     <= unit_reply;
        end

endmodule
