// ADC capture on clk_adc. Each sample gets its index, counted from zero at
// the release of the capture reset, and goes to the sample FIFO with six low
// index bits and one six-bit piece of {epoch, index[47:6]}, so one DP16KD
// carries it. A PPS edge latches the index, a pulse count and the epoch.
module adc_capture (
    input  wire        clk,
    input  wire        rst,
    input  wire [11:0] sample_i,
    input  wire [11:0] sample_q,
    input  wire [7:0]  epoch_sys,
    input  wire        pps_pin,

    output reg         fifo_valid,
    output reg  [35:0] fifo_word,

    output reg         pps_valid,
    input  wire        pps_ready,
    output reg  [87:0] pps_latch,

    output reg         heartbeat
);

    // Heartbeat for the clock monitor, running through resets
    reg [3:0] divider;
    initial begin
        divider   = 4'd0;
        heartbeat = 1'b0;
    end
    always @(posedge clk) begin
        divider <= divider + 1'b1;
        if (divider == 4'd15)
            heartbeat <= !heartbeat;
    end

    // The epoch is static while this domain is out of reset, so its bits
    // are sampled during reset through a plain synchronizer.
    wire [7:0] epoch_seen;
    reg  [7:0] epoch;
    cdc_sync #(.WIDTH(8)) epoch_sync (.clk(clk), .d(epoch_sys), .q(epoch_seen));

    // Sample index and FIFO word
    reg  [47:0] index;
    wire [53:0] upper = {4'd0, epoch, index[47:6]};
    wire [5:0]  piece = index[5:0] < 6'd9 ? upper[6*index[3:0] +: 6] : 6'd0;

    // The count starts when the sample FIFO's own reset synchronizer lets
    // it take words, a fixed three cycles after the release.
    wire counting_rst;
    reset_sync start (.clk(clk), .arst(rst), .rst(counting_rst));

    always @(posedge clk or posedge counting_rst)
        if (counting_rst) begin
            index      <= 48'd0;
            fifo_valid <= 1'b0;
            fifo_word  <= 36'd0;
        end else begin
            index      <= index + 1'b1;
            fifo_valid <= 1'b1;
            fifo_word  <= {sample_i, sample_q, index[5:0], piece};
        end

    always @(posedge clk)
        if (rst)
            epoch <= epoch_seen;

    // PPS: the I/O register is the first synchronizer stage
    (* syn_useioff *) reg pps_pad;
    reg [1:0] pps_sync;
    reg [31:0] pps_count;

    always @(posedge clk)
        pps_pad <= pps_pin;

    always @(posedge clk or posedge rst)
        if (rst) begin
            pps_sync  <= 2'b11;
            pps_count <= 32'd0;
            pps_valid <= 1'b0;
            pps_latch <= 88'd0;
        end else begin
            pps_sync <= {pps_sync[0], pps_pad};
            if (pps_sync == 2'b01) begin
                pps_count <= pps_count + 1'b1;
                pps_valid <= 1'b1;
                pps_latch <= {epoch, pps_count + 1'b1, index};
            end else if (pps_ready) begin
                pps_valid <= 1'b0;
            end
        end

endmodule
