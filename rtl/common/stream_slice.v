// Register slice for a valid/ready stream, full throughput, registered on both sides
module stream_slice #(
    parameter WIDTH = 32
) (
    input  wire             clk,
    input  wire             rst,

    input  wire             in_valid,
    output wire             in_ready,
    input  wire [WIDTH-1:0] in_data,

    output reg              out_valid,
    input  wire             out_ready,
    output reg  [WIDTH-1:0] out_data
);

    // Skid word catches the transfer of a cycle in which the output stalls
    reg             skid_valid;
    reg [WIDTH-1:0] skid_data;

    assign in_ready = !skid_valid && !rst;

    always @(posedge clk)
        if (rst) begin
            out_valid  <= 1'b0;
            skid_valid <= 1'b0;
        end else if (out_ready || !out_valid) begin
            if (skid_valid) begin
                out_valid  <= 1'b1;
                out_data   <= skid_data;
                skid_valid <= 1'b0;
            end else begin
                out_valid <= in_valid;
                out_data  <= in_data;
            end
        end else if (in_valid && !skid_valid) begin
            skid_valid <= 1'b1;
            skid_data  <= in_data;
        end

endmodule
