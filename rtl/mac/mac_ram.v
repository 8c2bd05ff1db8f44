// Simple dual-port RAM with one write clock and one read clock
module mac_ram #(
    parameter WIDTH   = 8,
    parameter ADDRESS = 11
) (
    input  wire               write_clock,
    input  wire               write_enable,
    input  wire [ADDRESS-1:0] write_address,
    input  wire [WIDTH-1:0]   write_data,
    input  wire               read_clock,
    input  wire [ADDRESS-1:0] read_address,
    output reg  [WIDTH-1:0]   read_data
);

    // No user reads an address in the cycle it is written, so yosys is told
    // to leave out its collision logic.
    (* no_rw_check *)
    reg [WIDTH-1:0] memory [0:(1 << ADDRESS) - 1];

    always @(posedge write_clock)
        if (write_enable)
            memory[write_address] <= write_data;

    always @(posedge read_clock)
        read_data <= memory[read_address];

endmodule
