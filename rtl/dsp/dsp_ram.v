// Simple dual-port RAM, one registered read and one write per cycle
module dsp_ram #(
    parameter WIDTH = 36,
    parameter DEPTH = 256,
    parameter ADDRESS_BITS = 8
) (
    input  wire                    clk,
    input  wire [ADDRESS_BITS-1:0] read_address,
    output reg  [WIDTH-1:0]        read_data,
    input  wire                    write_enable,
    input  wire [ADDRESS_BITS-1:0] write_address,
    input  wire [WIDTH-1:0]        write_data
);

    (* no_rw_check *)
    reg [WIDTH-1:0] memory [0:DEPTH-1];
    reg [WIDTH-1:0] memory_data;

    always @(posedge clk) begin
        if (write_enable)
            memory[write_address] <= write_data;
        memory_data <= memory[read_address];
        read_data <= memory_data;
    end

endmodule
