// Two-clock FIFO for the crossing check's self-test: one Gray pointer each way
module two_clock_fifo (
    input  wire       clk_mem,
    input  wire       clk_sys,
    input  wire       reset,
    input  wire       wr_valid,
    input  wire [7:0] wr_data,
    output wire       wr_ready,
    output wire [4:0] wr_level,
    input  wire       rd_ready,
    output wire       rd_valid,
    output wire [7:0] rd_data
);
    cdc_fifo_level #(.WIDTH(8), .DEPTH_LOG2(4)) fifo (
        .wr_clk(clk_mem), .wr_rst(reset), .wr_valid(wr_valid), .wr_ready(wr_ready),
        .wr_data(wr_data), .wr_level(wr_level),
        .rd_clk(clk_sys), .rd_rst(reset), .rd_valid(rd_valid), .rd_ready(rd_ready),
        .rd_data(rd_data));
endmodule
