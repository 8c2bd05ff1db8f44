// Gray-pointer FIFO between two clocks, first word fall-through, with its write-side fill
module cdc_fifo_level #(
    parameter WIDTH      = 36,
    parameter DEPTH_LOG2 = 4
) (
    input  wire             wr_clk,
    input  wire             wr_rst,
    input  wire             wr_valid,
    output wire             wr_ready,
    input  wire [WIDTH-1:0] wr_data,
    output reg  [DEPTH_LOG2:0] wr_level,

    input  wire             rd_clk,
    input  wire             rd_rst,
    output reg              rd_valid,
    input  wire             rd_ready,
    output reg  [WIDTH-1:0] rd_data
);

    localparam N = DEPTH_LOG2;

    // Either reset clears both sides at once and each side leaves reset on
    // its own clock, so a side never sees the other's pointer jump to zero.
    wire both_reset = wr_rst | rd_rst;
    wire wr_side_rst;
    wire rd_side_rst;
    reset_sync wr_reset (.clk(wr_clk), .arst(both_reset), .rst(wr_side_rst));
    reset_sync rd_reset (.clk(rd_clk), .arst(both_reset), .rst(rd_side_rst));

    reg [WIDTH-1:0] memory [0:(1<<N)-1];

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

    always @(posedge wr_clk)
        if (push)
            memory[wr_binary[N-1:0]] <= wr_data;

    always @(posedge wr_clk or posedge wr_side_rst)
        if (wr_side_rst) begin
            wr_binary <= {N+1{1'b0}};
            wr_gray   <= {N+1{1'b0}};
        end else if (push) begin
            wr_binary <= wr_binary + 1'b1;
            wr_gray   <= to_gray(wr_binary + 1'b1);
        end

    // Read side
    reg  [N:0] rd_binary;
    reg  [N:0] rd_gray;
    wire [N:0] wr_gray_sync;
    wire       stored = rd_gray != wr_gray_sync;
    wire       fetch  = stored && (!rd_valid || rd_ready);

    always @(posedge rd_clk)
        if (fetch)
            rd_data <= memory[rd_binary[N-1:0]];

    always @(posedge rd_clk or posedge rd_side_rst)
        if (rd_side_rst) begin
            rd_binary <= {N+1{1'b0}};
            rd_gray   <= {N+1{1'b0}};
            rd_valid  <= 1'b0;
        end else begin
            if (fetch) begin
                rd_binary <= rd_binary + 1'b1;
                rd_gray   <= to_gray(rd_binary + 1'b1);
            end
            if (fetch)
                rd_valid <= 1'b1;
            else if (rd_ready)
                rd_valid <= 1'b0;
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

    // Fill seen from the write side, never less than the true fill
    function [N:0] to_binary(input [N:0] g);
        integer k;
        begin
            to_binary[N] = g[N];
            for (k = N - 1; k >= 0; k = k - 1)
                to_binary[k] = to_binary[k+1] ^ g[k];
        end
    endfunction

    always @(posedge wr_clk or posedge wr_side_rst)
        if (wr_side_rst)
            wr_level <= {N+1{1'b0}};
        else
            wr_level <= wr_binary + push - to_binary(rd_gray_sync);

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
