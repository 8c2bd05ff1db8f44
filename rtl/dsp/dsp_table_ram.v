// Gain override table, read by the pipeline on one port and by registers on the other
module dsp_table_ram (
    input  wire       clk,
    input  wire [7:0] pipe_address,
    output reg  [4:0] pipe_data,
    input  wire [7:0] host_address,
    input  wire       host_write,
    input  wire [4:0] host_write_data,
    output reg  [4:0] host_read_data
);

    (* no_rw_check *)
    reg [4:0] memory [0:255];
    reg [4:0] pipe_memory_data;

    always @(posedge clk) begin
        pipe_memory_data <= memory[pipe_address];
        pipe_data <= pipe_memory_data;
    end

    always @(posedge clk) begin
        if (host_write)
            memory[host_address] <= host_write_data;
        host_read_data <= memory[host_address];
    end

endmodule
