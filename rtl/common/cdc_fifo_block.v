// Gray-pointer FIFO between two clocks in block RAM with its output register
//
// The read side prefetches through the RAM's two-cycle read into a queue of
// four registers, and a read is started only while the queue and the reads in
// flight leave room. rd_valid, rd_data and the queue pointer are registers, so
// a consumer's rd_ready reaches only a few flip-flops.
module cdc_fifo_block #(
    parameter WIDTH      = 71,
    parameter DEPTH_LOG2 = 9
) (
    input  wire             wr_clk,
    input  wire             wr_rst,
    input  wire             wr_valid,
    output wire             wr_ready,
    input  wire [WIDTH-1:0] wr_data,

    input  wire             rd_clk,
    input  wire             rd_rst,
    output reg              rd_valid,
    input  wire             rd_ready,
    output wire [WIDTH-1:0] rd_data
);

    localparam N = DEPTH_LOG2;

    // Either reset clears both sides, and each side leaves reset on its own clock
    wire both_reset = wr_rst | rd_rst;
    wire wr_side_rst;
    wire rd_side_rst;
    reset_sync wr_reset (.clk(wr_clk), .arst(both_reset), .rst(wr_side_rst));
    reset_sync rd_reset (.clk(rd_clk), .arst(both_reset), .rst(rd_side_rst));

    function [N:0] to_gray(input [N:0] b);
        to_gray = b ^ (b >> 1);
    endfunction

    // Write side
    reg  [N:0] wr_binary;
    reg  [N:0] wr_gray;
    wire [N:0] rd_gray_sync;
    wire       full = wr_gray == {~rd_gray_sync[N:N-1], rd_gray_sync[N-2:0]};
    wire       push = wr_valid && wr_ready;

    assign wr_ready = !wr_side_rst && !full;

    always @(posedge wr_clk or posedge wr_side_rst)
        if (wr_side_rst) begin
            wr_binary <= {N+1{1'b0}};
            wr_gray   <= {N+1{1'b0}};
        end else if (push) begin
            wr_binary <= wr_binary + 1'b1;
            wr_gray   <= to_gray(wr_binary + 1'b1);
        end

    // Storage
    reg  [N:0]       rd_binary;
    wire             issue;
    wire [WIDTH-1:0] ram_data;

    ram_sdp_outreg #(.WIDTH(WIDTH), .DEPTH_LOG2(N)) storage (
        .wr_clk(wr_clk), .wr_enable(push), .wr_address(wr_binary[N-1:0]), .wr_data(wr_data),
        .rd_clk(rd_clk), .rd_enable(issue), .rd_output_enable(1'b1), .rd_address(rd_binary[N-1:0]),
        .rd_data(ram_data));

    // Read side: two reads in flight at most, and room for them in the queue
    reg  [N:0]       rd_gray;
    wire [N:0]       wr_gray_sync;
    reg  [1:0]       flight;
    reg  [2:0]       count;
    reg  [1:0]       head;
    reg  [1:0]       tail;
    reg  [WIDTH-1:0] queue [0:3];
    wire             stored = rd_gray != wr_gray_sync;
    wire             pop    = rd_valid && rd_ready;

    assign issue   = stored && count + flight[0] + flight[1] < 3'd4;
    assign rd_data = queue[head];

    always @(posedge rd_clk)
        if (flight[1])
            queue[tail] <= ram_data;

    always @(posedge rd_clk or posedge rd_side_rst)
        if (rd_side_rst) begin
            rd_binary <= {N+1{1'b0}};
            rd_gray   <= {N+1{1'b0}};
            flight    <= 2'b00;
            count     <= 3'd0;
            head      <= 2'd0;
            tail      <= 2'd0;
            rd_valid  <= 1'b0;
        end else begin
            if (issue) begin
                rd_binary <= rd_binary + 1'b1;
                rd_gray   <= to_gray(rd_binary + 1'b1);
            end
            flight <= {flight[0], issue};
            if (flight[1])
                tail <= tail + 1'b1;
            if (pop)
                head <= head + 1'b1;
            count    <= count + flight[1] - pop;
            rd_valid <= count + flight[1] - pop != 3'd0;
        end

    // Pointer crossings
    reg [N:0] wr_sync_0, wr_sync_1, rd_sync_0, rd_sync_1;

    always @(posedge rd_clk or posedge rd_side_rst)
        if (rd_side_rst) begin
            wr_sync_0 <= {N+1{1'b0}};
            wr_sync_1 <= {N+1{1'b0}};
        end else begin
            wr_sync_0 <= wr_gray;
            wr_sync_1 <= wr_sync_0;
        end

    always @(posedge wr_clk or posedge wr_side_rst)
        if (wr_side_rst) begin
            rd_sync_0 <= {N+1{1'b0}};
            rd_sync_1 <= {N+1{1'b0}};
        end else begin
            rd_sync_0 <= rd_gray;
            rd_sync_1 <= rd_sync_0;
        end

    assign wr_gray_sync = wr_sync_1;
    assign rd_gray_sync = rd_sync_1;

`ifndef SYNTHESIS
    // A pointer that steps by more than one bit can be sampled as neither
    // value. A reset clears it to zero at once, so a step to zero is let pass.
    localparam [N:0] ONE = 1;
    reg  [N:0] wr_gray_last, rd_gray_last;
    reg        wr_gray_known, rd_gray_known;
    wire [N:0] wr_gray_step = wr_gray ^ wr_gray_last;
    wire [N:0] rd_gray_step = rd_gray ^ rd_gray_last;

    initial begin
        wr_gray_known = 1'b0;
        rd_gray_known = 1'b0;
    end

    always @(posedge wr_clk) begin
        if (wr_gray_known && wr_gray != 0 && (wr_gray_step & (wr_gray_step - ONE)) != 0)
            $fatal(1, "%m: write pointer moved by more than one bit");
        wr_gray_last  <= wr_gray;
        wr_gray_known <= 1'b1;
    end

    always @(posedge rd_clk) begin
        if (rd_gray_known && rd_gray != 0 && (rd_gray_step & (rd_gray_step - ONE)) != 0)
            $fatal(1, "%m: read pointer moved by more than one bit");
        rd_gray_last  <= rd_gray;
        rd_gray_known <= 1'b1;
    end
`endif

endmodule
