// C/I measurement engine. A job fetches a normal burst through the sync-burst engine's tracking
// front end and interpolates the 59 half-bit samples around the training sequence. Five taps from
// the correlation with the cell's training code rebuild the 22 training bits that see no data,
// which gives detection, SNR and power. A found burst is then sampled once per bit at the
// window's lag, its data bits are decided by a 16-state trellis on 9-bit copies of taps and
// samples, and the C/I comes from the rebuilt and residual powers over bits 4 to 144, less the
// part of the residual that a linear drift of the rebuilt signal explains.
// All products go through one pipeline with two multipliers, fed one operation per cycle.
module ci_engine (
    input wire clk,
    input wire rst,

    input wire jb_valid,
    output wire jb_ready,
    /* verilator lint_off UNUSEDSIGNAL */
    input wire [2:0] jb_kind,
    input wire [3:0] jb_slot,
    input wire [1:0] jb_burst,
    input wire fr_first,
    input wire fr_last,
    /* verilator lint_on UNUSEDSIGNAL */
    input wire [5:0] jb_context,
    input wire [7:0] jb_channel,
    input wire [47:0] jb_start,
    input wire [15:0] jb_frequency,
    input wire [7:0] jb_epoch,
    input wire [2:0] jb_tsc,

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
    parameter signed [59:0] GRID_TRACKING = 60'sd2897731;

    localparam [29:0] HALF_BIT = 30'd387167;
    // Word origin of the fetch, three channel samples before grid sample 0
    localparam signed [59:0] ORIGIN = GRID_TRACKING - 60'sd1572864;
    // Last grid sample plus four channel samples and one word, rounded to words
    localparam [29:0] SPAN = 30'd116924434 + 30'd3145728;
    localparam signed [17:0] POWER_OFFSET = 18'sd12800 - GAIN_ZERO[8:0] * 18'sd512;
    // Grid samples 0 to 121 are skipped, only their position and phase advance
    localparam [8:0] SKIPPED_LAST = 9'd121;
    localparam [8:0] SAMPLES = 9'd59;

    // Pipeline operations
    localparam [3:0] OP_NONE = 4'd0, OP_INTERP = 4'd1, OP_SIN = 4'd2, OP_ROT_I = 4'd3, OP_ROT_Q = 4'd4,
                     OP_CORR = 4'd5, OP_SQUARE = 4'd6, OP_TAP = 4'd7, OP_SIGNAL = 4'd8, OP_NOISE = 4'd9,
                     OP_SCALAR = 4'd10, OP_NCO = 4'd11, OP_SCALE = 4'd12, OP_BRANCH = 4'd13,
                     OP_DRIFT = 4'd14, OP_MAGNITUDE = 4'd15;

    // Sequencer states, one-hot. Each name is the index of its bit.
    localparam integer STATES = 47;
    localparam integer
        S_IDLE = 0, S_SETUP0 = 1, S_SETUP1 = 2, S_SETUP2 = 3, S_REQUEST = 4, S_FETCH = 5,
        S_NCO = 6, S_NCO_DONE = 7, S_ADVANCE = 8, S_INTERP = 9, S_CORR = 10, S_SCAN = 11,
        S_SCAN_DONE = 12, S_POWER = 13, S_POWER_LOG = 14, S_TAPS_SETUP = 15, S_TAPS = 16,
        S_RESIDUAL_SETUP = 17, S_RESIDUAL = 18, S_COMBINE = 19, S_POWER_SCALE = 20,
        S_POWER_DONE = 21, S_SNR_DONE = 22, S_CI_DONE = 23, S_FAIL = 24, S_RESULT = 25,
        S_DRAIN = 26, S_LOG = 27, S_BURST_SETUP = 28, S_BURST_ADVANCE = 29, S_SCALE_SETUP = 30,
        S_SCALE = 31, S_SCALE_TAPS = 32, S_SCALE_PASS = 33, S_TRAIN_BITS = 34, S_EQ_START = 35,
        S_EQ_OBSERVE = 36, S_EQ_BRANCH = 37, S_EQ_STEP = 38, S_EQ_WAIT = 39, S_EQ_SAVE = 40,
        S_TRACE = 41, S_BITS_LOAD = 42, S_BURST_RESIDUAL = 43, S_CI_KNEE = 44, S_DRIFT = 45, S_REPLICA = 46;

    integer k;

    function [STATES-1:0] one_hot;
        input integer index;
        begin
            one_hot = {{(STATES - 1){1'b0}}, 1'b1} << index;
        end
    endfunction

    // Burst bits 61 to 86, bit 0 first
    function [25:0] training_code;
        input [2:0] code;
        begin
            case (code)
                3'd0: training_code = 26'h3a443a4;
                3'd1: training_code = 26'h3b47bb4;
                3'd2: training_code = 26'h1c25dc2;
                3'd3: training_code = 26'h1e22de2;
                3'd4: training_code = 26'h3582758;
                3'd5: training_code = 26'h1720d72;
                3'd6: training_code = 26'h3e51be5;
                default: training_code = 26'h0f748f7;
            endcase
        end
    endfunction

    // The tag survives a reset, so late words of an aborted fetch cannot match the next one
    initial
        fq_tag = 4'd0;

    // Job
    reg [5:0] job_context;
    reg [7:0] channel;
    reg [47:0] start;
    reg signed [15:0] frequency;
    reg [7:0] epoch;
    reg [2:0] tsc;
    reg [25:0] code;

    reg [STATES-1:0] state;
    reg [5:0] combine_step;
    // Scalar register of the logarithm and of the sums 21 S - 5 W' and 16 W', which need
    // four bits above the accumulators
    reg [47:0] scalar_a;
    reg job_ready;
    reg [STATES-1:0] return_state;
    reg [7:0] status;

    // Memories
    reg [35:0] raw_memory [0:255];
    reg [35:0] sample_memory [0:511];

    reg [7:0] raw_read_address;
    reg [35:0] raw_read;
    reg raw_write;
    reg [7:0] raw_write_address;
    reg [35:0] raw_write_data;

    reg [8:0] sample_read_address;
    reg [35:0] sample_read;
    reg sample_write;

    reg [9:0] rom_address;
    wire [15:0] rom_data;

    // Survivors of one trellis half at 0 to 60, training and decided bits at 64 + n
    reg [15:0] decision_memory [0:255];
    reg [7:0] decision_read_address;
    reg [15:0] decision_read;
    reg decision_write;
    reg [7:0] decision_write_address;
    reg [15:0] decision_write_data;

    always @(posedge clk) begin
        if (decision_write)
            decision_memory[decision_write_address] <= decision_write_data;
        decision_read <= decision_memory[decision_read_address];
    end

    always @(posedge clk) begin
        if (raw_write)
            raw_memory[raw_write_address] <= raw_write_data;
        raw_read <= raw_memory[raw_read_address];
    end

    sch_rom rom (
        .clk(clk),
        .address(rom_address),
        .data(rom_data)
    );

    // Pipeline control. Stage B sees the memory outputs, C registered copies, D the
    // operands, E the products, F the product sum and G the accumulators.
    reg [3:0] op_b, op_c, op_d, op_e, op_f, op_g;
    reg clear_b, clear_c, clear_d, clear_e, clear_f, clear_g;
    reg last_b, last_c, last_d, last_e, last_f, last_g;
    reg negate_b, negate_c, negate_d, negate_e, negate_f, negate_g;
    reg quadrature_b, quadrature_c, quadrature_d, quadrature_e, quadrature_f, quadrature_g;
    reg half_b, half_c;
    reg sign_b, sign_c, sign_d;
    reg write_b, write_c, write_d, write_e, write_f, write_g;
    reg hold_b, hold_c, hold_d, hold_e, hold_f, hold_g;
    reg [8:0] index_b, index_c, index_d, index_e, index_f, index_g;
    reg wide_b, wide_c, wide_d;

    reg [3:0] issue_op;
    reg issue_clear, issue_last, issue_negate, issue_quadrature, issue_half, issue_sign, issue_write;
    reg issue_hold;
    reg [8:0] issue_index;
    reg issue_wide;

    reg scan_check, scan_compare, scan_update, scan_greater;
    wire pipe_busy = (issue_op != OP_NONE) || (op_b != OP_NONE) || (op_c != OP_NONE) ||
                     (op_d != OP_NONE) || (op_e != OP_NONE) || (op_f != OP_NONE) || (op_g != OP_NONE) ||
                     scan_check || scan_compare || scan_update;

    // Datapath registers
    reg [3:0] gain_min;
    reg [35:0] raw_held;
    reg [35:0] sample_held;
    reg [15:0] rom_held;
    reg signed [11:0] x_sample;
    reg signed [15:0] coefficient;
    reg signed [17:0] data_i, data_q;
    reg signed [15:0] sine, cosine;
    reg signed [17:0] rotate_i, rotate_q;
    reg signed [17:0] interp_i, interp_q;

    reg signed [17:0] a0, b0, a1, b1;
    reg signed [35:0] p0, p1;
    reg signed [36:0] product_sum;
    reg signed [43:0] acc0, acc1;

    reg signed [17:0] scalar_x, scalar_y;

    // Taps g_0 to g_4 at full scale. The residual loop rotates them one place per cycle,
    // so g_k sits in tap 0 when bit n - k is added.
    reg signed [17:0] tap_i [0:4];
    reg signed [17:0] tap_q [0:4];
    reg signed [17:0] replica_i, replica_q;
    reg signed [17:0] rebuilt_i, rebuilt_q;

    // Drift term. u = (t y) >> 8 for t = 2 n - 147 is taken from a multiplier beside the
    // pipeline, and u and the error are held for the three drift operations of each bit. Their
    // operands reach stage D in cycles 6 to 8 of the bit, so u is taken in cycle 3 of it.
    // The burst loop runs four times and each run keeps only its own sums in acc0 and acc1:
    // A in pass 0 for its signs, |A| in pass 1, B in acc1 in pass 2, and S and W in pass 3.
    reg signed [8:0] drift_t;
    /* verilator lint_off UNUSEDSIGNAL */
    reg signed [26:0] drift_product_i, drift_product_q;
    /* verilator lint_on UNUSEDSIGNAL */
    reg signed [17:0] drift_u_i, drift_u_q;
    reg signed [17:0] held_error_i, held_error_q;
    reg [1:0] drift_pass;
    reg [3:0] drift_step;
    reg negative_re, negative_im;
    reg [4:0] drift_shift;
    reg [6:0] divide_last;
    // Numerator |a|^2 in bits 43:9, quotient bits entering at bit 0
    reg [43:0] quotient;

    // Trellis scale, and the observation held over the 32 branches of a step. The 9-bit
    // taps sit at 416 to 420 of the sample memory and the 32 branch replicas at 448 + pattern.
    reg [3:0] scale;
    reg signed [17:0] observation_i, observation_q;

    // Stage C and D signals
    // An interpolation step takes only its own part, so one shifter serves I and Q
    wire [7:0] raw_i = half_c ? raw_held[31:24] : raw_held[15:8];
    wire [7:0] raw_q = half_c ? raw_held[23:16] : raw_held[7:0];
    wire [3:0] raw_shift = raw_held[35:32] - gain_min;
    wire signed [11:0] raw_wide = {quadrature_c ? raw_q : raw_i, 4'b0000};
    wire signed [17:0] held_i = sample_held[35:18];
    wire signed [17:0] held_q = sample_held[17:0];
    wire signed [17:0] error_i = data_i - rebuilt_i;
    wire signed [17:0] error_q = data_q - rebuilt_q;
    wire signed [17:0] branch_error_i = observation_i - data_i;
    wire signed [17:0] branch_error_q = observation_q - data_q;
    // Scaling multiplies by 2^(14 - scale) and rounds in the accumulator like the rotation
    wire signed [17:0] scale_unit = 18'sd16384 >>> scale;
    // The correlation is scaled by 1024, so (c + 8) >> 4 leaves the accumulators in the
    // same bits as the rotation and both write back without a data mux. A branch replica
    // is scaled by 16384 and so is written back whole.
    wire signed [17:0] unit = wide_d ? (sign_d ? -18'sd16384 : 18'sd16384) : (sign_d ? -18'sd1024 : 18'sd1024);
    wire signed [17:0] coefficient_wide = {{2{coefficient[15]}}, coefficient};
    wire signed [17:0] sine_wide = {{2{sine[15]}}, sine};
    wire signed [17:0] cosine_wide = {{2{cosine[15]}}, cosine};

    // Saturation tests the bits above the sign instead of comparing
    function signed [15:0] saturate16;
        input signed [31:0] value;
        begin
            if (value[31:15] == {17{value[31]}})
                saturate16 = value[15:0];
            else
                saturate16 = value[31] ? -16'sd32768 : 16'sd32767;
        end
    endfunction

    function signed [8:0] saturate9;
        input signed [17:0] value;
        begin
            if (value[17:8] == {10{value[17]}})
                saturate9 = value[8:0];
            else
                saturate9 = value[17] ? -9'sd256 : 9'sd255;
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

    // Stage G: one adder for both accumulators, rounding constants loaded on clear.
    // Q halves, the second rotation product and the residual go to acc1.
    wire second_g = quadrature_g || (op_g == OP_ROT_Q) || (op_g == OP_NOISE);
    wire subtract_f = (op_f == OP_ROT_I) || (op_f == OP_DRIFT && quadrature_f);
    reg signed [43:0] round_g;
    always @* begin
        case (op_g)
            OP_INTERP: round_g = 44'sd2048;
            OP_ROT_I, OP_ROT_Q, OP_CORR, OP_SCALE: round_g = 44'sd8192;
            // Floor of the negated product in bits 32:9, less the quarter turn per half bit
            OP_NCO: round_g = 44'sd511 - 44'sd1073741824;
            default: round_g = 44'sd0;
        endcase
    end
    wire signed [43:0] base = clear_g ? round_g : second_g ? acc1 : acc0;
    wire [43:0] addend = {{7{product_sum[36]}}, product_sum};
    // A negated term subtracts, with its carry in through a spare low bit
    /* verilator lint_off UNUSEDSIGNAL */
    wire [44:0] sum = {base, 1'b1} + {addend ^ {44{negate_g}}, negate_g};
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [43:0] next = sum[44:1];

    // Pipeline control
    always @(posedge clk) begin
        op_b <= issue_op;
        clear_b <= issue_clear;
        last_b <= issue_last;
        negate_b <= issue_negate;
        quadrature_b <= issue_quadrature;
        half_b <= issue_half;
        sign_b <= issue_sign;
        write_b <= issue_write;
        hold_b <= issue_hold;
        index_b <= issue_index;
        wide_b <= issue_wide;

        op_c <= op_b;
        clear_c <= clear_b;
        last_c <= last_b;
        negate_c <= negate_b;
        quadrature_c <= quadrature_b;
        half_c <= half_b;
        sign_c <= sign_b;
        wide_c <= wide_b;
        write_c <= write_b;
        hold_c <= hold_b;
        index_c <= index_b;

        op_d <= op_c;
        clear_d <= clear_c;
        last_d <= last_c;
        negate_d <= negate_c;
        quadrature_d <= quadrature_c;
        sign_d <= sign_c;
        wide_d <= wide_c;
        write_d <= write_c;
        hold_d <= hold_c;
        index_d <= index_c;

        op_e <= op_d;
        clear_e <= clear_d;
        last_e <= last_d;
        negate_e <= negate_d;
        quadrature_e <= quadrature_d;
        write_e <= write_d;
        hold_e <= hold_d;
        index_e <= index_d;

        op_f <= op_e;
        clear_f <= clear_e;
        last_f <= last_e;
        negate_f <= negate_e;
        quadrature_f <= quadrature_e;
        write_f <= write_e;
        hold_f <= hold_e;
        index_f <= index_e;

        op_g <= op_f;
        clear_g <= clear_f;
        last_g <= last_f;
        negate_g <= negate_f;
        quadrature_g <= quadrature_f;
        write_g <= write_f;
        hold_g <= hold_f;
        index_g <= index_f;

        if (rst) begin
            op_b <= OP_NONE;
            op_c <= OP_NONE;
            op_d <= OP_NONE;
            op_e <= OP_NONE;
            op_f <= OP_NONE;
            op_g <= OP_NONE;
        end
    end

    // Stage B, memory outputs held
    always @(posedge clk) begin
        raw_held <= raw_read;
        sample_held <= sample_read;
        rom_held <= rom_data;
    end

    // Stage C
    always @(posedge clk) begin
        x_sample <= raw_wide >>> raw_shift;
        coefficient <= rom_held;
        data_i <= held_i;
        data_q <= held_q;
        if (op_c == OP_SIN) begin
            sine <= rom_held;
            rotate_i <= interp_i;
            rotate_q <= interp_q;
        end
        if (op_c == OP_ROT_I)
            cosine <= rom_held;
    end

    // Stage D. A square takes both operands from the first select, and the halves that
    // an operation leaves out are forced to zero after it.
    reg signed [17:0] first_i, first_q, second_i, second_q;
    reg square_d, zero_i, zero_q;
    always @* begin
        first_i = data_i;
        first_q = data_q;
        second_i = coefficient_wide;
        second_q = coefficient_wide;
        square_d = 1'b0;
        zero_i = 1'b0;
        zero_q = 1'b0;
        case (op_d)
            OP_INTERP: begin
                first_i = {{6{x_sample[11]}}, x_sample};
                first_q = first_i;
                zero_i = quadrature_d;
                zero_q = !quadrature_d;
            end
            OP_ROT_I, OP_ROT_Q: begin
                first_i = rotate_i;
                first_q = rotate_q;
                second_i = (op_d == OP_ROT_I) ? cosine_wide : sine_wide;
                second_q = (op_d == OP_ROT_I) ? sine_wide : cosine_wide;
            end
            OP_CORR, OP_SCALE: begin
                second_i = (op_d == OP_CORR) ? unit : scale_unit;
                second_q = second_i;
                zero_i = quadrature_d;
                zero_q = !quadrature_d;
            end
            OP_BRANCH: begin
                first_i = branch_error_i;
                first_q = branch_error_q;
                square_d = 1'b1;
            end
            OP_DRIFT, OP_MAGNITUDE: begin
                first_i = drift_u_i;
                first_q = drift_u_q;
                second_i = quadrature_d ? held_error_q : held_error_i;
                second_q = quadrature_d ? held_error_i : held_error_q;
                square_d = (op_d == OP_MAGNITUDE);
            end
            OP_SIGNAL: begin
                first_i = rebuilt_i;
                first_q = rebuilt_q;
                square_d = 1'b1;
            end
            OP_NOISE: begin
                first_i = error_i;
                first_q = error_q;
                square_d = 1'b1;
            end
            OP_SCALAR, OP_NCO: begin
                first_i = scalar_x;
                second_i = scalar_y;
                zero_q = 1'b1;
            end
            default:
                square_d = 1'b1;
        endcase
    end
    always @(posedge clk) begin
        a0 <= zero_i ? 18'sd0 : first_i;
        a1 <= zero_q ? 18'sd0 : first_q;
        b0 <= square_d ? first_i : second_i;
        b1 <= square_d ? first_q : second_q;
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

    // Stage G and the sample writes from the settled accumulators
    reg [8:0] sample_index;
    reg [4:0] scan_lag;
    reg write_small;
    reg branch_valid;
    reg [4:0] branch_index;
    reg [6:0] branch_value;
    always @(posedge clk) begin
        sample_write <= 1'b0;
        scan_check <= 1'b0;
        write_small <= 1'b0;

        if (op_g != OP_NONE && op_g != OP_BRANCH && !hold_g) begin
            if (second_g)
                acc1 <= next;
            else
                acc0 <= next;
        end
        // The pipeline is empty during the scalar steps, so W - D and then W' can take W's place
        if (state[S_COMBINE] && (combine_step == 6'd9 || combine_step == 6'd25))
            acc1 <= scalar_a[43:0];
        if (op_g == OP_INTERP && last_g) begin
            interp_i <= acc0[29:12];
            interp_q <= next[29:12];
        end
        if (op_g == OP_ROT_Q) begin
            sample_write <= 1'b1;
            sample_index <= index_g;
        end
        if (op_g == OP_CORR && last_g) begin
            sample_write <= 1'b1;
            sample_index <= index_g;
        end
        if (op_g == OP_SQUARE && last_g && write_g) begin
            scan_check <= 1'b1;
            scan_lag <= index_g[4:0];
        end
        if (op_g == OP_SCALE && quadrature_g) begin
            sample_write <= 1'b1;
            sample_index <= index_g;
            write_small <= 1'b1;
        end
        branch_valid <= (op_g == OP_BRANCH);
        branch_index <= index_g[4:0];
        branch_value <= (product_sum[36:14] != 23'd0) ? 7'd127 : product_sum[13:7];
        if (rst)
            branch_valid <= 1'b0;
    end

    // Sample writes from the settled accumulators, saturated to 9 bits for the trellis
    wire signed [8:0] small_i = saturate9(acc0[31:14]);
    wire signed [8:0] small_q = saturate9(acc1[31:14]);
    wire [35:0] sample_write_data = write_small ?
        {{9{small_i[8]}}, small_i, {9{small_q[8]}}, small_q} : {acc0[31:14], acc1[31:14]};
    always @(posedge clk) begin
        if (sample_write)
            sample_memory[sample_index] <= sample_write_data;
        sample_read <= sample_memory[sample_read_address];
    end

    // Add-compare-select, as the BCCH engine's unit. Branches arrive in the order s, 16 + s, and
    // branch b reads its predecessor {b[4], b[3:1]} one cycle ahead, so the low one is held and
    // the select happens a cycle after the high branch. The 10-bit metrics sit in two banks of
    // distributed RAM, compared modulo 1024, and the banks swap after state 15.
    reg acs_start;
    reg [3:0] acs_start_state;
    reg [15:0] acs_decision;
    reg acs_tail_eight;
    reg [9:0] metric_memory [0:31];
    reg acs_bank;
    reg acs_fresh;
    reg [3:0] acs_first_state;
    wire [3:0] predecessor = {branch_index[4], branch_index[3:1]};
    wire [9:0] stored_metric = metric_memory[{acs_bank, predecessor}];
    reg acs_read_valid;
    reg [4:0] acs_read_index;
    reg [6:0] acs_read_branch;
    reg [9:0] acs_read_metric;
    reg [6:0] acs_low_branch;
    reg [9:0] acs_low_metric;
    always @(posedge clk) begin
        acs_read_valid <= branch_valid;
        acs_read_index <= branch_index;
        acs_read_branch <= branch_value;
        acs_read_metric <= acs_fresh ? ((predecessor == acs_first_state) ? 10'd0 : 10'd128) : stored_metric;
        if (acs_read_valid && !acs_read_index[4]) begin
            acs_low_branch <= acs_read_branch;
            acs_low_metric <= acs_read_metric;
        end
        if (rst)
            acs_read_valid <= 1'b0;
    end

    wire [9:0] from_low = acs_low_metric + {3'd0, acs_low_branch};
    wire [9:0] from_high = acs_read_metric + {3'd0, acs_read_branch};
    wire [9:0] metric_difference = from_low - from_high;
    wire acs_second = ~metric_difference[9] & (|metric_difference);
    wire [9:0] chosen = acs_second ? from_high : from_low;
    wire acs_select = acs_read_valid && acs_read_index[4];

    // Tail state from metrics 8 and 0, compared a cycle after the select of state 8
    reg [9:0] metric_zero;
    reg [9:0] metric_eight;
    reg eight_taken;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [9:0] tail_difference = metric_eight - metric_zero;
    /* verilator lint_on UNUSEDSIGNAL */
    always @(posedge clk) begin
        eight_taken <= acs_select && (acs_read_index[3:0] == 4'd8);
        if (eight_taken)
            acs_tail_eight <= tail_difference[9];
        if (acs_select) begin
            metric_memory[{~acs_bank, acs_read_index[3:0]}] <= chosen;
            acs_decision <= {acs_second, acs_decision[15:1]};
            if (acs_read_index[3:0] == 4'd0)
                metric_zero <= chosen;
            if (acs_read_index[3:0] == 4'd8)
                metric_eight <= chosen;
            if (acs_read_index[3:0] == 4'd15) begin
                acs_bank <= ~acs_bank;
                acs_fresh <= 1'b0;
            end
        end
        if (acs_start) begin
            acs_bank <= 1'b0;
            acs_fresh <= 1'b1;
            acs_first_state <= acs_start_state;
        end
    end

    // Window scan. The energy is held, compared and taken over in three cycles, which
    // needs windows at least two cycles apart.
    reg scan_reset;
    reg scan_first;
    // A window energy is below 10 x 19,501^2, under 2^32
    reg [31:0] best;
    reg [4:0] best_lag;
    reg [31:0] candidate;
    reg [4:0] candidate_lag;
    always @(posedge clk) begin
        scan_compare <= scan_check;
        scan_update <= scan_compare;
        if (scan_check) begin
            candidate <= acc0[31:0];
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
    wire [29:0] grid_start = {8'd0, origin[7] ? 3'd4 : 3'd3, origin[6:0], ORIGIN[11:0]};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [29:0] fetch_end = grid_start + SPAN;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [29:0] position_next = position + HALF_BIT;
    reg [23:0] phase;
    reg [23:0] increment;
    wire [23:0] phase_next = phase + increment;
    // The burst pass takes every other grid sample, from l* on, so it steps twice per sample
    reg burst;
    wire [8:0] samples_last = burst ? 9'd144 : SAMPLES;
    reg [8:0] outer;
    reg [4:0] inner;
    reg [15:0] correlation_bits;
    reg [24:0] window;
    reg [4:0] lag;
    reg found, noise_zero, interference_zero, carrier_lost;
    reg [13:0] log_power, log_signal, log_noise, log_carrier, log_interference;

    // Trellis sequencing
    reg backward;
    reg [1:0] step_cycle;
    reg [3:0] trellis_state;
    reg [15:0] survivor;
    reg [25:0] train_shift;
    // Bits n to n - 3 of the burst residual, bit n in bit 0
    reg [3:0] history;

    reg [5:0] shift_count;
    reg log_zero;
    reg [13:0] log_result;

    // Results
    reg [15:0] result_power;
    reg signed [15:0] result_snr;
    reg signed [15:0] result_ci;
    reg [2:0] record_index;
    reg [19:0] cycles;
    reg [19:0] last_cycles;
    reg [31:0] counters [0:4];
    reg [31:0] last_record [0:7];
    reg count_pending;

    wire signed [17:0] power_below = POWER_OFFSET - $signed({4'd0, log_power}) + $signed({5'd0, gain_min, 9'd0});
    wire [8:0] tap_sample = position[27:19] - 9'd3 + {6'd0, inner[3:1]};
    wire [16:0] knee = 17'd2048 - {result_ci[15], result_ci};
    wire [16:0] knee_result = {result_ci[15], result_ci} - {4'd0, knee[16:4]};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [5:0] scale_exponent = log_result[13:8] - 6'd10;
    /* verilator lint_on UNUSEDSIGNAL */
    // Bits n to n - 4 of the rebuilt sample, the one in use in bit 0
    reg [4:0] residual_bits;
    wire residual_bit = residual_bits[0];

    wire [4:0] pattern = outer[4:0];

    // Sample reads step from the address before. Each loop loads the address ahead of
    // its first read, less the step of that read.
    reg [8:0] sample_step;
    always @* begin
        (* parallel_case *)
        case (1'b1)
            state[S_CORR]: sample_step = (inner == 5'd0) ? -9'd29 : inner[0] ? 9'd0 : 9'd2;
            state[S_SCAN]: sample_step = (inner == 5'd0) ? -9'd7 : 9'd2;
            state[S_POWER]: sample_step = (outer == 9'd0) ? 9'd0 : 9'd2;
            state[S_TAPS]: sample_step = (inner == 5'd0) ? 9'd0 : 9'd2;
            state[S_RESIDUAL]: sample_step = (inner == 5'd1 && outer != 9'd0) ? 9'd2 : 9'd0;
            state[S_SCALE_TAPS]: sample_step = (inner[0] || outer == 9'd0) ? 9'd0 : 9'd2;
            state[S_SCALE_PASS]: sample_step = (inner[0] || outer == 9'd0) ? 9'd0 : 9'd1;
            state[S_BURST_RESIDUAL]: sample_step = (inner == 5'd1 && outer != 9'd0) ? 9'd1 : 9'd0;
            default: sample_step = 9'd0;
        endcase
    end
    wire [8:0] sample_next = sample_read_address + sample_step;

    // Scalar steps. Steps 0 to 6 take the training S in acc0 and W in acc1. 2 S - 3 W - 1 is
    // ((S - W) << 1) - W - 1, and its sign is clear exactly when 2 S > 3 W. From step 7 on the
    // accumulators hold the burst's S and W, and W - D replaces W in acc1 at step 9.
    // W' = max(W - D - (S >> 8) - (S >> 9), (W - D) >> 2) replaces it at step 25, then
    // 21 S - 5 W' is ((((S << 2) + S - W') << 2) + S - W' and 16 W' is W' << 4.
    // In the drift steps the same register normalizes |A|, tests B for zero and holds the
    // remainder of the long division, two cycles per quotient bit.
    wire divide_bit = (outer < 9'd35) && quotient[43];
    reg scalar_load, scalar_shift, scalar_add, scalar_noise, scalar_floor, scalar_best;
    reg scalar_both, scalar_clear, scalar_divide, scalar_bit;
    always @* begin
        scalar_load = 1'b0;
        scalar_shift = 1'b0;
        scalar_add = 1'b0;
        scalar_noise = 1'b0;
        scalar_floor = 1'b0;
        scalar_best = 1'b0;
        scalar_both = 1'b0;
        scalar_clear = 1'b0;
        scalar_divide = 1'b0;
        scalar_bit = 1'b0;
        if (state[S_POWER_LOG])
            scalar_load = 1'b1;
        if (state[S_SCALE_SETUP])
            scalar_best = 1'b1;
        if (state[S_LOG])
            scalar_shift = !scalar_a[47];
        if (state[S_COMBINE]) begin
            case (combine_step)
                6'd0, 6'd4, 6'd25: scalar_load = 1'b1;
                6'd5, 6'd7, 6'd34: begin
                    scalar_load = 1'b1;
                    scalar_noise = 1'b1;
                end
                6'd1, 6'd3, 6'd8, 6'd17, 6'd18, 6'd21, 6'd24, 6'd28, 6'd29, 6'd32, 6'd33: scalar_add = 1'b1;
                6'd2, 6'd26, 6'd27, 6'd30, 6'd31, 6'd35, 6'd36, 6'd37, 6'd38: scalar_shift = 1'b1;
                6'd22: scalar_floor = 1'b1;
                default: ;
            endcase
        end
        if (state[S_DRIFT]) begin
            case (drift_step)
                4'd1: begin
                    scalar_load = 1'b1;
                    scalar_both = 1'b1;
                end
                4'd2, 4'd7: begin
                    scalar_load = 1'b1;
                    scalar_noise = 1'b1;
                end
                4'd3, 4'd5: scalar_shift = (inner != 5'd0);
                4'd4: scalar_load = 1'b1;
                4'd8: begin
                    scalar_load = 1'b1;
                    scalar_clear = 1'b1;
                end
                4'd9: begin
                    scalar_shift = !step_cycle[0];
                    scalar_bit = divide_bit;
                    scalar_divide = step_cycle[0];
                end
                default: ;
            endcase
        end
    end

    // The addend is prepared ahead of its add, which keeps the step decode out of the 48-bit
    // carry chain. S >> 8, S >> 9 and (W - D) >> 2 come from arithmetic right shifts of the
    // loaded operand while the scalar register waits, so a complemented value stays complemented.
    reg [47:0] scalar_operand;
    reg scalar_carry;
    reg operand_load, operand_shift, operand_invert;
    reg [1:0] operand_source;
    always @* begin
        operand_load = 1'b1;
        operand_shift = 1'b0;
        operand_invert = 1'b1;
        operand_source = 2'd1;
        case (combine_step)
            6'd0, 6'd2, 6'd18, 6'd28, 6'd32: ;
            6'd7: operand_source = 2'd2;
            6'd8: operand_source = 2'd0;
            6'd21: operand_invert = 1'b0;
            6'd24, 6'd29: begin
                operand_source = 2'd0;
                operand_invert = 1'b0;
            end
            6'd9, 6'd10, 6'd11, 6'd12, 6'd13, 6'd14, 6'd15, 6'd16, 6'd17, 6'd19, 6'd20, 6'd22, 6'd23: begin
                operand_load = 1'b0;
                operand_shift = state[S_COMBINE];
            end
            default: operand_load = 1'b0;
        endcase
    end
    wire [43:0] operand_value = (operand_source == 2'd0) ? acc0 : (operand_source == 2'd1) ? acc1 : quotient;
    always @(posedge clk) begin
        if (operand_load) begin
            scalar_operand <= {4'd0, operand_value} ^ {48{operand_invert}};
            scalar_carry <= operand_invert && (combine_step != 6'd2);
        end else if (operand_shift) begin
            scalar_operand <= {scalar_operand[47], scalar_operand[47:1]};
        end
    end
    wire [47:0] scalar_sum = scalar_a + scalar_operand + {47'd0, scalar_carry};
    always @(posedge clk) begin
        if (scalar_best)
            scalar_a <= {16'd0, best};
        else if (scalar_load)
            scalar_a <= {4'd0, (acc0 & {44{!scalar_noise && !scalar_clear}}) | (acc1 & {44{scalar_noise || scalar_both}})};
        else if (scalar_shift)
            scalar_a <= {scalar_a[46:0], scalar_bit};
        else if (scalar_add || (scalar_divide && !scalar_sum[47]))
            scalar_a <= scalar_sum;
        // W - F - (W >> 2) is cleared when negative, so adding W >> 2 back gives the larger of the two
        else if (scalar_floor && scalar_a[47])
            scalar_a <= 48'd0;
    end

    // Drift products and held values
    always @(posedge clk) begin
        drift_product_i <= drift_t * rebuilt_i;
        drift_product_q <= drift_t * rebuilt_q;
        if (state[S_BURST_RESIDUAL] && inner == 5'd3) begin
            drift_u_i <= drift_product_i[25:8];
            drift_u_q <= drift_product_q[25:8];
        end
        if (op_d == OP_NOISE) begin
            held_error_i <= error_i;
            held_error_q <= error_q;
        end
    end

    // Taps enter at g_4 from stage D and rotate through the residual loop
    always @(posedge clk) begin
        if (op_d == OP_TAP || state[S_RESIDUAL] || state[S_BURST_RESIDUAL]) begin
            for (k = 0; k < 4; k = k + 1) begin
                tap_i[k] <= tap_i[k + 1];
                tap_q[k] <= tap_q[k + 1];
            end
            tap_i[4] <= (op_d == OP_TAP) ? data_i : tap_i[0];
            tap_q[4] <= (op_d == OP_TAP) ? data_q : tap_q[0];
        end
    end

    // Rebuilt sample, one tap per cycle with the sign of its bit
    wire [17:0] replica_base_i = (inner == 5'd0) ? 18'd0 : replica_i;
    wire [17:0] replica_base_q = (inner == 5'd0) ? 18'd0 : replica_q;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [18:0] replica_sum_i = {replica_base_i, 1'b1} + {tap_i[0] ^ {18{residual_bit}}, residual_bit};
    wire [18:0] replica_sum_q = {replica_base_q, 1'b1} + {tap_q[0] ^ {18{residual_bit}}, residual_bit};
    /* verilator lint_on UNUSEDSIGNAL */
    always @(posedge clk) begin
        if (state[S_RESIDUAL] || state[S_BURST_RESIDUAL]) begin
            replica_i <= replica_sum_i[18:1];
            replica_q <= replica_sum_q[18:1];
            if (inner == 5'd0) begin
                rebuilt_i <= replica_i;
                rebuilt_q <= replica_q;
            end
        end
    end

    always @(posedge clk) begin
        issue_op <= OP_NONE;
        issue_clear <= 1'b0;
        issue_last <= 1'b0;
        issue_negate <= 1'b0;
        issue_quadrature <= 1'b0;
        issue_half <= 1'b0;
        issue_sign <= 1'b0;
        issue_write <= 1'b0;
        issue_hold <= 1'b0;
        issue_index <= 9'd0;
        issue_wide <= 1'b0;
        scan_reset <= 1'b0;
        acs_start <= 1'b0;
        decision_write <= 1'b0;
        cycles <= cycles + 20'd1;

        (* parallel_case *)
        case (1'b1)
            state[S_IDLE]: begin
                if (jb_valid && jb_ready) begin
                    job_ready <= 1'b0;
                    job_context <= jb_context;
                    channel <= jb_channel;
                    start <= jb_start;
                    frequency <= jb_frequency;
                    epoch <= jb_epoch;
                    tsc <= jb_tsc;
                    burst <= 1'b0;
                    cycles <= 20'd0;
                    state <= one_hot(S_SETUP0);
                end
            end

            // Fetch window
            state[S_SETUP0]: begin
                origin <= start + ORIGIN[59:12];
                code <= training_code(tsc);
                state <= one_hot(S_SETUP1);
            end
            state[S_SETUP1]: begin
                fq_time <= origin[47:8];
                correlation_bits <= code[20:5];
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
                    state <= one_hot(S_NCO);
                end
            end

            // Oscillator increment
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
                increment <= acc0[32:9];
                phase <= 24'd0;
                position <= grid_start;
                outer <= 9'd0;
                state <= one_hot(S_ADVANCE);
            end
            state[S_ADVANCE]: begin
                position <= position_next;
                phase <= phase_next;
                outer <= outer + 9'd1;
                if (outer == SKIPPED_LAST) begin
                    outer <= 9'd0;
                    inner <= 5'd0;
                    state <= one_hot(S_INTERP);
                end
            end

            // Taps of sample outer, then the rotation of sample outer - 1
            state[S_INTERP]: begin
                inner <= inner + 5'd1;
                if (!inner[4]) begin
                    if (outer != samples_last) begin
                        raw_read_address <= tap_sample[8:1];
                        rom_address <= {2'b00, position[18:14], inner[3:1]};
                        issue_op <= OP_INTERP;
                        issue_quadrature <= inner[0];
                        issue_half <= tap_sample[0];
                        issue_clear <= (inner[3:1] == 3'd0);
                        issue_last <= (inner == 5'd15);
                    end
                end else if (outer != 9'd0) begin
                    issue_index <= burst ? 9'd127 + outer : outer - 9'd1;
                    issue_clear <= 1'b1;
                    if (inner == 5'd16) begin
                        rom_address <= {1'b1, phase[23:15]};
                        issue_op <= OP_SIN;
                    end else if (inner == 5'd17) begin
                        rom_address <= {1'b1, phase[23:15] + 9'd128};
                        issue_op <= OP_ROT_I;
                    end else begin
                        if (inner == 5'd18)
                            issue_op <= OP_ROT_Q;
                        phase <= phase_next;
                    end
                end
                if (inner == 5'd18)
                    position <= position_next;
                if (inner == 5'd19 || (inner == 5'd18 && !burst)) begin
                    inner <= 5'd0;
                    position <= position_next;
                    outer <= outer + 9'd1;
                    if (outer == samples_last) begin
                        outer <= 9'd0;
                        return_state <= burst ? one_hot(S_SCALE_SETUP) : one_hot(S_CORR);
                        state <= one_hot(S_DRAIN);
                    end
                end
            end

            // Training correlation at lags 0 to 24 over burst bits 66 to 81
            state[S_CORR]: begin
                sample_read_address <= sample_next;
                issue_op <= OP_CORR;
                issue_quadrature <= inner[0];
                issue_sign <= correlation_bits[0];
                issue_clear <= (inner[4:1] == 4'd0);
                issue_last <= (inner == 5'd31);
                issue_index <= {3'b001, outer[5:0]};
                if (inner[0])
                    correlation_bits <= {correlation_bits[0], correlation_bits[15:1]};
                inner <= inner + 5'd1;
                if (inner == 5'd31) begin
                    outer <= outer + 9'd1;
                    if (outer == 9'd24) begin
                        outer <= 9'd0;
                        scan_reset <= 1'b1;
                        return_state <= one_hot(S_SCAN);
                        state <= one_hot(S_DRAIN);
                    end
                end
            end

            // Energies of the five-tap windows at lags 0 to 16
            state[S_SCAN]: begin
                sample_read_address <= sample_next;
                issue_op <= OP_SQUARE;
                issue_clear <= (inner == 5'd0);
                issue_last <= (inner == 5'd4);
                issue_write <= 1'b1;
                issue_index <= outer;
                inner <= inner + 5'd1;
                if (inner == 5'd4) begin
                    inner <= 5'd0;
                    outer <= outer + 9'd1;
                    if (outer == 9'd16) begin
                        return_state <= one_hot(S_SCAN_DONE);
                        state <= one_hot(S_DRAIN);
                    end
                end
            end
            state[S_SCAN_DONE]: begin
                lag <= best_lag;
                sample_read_address <= 9'd6 + {4'b0000, best_lag};
                outer <= 9'd0;
                state <= one_hot(S_POWER);
            end

            // Power of the main tap over bits 66 to 81
            state[S_POWER]: begin
                sample_read_address <= sample_next;
                issue_op <= OP_SQUARE;
                issue_clear <= (outer == 9'd0);
                outer <= outer + 9'd1;
                if (outer == 9'd15) begin
                    return_state <= one_hot(S_POWER_LOG);
                    state <= one_hot(S_DRAIN);
                end
            end
            state[S_POWER_LOG]: begin
                return_state <= one_hot(S_TAPS_SETUP);
                state <= one_hot(S_LOG);
            end

            // Taps g_k = h(l* + 2 k)
            state[S_TAPS_SETUP]: begin
                log_power <= log_result;
                sample_read_address <= {4'b0010, lag};
                inner <= 5'd0;
                state <= one_hot(S_TAPS);
            end
            state[S_TAPS]: begin
                sample_read_address <= sample_next;
                issue_op <= OP_TAP;
                inner <= inner + 5'd1;
                if (inner == 5'd4) begin
                    return_state <= one_hot(S_RESIDUAL_SETUP);
                    state <= one_hot(S_DRAIN);
                end
            end

            // Rebuilt sample n = 65 + outer over five cycles, and the sums for the sample
            // before it, S in acc0 and W in acc1
            state[S_RESIDUAL_SETUP]: begin
                sample_read_address <= {4'b0000, lag} - 9'd2;
                window <= code[25:1];
                residual_bits <= {code[0], code[1], code[2], code[3], code[4]};
                outer <= 9'd0;
                inner <= 5'd0;
                state <= one_hot(S_RESIDUAL);
            end
            state[S_RESIDUAL]: begin
                sample_read_address <= sample_next;
                inner <= inner + 5'd1;
                residual_bits <= {1'b0, residual_bits[4:1]};
                if (outer != 9'd0) begin
                    if (inner == 5'd0) begin
                        issue_op <= OP_SIGNAL;
                        issue_clear <= (outer == 9'd1);
                    end
                    if (inner == 5'd1) begin
                        issue_op <= OP_NOISE;
                        issue_clear <= (outer == 9'd1);
                    end
                end
                if (inner == 5'd4) begin
                    inner <= 5'd0;
                    window <= {1'b0, window[24:1]};
                    residual_bits <= {window[0], window[1], window[2], window[3], window[4]};
                    outer <= outer + 9'd1;
                    if (outer == 9'd22) begin
                        combine_step <= 6'd0;
                        return_state <= one_hot(S_COMBINE);
                        state <= one_hot(S_DRAIN);
                    end
                end
            end

            // Detection, the residual floor, the four logarithms and the two sums. Steps 7 on
            // come after the burst pass.
            state[S_COMBINE]: begin
                combine_step <= combine_step + 6'd1;
                case (combine_step)
                    6'd4: begin
                        found <= !scalar_a[47];
                        carrier_lost <= 1'b0;
                        state <= one_hot(S_LOG);
                    end
                    6'd5: begin
                        log_signal <= log_result;
                        state <= one_hot(S_LOG);
                    end
                    6'd6: begin
                        log_noise <= log_result;
                        noise_zero <= log_zero;
                        state <= found ? one_hot(S_BURST_SETUP) : one_hot(S_POWER_SCALE);
                    end
                    6'd33, 6'd38:
                        state <= one_hot(S_LOG);
                    // 21 S - 5 W' of zero or below, which reads as 2^47 or more, means no burst
                    6'd34: begin
                        log_carrier <= log_result;
                        carrier_lost <= log_zero || log_result[13:8] == 6'd47;
                    end
                    6'd39: begin
                        log_interference <= log_result;
                        interference_zero <= log_zero;
                        state <= one_hot(S_POWER_SCALE);
                    end
                    default: ;
                endcase
            end

            // Bit-spaced samples of the whole burst, grid samples l* + 2 s at 128 + s
            state[S_BURST_SETUP]: begin
                position <= grid_start;
                phase <= 24'd0;
                outer <= 9'd0;
                burst <= 1'b1;
                train_shift <= code;
                drift_pass <= 2'd0;
                drift_step <= 4'd0;
                state <= one_hot(S_BURST_ADVANCE);
            end
            state[S_BURST_ADVANCE]: begin
                position <= position_next;
                phase <= phase_next;
                outer <= outer + 9'd1;
                if (outer[4:0] == lag) begin
                    position <= position;
                    phase <= phase;
                    outer <= 9'd0;
                    inner <= 5'd0;
                    state <= one_hot(S_INTERP);
                end
            end

            // Trellis scale from the window energy, then 9-bit taps at full rounding
            state[S_SCALE_SETUP]: begin
                return_state <= one_hot(S_SCALE);
                state <= one_hot(S_LOG);
            end
            state[S_SCALE]: begin
                scale <= (!log_zero && log_result[13:8] >= 6'd12) ? scale_exponent[4:1] : 4'd0;
                sample_read_address <= {4'b0010, lag};
                outer <= 9'd0;
                inner <= 5'd0;
                state <= one_hot(S_SCALE_TAPS);
            end
            state[S_SCALE_TAPS]: begin
                sample_read_address <= sample_next;
                issue_op <= OP_SCALE;
                issue_quadrature <= inner[0];
                issue_clear <= 1'b1;
                issue_index <= {6'b110100, outer[2:0]};
                inner <= {4'd0, !inner[0]};
                if (inner[0]) begin
                    outer <= outer + 9'd1;
                    if (outer == 9'd4) begin
                        outer <= 9'd0;
                        return_state <= one_hot(S_SCALE_PASS);
                        state <= one_hot(S_DRAIN);
                    end
                end
            end

            // 9-bit samples of bits 4 to 147 at 272 + s
            state[S_SCALE_PASS]: begin
                sample_read_address <= sample_next;
                issue_op <= OP_SCALE;
                issue_quadrature <= inner[0];
                issue_clear <= 1'b1;
                issue_write <= 1'b1;
                issue_index <= 9'd272 + outer;
                inner <= {4'd0, !inner[0]};
                if (inner[0]) begin
                    outer <= outer + 9'd1;
                    if (outer == 9'd143) begin
                        outer <= 9'd0;
                        return_state <= one_hot(S_TRAIN_BITS);
                        state <= one_hot(S_DRAIN);
                    end
                end
            end

            // Training bits 61 to 86 beside the decided bits
            state[S_TRAIN_BITS]: begin
                decision_write <= 1'b1;
                decision_write_address <= 8'd125 + outer[7:0];
                decision_write_data <= {15'd0, train_shift[0]};
                train_shift <= {1'b0, train_shift[25:1]};
                outer <= outer + 9'd1;
                if (outer == 9'd25) begin
                    outer <= 9'd0;
                    inner <= 5'd0;
                    state <= one_hot(S_REPLICA);
                end
            end

            // Branch replica of every bit pattern, sum_k (1 - 2 p_k) g_k from the 9-bit taps
            state[S_REPLICA]: begin
                sample_read_address <= {6'b110100, inner[3:1]};
                issue_op <= OP_CORR;
                issue_wide <= 1'b1;
                issue_quadrature <= inner[0];
                issue_sign <= pattern[inner[3:1]];
                issue_clear <= (inner[3:1] == 3'd0);
                issue_last <= (inner == 5'd9);
                issue_index <= {4'b1110, outer[4:0]};
                inner <= inner + 5'd1;
                if (inner == 5'd9) begin
                    inner <= 5'd0;
                    outer <= outer + 9'd1;
                    if (outer == 9'd31) begin
                        backward <= 1'b1;
                        return_state <= one_hot(S_EQ_START);
                        state <= one_hot(S_DRAIN);
                    end
                end
            end

            // Equalizer, backward half from bit 60 down to 0, then forward from 87 to 147
            state[S_EQ_START]: begin
                acs_start <= 1'b1;
                acs_start_state <= backward ? code[3:0] : {code[22], code[23], code[24], code[25]};
                outer <= 9'd0;
                step_cycle <= 2'd0;
                state <= one_hot(S_EQ_OBSERVE);
            end
            state[S_EQ_OBSERVE]: begin
                if (step_cycle == 2'd0)
                    sample_read_address <= backward ? 9'd332 - outer : 9'd355 + outer;
                step_cycle <= step_cycle + 2'd1;
                if (step_cycle == 2'd3) begin
                    inner <= 5'd0;
                    state <= one_hot(S_EQ_BRANCH);
                end
            end
            // The observation is taken before the replica reads reach stage C
            state[S_EQ_BRANCH]: begin
                if (inner == 5'd0) begin
                    observation_i <= data_i;
                    observation_q <= data_q;
                end
                sample_read_address <= {4'b1110, backward ? {inner[1], inner[2], inner[3], inner[4], inner[0]} : {inner[0], inner[4:1]}};
                issue_op <= OP_BRANCH;
                issue_index <= {4'd0, inner[0], inner[4:1]};
                inner <= inner + 5'd1;
                if (inner == 5'd31) begin
                    return_state <= one_hot(S_EQ_STEP);
                    state <= one_hot(S_DRAIN);
                end
            end
            state[S_EQ_STEP]:
                state <= one_hot(S_EQ_WAIT);
            state[S_EQ_WAIT]:
                state <= one_hot(S_EQ_SAVE);
            state[S_EQ_SAVE]: begin
                decision_write <= 1'b1;
                decision_write_address <= outer[7:0];
                decision_write_data <= acs_decision;
                outer <= outer + 9'd1;
                step_cycle <= 2'd0;
                if (outer == 9'd60) begin
                    trellis_state <= acs_tail_eight ? 4'd8 : 4'd0;
                    state <= one_hot(S_TRACE);
                end else begin
                    state <= one_hot(S_EQ_OBSERVE);
                end
            end

            // Traceback, one step in four cycles
            state[S_TRACE]: begin
                decision_read_address <= outer[7:0] - 8'd1;
                step_cycle <= step_cycle + 2'd1;
                if (step_cycle == 2'd2)
                    survivor <= decision_read;
                if (step_cycle == 2'd3) begin
                    trellis_state <= {survivor[trellis_state], trellis_state[3:1]};
                    outer <= outer - 9'd1;
                    decision_write <= 1'b1;
                    decision_write_address <= backward ? 8'd125 - outer[7:0] : 8'd150 + outer[7:0];
                    decision_write_data <= {15'd0, trellis_state[0]};
                    if (outer == 9'd1) begin
                        outer <= 9'd0;
                        if (backward) begin
                            backward <= 1'b0;
                            state <= one_hot(S_EQ_START);
                        end else begin
                            state <= one_hot(S_BITS_LOAD);
                        end
                    end
                end
            end

            // Bits 0 to 4, then the rebuilt burst from full-scale taps over bits n = 4 + outer,
            // with the sums of the bit before it, S in acc0 and W in acc1
            state[S_BITS_LOAD]: begin
                decision_read_address <= 8'd64 + outer[7:0];
                outer <= outer + 9'd1;
                if (outer >= 9'd2) begin
                    residual_bits <= {residual_bits[3:0], decision_read[0]};
                    history <= {history[2:0], decision_read[0]};
                end
                if (outer == 9'd6) begin
                    drift_t <= -9'sd141;
                    sample_read_address <= 9'd127;
                    outer <= 9'd0;
                    inner <= 5'd0;
                    state <= one_hot(S_BURST_RESIDUAL);
                end
            end
            state[S_BURST_RESIDUAL]: begin
                sample_read_address <= sample_next;
                inner <= inner + 5'd1;
                residual_bits <= {1'b0, residual_bits[4:1]};
                if (inner == 5'd0)
                    decision_read_address <= 8'd69 + outer[7:0];
                if (outer != 9'd0) begin
                    if (inner == 5'd0) begin
                        issue_op <= OP_SIGNAL;
                        issue_clear <= (outer == 9'd1);
                        issue_hold <= (drift_pass != 2'd3);
                    end
                    if (inner == 5'd1) begin
                        issue_op <= OP_NOISE;
                        issue_clear <= (outer == 9'd1);
                        issue_hold <= (drift_pass != 2'd3);
                    end
                    if (inner == 5'd2 || inner == 5'd3) begin
                        issue_op <= OP_DRIFT;
                        issue_quadrature <= inner[0];
                        issue_clear <= (outer == 9'd1);
                        issue_hold <= drift_pass[1];
                        issue_negate <= (drift_pass == 2'd1) && (inner[0] ? negative_im : negative_re);
                    end
                    if (inner == 5'd4) begin
                        issue_op <= OP_MAGNITUDE;
                        issue_quadrature <= 1'b1;
                        issue_clear <= (outer == 9'd1);
                        issue_hold <= (drift_pass != 2'd2);
                    end
                end
                if (inner == 5'd4) begin
                    inner <= 5'd0;
                    residual_bits <= {history, decision_read[0]};
                    history <= {history[2:0], decision_read[0]};
                    drift_t <= drift_t + 9'sd2;
                    outer <= outer + 9'd1;
                    if (outer == 9'd141) begin
                        return_state <= one_hot(S_DRIFT);
                        state <= one_hot(S_DRAIN);
                    end
                end
            end

            // Drift share D = |a|^2 4^m / B between the passes. The shift m comes from the
            // logarithm of |A_I| | |A_Q|, and each part is shifted left by 31 - m, which puts
            // |A| >> m in bits 47:31.
            state[S_DRIFT]: begin
                drift_step <= drift_step + 4'd1;
                case (drift_step)
                    4'd0: begin
                        negative_re <= acc0[43];
                        negative_im <= acc1[43];
                        drift_pass <= 2'd1;
                        outer <= 9'd0;
                        state <= one_hot(S_BITS_LOAD);
                    end
                    4'd1, 4'd7: begin
                        return_state <= one_hot(S_DRIFT);
                        state <= one_hot(S_LOG);
                    end
                    4'd2: begin
                        if (!log_zero && log_result[13:8] >= 6'd16) begin
                            drift_shift <= log_result[12:8] - 5'd16;
                            inner <= 5'd15 - log_result[12:8];
                        end else begin
                            drift_shift <= 5'd0;
                            inner <= 5'd31;
                        end
                    end
                    4'd4:
                        inner <= 5'd31 - drift_shift;
                    4'd3, 4'd5: begin
                        inner <= inner - 5'd1;
                        if (inner != 5'd0) begin
                            drift_step <= drift_step;
                        end else begin
                            scalar_x <= {1'b0, scalar_a[47:31]};
                            scalar_y <= {1'b0, scalar_a[47:31]};
                            issue_op <= OP_SCALAR;
                            issue_quadrature <= 1'b1;
                            issue_clear <= drift_step[1];
                            return_state <= one_hot(S_DRIFT);
                            state <= one_hot(S_DRAIN);
                        end
                    end
                    4'd6: begin
                        quotient <= {acc1[34:0], 9'd0};
                        divide_last <= 7'd34 + {1'b0, drift_shift, 1'b0};
                        drift_pass <= 2'd2;
                        outer <= 9'd0;
                        state <= one_hot(S_BITS_LOAD);
                    end
                    4'd8: begin
                        outer <= 9'd0;
                        step_cycle <= 2'd0;
                        combine_step <= 6'd0;
                        if (log_zero) begin
                            quotient <= 44'd0;
                            drift_step <= 4'd10;
                        end
                    end
                    4'd9: begin
                        step_cycle <= {1'b0, !step_cycle[0]};
                        drift_step <= drift_step;
                        if (step_cycle[0]) begin
                            quotient <= {quotient[42:0], !scalar_sum[47]};
                            outer <= outer + 9'd1;
                            if (outer[6:0] == divide_last)
                                drift_step <= 4'd10;
                        end
                    end
                    4'd10: begin
                        combine_step <= 6'd7;
                        drift_pass <= 2'd3;
                        outer <= 9'd0;
                        state <= one_hot(S_BITS_LOAD);
                    end
                    default:
                        state <= one_hot(S_COMBINE);
                endcase
            end

            // Levels in 1/256 dB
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
                issue_op <= OP_SCALAR;
                issue_clear <= 1'b1;
                return_state <= one_hot(S_SNR_DONE);
                state <= one_hot(S_DRAIN);
            end
            state[S_SNR_DONE]: begin
                result_snr <= noise_zero ? 16'sd32767 : saturate16(acc0[39:8]);
                scalar_x <= {4'd0, log_carrier} - {4'd0, log_interference};
                issue_op <= OP_SCALAR;
                issue_clear <= 1'b1;
                return_state <= one_hot(S_CI_DONE);
                state <= one_hot(S_DRAIN);
            end
            state[S_CI_DONE]: begin
                result_ci <= (!found || carrier_lost) ? -16'sd32768 : interference_zero ? 16'sd32767 :
                             saturate16(acc0[39:8]);
                status <= (found && !carrier_lost) ? 8'd0 : 8'd4;
                count_pending <= 1'b1;
                record_index <= 3'd0;
                state <= one_hot(S_CI_KNEE);
            end
            // Wrong decisions lower W below about 8 dB, so a sixteenth of the distance to 8 dB is taken off
            state[S_CI_KNEE]: begin
                if (status == 8'd0 && !knee[16] && knee != 17'd0)
                    result_ci <= (knee_result[16] != knee_result[15]) ? -16'sd32768 : knee_result[15:0];
                state <= one_hot(S_RESULT);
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
                    if (record_index == 3'd5) begin
                        er_valid <= 1'b0;
                        job_ready <= 1'b1;
                        state <= one_hot(S_IDLE);
                    end
                end
            end

            state[S_DRAIN]: begin
                if (!pipe_busy) begin
                    state <= return_state;
                    if (return_state[S_CORR])
                        sample_read_address <= 9'd31;
                    if (return_state[S_SCAN])
                        sample_read_address <= 9'd71;
                    if (return_state[S_SCALE_PASS])
                        sample_read_address <= 9'd128;
                end
            end

            // Q8 logarithm, zero for zero. The register shifts left until its top bit is set,
            // and a value still without it after 47 shifts was zero, so no 48-bit compare is needed.
            state[S_LOG]: begin
                shift_count <= shift_count + 6'd1;
                if (scalar_a[47]) begin
                    log_zero <= 1'b0;
                    log_result <= {6'd47 - shift_count, 8'd0} + {6'd0, log_fraction(scalar_a[46:43])};
                    shift_count <= 6'd0;
                    state <= return_state;
                end else if (shift_count == 6'd47) begin
                    log_zero <= 1'b1;
                    log_result <= 14'd0;
                    shift_count <= 6'd0;
                    state <= return_state;
                end
            end

            default: state <= one_hot(S_IDLE);
        endcase

        if (state[S_COMBINE] && (combine_step == 6'd4 || combine_step == 6'd5 || combine_step == 6'd33 || combine_step == 6'd38))
            return_state <= one_hot(S_COMBINE);

        if (rst) begin
            state <= one_hot(S_IDLE);
            job_ready <= 1'b0;
            fq_valid <= 1'b0;
            er_valid <= 1'b0;
            record_index <= 3'd0;
            count_pending <= 1'b0;
            shift_count <= 6'd0;
        end else if (state[S_IDLE] && !job_ready) begin
            job_ready <= 1'b1;
        end
    end

    // Result record and registers
    wire fields = !status[1];
    wire [7:0] lag_offset = {3'b000, lag} - 8'd8;
    always @* begin
        case (record_index)
            3'd0: er_data = {8'd3, status, 2'b00, job_context, 8'd6};
            3'd1: er_data = {epoch, channel, 13'd0, tsc};
            3'd2: er_data = {16'd0, start[47:32]};
            3'd3: er_data = start[31:0];
            3'd4: er_data = fields ? {result_ci, result_power} : 32'd0;
            default: er_data = fields ? {lag_offset, 8'd0, result_snr} : 32'd0;
        endcase
        er_first = (record_index == 3'd0);
        er_last = (record_index == 3'd5);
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
    wire count_now = state[S_RESULT] && count_pending && !rg_request;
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
                else if (rg_address[11:3] == 9'd1 && rg_address[2:1] != 2'b11)
                    rg_read_data <= last_record[rg_address[2:0]];
            end
        end
        if (rst) begin
            clearing <= 1'b0;
            rg_reply <= 1'b0;
        end
    end

    // Both ready outputs drop in the first cycle of a reset
    reg fetch_ready;
    always @(posedge clk)
        fetch_ready <= !rst;
    assign fr_ready = fetch_ready && !rst;
    assign jb_ready = job_ready && !rst;

endmodule
