// Gray-pointer FIFO between two clocks, first word fall-through
module cdc_fifo #(
    parameter WIDTH      = 36,
    parameter DEPTH_LOG2 = 4
) (
    input  wire             wr_clk,
    input  wire             wr_rst,
    input  wire             wr_valid,
    output wire             wr_ready,
    input  wire [WIDTH-1:0] wr_data,

    input  wire             rd_clk,
    input  wire             rd_rst,
    output wire             rd_valid,
    input  wire             rd_ready,
    output wire [WIDTH-1:0] rd_data
);

    /* verilator lint_off PINCONNECTEMPTY */
    cdc_fifo_level #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) fifo (
        .wr_clk(wr_clk), .wr_rst(wr_rst), .wr_valid(wr_valid), .wr_ready(wr_ready),
        .wr_data(wr_data), .wr_level(),
        .rd_clk(rd_clk), .rd_rst(rd_rst), .rd_valid(rd_valid), .rd_ready(rd_ready),
        .rd_data(rd_data));
    /* verilator lint_on PINCONNECTEMPTY */

endmodule
