// SPI master, mode 0, up to 32 bits per transfer, most significant bit first
module spi_master #(
    parameter integer HALF_PERIOD = 8
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        start,
    input  wire [5:0]  bits,
    input  wire        hold,
    input  wire        release_cs,
    input  wire [31:0] tx,
    output wire        busy,
    output reg  [31:0] rx,
    output reg         sclk,
    output wire        mosi,
    output reg         cs_n,
    input  wire        miso
);

    localparam [7:0] RISE = HALF_PERIOD[7:0] - 8'd1;
    localparam [7:0] FALL = 2 * HALF_PERIOD[7:0] - 8'd1;

    reg [31:0] shift;
    reg [5:0]  left;
    reg [7:0]  phase;
    reg        active;
    reg        keep;
    reg  [4:0] top;
    reg        at_rise;

    assign busy = active;
    // The word stays right-aligned and the bit sent is picked at its top,
    // which maps smaller than aligning a short word with a shifter.
    assign mosi = shift[top];

    // at_rise is phase == RISE a cycle early, so that the compare does not
    // sit in front of the receive register's enable. HALF_PERIOD must be 2 or more.
    always @(posedge clk or posedge rst)
        if (rst)
            at_rise <= 1'b0;
        else
            at_rise <= active && phase == RISE - 8'd1;

    always @(posedge clk or posedge rst)
        if (rst) begin
            shift  <= 32'd0;
            left   <= 6'd0;
            phase  <= 8'd0;
            active <= 1'b0;
            keep   <= 1'b0;
            top    <= 5'd0;
            rx     <= 32'd0;
            sclk   <= 1'b0;
            cs_n   <= 1'b1;
        end else if (!active) begin
            if (start && bits != 6'd0) begin
                shift  <= tx;
                top    <= bits[4:0] - 1'b1;
                left   <= bits;
                phase  <= 8'd0;
                active <= 1'b1;
                keep   <= hold;
                cs_n   <= 1'b0;
            end else if (release_cs) begin
                cs_n <= 1'b1;
            end
        end else begin
            phase <= phase + 1'b1;
            if (at_rise) begin
                sclk <= 1'b1;
                rx   <= {rx[30:0], miso};
            end else if (phase == FALL) begin
                sclk  <= 1'b0;
                phase <= 8'd0;
                shift <= {shift[30:0], 1'b0};
                left  <= left - 1'b1;
                if (left == 6'd1) begin
                    active <= 1'b0;
                    cs_n   <= !keep;
                end
            end
        end

endmodule
