// Block RAM wrapper against a reference array, in several shapes, with the read enables toggled at random
`timescale 1ns/1ps
module tb_ram;

    reg wr_clk = 0, rd_clk = 0;
    always #3.1 wr_clk = !wr_clk;
    always #4.3 rd_clk = !rd_clk;

    integer errors = 0;
    integer checked = 0;

    shape #(.WIDTH(36), .DEPTH_LOG2(9),  .SEED(1)) shape_36x512  (.wr_clk(wr_clk), .rd_clk(rd_clk));
    shape #(.WIDTH(71), .DEPTH_LOG2(9),  .SEED(2)) shape_71x512  (.wr_clk(wr_clk), .rd_clk(rd_clk));
    shape #(.WIDTH(20), .DEPTH_LOG2(10), .SEED(3)) shape_20x1024 (.wr_clk(wr_clk), .rd_clk(rd_clk));
    shape #(.WIDTH(8),  .DEPTH_LOG2(11), .SEED(4)) shape_8x2048  (.wr_clk(wr_clk), .rd_clk(rd_clk));
    shape #(.WIDTH(30), .DEPTH_LOG2(6),  .SEED(5)) shape_30x64   (.wr_clk(wr_clk), .rd_clk(rd_clk));

    initial begin
        #200000;
        errors = shape_36x512.errors + shape_71x512.errors + shape_20x1024.errors + shape_8x2048.errors + shape_30x64.errors;
        checked = shape_36x512.checked + shape_71x512.checked + shape_20x1024.checked + shape_8x2048.checked + shape_30x64.checked;
        $display("words checked %0d", checked);
        if (errors == 0 && checked > 50000) $display("PASS tb_ram");
        else $display("FAIL tb_ram (%0d errors)", errors);
        $finish;
    end

endmodule

module shape #(
    parameter WIDTH      = 36,
    parameter DEPTH_LOG2 = 9,
    parameter SEED       = 1
) (
    input wire wr_clk,
    input wire rd_clk
);

    reg                  wr_enable = 0, rd_enable = 0, rd_output_enable = 0;
    reg [DEPTH_LOG2-1:0] wr_address = 0, rd_address = 0;
    reg [WIDTH-1:0]      wr_data = 0;
    wire [WIDTH-1:0]     rd_data;

    ram_sdp_outreg #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) ram (
        .wr_clk(wr_clk), .wr_enable(wr_enable), .wr_address(wr_address), .wr_data(wr_data),
        .rd_clk(rd_clk), .rd_enable(rd_enable), .rd_output_enable(rd_output_enable),
        .rd_address(rd_address), .rd_data(rd_data));

    reg [WIDTH-1:0] reference [0:(1<<DEPTH_LOG2)-1];
    reg [WIDTH-1:0] latched_ref, expected;
    reg             expected_known = 0, latched_known = 0;
    integer seed = SEED;
    integer errors = 0, checked = 0, k;

    function [WIDTH-1:0] random_word(input integer dummy);
        begin
            for (k = 0; k < WIDTH; k = k + 32)
                random_word = (random_word << 32) | $random(seed);
        end
    endfunction

    // The write side fills the array once, then rewrites the upper half only,
    // so the lower half can be read without racing a write.
    integer filled = 0;
    always @(posedge wr_clk) begin
        wr_enable <= ($random(seed) & 3) != 0;
        if (wr_enable) begin
            reference[wr_address] = wr_data;
            if (wr_address == {DEPTH_LOG2{1'b1}}) filled = 1;
        end
        if (wr_enable || !filled) begin
            wr_address <= filled ? {1'b1, wr_address[DEPTH_LOG2-2:0] + 1'b1} : wr_address + wr_enable;
            wr_data    <= random_word(0);
        end
    end

    always @(posedge rd_clk) begin
        if (expected_known && rd_data !== expected) begin
            errors = errors + 1;
            if (errors < 5) $display("%m: read %h, expected %h", rd_data, expected);
        end else if (expected_known)
            checked = checked + 1;

        if (rd_output_enable) begin
            expected       = latched_ref;
            expected_known = latched_known;
        end
        if (rd_enable) begin
            latched_ref   = reference[rd_address];
            latched_known = filled;
        end

        rd_enable        <= ($random(seed) & 3) != 0;
        rd_output_enable <= ($random(seed) & 3) != 0;
        rd_address       <= {1'b0, $random(seed)} & {1'b0, {DEPTH_LOG2-1{1'b1}}};
    end

endmodule
