// Twiddle multiplier between radix-2^2 stage pairs.
//
// The table holds W_SIZE^(e n) for every stream position, with e = 0, 2, 1, 3
// over the four quarters. Products are rounded half away from zero at 2^-16
// and saturated to +-(2^17 - 1), so later negation cannot overflow.
module chan_twiddle #(
    parameter SIZE  = 256,
    parameter LOG   = 8,
    parameter TABLE = "chan_twiddle256.hex"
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

    // table read, block RAM for the largest table only
    reg        [35:0] factor_1;
    reg signed [17:0] data_re_1, data_im_1;

    generate
        if (SIZE >= 256) begin : g_block
            reg [35:0] table_rom [0:SIZE - 1];

            initial $readmemh(TABLE, table_rom);

            always @(posedge clk)
                if (ce)
                    factor_1 <= table_rom[in_position[LOG-1:0]];
        end else begin : g_logic
            (* ram_style = "logic" *)
            reg [35:0] table_rom [0:SIZE - 1];

            initial $readmemh(TABLE, table_rom);

            always @(posedge clk)
                if (ce)
                    factor_1 <= table_rom[in_position[LOG-1:0]];
        end
    endgenerate

    always @(posedge clk) begin
        if (ce) begin
            data_re_1 <= in_re;
            data_im_1 <= in_im;
        end
    end

    // products, each multiplier with its own input registers
    wire signed [35:0] product_rr, product_ii, product_ri, product_ir;

    chan_multiply multiply_rr (.clk(clk), .ce(ce), .a(data_re_1), .b(factor_1[35:18]), .product(product_rr));
    chan_multiply multiply_ii (.clk(clk), .ce(ce), .a(data_im_1), .b(factor_1[17:0]),  .product(product_ii));
    chan_multiply multiply_ri (.clk(clk), .ce(ce), .a(data_re_1), .b(factor_1[17:0]),  .product(product_ri));
    chan_multiply multiply_ir (.clk(clk), .ce(ce), .a(data_im_1), .b(factor_1[35:18]), .product(product_ir));

    reg signed [36:0] full_re, full_im;

    always @(posedge clk) begin
        if (ce) begin
            full_re <= product_rr - product_ii;
            full_im <= product_ri + product_ir;
        end
    end

    // Round half away from zero: a tie rounds up only for a positive value.
    function signed [20:0] round_16;
        input signed [36:0] value;
        reg                 carry;
        begin
            carry    = value[15] & ((|value[14:0]) | ~value[36]);
            round_16 = value[36:16] + {20'd0, carry};
        end
    endfunction

    reg signed [20:0] rounded_re, rounded_im;

    always @(posedge clk) begin
        if (ce) begin
            rounded_re <= round_16(full_re);
            rounded_im <= round_16(full_im);
        end
    end

    // Both limits are written as the sign and its inverse rather than as
    // constants, so that synthesis makes no reset net of its own for the
    // output bits, which the placer left far from their logic.
    function signed [17:0] saturate;
        input signed [20:0] value;
        reg over;
        begin
            over = (~value[20] & (|value[19:17])) | (value[20] & (~&value[19:17] | ~|value[16:0]));
            saturate = over ? {value[20], {16{~value[20]}}, 1'b1} : value[17:0];
        end
    endfunction

    always @(posedge clk) begin
        if (ce) begin
            out_re <= saturate(rounded_re);
            out_im <= saturate(rounded_im);
        end
    end

    // position and fill state follow the seven data ticks
    reg [7:0] position_pipe [0:5];
    reg [5:0] live_pipe;
    integer k;

    always @(posedge clk) begin
        if (ce) begin
            position_pipe[0] <= in_position;
            for (k = 1; k < 6; k = k + 1)
                position_pipe[k] <= position_pipe[k - 1];
            out_position <= position_pipe[5];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            live_pipe <= 6'd0;
            out_live  <= 1'b0;
        end else if (ce) begin
            live_pipe <= {live_pipe[4:0], in_live};
            out_live  <= live_pipe[5];
        end
    end

endmodule
