// One radix-2 stage of the single-path delay-feedback FFT.
//
// The stage holds the first half of each 2*DELAY block in its delay line and
// forms sum and difference with the second half. Sums leave at once, and
// differences go back into the delay line and leave while the next block fills
// it. ROTATE selects the second type of the radix-2^2 pair, which multiplies
// the last quarter of each 4*DELAY block by -j. Every register advances only
// on ce, so the stage counts ticks, not clock cycles.
module chan_sdf_stage #(
    parameter DELAY  = 128,
    parameter LOG    = 7,
    parameter ROTATE = 0
) (
    input                    clk,
    input                    rst,
    input                    ce,
    input                    in_live,
    input             [7:0]  in_position,
    input      signed [17:0] in_re,
    input      signed [17:0] in_im,
    output reg               out_live,
    output reg        [7:0]  out_position,
    output reg signed [17:0] out_re,
    output reg signed [17:0] out_im
);

    // Short lines keep differences exact and round them on the way out. Block
    // RAM lines are 36 bits wide, so those differences are rounded first.
    localparam RAW = DELAY <= 16;
    localparam [31:0] STEP = DELAY;

    wire second_half = in_position[LOG];
    wire rotate;

    generate
        if (ROTATE) begin : g_rotate
            assign rotate = in_position[LOG] & in_position[LOG + 1];
        end else begin : g_plain
            assign rotate = 1'b0;
        end
    endgenerate

    wire signed [18:0] held_re;
    wire signed [18:0] held_im;

    /* verilator lint_off UNUSEDSIGNAL */

    // a + b or a - b on one carry chain, the low bit carrying the subtract
    function signed [18:0] add_sub;
        input signed [18:0] a;
        input signed [17:0] b;
        input               subtract;
        reg          [19:0] sum;
        begin
            sum     = {a, 1'b1} + {{19{subtract}} ^ {b[17], b}, subtract};
            add_sub = sum[19:1];
        end
    endfunction

    function signed [17:0] round_half;
        input signed [18:0] value;
        reg   signed [18:0] biased;
        begin
            biased     = value + {18'd0, ~value[18]};
            round_half = biased[18:1];
        end
    endfunction

    /* verilator lint_on UNUSEDSIGNAL */

    // butterfly, -j folded into the operand selection
    wire signed [17:0] operand_re = rotate ? in_im : in_re;
    wire signed [17:0] operand_im = rotate ? in_re : in_im;
    wire signed [18:0] sum_re  = add_sub(held_re, operand_re, 1'b0);
    wire signed [18:0] diff_re = add_sub(held_re, operand_re, 1'b1);
    wire signed [18:0] sum_im  = add_sub(held_im, operand_im, rotate);
    wire signed [18:0] diff_im = add_sub(held_im, operand_im, ~rotate);

    // Values leaving the butterfly are kept at twice their size (one extra
    // fraction bit) and rounded half away from zero one tick later.
    reg signed [18:0] out_raw_re, out_raw_im;
    reg               live_1;
    reg         [7:0] position_1;

    always @(posedge clk) begin
        if (ce) begin
            if (second_half) begin
                out_raw_re <= sum_re;
                out_raw_im <= sum_im;
            end else if (RAW) begin
                out_raw_re <= held_re;
                out_raw_im <= held_im;
            end else begin
                out_raw_re <= {held_re[17:0], 1'b0};
                out_raw_im <= {held_im[17:0], 1'b0};
            end
            position_1 <= in_position - STEP[7:0];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            live_1   <= 1'b0;
            out_live <= 1'b0;
        end else if (ce) begin
            live_1   <= in_live;
            out_live <= live_1;
        end
    end

    always @(posedge clk) begin
        if (ce) begin
            out_re       <= round_half(out_raw_re);
            out_im       <= round_half(out_raw_im);
            out_position <= position_1;
        end
    end

    generate
        if (RAW) begin : g_exact
            wire [37:0] line_in = second_half ? {diff_re, diff_im}
                                              : {in_re[17], in_re, in_im[17], in_im};
            wire [37:0] line_out;

            chan_delay #(.LENGTH(DELAY), .LOG(LOG), .WIDTH(38)) delay_line (
                .clk(clk),
                .ce(ce),
                .in(line_in),
                .out(line_out)
            );

            assign held_re = line_out[37:19];
            assign held_im = line_out[18:0];
        end else begin : g_rounded
            reg signed [18:0] write_raw_re, write_raw_im;

            always @(posedge clk) begin
                if (ce) begin
                    write_raw_re <= second_half ? diff_re : {in_re, 1'b0};
                    write_raw_im <= second_half ? diff_im : {in_im, 1'b0};
                end
            end

            wire [35:0] line_in = {round_half(write_raw_re), round_half(write_raw_im)};
            wire [35:0] line_out;

            // The rounding tick takes one of the DELAY ticks of the loop.
            chan_delay #(.LENGTH(DELAY - 1), .LOG(LOG), .WIDTH(36)) delay_line (
                .clk(clk),
                .ce(ce),
                .in(line_in),
                .out(line_out)
            );

            assign held_re = {line_out[35], line_out[35:18]};
            assign held_im = {line_out[17], line_out[17:0]};
        end
    endgenerate

endmodule
