// Synchronization-burst engine. A job fetches the SCH window from the ring and finds the
// burst, its five channel taps and its residual frequency on a half-bit grid, twice, so that
// the second pass runs at the measured frequency. A 16-state MLSE and the K=5 decoder share
// one add-compare-select unit, and one record returns BSIC, frame number, timing and levels.
// All arithmetic goes through one pipeline with two multipliers, fed one operation per cycle.
module sch_engine (
    input wire clk,
    input wire rst,

    input wire jb_valid,
    output wire jb_ready,
    input wire [2:0] jb_kind,
    input wire [5:0] jb_context,
    input wire [7:0] jb_channel,
    input wire [47:0] jb_start,
    input wire [15:0] jb_frequency,
    /* verilator lint_off UNUSEDSIGNAL */
    input wire [3:0] jb_slot,
    input wire [1:0] jb_burst,
    input wire fr_first,
    input wire fr_last,
    /* verilator lint_on UNUSEDSIGNAL */
    input wire [7:0] jb_epoch,

    output reg fq_valid,
    input wire fq_ready,
    output reg [3:0] fq_tag,
    output reg [7:0] fq_channel,
    output reg [39:0] fq_time,
    output reg [7:0] fq_count,

    input wire fr_valid,
    output wire fr_ready,
    input wire [3:0] fr_tag,
    input wire [35:0] fr_data,
    input wire fr_stale,

    output reg er_valid,
    input wire er_ready,
    output reg [31:0] er_data,
    output reg er_first,
    output reg er_last,

    input wire rg_request,
    input wire rg_write,
    input wire [11:0] rg_address,
    /* verilator lint_off UNUSEDSIGNAL */
    input wire [31:0] rg_write_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg rg_reply,
    output reg [31:0] rg_read_data
);

    // Gain code at which a ring byte is bits 7:0 of the 18-bit channel sample
    parameter integer GAIN_ZERO = 10;
    parameter integer FETCH_TIMEOUT = 7680;
    // Grid sample 0 against 4096 jb_start, in 1/4096 ADC sample, channelizer delay included
    parameter signed [59:0] GRID_ACQUISITION = -60'sd6394266;
    parameter signed [59:0] GRID_TRACKING = 60'sd2897731;

    localparam [63:0] TRAINING = 64'hd86ea2b4f020469d;
    localparam [29:0] HALF_BIT = 30'd387167;
    // Word origin of the fetch, three channel samples before grid sample 0, in 4096ths of
    // an ADC sample. The low 12 bits are constant, so one 48-bit add gives the request.
    localparam signed [59:0] ORIGIN_ACQUISITION = GRID_ACQUISITION - 60'sd1572864;
    localparam signed [59:0] ORIGIN_TRACKING = GRID_TRACKING - 60'sd1572864;
    // Last grid sample plus four channel samples and one word, rounded to words
    localparam [29:0] SPAN_ACQUISITION = 30'd135508450 + 30'd3145728;
    localparam [29:0] SPAN_TRACKING = 30'd116924434 + 30'd3145728;
    localparam signed [17:0] GAIN_OFFSET = 18'sd13312 - GAIN_ZERO[8:0] * 18'sd512;

    // Pipeline operations
    localparam [4:0] OP_NONE = 5'd0, OP_INTERP = 5'd1, OP_SIN = 5'd2, OP_ROT_I = 5'd3, OP_ROT_Q = 5'd4,
                     OP_CORR = 5'd5, OP_SQUARE = 5'd6, OP_SCALE = 5'd7, OP_SCALE_TAP = 5'd8, OP_BRANCH = 5'd9,
                     OP_SOFT = 5'd10, OP_Z_RE = 5'd11, OP_Z_IM = 5'd12, OP_SIGNAL = 5'd13, OP_NOISE = 5'd14,
                     OP_ZZ_RE = 5'd15, OP_ZZ_IM = 5'd16, OP_SCALAR = 5'd17, OP_SQUARE_SECOND = 5'd18,
                     OP_NCO = 5'd19;

    // Sequencer states, one-hot. Each name is the index of its bit.
    localparam integer STATES = 76;
    localparam integer
        S_IDLE = 0, S_SETUP0 = 1, S_SETUP1 = 2, S_SETUP2 = 3, S_REQUEST = 4, S_FETCH = 5,
        S_TRAIN = 6, S_NCO = 7, S_NCO_DONE = 8, S_INTERP = 9, S_CORR = 10, S_SCAN_WINDOW = 11,
        S_SCAN_WINDOW_DONE = 12, S_SCAN_PEAK = 13, S_FRACTION = 14, S_FRACTION_DONE = 15,
        S_SCALE = 16, S_TAPS = 17, S_SCALE_PASS = 18, S_Z = 19, S_Z_LATCH = 20, S_SIGNAL = 21,
        S_SIGNAL_DONE = 22, S_ZZ = 23, S_ZZ_DONE = 24, S_ESTIMATE = 25, S_ESTIMATE_DONE = 26,
        S_TIMING = 27, S_TIMING_DONE = 28, S_POWER = 29, S_POWER_LOG = 30, S_POWER_SCALE = 31,
        S_POWER_DONE = 32, S_SNR_SCALE = 33, S_SNR_DONE = 34, S_DETECT = 35, S_EQ_START = 36,
        S_EQ_OBSERVE = 37, S_EQ_BRANCH = 38, S_EQ_STEP = 39, S_EQ_SAVE = 40, S_TRACE = 41,
        S_FILL = 42, S_SOFT = 43, S_DECODE = 44, S_DECODE_LOAD = 45, S_DECODE_BRANCH = 46,
        S_DECODE_STEP = 47, S_DECODE_TRACE = 48, S_PARITY = 49, S_FRAME0 = 50, S_FRAME1 = 51,
        S_FRAME_DONE = 52, S_RESULT = 53, S_DRAIN = 54, S_NORMALIZE = 55, S_DIVIDE_START = 56,
        S_DIVIDE = 57, S_LOG = 58, S_LOG_SHIFT = 59, S_FAIL = 60, S_EQ_WAIT = 61,
        S_DIVIDE_ZERO = 62, S_FRAME_SECOND = 63, S_FRAME_ISSUE = 64, S_FRACTION_ISSUE = 65,
        S_FRACTION_SETUP = 66, S_ESTIMATE_APPLY = 67, S_ENERGY = 68, S_ENERGY_LOG = 69,
        S_SIGNAL_LOG = 70, S_NOISE_LOG = 71, S_COMPARE = 72, S_ZZ_FLIPPED = 73,
        S_FRAME_SUM = 74, S_FRAME_WRAP = 75;

    integer k;

    function [STATES-1:0] one_hot;
        input integer index;
        begin
            one_hot = {{(STATES - 1){1'b0}}, 1'b1} << index;
        end
    endfunction

    // The tag survives a reset, so late words of an aborted fetch cannot match the next one
    initial
        fq_tag = 4'd0;

    // Job
    reg [2:0] kind;
    reg [5:0] job_context;
    reg [7:0] channel;
    reg [47:0] start;
    reg signed [15:0] job_frequency;
    reg [7:0] epoch;
    reg acquisition;
    // Last correlation lag, last window lag and nominal lag plus four, per kind
    reg [8:0] lag_last;
    reg [8:0] window_last;
    reg [6:0] nominal_offset;
    reg [8:0] sample_count;

    reg [STATES-1:0] state;
    reg job_ready;
    reg [STATES-1:0] return_state;
    reg [7:0] status;
    reg pass;

    // Memories
    reg [35:0] raw_memory [0:255];
    reg [35:0] sample_memory [0:511];
    reg [15:0] work_memory [0:511];

    reg [7:0] raw_read_address;
    reg [35:0] raw_read;
    reg raw_write;
    reg [7:0] raw_write_address;
    reg [35:0] raw_write_data;

    reg [8:0] sample_read_address;
    reg [35:0] sample_read;
    reg interp_write;
    reg [8:0] interp_address;
    reg write_small;
    reg tap_write;
    reg [2:0] tap_index;

    reg [8:0] work_read_address;
    reg [15:0] work_read;
    reg work_write;
    reg [8:0] work_write_address;
    reg [15:0] work_write_data;

    reg [9:0] rom_address;
    wire [15:0] rom_data;

    always @(posedge clk) begin
        if (raw_write)
            raw_memory[raw_write_address] <= raw_write_data;
        raw_read <= raw_memory[raw_read_address];
    end

    always @(posedge clk) begin
        if (work_write)
            work_memory[work_write_address] <= work_write_data;
        work_read <= work_memory[work_read_address];
    end

    sch_rom rom (
        .clk(clk),
        .address(rom_address),
        .data(rom_data)
    );

    // Pipeline control. Stage B sees the memory outputs, C registered copies, D the
    // operands, E the products, F the product sum and G the accumulators.
    reg [4:0] op_b, op_c, op_d, op_e, op_f, op_g;
    reg clear_b, clear_c, clear_d, clear_e, clear_f;
    reg last_b, last_c, last_d, last_e, last_f, last_g;
    reg kill_b, kill_c, kill_d;
    reg negate_b, negate_c, negate_d, negate_e, negate_f, negate_g;
    reg quadrature_b, quadrature_c, quadrature_d, quadrature_e, quadrature_f, quadrature_g;
    reg half_b, half_c;
    reg sign_b, sign_c, sign_d;
    reg [2:0] tap_b, tap_c, tap_d;
    reg [8:0] index_b, index_c, index_d, index_e, index_f, index_g;
    reg [4:0] bits_b, mask_b;
    reg write_b, write_c, write_d, write_e, write_f, write_g;

    reg [4:0] issue_op;
    reg issue_clear, issue_last, issue_kill, issue_half, issue_sign, issue_write, issue_negate, issue_quadrature;
    reg [4:0] issue_bits, issue_mask;
    reg [2:0] issue_tap;
    reg [8:0] issue_index;

    reg scan_check;
    reg scan_compare, scan_update, scan_greater;
    wire pipe_busy = (issue_op != OP_NONE) || (op_b != OP_NONE) || (op_c != OP_NONE) ||
                     (op_d != OP_NONE) || (op_e != OP_NONE) || (op_f != OP_NONE) || (op_g != OP_NONE) ||
                     scan_check || scan_compare || scan_update;

    // Datapath registers
    reg [3:0] gain_min;
    reg [4:0] scale;
    reg signed [8:0] tap_i [0:4];
    reg signed [8:0] tap_q [0:4];

    reg [35:0] raw_held;
    reg [35:0] sample_held;
    reg [15:0] rom_held;
    reg signed [11:0] x_i, x_q;
    reg signed [15:0] coefficient;
    reg signed [17:0] data_i, data_q;
    reg signed [11:0] part_i [0:2];
    reg signed [11:0] part_q [0:2];
    reg signed [11:0] replica_i, replica_q;
    reg signed [15:0] sine, cosine;
    reg signed [17:0] rotate_i, rotate_q;
    reg signed [17:0] interp_i, interp_q;

    reg signed [17:0] a0, b0, a1, b1;
    reg signed [35:0] p0, p1;
    reg signed [36:0] product_sum;
    reg signed [39:0] acc0, acc1;

    reg signed [17:0] scalar_x, scalar_y;
    reg signed [17:0] z1_i, z1_q, z2_i, z2_q;

    // Branch metrics go to the trellis in the order s, 16 + s
    reg branch_valid;
    reg [4:0] branch_index;
    reg [6:0] branch_value;

    // Scan tracking
    reg scan_first;
    reg scan_reset;
    reg [6:0] scan_lag;
    reg signed [39:0] best;
    reg [6:0] best_lag;

    // Replica, sum of five signed taps. A negated tap is its complement plus one, so the
    // ones go in as a small count and no term needs its own carry chain.
    reg [8:0] term_i [0:4];
    reg [8:0] term_q [0:4];
    reg [2:0] negations;
    always @* begin
        negations = 3'd0;
        for (k = 0; k < 5; k = k + 1) begin
            term_i[k] = mask_b[k] ? 9'd0 : (tap_i[k] ^ {9{bits_b[k]}});
            term_q[k] = mask_b[k] ? 9'd0 : (tap_q[k] ^ {9{bits_b[k]}});
            negations = negations + {2'b00, bits_b[k] & ~mask_b[k]};
        end
    end
    function signed [11:0] widen9;
        input [8:0] value;
        begin
            widen9 = {{3{value[8]}}, value};
        end
    endfunction

    // Stage C and D signals
    wire [7:0] raw_i = half_c ? raw_held[31:24] : raw_held[15:8];
    wire [7:0] raw_q = half_c ? raw_held[23:16] : raw_held[7:0];
    wire [3:0] raw_shift = raw_held[35:32] - gain_min;
    wire signed [11:0] raw_wide_i = {raw_i, 4'b0000};
    wire signed [11:0] raw_wide_q = {raw_q, 4'b0000};
    wire signed [17:0] held_i = sample_held[35:18];
    wire signed [17:0] held_q = sample_held[17:0];
    // Scaling multiplies by 2^(14 - scale) and rounds in the accumulator like the rotation
    wire signed [17:0] scale_unit = 18'sd16384 >>> scale;

    // The equalizer holds the observation's address over its 32 branches, so every
    // error is taken against the sample read
    wire signed [17:0] error_i = data_i - {{6{replica_i[11]}}, replica_i};
    wire signed [17:0] error_q = data_q - {{6{replica_q[11]}}, replica_q};
    wire signed [17:0] replica_wide_i = {{6{replica_i[11]}}, replica_i};
    wire signed [17:0] replica_wide_q = {{6{replica_q[11]}}, replica_q};
    // The correlation is scaled by 256, so that it leaves the accumulators in the same
    // bits as the rotation and both write back without a data mux
    wire signed [17:0] unit = sign_d ? -18'sd256 : 18'sd256;
    wire signed [17:0] coefficient_wide = {{2{coefficient[15]}}, coefficient};
    wire signed [17:0] sine_wide = {{2{sine[15]}}, sine};
    wire signed [17:0] cosine_wide = {{2{cosine[15]}}, cosine};
    wire signed [17:0] tap_wide_i = {{9{tap_i[tap_d][8]}}, tap_i[tap_d]};
    wire signed [17:0] tap_wide_q = {{9{tap_q[tap_d][8]}}, tap_q[tap_d]};

    function signed [8:0] saturate9;
        input signed [17:0] value;
        begin
            if (value[17:8] == {10{value[17]}})
                saturate9 = value[8:0];
            else
                saturate9 = value[17] ? -9'sd256 : 9'sd255;
        end
    endfunction

    // Saturation tests the bits above the sign instead of comparing
    function signed [17:0] saturate18;
        input signed [39:0] value;
        begin
            if (value[39:17] == {23{value[39]}})
                saturate18 = value[17:0];
            else
                saturate18 = value[39] ? -18'sd131072 : 18'sd131071;
        end
    endfunction

    function signed [15:0] saturate16;
        input signed [31:0] value;
        begin
            if (value[31:15] == {17{value[31]}})
                saturate16 = value[15:0];
            else
                saturate16 = value[31] ? -16'sd32768 : 16'sd32767;
        end
    endfunction

    function [7:0] log_fraction;
        input [3:0] mantissa;
        begin
            case (mantissa)
                4'd0: log_fraction = 8'd11;
                4'd1: log_fraction = 8'd33;
                4'd2: log_fraction = 8'd54;
                4'd3: log_fraction = 8'd73;
                4'd4: log_fraction = 8'd92;
                4'd5: log_fraction = 8'd109;
                4'd6: log_fraction = 8'd126;
                4'd7: log_fraction = 8'd142;
                4'd8: log_fraction = 8'd157;
                4'd9: log_fraction = 8'd172;
                4'd10: log_fraction = 8'd186;
                4'd11: log_fraction = 8'd200;
                4'd12: log_fraction = 8'd213;
                4'd13: log_fraction = 8'd226;
                4'd14: log_fraction = 8'd238;
                default: log_fraction = 8'd250;
            endcase
        end
    endfunction

    // Stage G: one adder per accumulator, rounding constants loaded on clear
    // Operations on I and Q samples issue the Q half as its own operation, which goes to acc1
    wire second_g = quadrature_g || (op_g == OP_ROT_Q) || (op_g == OP_Z_IM) || (op_g == OP_ZZ_IM) || (op_g == OP_NOISE) ||
                    (op_g == OP_SQUARE_SECOND);
    wire subtract_f = (op_f == OP_ROT_I) || (op_f == OP_Z_IM) || (op_f == OP_ZZ_IM);
    reg clear_g;
    reg signed [39:0] round_g;
    always @* begin
        case (op_g)
            OP_INTERP: round_g = 40'sd2048;
            OP_SOFT: round_g = 40'sd128;
            OP_ROT_I, OP_ROT_Q, OP_CORR, OP_SCALE, OP_SCALE_TAP: round_g = 40'sd8192;
            // Floor of the negated product in bits 32:9, less the quarter turn per half bit
            OP_NCO: round_g = 40'sd511 - 40'sd1073741824;
            // Floor of a negated estimate in bits 27:12
            OP_SCALAR: round_g = negate_g ? 40'sd4095 : 40'sd0;
            default: round_g = 40'sd0;
        endcase
    end
    wire signed [39:0] base = clear_g ? round_g : second_g ? acc1 : acc0;
    wire [39:0] addend = {{3{product_sum[36]}}, product_sum};
    // A negated term subtracts, with its carry in through a spare low bit
    /* verilator lint_off UNUSEDSIGNAL */
    wire [40:0] sum = {base, 1'b1} + {addend ^ {40{negate_g}}, negate_g};
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [39:0] next = sum[40:1];
    // Soft value clamped to +-31 from the settled accumulator, over two cycles
    reg soft_pending, soft_settled;
    reg soft_negative;
    reg [1:0] soft_ones, soft_zeros;
    reg [5:0] soft_low;
    wire soft_fits = ((&soft_ones) || (&soft_zeros)) && (soft_low != 6'b100000);
    wire [5:0] soft_clamped = soft_fits ? soft_low : (soft_negative ? 6'b100001 : 6'b011111);

    // Pipeline control
    always @(posedge clk) begin
        op_b <= issue_op;
        clear_b <= issue_clear;
        last_b <= issue_last;
        kill_b <= issue_kill;
        negate_b <= issue_negate;
        quadrature_b <= issue_quadrature;
        half_b <= issue_half;
        sign_b <= issue_sign;
        tap_b <= issue_tap;
        bits_b <= issue_bits;
        mask_b <= issue_mask;
        index_b <= issue_index;
        write_b <= issue_write;

        op_c <= op_b;
        clear_c <= clear_b;
        last_c <= last_b;
        kill_c <= kill_b;
        negate_c <= negate_b;
        quadrature_c <= quadrature_b;
        half_c <= half_b;
        sign_c <= sign_b;
        tap_c <= tap_b;
        index_c <= index_b;
        write_c <= write_b;

        op_d <= op_c;
        clear_d <= clear_c;
        last_d <= last_c;
        kill_d <= kill_c;
        negate_d <= negate_c;
        negate_e <= negate_d;
        negate_f <= negate_e;
        negate_g <= negate_f;
        quadrature_d <= quadrature_c;
        quadrature_e <= quadrature_d;
        quadrature_f <= quadrature_e;
        quadrature_g <= quadrature_f;
        sign_d <= sign_c;
        tap_d <= tap_c;
        index_d <= index_c;
        write_d <= write_c;

        op_e <= op_d;
        clear_e <= clear_d;
        last_e <= last_d;
        index_e <= index_d;
        write_e <= write_d;

        op_f <= op_e;
        clear_f <= clear_e;
        last_f <= last_e;
        index_f <= index_e;
        write_f <= write_e;

        op_g <= op_f;
        clear_g <= clear_f;
        last_g <= last_f;
        index_g <= index_f;
        write_g <= write_f;

        if (rst) begin
            op_b <= OP_NONE;
            op_c <= OP_NONE;
            op_d <= OP_NONE;
            op_e <= OP_NONE;
            op_f <= OP_NONE;
            op_g <= OP_NONE;
        end
    end

    // Stage B, memory outputs held and the replica's partial sums
    always @(posedge clk) begin
        raw_held <= raw_read;
        sample_held <= sample_read;
        rom_held <= rom_data;
        part_i[0] <= widen9(term_i[0]) + widen9(term_i[1]);
        part_q[0] <= widen9(term_q[0]) + widen9(term_q[1]);
        part_i[1] <= widen9(term_i[2]) + widen9(term_i[3]);
        part_q[1] <= widen9(term_q[2]) + widen9(term_q[3]);
        part_i[2] <= widen9(term_i[4]) + {9'd0, negations};
        part_q[2] <= widen9(term_q[4]) + {9'd0, negations};
    end

    // Stage C
    always @(posedge clk) begin
        x_i <= raw_wide_i >>> raw_shift;
        x_q <= raw_wide_q >>> raw_shift;
        coefficient <= rom_held;
        data_i <= held_i;
        data_q <= held_q;
        replica_i <= part_i[0] + part_i[1] + part_i[2];
        replica_q <= part_q[0] + part_q[1] + part_q[2];
        if (op_c == OP_SIN) begin
            sine <= rom_held;
            rotate_i <= interp_i;
            rotate_q <= interp_q;
        end
        if (op_c == OP_ROT_I)
            cosine <= rom_held;
    end

    // Stage D
    always @(posedge clk) begin
        case (op_d)
            OP_INTERP: begin
                a0 <= quadrature_d ? 18'sd0 : {{6{x_i[11]}}, x_i};
                b0 <= coefficient_wide;
                a1 <= quadrature_d ? {{6{x_q[11]}}, x_q} : 18'sd0;
                b1 <= coefficient_wide;
            end
            OP_ROT_I: begin
                a0 <= rotate_i;
                b0 <= cosine_wide;
                a1 <= rotate_q;
                b1 <= sine_wide;
            end
            OP_ROT_Q: begin
                a0 <= rotate_i;
                b0 <= sine_wide;
                a1 <= rotate_q;
                b1 <= cosine_wide;
            end
            OP_SCALE, OP_SCALE_TAP: begin
                a0 <= quadrature_d ? 18'sd0 : data_i;
                b0 <= scale_unit;
                a1 <= quadrature_d ? data_q : 18'sd0;
                b1 <= scale_unit;
            end
            OP_CORR: begin
                a0 <= quadrature_d ? 18'sd0 : data_i;
                b0 <= unit;
                a1 <= quadrature_d ? data_q : 18'sd0;
                b1 <= unit;
            end
            OP_BRANCH, OP_NOISE: begin
                a0 <= error_i;
                b0 <= error_i;
                a1 <= error_q;
                b1 <= error_q;
            end
            OP_SOFT: begin
                a0 <= kill_d ? 18'sd0 : tap_wide_i;
                b0 <= error_i;
                a1 <= kill_d ? 18'sd0 : tap_wide_q;
                b1 <= error_q;
            end
            OP_Z_RE: begin
                a0 <= data_i;
                b0 <= replica_wide_i;
                a1 <= data_q;
                b1 <= replica_wide_q;
            end
            OP_Z_IM: begin
                a0 <= data_q;
                b0 <= replica_wide_i;
                a1 <= data_i;
                b1 <= replica_wide_q;
            end
            OP_SIGNAL: begin
                a0 <= replica_wide_i;
                b0 <= replica_wide_i;
                a1 <= replica_wide_q;
                b1 <= replica_wide_q;
            end
            OP_ZZ_RE: begin
                a0 <= z2_i;
                b0 <= z1_i;
                a1 <= z2_q;
                b1 <= z1_q;
            end
            OP_ZZ_IM: begin
                a0 <= z2_i;
                b0 <= z1_q;
                a1 <= z2_q;
                b1 <= z1_i;
            end
            OP_SCALAR, OP_NCO: begin
                a0 <= scalar_x;
                b0 <= scalar_y;
                a1 <= 18'sd0;
                b1 <= 18'sd0;
            end
            default: begin
                a0 <= data_i;
                b0 <= data_i;
                a1 <= data_q;
                b1 <= data_q;
            end
        endcase
    end

    // Stages E and F. The difference is a sum with p1 inverted and a carry in through a
    // spare low bit, which keeps it to one carry chain.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [37:0] product_total = {p0[35], p0, 1'b1} + {{p1[35], p1} ^ {37{subtract_f}}, subtract_f};
    /* verilator lint_on UNUSEDSIGNAL */
    always @(posedge clk) begin
        p0 <= a0 * b0;
        p1 <= a1 * b1;
        product_sum <= product_total[37:1];
    end

    // Stage G and the writes of stages D and G
    reg soft_write;
    reg [8:0] soft_address;
    reg [5:0] soft_data;
    reg decoder_write;
    reg [4:0] decoder_index;
    reg [6:0] decoder_value;

    always @(posedge clk) begin
        soft_write <= 1'b0;
        interp_write <= 1'b0;
        scan_check <= 1'b0;

        if (op_g != OP_NONE && op_g != OP_BRANCH) begin
            if (second_g)
                acc1 <= next;
            else
                acc0 <= next;
        end
        if (op_g == OP_INTERP && last_g) begin
            interp_i <= acc0[29:12];
            interp_q <= next[29:12];
        end
        write_small <= 1'b0;
        tap_write <= 1'b0;
        if (op_g == OP_CORR && last_g) begin
            interp_write <= 1'b1;
            interp_address <= 9'd384 + index_g;
        end
        if (op_g == OP_ROT_Q) begin
            interp_write <= 1'b1;
            interp_address <= index_g;
        end
        if (op_g == OP_SCALE && quadrature_g) begin
            interp_write <= 1'b1;
            interp_address <= index_g;
            write_small <= 1'b1;
        end
        if (op_g == OP_SCALE_TAP && quadrature_g) begin
            tap_write <= 1'b1;
            tap_index <= index_g[2:0];
        end
        soft_pending <= op_g == OP_SOFT && last_g && write_g;
        if (op_g == OP_SOFT && last_g)
            soft_address <= {1'b1, index_g[7:0]};
        soft_settled <= soft_pending;
        if (soft_pending) begin
            soft_ones <= {&acc0[39:26], &acc0[25:13]};
            soft_zeros <= {~|acc0[39:26], ~|acc0[25:13]};
            soft_negative <= acc0[39];
            soft_low <= acc0[13:8];
        end
        if (soft_settled) begin
            soft_write <= 1'b1;
            soft_data <= soft_clamped;
        end
        if (op_g == OP_SQUARE && last_g && write_g) begin
            scan_check <= 1'b1;
            scan_lag <= index_g[6:0];
        end
        branch_valid <= (op_g == OP_BRANCH) || decoder_write;
        if (op_g == OP_BRANCH) begin
            branch_index <= index_g[4:0];
            branch_value <= (product_sum[36:14] != 23'd0) ? 7'd127 : product_sum[13:7];
        end else begin
            branch_index <= decoder_index;
            branch_value <= decoder_value;
        end
    end

    // Scan tracking. The window energy is held, compared and taken over in three cycles,
    // which needs windows at least two cycles apart.
    reg signed [39:0] candidate;
    reg [6:0] candidate_lag;
    always @(posedge clk) begin
        scan_compare <= scan_check;
        scan_update <= scan_compare;
        if (scan_check) begin
            candidate <= acc0;
            candidate_lag <= scan_lag;
        end
        if (scan_compare)
            scan_greater <= scan_first || candidate > best;
        if (scan_reset) begin
            scan_first <= 1'b1;
        end else if (scan_update) begin
            scan_first <= 1'b0;
            if (scan_greater) begin
                best <= candidate;
                best_lag <= candidate_lag;
            end
        end
        if (rst) begin
            scan_compare <= 1'b0;
            scan_update <= 1'b0;
        end
    end

    // Sample memory writes from the settled accumulators, saturated to 9 bits for the
    // trellis values
    wire signed [8:0] small_i = saturate9(acc0[31:14]);
    wire signed [8:0] small_q = saturate9(acc1[31:14]);
    wire sample_write = interp_write;
    wire [8:0] sample_write_address = interp_address;
    wire [35:0] sample_write_data = write_small ?
        {{9{small_i[8]}}, small_i, {9{small_q[8]}}, small_q} : {acc0[31:14], acc1[31:14]};

    always @(posedge clk) begin
        if (sample_write)
            sample_memory[sample_write_address] <= sample_write_data;
        sample_read <= sample_memory[sample_read_address];
    end

    // Fetch port
    reg [12:0] timer;
    reg [7:0] received;
    reg stale;
    wire word_accepted = fr_valid && fr_ready && (state[S_FETCH] || state[S_REQUEST]) && (fr_tag == fq_tag);

    always @(posedge clk) begin
        raw_write <= 1'b0;
        if (word_accepted) begin
            raw_write <= 1'b1;
            raw_write_address <= received;
            raw_write_data <= fr_data;
        end
    end

    // Sequencer state
    reg [47:0] origin;
    reg [29:0] position;
    // Grid sample 0 against sample 0 of the first fetched word
    wire [29:0] grid_start = {8'd0, origin[7] ? 3'd4 : 3'd3, origin[6:0],
                              acquisition ? ORIGIN_ACQUISITION[11:0] : ORIGIN_TRACKING[11:0]};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [29:0] fetch_end = grid_start + (acquisition ? SPAN_ACQUISITION : SPAN_TRACKING);
    /* verilator lint_on UNUSEDSIGNAL */
    reg [23:0] phase;
    reg [23:0] increment;
    reg signed [15:0] frequency;
    reg signed [15:0] estimate;
    reg signed [16:0] frequency_offset;
    reg [8:0] outer;
    reg [6:0] inner;
    reg [3:0] step_cycle;
    reg [63:0] training;
    // A full turn of 64 leaves the register at the start again, so only the two
    // replica loops need a reload.
    wire training_rotate = state[S_TRAIN] || ((state[S_CORR] || state[S_Z] || state[S_SIGNAL]) && inner[0]);
    wire training_load = state[S_SETUP0] || state[S_SIGNAL_DONE] || (state[S_Z_LATCH] && outer != 9'd76);
    always @(posedge clk) begin
        if (training_load)
            training <= TRAINING;
        else if (training_rotate)
            training <= {training[0], training[63:1]};
    end
    reg [6:0] lag;
    reg [6:0] peak;
    reg signed [4:0] fraction;
    reg found, noise_zero;
    reg [13:0] log_signal, log_noise;

    // Divider and logarithm, which share the left-shifting register scalar_a
    reg [39:0] scalar_a, scalar_b;
    reg [23:0] remainder;
    reg [16:0] quotient;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [25:0] trial = {1'b0, remainder, quotient[16]} - {2'b00, scalar_b[39:16]};
    /* verilator lint_on UNUSEDSIGNAL */
    reg divide_wide;
    reg [5:0] shift_count;
    /* verilator lint_off UNUSEDSIGNAL */
    reg signed [6:0] log_exponent;
    /* verilator lint_on UNUSEDSIGNAL */
    reg [13:0] log_result;
    reg negative;
    wire [3:0] fraction_magnitude = (quotient[15:3] != 13'd0) ? 4'd8 : quotient[3:0];

    // Trellis
    reg acs_start;
    reg [3:0] acs_start_state;
    wire [15:0] acs_decision;
    wire acs_tail_eight;
    reg backward;
    reg [3:0] trellis_state;
    reg [15:0] survivor;
    reg decoding;

    sch_acs acs (
        .clk(clk),
        .start(acs_start),
        .start_state(acs_start_state),
        .branch_valid(branch_valid),
        .branch_index(branch_index),
        .branch_metric(branch_value),
        .decision(acs_decision),
        .tail_eight(acs_tail_eight)
    );

    reg [8:0] window;
    // Soft bits are kept for bits 3 to 41 and 106 to 144 only
    reg soft_active;
    reg [6:0] soft_count;
    reg next_bit;
    reg signed [5:0] soft0, soft1;
    /* verilator lint_off UNUSEDSIGNAL */
    reg [36:0] decoded;
    /* verilator lint_on UNUSEDSIGNAL */
    reg [9:0] parity;

    // Results
    reg [5:0] bsic;
    reg [21:0] frame_number;
    reg [51:0] timing;
    reg signed [15:0] result_frequency;
    reg [15:0] result_power;
    reg signed [15:0] result_snr;
    reg [24:0] info;
    reg [10:0] t1;
    reg [4:0] t2;
    reg [6:0] t3;
    reg [6:0] difference;
    reg [2:0] record_index;
    reg [19:0] cycles;
    reg [19:0] last_cycles;
    reg [31:0] counters [0:4];
    reg [31:0] last_record [0:7];
    reg count_pending;

    // Derived timing and metric arithmetic
    wire signed [8:0] peak_offset = $signed({2'b00, peak}) - $signed({2'b00, nominal_offset});
    wire signed [12:0] timing_steps = {peak_offset, 4'b0000} + {{8{fraction[4]}}, fraction};
    wire [51:0] start_fine = {start, 4'b0000};
    wire signed [17:0] power_below = GAIN_OFFSET - $signed({4'd0, log_result}) + $signed({5'd0, gain_min, 9'd0});
    wire [8:0] tap_sample = position[27:19] - 9'd3 + {6'd0, inner[3:1]};
    wire [8:0] soft_observation = outer + {6'd0, inner[2:0]};

    // Sample reads step from the address before. Each loop loads the address ahead of
    // its first read, less the step of that read.
    reg [8:0] sample_step;
    always @* begin
        (* parallel_case *)
        case (1'b1)
            state[S_CORR]: sample_step = (inner == 7'd0) ? -9'd125 : inner[0] ? 9'd0 : 9'd2;
            state[S_SCAN_WINDOW]: sample_step = (inner == 7'd0) ? -9'd7 : 9'd2;
            state[S_SCAN_PEAK]: sample_step = 9'd1;
            state[S_ENERGY]: sample_step = (inner == 7'd0) ? 9'd0 : 9'd2;
            state[S_TAPS], state[S_SCALE_PASS]: sample_step = (inner[0] || outer == 9'd0) ? 9'd0 : 9'd2;
            state[S_POWER]: sample_step = (outer == 9'd0) ? 9'd0 : 9'd2;
            state[S_Z], state[S_SIGNAL]: sample_step = (inner == 7'd0) ? 9'd1 : 9'd0;
            state[S_EQ_OBSERVE]: sample_step = (step_cycle != 4'd0) ? 9'd0 : backward ? -9'd1 : 9'd1;
            state[S_SOFT]: sample_step = (inner == 7'd0) ? -9'd3 : 9'd1;
            default: sample_step = 9'd0;
        endcase
    end
    wire [8:0] sample_next = sample_read_address + sample_step;
    wire [3:0] backward_start = TRAINING[3:0];
    wire [3:0] forward_start = {TRAINING[60], TRAINING[61], TRAINING[62], TRAINING[63]};

    // Bits n + k - j for j = 0 to 4 out of the window of bits n - 4 to n + 4
    wire [4:0] window_slice = window[{1'b0, inner[2:0]} +: 5];
    wire [4:0] window_bits = {window_slice[0], window_slice[1], window_slice[2], window_slice[3], window_slice[4]};

    // Branch b = {u(t-4), u(t-3), u(t-2), u(t-1), u(t)} without u(t-2), which no output uses
    function [6:0] decoder_branch;
        input [3:0] b;
        input signed [5:0] y0;
        input signed [5:0] y1;
        reg c0, c1;
        reg [6:0] m0, m1;
        begin
            c0 = b[0] ^ b[2] ^ b[3];
            c1 = b[0] ^ b[1] ^ b[2] ^ b[3];
            m0 = c0 ? 7'd31 + {y0[5], y0} : 7'd31 - {y0[5], y0};
            m1 = c1 ? 7'd31 + {y1[5], y1} : 7'd31 - {y1[5], y1};
            decoder_branch = m1 + m0;
        end
    endfunction

    always @(posedge clk) begin
        issue_op <= OP_NONE;
        issue_clear <= 1'b0;
        issue_last <= 1'b0;
        issue_kill <= 1'b0;
        issue_negate <= 1'b0;
        issue_quadrature <= 1'b0;
        issue_half <= 1'b0;
        issue_sign <= 1'b0;
        issue_write <= 1'b0;
        issue_bits <= 5'd0;
        issue_mask <= 5'd0;
        issue_tap <= 3'd0;
        issue_index <= 9'd0;
        acs_start <= 1'b0;
        work_write <= 1'b0;
        decoder_write <= 1'b0;
        scan_reset <= 1'b0;
        if (soft_write) begin
            work_write <= 1'b1;
            work_write_address <= soft_address;
            work_write_data <= {{10{soft_data[5]}}, soft_data};
        end
        cycles <= cycles + 20'd1;

        (* parallel_case *)
        case (1'b1)
            state[S_IDLE]: begin
                if (jb_valid && jb_ready) begin
                    job_ready <= 1'b0;
                    kind <= jb_kind;
                    acquisition <= (jb_kind == 3'd0);
                    lag_last <= (jb_kind == 3'd0) ? 9'd72 : 9'd24;
                    window_last <= (jb_kind == 3'd0) ? 9'd64 : 9'd16;
                    nominal_offset <= (jb_kind == 3'd0) ? 7'd36 : 7'd12;
                    sample_count <= (jb_kind == 3'd0) ? 9'd351 : 9'd303;
                    job_context <= jb_context;
                    channel <= jb_channel;
                    start <= jb_start;
                    job_frequency <= jb_frequency;
                    frequency <= jb_frequency;
                    epoch <= jb_epoch;
                    cycles <= 20'd0;
                    state <= one_hot(S_SETUP0);
                end
            end

            // Fetch window
            state[S_SETUP0]: begin
                origin <= start + (acquisition ? ORIGIN_ACQUISITION[59:12] : ORIGIN_TRACKING[59:12]);
                state <= one_hot(S_SETUP1);
            end
            state[S_SETUP1]: begin
                fq_time <= origin[47:8];
                state <= one_hot(S_SETUP2);
            end
            state[S_SETUP2]: begin
                fq_count <= fetch_end[27:20];
                fq_channel <= channel;
                fq_tag <= fq_tag + 4'd1;
                fq_valid <= 1'b1;
                timer <= 13'd0;
                received <= 8'd0;
                stale <= 1'b0;
                gain_min <= 4'd15;
                state <= one_hot(S_REQUEST);
            end
            state[S_REQUEST], state[S_FETCH]: begin
                timer <= timer + 13'd1;
                if (fq_valid && fq_ready) begin
                    fq_valid <= 1'b0;
                    state <= one_hot(S_FETCH);
                end
                if (word_accepted) begin
                    received <= received + 8'd1;
                    if (fr_data[35:32] < gain_min)
                        gain_min <= fr_data[35:32];
                    if (fr_stale)
                        stale <= 1'b1;
                end
                if (stale) begin
                    status <= 8'd2;
                    fq_valid <= 1'b0;
                    state <= one_hot(S_FAIL);
                end else if (timer == FETCH_TIMEOUT[12:0]) begin
                    status <= 8'd3;
                    fq_valid <= 1'b0;
                    state <= one_hot(S_FAIL);
                end else if (state[S_FETCH] && received == fq_count) begin
                    outer <= 9'd106;
                    pass <= 1'b0;
                    state <= one_hot(S_TRAIN);
                end
            end

            // Training bits beside the decided bits, at 106 to 169
            state[S_TRAIN]: begin
                work_write <= 1'b1;
                work_write_address <= outer;
                work_write_data <= {15'd0, training[0]};
                outer <= outer + 9'd1;
                if (outer == 9'd169)
                    state <= one_hot(S_NCO);
            end

            // Oscillator increment for this pass
            state[S_NCO]: begin
                scalar_x <= {{2{frequency[15]}}, frequency};
                scalar_y <= 18'sd15858;
                issue_op <= OP_NCO;
                issue_negate <= 1'b1;
                issue_clear <= 1'b1;
                return_state <= one_hot(S_NCO_DONE);
                state <= one_hot(S_DRAIN);
            end
            state[S_NCO_DONE]: begin
                sample_read_address <= 9'd201;
                increment <= acc0[32:9];
                phase <= 24'd0;
                position <= grid_start;
                outer <= 9'd0;
                inner <= 7'd0;
                state <= one_hot(S_INTERP);
            end

            // Taps of sample outer, then the rotation of sample outer - 1
            state[S_INTERP]: begin
                inner <= inner + 7'd1;
                if (!inner[4]) begin
                    if (outer != sample_count) begin
                        raw_read_address <= tap_sample[8:1];
                        rom_address <= {2'b00, position[18:14], inner[3:1]};
                        issue_op <= OP_INTERP;
                        issue_quadrature <= inner[0];
                        issue_half <= tap_sample[0];
                        issue_clear <= (inner[3:1] == 3'd0);
                        issue_last <= (inner == 7'd15);
                    end
                end else if (outer != 9'd0) begin
                    issue_index <= outer - 9'd1;
                    issue_clear <= 1'b1;
                    if (inner == 7'd16) begin
                        rom_address <= {1'b1, phase[23:15]};
                        issue_op <= OP_SIN;
                    end else if (inner == 7'd17) begin
                        rom_address <= {1'b1, phase[23:15] + 9'd128};
                        issue_op <= OP_ROT_I;
                    end else begin
                        issue_op <= OP_ROT_Q;
                        phase <= phase + increment;
                    end
                end
                if (inner == 7'd18) begin
                    inner <= 7'd0;
                    position <= position + HALF_BIT;
                    outer <= outer + 9'd1;
                    if (outer == sample_count) begin
                        outer <= 9'd0;
                        return_state <= one_hot(S_CORR);
                        state <= one_hot(S_DRAIN);
                    end
                end
            end

            // Training correlation at every lag
            state[S_CORR]: begin
                sample_read_address <= sample_next;
                issue_op <= OP_CORR;
                issue_quadrature <= inner[0];
                issue_sign <= training[0];
                issue_clear <= (inner[6:1] == 6'd0);
                issue_last <= (inner == 7'd127);
                issue_index <= outer;
                inner <= inner + 7'd1;
                if (inner == 7'd127) begin
                    inner <= 7'd0;
                    outer <= outer + 9'd1;
                    if (outer == lag_last) begin
                        outer <= 9'd0;
                        scan_reset <= 1'b1;
                        return_state <= one_hot(S_SCAN_WINDOW);
                        state <= one_hot(S_DRAIN);
                    end
                end
            end

            // Window energies, then single-tap energies
            state[S_SCAN_WINDOW]: begin
                sample_read_address <= sample_next;
                issue_op <= OP_SQUARE;
                issue_clear <= (inner == 7'd0);
                issue_last <= (inner == 7'd4);
                issue_write <= 1'b1;
                issue_index <= outer;
                inner <= inner + 7'd1;
                if (inner == 7'd4) begin
                    inner <= 7'd0;
                    outer <= outer + 9'd1;
                    if (outer == window_last) begin
                        return_state <= one_hot(S_SCAN_WINDOW_DONE);
                        state <= one_hot(S_DRAIN);
                    end
                end
            end
            state[S_SCAN_WINDOW_DONE]: begin
                sample_read_address <= 9'd383;
                lag <= best_lag;
                outer <= 9'd0;
                scan_reset <= 1'b1;
                state <= one_hot(S_SCAN_PEAK);
            end
            state[S_SCAN_PEAK]: begin
                inner <= {6'd0, ~inner[0]};
                if (!inner[0]) begin
                    sample_read_address <= sample_next;
                    issue_op <= OP_SQUARE;
                    issue_clear <= 1'b1;
                    issue_last <= 1'b1;
                    issue_write <= 1'b1;
                    issue_index <= outer;
                    outer <= outer + 9'd1;
                    if (outer == lag_last) begin
                        inner <= 7'd0;
                        return_state <= one_hot(S_FRACTION);
                        state <= one_hot(S_DRAIN);
                    end
                end
            end

            // Parabola through the strongest tap p. The accumulators collect the slope
            // |h(p+1)|^2 - |h(p-1)|^2 and the curvature 2|h(p)|^2 - |h(p-1)|^2 - |h(p+1)|^2.
            state[S_FRACTION]: begin
                sample_read_address <= {2'b11, lag};
                peak <= best_lag;
                fraction <= 5'sd0;
                negative <= 1'b0;
                inner <= 7'd0;
                if (best_lag != 7'd0 && {2'b00, best_lag} != lag_last)
                    state <= one_hot(S_FRACTION_ISSUE);
                else
                    state <= one_hot(S_ENERGY);
            end
            // Steps 6 and 7 take the slope again with the other sign when it came out negative
            state[S_FRACTION_ISSUE]: begin
                inner <= inner + 7'd1;
                issue_op <= (inner[2:1] == 2'd0 || inner[2:1] == 2'd3) ? OP_SQUARE_SECOND : OP_SQUARE;
                issue_clear <= (inner == 7'd0) || (inner == 7'd2) || (inner == 7'd6);
                issue_negate <= (inner == 7'd1) || (inner == 7'd2) || (inner == 7'd5) || (inner == 7'd7);
                case (inner[2:0])
                    3'd0, 3'd5, 3'd7: sample_read_address <= 9'd385 + {2'b00, peak};
                    3'd1, 3'd2, 3'd6: sample_read_address <= 9'd383 + {2'b00, peak};
                    default: sample_read_address <= 9'd384 + {2'b00, peak};
                endcase
                if (inner == 7'd5 || inner == 7'd7) begin
                    return_state <= one_hot(S_FRACTION_SETUP);
                    state <= one_hot(S_DRAIN);
                end
            end
            state[S_FRACTION_SETUP]: begin
                scalar_a <= acc1;
                scalar_b <= acc0;
                shift_count <= 6'd0;
                divide_wide <= 1'b0;
                return_state <= one_hot(S_FRACTION_DONE);
                state <= one_hot(S_NORMALIZE);
                if (acc1[39]) begin
                    negative <= 1'b1;
                    inner <= 7'd6;
                    state <= one_hot(S_FRACTION_ISSUE);
                end
            end
            state[S_FRACTION_DONE]: begin
                sample_read_address <= {2'b11, lag};
                inner <= 7'd0;
                fraction <= negative ? -$signed({1'b0, fraction_magnitude}) : $signed({1'b0, fraction_magnitude});
                state <= one_hot(S_ENERGY);
            end

            // Window energy again, for the scale
            state[S_ENERGY]: begin
                sample_read_address <= sample_next;
                issue_op <= OP_SQUARE;
                issue_clear <= (inner == 7'd0);
                inner <= inner + 7'd1;
                if (inner == 7'd4) begin
                    inner <= 7'd0;
                    return_state <= one_hot(S_ENERGY_LOG);
                    state <= one_hot(S_DRAIN);
                end
            end
            state[S_ENERGY_LOG]: begin
                scalar_a <= acc0;
                return_state <= one_hot(S_SCALE);
                state <= one_hot(S_LOG);
            end

            // Scale of the trellis values from the window energy
            state[S_SCALE]: begin
                sample_read_address <= {2'b11, lag};
                scale <= (!log_exponent[6] && (log_exponent[5:4] != 2'd0 || log_exponent[3:2] == 2'b11)) ?
                         log_exponent[5:1] - 5'd5 : 5'd0;
                outer <= 9'd0;
                return_state <= one_hot(S_SCALE_PASS);
                state <= one_hot(S_TAPS);
            end
            state[S_TAPS]: begin
                sample_read_address <= sample_next;
                issue_op <= OP_SCALE_TAP;
                issue_quadrature <= inner[0];
                issue_clear <= 1'b1;
                issue_index <= outer;
                inner <= {6'd0, !inner[0]};
                if (inner[0]) begin
                    outer <= outer + 9'd1;
                    if (outer == 9'd4) begin
                        outer <= 9'd0;
                        state <= one_hot(S_DRAIN);
                    end
                end
            end
            state[S_SCALE_PASS]: begin
                sample_read_address <= sample_next;
                issue_op <= OP_SCALE;
                issue_quadrature <= inner[0];
                issue_clear <= 1'b1;
                issue_index <= 9'd356 + outer;
                inner <= {6'd0, !inner[0]};
                if (inner[0]) begin
                    outer <= outer + 9'd1;
                    if (outer == 9'd143) begin
                        outer <= 9'd46;
                        return_state <= one_hot(S_Z);
                        state <= one_hot(S_DRAIN);
                    end
                end
            end

            // Training replica against the two halves
            state[S_Z]: begin
                sample_read_address <= sample_next;
                issue_bits <= {training[0], training[1], training[2], training[3], training[4]};
                issue_clear <= (outer == 9'd46 || outer == 9'd76);
                issue_op <= (inner == 7'd0) ? OP_Z_RE : OP_Z_IM;
                inner <= inner + 7'd1;
                if (inner == 7'd1) begin
                    inner <= 7'd0;
                    outer <= outer + 9'd1;
                    if (outer == 9'd75 || outer == 9'd105) begin
                        return_state <= one_hot(S_Z_LATCH);
                        state <= one_hot(S_DRAIN);
                    end
                end
            end
            state[S_Z_LATCH]: begin
                if (outer == 9'd76) begin
                    z1_i <= saturate18(acc0 >>> 2);
                    z1_q <= saturate18(acc1 >>> 2);
                    state <= one_hot(S_Z);
                end else begin
                    sample_read_address <= 9'd397;
                    z2_i <= saturate18(acc0 >>> 2);
                    z2_q <= saturate18(acc1 >>> 2);
                    outer <= 9'd46;
                    state <= one_hot(S_SIGNAL);
                end
            end
            state[S_SIGNAL]: begin
                sample_read_address <= sample_next;
                issue_bits <= {training[0], training[1], training[2], training[3], training[4]};
                issue_clear <= (outer == 9'd46);
                issue_op <= (inner == 7'd0) ? OP_SIGNAL : OP_NOISE;
                inner <= inner + 7'd1;
                if (inner == 7'd1) begin
                    inner <= 7'd0;
                    outer <= outer + 9'd1;
                    if (outer == 9'd105) begin
                        return_state <= one_hot(S_SIGNAL_DONE);
                        state <= one_hot(S_DRAIN);
                    end
                end
            end
            state[S_SIGNAL_DONE]: begin
                scalar_a <= acc1;
                scalar_b <= acc0;
                shift_count <= 6'd0;
                state <= one_hot(S_COMPARE);
            end
            // 2S against W from the first bit where they differ
            state[S_COMPARE]: begin
                shift_count <= shift_count + 6'd1;
                if (shift_count == 6'd0) begin
                    scalar_b <= scalar_b << 1;
                end else if (scalar_a[39] != scalar_b[39] || shift_count == 6'd41) begin
                    found <= scalar_b[39] && !scalar_a[39];
                    scalar_a <= acc0;
                    return_state <= one_hot(S_SIGNAL_LOG);
                    state <= one_hot(S_LOG);
                end else begin
                    scalar_a <= scalar_a << 1;
                    scalar_b <= scalar_b << 1;
                end
            end
            state[S_SIGNAL_LOG]: begin
                log_signal <= log_result;
                scalar_a <= acc1;
                return_state <= one_hot(S_NOISE_LOG);
                state <= one_hot(S_LOG);
            end
            state[S_NOISE_LOG]: begin
                noise_zero <= log_exponent[6];
                log_noise <= log_result;
                issue_op <= OP_ZZ_RE;
                issue_clear <= 1'b1;
                state <= one_hot(S_ZZ);
            end
            state[S_ZZ]: begin
                issue_op <= OP_ZZ_IM;
                issue_clear <= 1'b1;
                return_state <= one_hot(S_ZZ_DONE);
                state <= one_hot(S_DRAIN);
            end
            state[S_ZZ_DONE]: begin
                negative <= !acc1[39] && acc1 != 40'sd0;
                if (acc0[39] || acc0 == 40'sd0) begin
                    quotient <= (acc1 == 40'sd0) ? 17'd0 : 17'd4096;
                    state <= one_hot(S_ESTIMATE);
                end else begin
                    scalar_a <= acc1;
                    scalar_b <= acc0;
                    shift_count <= 6'd0;
                    divide_wide <= 1'b1;
                    return_state <= one_hot(S_ESTIMATE);
                    state <= one_hot(S_NORMALIZE);
                    // A negative imaginary part is taken again negated, so the divider sees its magnitude
                    if (acc1[39]) begin
                        issue_op <= OP_ZZ_IM;
                        issue_clear <= 1'b1;
                        issue_negate <= 1'b1;
                        return_state <= one_hot(S_ZZ_FLIPPED);
                        state <= one_hot(S_DRAIN);
                    end
                end
            end
            state[S_ZZ_FLIPPED]: begin
                scalar_a <= acc1;
                return_state <= one_hot(S_ESTIMATE);
                state <= one_hot(S_NORMALIZE);
            end

            // Hz from the phase step
            state[S_ESTIMATE]: begin
                scalar_x <= {2'b00, (quotient[15:13] != 3'd0 || (quotient[12] && quotient[11:0] != 12'd0)) ?
                                    16'd4096 : quotient[15:0]};
                scalar_y <= 18'sd1437;
                issue_op <= OP_SCALAR;
                issue_negate <= negative;
                issue_clear <= 1'b1;
                return_state <= one_hot(S_ESTIMATE_DONE);
                state <= one_hot(S_DRAIN);
            end
            state[S_ESTIMATE_DONE]: begin
                estimate <= acc0[27:12];
                frequency_offset <= {frequency[15], frequency} - {job_frequency[15], job_frequency};
                state <= one_hot(S_ESTIMATE_APPLY);
            end
            state[S_ESTIMATE_APPLY]: begin
                if (!pass) begin
                    frequency <= saturate16({{16{frequency[15]}}, frequency} + {{16{estimate[15]}}, estimate});
                    pass <= 1'b1;
                    state <= one_hot(S_NCO);
                end else begin
                    state <= one_hot(S_TIMING);
                end
            end

            // Fine timing and residual frequency
            state[S_TIMING]: begin
                result_frequency <= saturate16({{15{frequency_offset[16]}}, frequency_offset} +
                                               {{16{estimate[15]}}, estimate});
                scalar_x <= {{5{timing_steps[12]}}, timing_steps};
                scalar_y <= 18'sd24198;
                issue_op <= OP_SCALAR;
                issue_clear <= 1'b1;
                return_state <= one_hot(S_TIMING_DONE);
                state <= one_hot(S_DRAIN);
            end
            state[S_TIMING_DONE]: begin
                sample_read_address <= 9'd80 + {2'b00, lag};
                timing <= start_fine + {{20{acc0[39]}}, acc0[39:8]};
                outer <= 9'd0;
                state <= one_hot(S_POWER);
            end

            // Training power, its level and the SNR
            state[S_POWER]: begin
                sample_read_address <= sample_next;
                issue_op <= OP_SQUARE;
                issue_clear <= (outer == 9'd0);
                outer <= outer + 9'd1;
                if (outer == 9'd63) begin
                    return_state <= one_hot(S_POWER_LOG);
                    state <= one_hot(S_DRAIN);
                end
            end
            state[S_POWER_LOG]: begin
                scalar_a <= acc0;
                return_state <= one_hot(S_POWER_SCALE);
                state <= one_hot(S_LOG);
            end
            state[S_POWER_SCALE]: begin
                scalar_x <= power_below;
                scalar_y <= 18'sd771;
                issue_op <= OP_SCALAR;
                issue_clear <= 1'b1;
                return_state <= one_hot(S_POWER_DONE);
                state <= one_hot(S_DRAIN);
            end
            state[S_POWER_DONE]: begin
                if (acc0[39])
                    result_power <= 16'd0;
                else if (acc0[38:24] != 15'd0)
                    result_power <= 16'hffff;
                else
                    result_power <= acc0[23:8];
                scalar_x <= {4'd0, log_signal} - {4'd0, log_noise};
                scalar_y <= 18'sd771;
                if (noise_zero) begin
                    result_snr <= 16'sd32767;
                    state <= one_hot(S_DETECT);
                end else begin
                    state <= one_hot(S_SNR_SCALE);
                end
            end
            state[S_SNR_SCALE]: begin
                issue_op <= OP_SCALAR;
                issue_clear <= 1'b1;
                return_state <= one_hot(S_SNR_DONE);
                state <= one_hot(S_DRAIN);
            end
            state[S_SNR_DONE]: begin
                result_snr <= saturate16(acc0[39:8]);
                state <= one_hot(S_DETECT);
            end
            state[S_DETECT]: begin
                if (found) begin
                    backward <= 1'b1;
                    state <= one_hot(S_EQ_START);
                end else begin
                    status <= 8'd4;
                    state <= one_hot(S_FAIL);
                end
            end

            // Equalizer, backward half then forward half
            state[S_EQ_START]: begin
                sample_read_address <= backward ? 9'd398 : 9'd457;
                acs_start <= 1'b1;
                acs_start_state <= backward ? backward_start : forward_start;
                outer <= 9'd0;
                step_cycle <= 4'd0;
                state <= one_hot(S_EQ_OBSERVE);
            end
            state[S_EQ_OBSERVE]: begin
                sample_read_address <= sample_next;
                step_cycle <= step_cycle + 4'd1;
                if (step_cycle == 4'd2) begin
                    step_cycle <= 4'd0;
                    inner <= 7'd0;
                    state <= one_hot(S_EQ_BRANCH);
                end
            end
            state[S_EQ_BRANCH]: begin
                issue_op <= OP_BRANCH;
                issue_bits <= backward ? {inner[1], inner[2], inner[3], inner[4], inner[0]} : {inner[0], inner[4:1]};
                issue_index <= {4'd0, inner[0], inner[4:1]};
                inner <= inner + 7'd1;
                if (inner == 7'd31) begin
                    return_state <= one_hot(S_EQ_STEP);
                    state <= one_hot(S_DRAIN);
                end
            end
            state[S_EQ_STEP]:
                state <= one_hot(S_EQ_WAIT);
            state[S_EQ_WAIT]:
                state <= one_hot(S_EQ_SAVE);
            state[S_EQ_SAVE]: begin
                work_write <= 1'b1;
                work_write_address <= outer;
                work_write_data <= acs_decision;
                outer <= outer + 9'd1;
                if ((decoding && outer == 9'd38) || (!decoding && outer == 9'd41)) begin
                    trellis_state <= decoding ? 4'd0 : (acs_tail_eight ? 4'd8 : 4'd0);
                    step_cycle <= 4'd0;
                    state <= decoding ? one_hot(S_DECODE_TRACE) : one_hot(S_TRACE);
                end else begin
                    state <= decoding ? one_hot(S_DECODE_LOAD) : one_hot(S_EQ_OBSERVE);
                end
            end

            // Traceback, one step in four cycles
            state[S_TRACE], state[S_DECODE_TRACE]: begin
                work_read_address <= outer - 9'd1;
                step_cycle <= step_cycle + 4'd1;
                if (step_cycle == 4'd2)
                    survivor <= work_read;
                if (step_cycle == 4'd3) begin
                    step_cycle <= 4'd0;
                    trellis_state <= {survivor[trellis_state], trellis_state[3:1]};
                    outer <= outer - 9'd1;
                    if (state[S_TRACE]) begin
                        work_write <= 1'b1;
                        work_write_address <= backward ? 9'd64 + 9'd42 - outer : 9'd169 + outer;
                        work_write_data <= {15'd0, trellis_state[0]};
                    end else begin
                        decoded <= {decoded[35:0], trellis_state[0]};
                    end
                    if (outer == 9'd1) begin
                        if (state[S_DECODE_TRACE]) begin
                            parity <= 10'd0;
                            decoded <= {decoded[35:0], trellis_state[0]};
                            outer <= 9'd0;
                            state <= one_hot(S_PARITY);
                        end else if (backward) begin
                            backward <= 1'b0;
                            state <= one_hot(S_EQ_START);
                        end else begin
                            outer <= 9'd63;
                            window <= 9'd0;
                            state <= one_hot(S_FILL);
                        end
                    end
                end
            end

            // Bit window for the soft stage, bits -1 to 7
            state[S_FILL]: begin
                work_read_address <= outer;
                step_cycle <= step_cycle + 4'd1;
                if (step_cycle == 4'd2) begin
                    step_cycle <= 4'd0;
                    window <= {(outer == 9'd63) ? 1'b0 : work_read[0], window[8:1]};
                    outer <= outer + 9'd1;
                    if (outer == 9'd71) begin
                        sample_read_address <= 9'd358;
                        soft_active <= 1'b1;
                        soft_count <= 7'd0;
                        outer <= 9'd3;
                        inner <= 7'd0;
                        state <= one_hot(S_SOFT);
                    end
                end
            end

            // Soft bit n = outer from observations n to n + 4
            state[S_SOFT]: begin
                inner <= inner + 7'd1;
                if (inner == 7'd0)
                    work_read_address <= 9'd69 + outer;
                if (inner == 7'd2)
                    next_bit <= (outer != 9'd143 && outer != 9'd144) ? work_read[0] : 1'b0;
                if (inner < 7'd5) begin
                    sample_read_address <= sample_next;
                    issue_op <= OP_SOFT;
                    issue_bits <= window_bits;
                    issue_mask <= 5'd1 << inner[2:0];
                    issue_tap <= inner[2:0];
                    issue_kill <= (soft_observation == 9'd3) || (soft_observation == 9'd148);
                    issue_clear <= (inner == 7'd0);
                    issue_last <= (inner == 7'd4);
                    issue_write <= soft_active;
                    issue_index <= {2'b00, soft_count};
                end else begin
                    inner <= 7'd0;
                    window <= {next_bit, window[8:1]};
                    outer <= outer + 9'd1;
                    if (soft_active)
                        soft_count <= soft_count + 7'd1;
                    if (outer == 9'd41)
                        soft_active <= 1'b0;
                    if (outer == 9'd105)
                        soft_active <= 1'b1;
                    if (outer == 9'd144) begin
                        decoding <= 1'b1;
                        return_state <= one_hot(S_DECODE);
                        state <= one_hot(S_DRAIN);
                    end
                end
            end

            // Convolutional decoder on the same trellis
            state[S_DECODE]: begin
                acs_start <= 1'b1;
                acs_start_state <= 4'd0;
                outer <= 9'd0;
                step_cycle <= 4'd0;
                state <= one_hot(S_DECODE_LOAD);
            end
            state[S_DECODE_LOAD]: begin
                step_cycle <= step_cycle + 4'd1;
                work_read_address <= {1'b1, outer[6:0], step_cycle == 4'd1};
                if (step_cycle == 4'd2)
                    soft0 <= work_read[5:0];
                if (step_cycle == 4'd3) begin
                    soft1 <= work_read[5:0];
                    step_cycle <= 4'd0;
                    inner <= 7'd0;
                    state <= one_hot(S_DECODE_BRANCH);
                end
            end
            state[S_DECODE_BRANCH]: begin
                decoder_write <= 1'b1;
                decoder_index <= {inner[0], inner[4:1]};
                decoder_value <= decoder_branch({inner[0], inner[4], inner[2:1]}, soft0, soft1);
                inner <= inner + 7'd1;
                if (inner == 7'd31)
                    state <= one_hot(S_DECODE_STEP);
            end
            state[S_DECODE_STEP]:
                state <= one_hot(S_EQ_STEP);

            // Parity over u(0..34), d(0) first
            state[S_PARITY]: begin
                parity <= ({parity[8:0], decoded[outer[5:0]]} ^ (parity[9] ? 10'h175 : 10'h000));
                outer <= outer + 9'd1;
                if (outer == 9'd34)
                    state <= one_hot(S_FRAME0);
            end
            state[S_FRAME0]: begin
                info <= decoded[24:0];
                t1 <= {decoded[1:0], decoded[15:8], decoded[23]};
                t2 <= decoded[22:18];
                t3 <= {1'b0, decoded[17:16], decoded[24], 3'b000} + {3'b000, decoded[17:16], decoded[24], 1'b0} + 7'd1;
                bsic <= decoded[7:2];
                state <= one_hot(S_FRAME1);
            end
            state[S_FRAME1]: begin
                difference <= t3 + 7'd52 - {2'b00, t2};
                state <= one_hot(S_FRAME_DONE);
            end
            state[S_FRAME_DONE]: begin
                if (difference >= 7'd26) begin
                    difference <= difference - 7'd26;
                end else begin
                    scalar_x <= {7'd0, t1};
                    scalar_y <= 18'sd1326;
                    issue_op <= OP_SCALAR;
                    issue_clear <= 1'b1;
                    return_state <= one_hot(S_FRAME_SECOND);
                    state <= one_hot(S_DRAIN);
                end
            end
            state[S_FRAME_SECOND]: begin
                scalar_x <= {11'd0, difference};
                scalar_y <= 18'sd51;
                state <= one_hot(S_FRAME_ISSUE);
            end
            state[S_FRAME_ISSUE]: begin
                issue_op <= OP_SCALAR;
                return_state <= one_hot(S_FRAME_SUM);
                state <= one_hot(S_DRAIN);
            end
            // The hyperframe is 2048 x 1326 frames, so one more product takes it off
            state[S_FRAME_SUM]: begin
                scalar_x <= {11'd0, t3};
                scalar_y <= 18'sd1;
                issue_op <= OP_SCALAR;
                inner <= 7'd0;
                return_state <= one_hot(S_FRAME_WRAP);
                state <= one_hot(S_DRAIN);
            end
            state[S_FRAME_WRAP]: begin
                if (!inner[0]) begin
                    frame_number <= acc0[21:0];
                    scalar_x <= -18'sd2048;
                    scalar_y <= 18'sd1326;
                    issue_op <= OP_SCALAR;
                    inner <= 7'd1;
                    return_state <= one_hot(S_FRAME_WRAP);
                    state <= one_hot(S_DRAIN);
                end else begin
                    if (!acc0[39])
                        frame_number <= acc0[21:0];
                    status <= (parity == 10'h3ff) ? 8'd0 : 8'd1;
                    count_pending <= 1'b1;
                    record_index <= 3'd0;
                    state <= one_hot(S_RESULT);
                end
            end

            state[S_FAIL]: begin
                count_pending <= 1'b1;
                record_index <= 3'd0;
                state <= one_hot(S_RESULT);
            end

            state[S_RESULT]: begin
                if (count_pending) begin
                    if (!rg_request) begin
                        count_pending <= 1'b0;
                        last_cycles <= cycles;
                    end
                end else if (!er_valid) begin
                    er_valid <= 1'b1;
                end else if (er_ready) begin
                    record_index <= record_index + 3'd1;
                    if (record_index == 3'd7) begin
                        er_valid <= 1'b0;
                        job_ready <= 1'b1;
                        decoding <= 1'b0;
                        state <= one_hot(S_IDLE);
                    end
                end
            end

            state[S_DRAIN]: begin
                if (!pipe_busy) begin
                    state <= return_state;
                    if (return_state[S_SCAN_WINDOW])
                        sample_read_address <= 9'd391;
                    if (return_state[S_SCALE_PASS])
                        sample_read_address <= {2'b00, lag};
                    if (return_state[S_Z])
                        sample_read_address <= 9'd397;
                end
            end

            // Both operands shifted left up to 16 times, which leaves bits 39:16 as the
            // operands shifted right until both are below 2^24
            state[S_NORMALIZE]: begin
                if (!scalar_a[39] && !scalar_b[39] && !shift_count[4]) begin
                    scalar_a <= scalar_a << 1;
                    scalar_b <= scalar_b << 1;
                    shift_count <= shift_count + 6'd1;
                end else begin
                    state <= one_hot(S_DIVIDE_START);
                end
            end
            state[S_DIVIDE_START]: begin
                remainder <= divide_wide ? {5'd0, scalar_a[39:21]} : {14'd0, scalar_a[39:30]};
                quotient <= divide_wide ? {scalar_a[20:16], 12'd0} : {scalar_a[29:16], 3'd0};
                shift_count <= 6'd0;
                state <= (scalar_b[39:16] == 24'd0) ? one_hot(S_DIVIDE_ZERO) : one_hot(S_DIVIDE);
            end
            state[S_DIVIDE_ZERO]: begin
                quotient <= 17'h0ffff;
                state <= return_state;
            end
            // Step 0 tests the 17th quotient bit, which means overflow
            state[S_DIVIDE]: begin
                shift_count <= shift_count + 6'd1;
                remainder <= trial[25] ? {remainder[22:0], quotient[16]} : trial[23:0];
                quotient <= {quotient[15:0], !trial[25]};
                if (shift_count == 6'd0 && !trial[25]) begin
                    quotient <= 17'h0ffff;
                    state <= return_state;
                end
                if (shift_count == 6'd16)
                    state <= return_state;
            end

            // Q8 logarithm, exponent -1 for zero
            state[S_LOG]: begin
                shift_count <= 6'd0;
                if (scalar_a == 40'd0) begin
                    log_exponent <= -7'sd1;
                    log_result <= 14'd0;
                    state <= return_state;
                end else begin
                    state <= one_hot(S_LOG_SHIFT);
                end
            end
            state[S_LOG_SHIFT]: begin
                if (scalar_a[39]) begin
                    log_exponent <= 7'sd39 - $signed({1'b0, shift_count});
                    log_result <= {6'd39 - shift_count, 8'd0} + {6'd0, log_fraction(scalar_a[38:35])};
                    state <= return_state;
                end else begin
                    scalar_a <= scalar_a << 1;
                    shift_count <= shift_count + 6'd1;
                end
            end

            default: state <= one_hot(S_IDLE);
        endcase

        if (rst) begin
            state <= one_hot(S_IDLE);
            job_ready <= 1'b0;
            fq_valid <= 1'b0;
            er_valid <= 1'b0;
            record_index <= 3'd0;
            decoding <= 1'b0;
            count_pending <= 1'b0;
        end else if (state[S_IDLE] && !job_ready) begin
            job_ready <= 1'b1;
        end
    end

    // Scaled taps
    always @(posedge clk) begin
        if (tap_write) begin
            tap_i[tap_index] <= small_i;
            tap_q[tap_index] <= small_q;
        end
    end

    // Result record and registers
    wire fields = (status[7:1] == 7'd0);
    always @* begin
        case (record_index)
            3'd0: er_data = {5'd0, kind, status, 2'b00, job_context, 8'd8};
            3'd1: er_data = {epoch, channel, 10'd0, fields ? bsic : 6'd0};
            3'd2: er_data = fields ? {10'd0, frame_number} : 32'd0;
            3'd3: er_data = fields ? {12'd0, timing[51:32]} : 32'd0;
            3'd4: er_data = fields ? timing[31:0] : 32'd0;
            3'd5: er_data = fields ? {result_frequency, result_power} : 32'd0;
            3'd6: er_data = fields ? {result_snr, 16'd0} : 32'd0;
            default: er_data = fields ? {7'd0, info} : 32'd0;
        endcase
        er_first = (record_index == 3'd0);
        er_last = (record_index == 3'd7);
    end

    always @(posedge clk) begin
        if (er_valid && er_ready)
            last_record[record_index] <= er_data;
    end

    // Job counters live in distributed memory, so a reset leaves them alone. An increment
    // reads in one cycle and writes in the next, and a clear sweeps the five entries
    // before the reply. The increment and the register port share one read port, so the
    // increment waits a cycle when a register access arrives with it.
    reg [2:0] clear_count;
    reg clearing;
    reg count_write;
    reg [2:0] count_index;
    reg [31:0] count_value;
    wire count_now = (state[S_RESULT]) && count_pending && !rg_request && (status[7:3] == 5'd0) &&
                     !(status[2] && status[1:0] != 2'd0);
    wire [2:0] counter_address = count_now ? status[2:0] : rg_address[2:0];
    wire [31:0] counter_word = counters[counter_address];
    initial
        for (k = 0; k < 5; k = k + 1)
            counters[k] = 32'd0;

    always @(posedge clk) begin
        count_write <= count_now && !rst;
        count_index <= status[2:0];
        count_value <= counter_word;
        if (clearing)
            counters[clear_count] <= 32'd0;
        else if (count_write)
            counters[count_index] <= count_value + 32'd1;
    end

    always @(posedge clk) begin
        rg_reply <= 1'b0;
        if (clearing) begin
            clear_count <= clear_count + 3'd1;
            if (clear_count == 3'd4) begin
                clearing <= 1'b0;
                rg_reply <= 1'b1;
            end
        end else if (rg_request && !rst) begin
            rg_read_data <= 32'd0;
            if (rg_write && rg_address == 12'd16 && rg_write_data[0]) begin
                clearing <= 1'b1;
                clear_count <= 3'd0;
            end else begin
                rg_reply <= 1'b1;
                if (rg_address[11:3] == 9'd0 && !(rg_address[2] && rg_address[1:0] != 2'd0))
                    rg_read_data <= counter_word;
                else if (rg_address == 12'd5)
                    rg_read_data <= {31'd0, !state[S_IDLE]};
                else if (rg_address == 12'd6)
                    rg_read_data <= {12'd0, last_cycles};
                else if (rg_address[11:3] == 9'd1)
                    rg_read_data <= last_record[rg_address[2:0]];
            end
        end
        if (rst)
            clearing <= 1'b0;
    end

    // Both ready outputs drop in the first cycle of a reset
    reg fetch_ready;
    always @(posedge clk)
        fetch_ready <= !rst;
    assign fr_ready = fetch_ready && !rst;
    assign jb_ready = job_ready && !rst;

endmodule
