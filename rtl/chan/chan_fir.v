// Polyphase filter: the input history, the prototype coefficients and the
// sixteen multipliers that form one branch per cycle.
//
// History block b sits in bank b mod 16 and slot (b div 16) mod 2, and banks
// 2i and 2i+1 share RAM i, so the eight taps of a branch land in eight
// different RAMs. Block numbers here count blocks written since reset, not ADC
// blocks. The prototype is symmetric, so each coefficient ROM keeps only its
// first half and serves two taps on its two ports.
module chan_fir #(
    parameter TABLE_DIR = "rtl/chan/"
) (
    input                    clk,
    input                    rst,

    // history writes
    input             [7:0]  write_enable,
    input             [8:0]  write_address,
    input             [23:0] write_data,

    // branch requests
    input                    issue_valid,
    input             [7:0]  issue_branch,
    input             [4:0]  issue_newest,
    input                    issue_odd,

    output            [11:0] out_ce,
    output reg signed [17:0] out_re,
    output reg signed [17:0] out_im
);

    // Branch p takes offset j = p + 128 from the oldest sample of the frame.
    // In odd frames it takes j = p instead, which negates the odd bins and so
    // applies the (-1)^(k m) sign before the FFT.
    wire [7:0] offset = {issue_branch[7] ^ ~issue_odd, issue_branch[6:0]};
    wire [4:0] base   = issue_newest - 5'd15 + {4'd0, offset[7]};

    reg  [8:0] valid_pipe;
    reg  [8:0] read_address  [0:7];
    reg  [9:0] coeff_address [0:7];

    genvar r;
    generate
        for (r = 0; r < 8; r = r + 1) begin : g_tap_address
            wire [2:0]  ram   = r;
            wire [2:0]  tap   = ram - base[3:1];
            /* verilator lint_off UNUSEDSIGNAL */
            wire [3:0]  bank  = {1'b0, base[3:1]} + {1'b0, tap};
            /* verilator lint_on UNUSEDSIGNAL */
            wire        slot  = base[4] ^ bank[3];
            wire [10:0] index = {tap, offset};

            always @(posedge clk) begin
                read_address[r]  <= {slot, base[0], offset[6:0]};
                coeff_address[r] <= index[10] ? ~index[9:0] : index[9:0];
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (rst)
            valid_pipe <= 9'd0;
        else
            valid_pipe <= {valid_pipe[7:0], issue_valid};
    end

    // history RAMs and coefficient ROMs, each read registered once more
    reg        [23:0] sample_1 [0:7];
    reg        [17:0] coeff_1  [0:7];
    reg        [23:0] sample_2 [0:7];
    reg        [17:0] coeff_2  [0:7];

    generate
        for (r = 0; r < 8; r = r + 1) begin : g_history
            reg [23:0] history [0:511];

            always @(posedge clk)
                if (write_enable[r])
                    history[write_address] <= write_data;

            always @(posedge clk) begin
                sample_1[r] <= history[read_address[r]];
                sample_2[r] <= sample_1[r];
            end
        end

        for (r = 0; r < 4; r = r + 1) begin : g_coeff
            reg [17:0] coeff_rom [0:1023];

            initial $readmemh({TABLE_DIR, "chan_coeff.hex"}, coeff_rom);

            always @(posedge clk) begin
                coeff_1[2*r]   <= coeff_rom[coeff_address[2*r]];
                coeff_1[2*r+1] <= coeff_rom[coeff_address[2*r+1]];
                coeff_2[2*r]   <= coeff_1[2*r];
                coeff_2[2*r+1] <= coeff_1[2*r+1];
            end
        end
    endgenerate

    // multipliers with registered inputs and outputs
    wire signed [29:0] product_re [0:7];
    wire signed [29:0] product_im [0:7];

    generate
        for (r = 0; r < 8; r = r + 1) begin : g_mult
            chan_multiply #(.A_WIDTH(12), .B_WIDTH(18)) multiply_re (
                .clk(clk),
                .ce(1'b1),
                .a(sample_2[r][23:12]),
                .b(coeff_2[r]),
                .product(product_re[r])
            );

            chan_multiply #(.A_WIDTH(12), .B_WIDTH(18)) multiply_im (
                .clk(clk),
                .ce(1'b1),
                .a(sample_2[r][11:0]),
                .b(coeff_2[r]),
                .product(product_im[r])
            );
        end
    endgenerate

    // Adder tree. No partial sum can pass 2^28, because the generator bounds
    // every branch's absolute coefficient sum by 2^17 - 1, so 30 bits hold it.
    reg signed [29:0] level1_re [0:3];
    reg signed [29:0] level1_im [0:3];
    reg signed [29:0] level2_re [0:1];
    reg signed [29:0] level2_im [0:1];
    reg signed [29:0] total_re, total_im;
    integer k;

    always @(posedge clk) begin
        for (k = 0; k < 4; k = k + 1) begin
            level1_re[k] <= product_re[2*k] + product_re[2*k+1];
            level1_im[k] <= product_im[2*k] + product_im[2*k+1];
        end
        for (k = 0; k < 2; k = k + 1) begin
            level2_re[k] <= level1_re[2*k] + level1_re[2*k+1];
            level2_im[k] <= level1_im[2*k] + level1_im[2*k+1];
        end
        total_re <= level2_re[0] + level2_re[1];
        total_im <= level2_im[0] + level2_im[1];
    end

    // drop 11 bits, half away from zero
    /* verilator lint_off UNUSEDSIGNAL */
    function signed [17:0] round_11;
        input signed [29:0] value;
        reg   signed [29:0] biased;
        begin
            biased   = value + 30'sd1023 + {29'd0, ~value[29]};
            round_11 = biased[28:11];
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        out_re <= round_11(total_re);
        out_im <= round_11(total_im);
    end

    generate
        for (r = 0; r < 12; r = r + 1) begin : g_tick
            chan_tick tick (
                .clk(clk),
                .rst(rst),
                .in(valid_pipe[8]),
                .out(out_ce[r])
            );
        end
    endgenerate

endmodule
