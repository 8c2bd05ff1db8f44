// 256-point radix-2^2 single-path delay-feedback FFT, natural order in,
// bit-reversed order out.
//
// Eight radix-2 stages halve the data each time, and twiddle multipliers
// follow stages 2, 4 and 6. The whole pipeline advances only on ce, one tick
// per input sample, so a frame stays inside until the samples behind it push
// it out. Each tick carries its stream position, and every stage takes its
// controls from the position of the sample in front of it.
module chan_fft #(
    parameter TABLE_DIR = "rtl/chan/"
) (
    input                clk,
    input                rst,
    input         [10:0] ce,
    input  signed [17:0] in_re,
    input  signed [17:0] in_im,
    output               out_live,
    output        [7:0]  out_position,
    output signed [17:0] out_re,
    output signed [17:0] out_im
);

    reg [7:0] in_position;

    always @(posedge clk) begin
        if (rst)
            in_position <= 8'd0;
        else if (ce[0])
            in_position <= in_position + 1'b1;
    end

    // stage links: 0 is the input, 11 the output
    wire              live     [0:11];
    wire        [7:0] position [0:11];
    wire signed [17:0] re      [0:11];
    wire signed [17:0] im      [0:11];

    assign live[0]     = 1'b1;
    assign position[0] = in_position;
    assign re[0]       = in_re;
    assign im[0]       = in_im;

    `define CHAN_LINK(n) \
        .in_live(live[n]), .in_position(position[n]), .in_re(re[n]), .in_im(im[n]), \
        .out_live(live[n+1]), .out_position(position[n+1]), .out_re(re[n+1]), .out_im(im[n+1])

    chan_sdf_stage #(.DELAY(128), .LOG(7), .ROTATE(0)) stage_1 (
        .clk(clk), .rst(rst), .ce(ce[0]), `CHAN_LINK(0));

    chan_sdf_stage #(.DELAY(64), .LOG(6), .ROTATE(1)) stage_2 (
        .clk(clk), .rst(rst), .ce(ce[1]), `CHAN_LINK(1));

    chan_twiddle #(.SIZE(256), .LOG(8), .TABLE({TABLE_DIR, "chan_twiddle256.hex"})) twiddle_1 (
        .clk(clk), .rst(rst), .ce(ce[2]), `CHAN_LINK(2));

    chan_sdf_stage #(.DELAY(32), .LOG(5), .ROTATE(0)) stage_3 (
        .clk(clk), .rst(rst), .ce(ce[3]), `CHAN_LINK(3));

    chan_sdf_stage #(.DELAY(16), .LOG(4), .ROTATE(1)) stage_4 (
        .clk(clk), .rst(rst), .ce(ce[4]), `CHAN_LINK(4));

    chan_twiddle #(.SIZE(64), .LOG(6), .TABLE({TABLE_DIR, "chan_twiddle64.hex"})) twiddle_2 (
        .clk(clk), .rst(rst), .ce(ce[5]), `CHAN_LINK(5));

    chan_sdf_stage #(.DELAY(8), .LOG(3), .ROTATE(0)) stage_5 (
        .clk(clk), .rst(rst), .ce(ce[6]), `CHAN_LINK(6));

    chan_sdf_stage #(.DELAY(4), .LOG(2), .ROTATE(1)) stage_6 (
        .clk(clk), .rst(rst), .ce(ce[7]), `CHAN_LINK(7));

    chan_twiddle #(.SIZE(16), .LOG(4), .TABLE({TABLE_DIR, "chan_twiddle16.hex"})) twiddle_3 (
        .clk(clk), .rst(rst), .ce(ce[8]), `CHAN_LINK(8));

    chan_sdf_stage #(.DELAY(2), .LOG(1), .ROTATE(0)) stage_7 (
        .clk(clk), .rst(rst), .ce(ce[9]), `CHAN_LINK(9));

    chan_sdf_stage #(.DELAY(1), .LOG(0), .ROTATE(1)) stage_8 (
        .clk(clk), .rst(rst), .ce(ce[10]), `CHAN_LINK(10));

    `undef CHAN_LINK

    assign out_live     = live[11];
    assign out_position = position[11];
    assign out_re       = re[11];
    assign out_im       = im[11];

endmodule
