// cdc_fifo: ordering, full and empty, and resets of either side
`timescale 1ns/1ps
module tb_cdc_fifo;

    reg wr_clk = 0, rd_clk = 0, wr_rst = 1, rd_rst = 1;
    always #4.883 wr_clk = !wr_clk;
    always #3.1   rd_clk = !rd_clk;

    reg         wr_valid = 0, rd_ready = 0;
    reg  [15:0] wr_data  = 0;
    wire        wr_ready, rd_valid;
    wire [15:0] rd_data;

    cdc_fifo #(.WIDTH(16), .DEPTH_LOG2(4)) dut (
        .wr_clk(wr_clk), .wr_rst(wr_rst), .wr_valid(wr_valid), .wr_ready(wr_ready), .wr_data(wr_data),
        .rd_clk(rd_clk), .rd_rst(rd_rst), .rd_valid(rd_valid), .rd_ready(rd_ready), .rd_data(rd_data));

    // Scoreboard of words accepted and not yet read
    reg [15:0] queue [0:65535];
    integer head = 0, tail = 0, errors = 0, reads = 0, full_seen = 0;

    always @(posedge wr_clk) begin
        if (wr_valid && wr_ready) begin
            queue[tail % 65536] = wr_data;
            tail = tail + 1;
            wr_data <= wr_data + 1;
        end
        if (!wr_ready && !wr_rst && !rd_rst && tail - head >= 16) full_seen = full_seen + 1;
        if (wr_rst && wr_ready) begin errors = errors + 1; $display("wr_ready in reset at %t", $time); end
        wr_valid <= ($random & 3) != 0;
    end

    always @(posedge rd_clk) begin
        if (rd_valid && rd_ready) begin
            if (head == tail || rd_data !== queue[head % 65536]) begin
                errors = errors + 1;
                $display("read %h expected %h at %t", rd_data, queue[head % 65536], $time);
            end
            head = head + 1;
            reads = reads + 1;
        end
        if (rd_rst && rd_valid) begin errors = errors + 1; $display("rd_valid in reset at %t", $time); end
        rd_ready <= (($time / 20000) % 2 == 1) ? 1'b1 : (($random & 7) == 0);
    end

    // Either reset empties the FIFO at once
    always @(posedge wr_rst or posedge rd_rst) begin
        head = tail;
    end

    integer k;
    initial begin
        #100 @(posedge wr_clk) wr_rst <= 0;
        @(posedge rd_clk) rd_rst <= 0;
        for (k = 0; k < 40; k = k + 1) begin
            #(1000 + ($random & 4095));
            if (k % 2) begin @(posedge wr_clk) wr_rst <= 1; #(($random & 63) + 1); @(posedge wr_clk) wr_rst <= 0; end
            else       begin @(posedge rd_clk) rd_rst <= 1; #(($random & 63) + 1); @(posedge rd_clk) rd_rst <= 0; end
        end
        #5000;
        if (reads < 1000 || full_seen == 0) begin errors = errors + 1; $display("too little traffic: %0d reads, full %0d", reads, full_seen); end
        if (errors == 0) $display("PASS tb_cdc_fifo (%0d words)", reads);
        else $display("FAIL tb_cdc_fifo (%0d errors)", errors);
        $finish;
    end

endmodule
