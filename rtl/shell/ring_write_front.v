// Ring-word entry on clk_dsp: packs each accepted word for the write FIFO
module ring_write_front (
    input  wire        clk,
    input  wire        rst,

    input  wire        rw_valid,
    output wire        rw_ready,
    input  wire [35:0] rw_data,
    input  wire [7:0]  rw_channel,
    input  wire [39:0] rw_time,
    input  wire [7:0]  rw_epoch,
    input  wire        rw_first,
    input  wire        rw_last,

    output wire        fifo_valid,
    input  wire        fifo_ready,
    output wire [70:0] fifo_word
);

    // The upper time bits and the epoch ride in four 9-bit pieces on the
    // first four words of each unit, so one word fits two DP16KD.
    reg  [2:0] position;
    reg        gap;

    wire [35:0] upper = {rw_epoch, rw_time[39:12]};
    wire [1:0]  slot  = rw_first ? 2'd0 : position[1:0];
    wire        has   = rw_first || !position[2];
    wire [8:0]  piece = upper[9*slot +: 9];

    assign rw_ready   = fifo_ready;
    assign fifo_valid = rw_valid;
    assign fifo_word  = {gap, rw_last, rw_first, has, slot, piece, rw_time[11:0], rw_channel, rw_data};

    // Every refused word is a gap, and so is the first word after a reset
    always @(posedge clk or posedge rst)
        if (rst) begin
            position <= 3'd4;
            gap      <= 1'b1;
        end else if (rw_valid) begin
            gap <= !fifo_ready;
            if (fifo_ready)
                position <= rw_first ? 3'd1 : (position[2] ? position : position + 1'b1);
        end

endmodule
