// Sample FIFO reader on clk_dsp. Samples pass through a nine-word delay so
// that the pieces of {epoch, index[47:6]}, carried on words 0 to 8 of each
// 64-sample block, are all in before a sample of that block leaves. A break
// in the low index bits withholds output until a whole block is seen again.
module sample_reader (
    input  wire        clk,
    input  wire        rst,
    input  wire        fifo_valid,
    input  wire [35:0] fifo_word,

    output reg         smp_valid,
    output reg  [11:0] smp_i,
    output reg  [11:0] smp_q,
    output reg  [47:0] smp_index,
    output reg  [7:0]  smp_epoch
);

    wire [23:0] data = fifo_word[35:12];
    wire [5:0]  low  = fifo_word[11:6];
    wire [5:0]  part = fifo_word[5:0];

    reg  [5:0]  last_low;
    reg         have_last;
    reg  [3:0]  run;
    reg  [53:0] pieces;
    reg         block_open;
    reg  [49:0] upper_now;
    reg         upper_now_ok;
    reg  [49:0] upper_prev;
    reg         upper_prev_ok;
    reg  [29:0] delay [0:8];

    wire        follows = have_last && low == last_low + 1'b1;
    reg  [53:0] pieces_next;
    integer j;
    always @* begin
        pieces_next = pieces;
        for (j = 0; j < 9; j = j + 1)
            if (low == j[5:0])
                pieces_next[6*j +: 6] = part;
    end
    wire [29:0] leaving = delay[8];
    // At low 0 the previous block's upper bits are still in upper_now
    wire        same_block = low >= 6'd9 || low == 6'd0;

    integer k;
    always @(posedge clk or posedge rst)
        if (rst) begin
            last_low      <= 6'd0;
            have_last     <= 1'b0;
            run           <= 4'd0;
            pieces        <= 54'd0;
            block_open    <= 1'b0;
            upper_now     <= 50'd0;
            upper_now_ok  <= 1'b0;
            upper_prev    <= 50'd0;
            upper_prev_ok <= 1'b0;
            smp_valid     <= 1'b0;
            smp_i         <= 12'd0;
            smp_q         <= 12'd0;
            smp_index     <= 48'd0;
            smp_epoch     <= 8'd0;
            for (k = 0; k < 9; k = k + 1)
                delay[k] <= 30'd0;
        end else begin
            smp_valid <= 1'b0;
            if (fifo_valid) begin
                last_low  <= low;
                have_last <= 1'b1;
                run       <= !follows ? 4'd1 : (run == 4'd15 ? run : run + 1'b1);
                pieces    <= pieces_next;

                delay[0] <= {data, low};
                for (k = 1; k < 9; k = k + 1)
                    delay[k] <= delay[k-1];

                if (low == 6'd0) begin
                    upper_prev    <= upper_now;
                    upper_prev_ok <= upper_now_ok && follows;
                    upper_now_ok  <= 1'b0;
                    block_open    <= 1'b1;
                end else if (!follows) begin
                    block_open    <= 1'b0;
                    upper_now_ok  <= 1'b0;
                end
                if (low == 6'd8 && block_open && follows) begin
                    upper_now    <= pieces_next[49:0];
                    upper_now_ok <= 1'b1;
                end

                // The word leaving the delay is nine samples older than this one
                if (follows && run >= 4'd9 && (same_block ? upper_now_ok : upper_prev_ok)) begin
                    smp_valid <= 1'b1;
                    smp_i     <= leaving[29:18];
                    smp_q     <= leaving[17:6];
                    smp_index <= {(same_block ? upper_now[41:0] : upper_prev[41:0]), leaving[5:0]};
                    smp_epoch <= same_block ? upper_now[49:42] : upper_prev[49:42];
                end
            end
        end

endmodule
