// BCCH equalizer and decoder. Jobs wait in a queue, and each burst is fetched, interpolated
// and derotated as a tracking job of the sync-burst engine, equalized around its training
// sequence by the 16-state MLSE and kept as soft bits in one of 16 block slots. The fourth
// burst of a block, or the slot timeout, runs the deinterleaver into the K=5 decoder on the
// same add-compare-select unit, checks the fire code and sends one 12-word result record.
module bcch_engine (
    input wire clk,
    input wire rst,

    input wire jb_valid,
    output wire jb_ready,
    /* verilator lint_off UNUSEDSIGNAL */
    input wire [2:0] jb_kind,
    input wire fr_first,
    input wire fr_last,
    input wire [31:0] rg_write_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input wire [5:0] jb_context,
    input wire [7:0] jb_channel,
    input wire [47:0] jb_start,
    input wire [15:0] jb_frequency,
    input wire [3:0] jb_slot,
    input wire [1:0] jb_burst,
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
    output reg rg_reply,
    output reg [31:0] rg_read_data
);

    // Gain code at which a ring byte is bits 7:0 of the 18-bit channel sample
    parameter integer GAIN_ZERO = 10;
    parameter integer FETCH_TIMEOUT = 7680;
    // Grid sample 0 against 4096 jb_start, in 1/4096 ADC sample, channelizer delay included
    parameter signed [59:0] GRID_TRACKING = 60'sd2897731;
    // Slot ages advance once in 2^TICK_BITS cycles
    parameter integer TICK_BITS = 16;
    parameter [5:0] TIMEOUT_TICKS = 6'd59;

    localparam [29:0] HALF_BIT = 30'd387167;
    // Word origin of the fetch, three channel samples before grid sample 0
    localparam signed [59:0] ORIGIN = GRID_TRACKING - 60'sd1572864;
    // Last grid sample plus four channel samples and one word, rounded to words
    localparam [29:0] SPAN = 30'd116924434 + 30'd3145728;
    // Power over 16 training samples, 9728 plus 6 x 512 less the gain term
    localparam signed [17:0] GAIN_OFFSET = 18'sd12800 - GAIN_ZERO[8:0] * 18'sd512;
    localparam [39:0] FIRE_POLYNOMIAL = 40'h0004820009;

    // Counter addresses
    localparam [3:0] C_PASSED = 4'd0, C_EQUALIZED = 4'd2, C_MISSING = 4'd6, C_SUPERSEDED = 4'd7,
                     C_EXPIRED = 4'd8;

    // Pipeline operations
    localparam [3:0] OP_NONE = 4'd0, OP_INTERP = 4'd1, OP_SIN = 4'd2, OP_ROT_I = 4'd3, OP_ROT_Q = 4'd4,
                     OP_CORR = 4'd5, OP_SQUARE = 4'd6, OP_SCALE = 4'd7, OP_SCALE_TAP = 4'd8, OP_BRANCH = 4'd9,
                     OP_SOFT = 4'd10, OP_SIGNAL = 4'd11, OP_NOISE = 4'd12, OP_SCALAR = 4'd13,
                     OP_NCO = 4'd14, OP_MEAN = 4'd15;

    // Sequencer states, one-hot. Each name is the index of its bit.
    localparam integer STATES = 60;
    localparam integer
        S_IDLE = 0, S_TAKE = 1, S_EPOCH = 2, S_SLOT_READ = 3, S_SLOT_RULE = 4, S_OPEN = 5,
        S_SETUP0 = 6, S_SETUP1 = 7, S_SETUP2 = 8, S_REQUEST = 9, S_FETCH = 10, S_TRAIN = 11,
        S_NCO = 12, S_NCO_DONE = 13, S_INTERP = 14, S_CORR = 15, S_SCAN = 16, S_SCAN_DONE = 17,
        S_SCALE = 18, S_TAPS = 19, S_SCALE_PASS = 20, S_SIGNAL = 21, S_SIGNAL_DONE = 22,
        S_COMPARE = 23, S_SIGNAL_LOG = 24, S_NOISE_LOG = 25, S_POWER = 26, S_POWER_LOG = 27,
        S_POWER_SCALE = 28, S_POWER_DONE = 29, S_SNR_SCALE = 30, S_SNR_DONE = 31, S_EQ_START = 32,
        S_EQ_OBSERVE = 33, S_EQ_BRANCH = 34, S_EQ_STEP = 35, S_EQ_WAIT = 36, S_EQ_SAVE = 37,
        S_TRACE = 38, S_FILL = 39, S_SOFT = 40, S_BURST_END = 41, S_SLOT_WRITE = 42,
        S_EXPIRE = 43, S_DECODE = 44, S_DECODE_LOAD = 45, S_DECODE_BRANCH = 46,
        S_DECODE_STEP = 47, S_DECODE_TRACE = 48, S_CHECK = 49, S_MEAN = 50, S_MEAN_SNR = 51,
        S_MEAN_DONE = 52, S_STATUS = 53, S_RESULT = 54, S_DRAIN = 55, S_LOG = 56,
        S_LOG_SHIFT = 57, S_FREE = 58, S_COMMIT = 59;

    integer tap;
    integer slot_index;
    integer age_index;
    integer entry;

    function [STATES-1:0] one_hot;
        input integer index;
        begin
            one_hot = {{(STATES - 1){1'b0}}, 1'b1} << index;
        end
    endfunction

    // Training sequence codes 0 to 7, burst bit 61 in bit 0
    function [25:0] training_code;
        input [2:0] tsc;
        begin
            case (tsc)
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

    // Job queue
    wire queue_valid;
    wire [94:0] queue_job;
    wire [6:0] queued;
    reg queue_pop;

    bcch_queue queue (
        .clk(clk),
        .rst(rst),
        .push_valid(jb_valid),
        .push_ready(jb_ready),
        .push_job({jb_tsc, jb_epoch, jb_burst, jb_slot, jb_context, jb_frequency, jb_channel, jb_start}),
        .pop(queue_pop),
        .job_valid(queue_valid),
        .job(queue_job),
        .queued(queued)
    );

    // Job
    reg [7:0] job_epoch;
    reg [1:0] job_burst;
    reg [3:0] slot;
    reg [5:0] job_context;
    reg [15:0] job_frequency;
    reg [7:0] job_channel;
    reg [47:0] job_start;
    reg [25:0] code;

    reg [STATES-1:0] state;
    reg [STATES-1:0] return_state;
    reg [2:0] outcome;

    // Slot table. Each slot keeps four words: context, epoch, channel, first position and the
    // top of its start, the rest of the start, last position and outcomes, and the level sums.
    reg [15:0] open;
    reg [95:0] ages;
    reg [7:0] epoch_seen;
    reg expiring;
    reg fresh;
    reg [5:0] slot_context;
    reg [7:0] slot_epoch;
    reg [7:0] slot_channel;
    reg [1:0] slot_first;
    reg [47:0] slot_start;
    reg [1:0] slot_last;
    reg [11:0] outcomes;
    reg [17:0] power_sum;
    reg signed [17:0] snr_sum;

    reg [35:0] slot_memory [0:63];
    reg [5:0] slot_read_address;
    reg [35:0] slot_read;
    reg slot_write;
    reg [5:0] slot_write_address;
    reg [35:0] slot_write_data;

    always @(posedge clk) begin
        if (slot_write)
            slot_memory[slot_write_address] <= slot_write_data;
        slot_read <= slot_memory[slot_read_address];
    end

    // Slot timeout. A tick that comes during a burst or decode is owed until the engine is
    // idle, so the ages always advance between jobs.
    reg [TICK_BITS-1:0] tick_count;
    wire tick = &tick_count;
    reg [3:0] ticks_owed;
    reg [15:0] expired;
    reg [3:0] expired_slot;
    wire age_step /*verilator public_flat_rd*/ = state[S_IDLE] && ticks_owed != 4'd0 && expired == 16'd0;
    always @(posedge clk)
        for (age_index = 0; age_index < 16; age_index = age_index + 1)
            if (state[S_OPEN] && fresh && slot == age_index[3:0])
                ages[6 * age_index +: 6] <= 6'd0;
            else if (age_step && open[age_index] && ages[6 * age_index +: 6] != TIMEOUT_TICKS)
                ages[6 * age_index +: 6] <= ages[6 * age_index +: 6] + 6'd1;

    always @* begin
        expired_slot = 4'd0;
        for (slot_index = 15; slot_index >= 0; slot_index = slot_index - 1) begin
            expired[slot_index] = open[slot_index] && (ages[6 * slot_index +: 6] == TIMEOUT_TICKS);
            if (expired[slot_index])
                expired_slot = slot_index[3:0];
        end
    end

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

    // Soft-bit store
    reg store_write;
    reg [10:0] store_write_address;
    reg [35:0] store_pack;
    reg [10:0] store_read_address;
    wire [35:0] store_read;
    reg [35:0] store_held;

    bcch_store store (
        .clk(clk),
        .write(store_write),
        .write_address(store_write_address),
        .write_data(store_pack),
        .read_address(store_read_address),
        .read_data(store_read)
    );

    // Deinterleaver
    wire deinterleave_restart;
    wire deinterleave_advance;
    wire [1:0] coded_burst;
    wire [4:0] coded_word;
    wire [2:0] coded_index;

    bcch_deinterleave deinterleave (
        .clk(clk),
        .restart(deinterleave_restart),
        .advance(deinterleave_advance),
        .burst(coded_burst),
        .word(coded_word),
        .index(coded_index)
    );

    // Pipeline control. Stage B sees the memory outputs, C registered copies, D the
    // operands, E the products, F the product sum and G the accumulators.
    reg [3:0] op_b, op_c, op_d, op_e, op_f, op_g;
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

    reg [3:0] issue_op;
    reg issue_clear, issue_last, issue_kill, issue_half, issue_sign, issue_write, issue_negate, issue_quadrature;
    reg [4:0] issue_bits, issue_mask;
    reg [2:0] issue_tap;
    reg [8:0] issue_index;

    reg scan_check;
    reg scan_compare, scan_update, scan_greater;
    reg soft_pending, soft_settled, soft_write;
    wire pipe_busy = (issue_op != OP_NONE) || (op_b != OP_NONE) || (op_c != OP_NONE) ||
                     (op_d != OP_NONE) || (op_e != OP_NONE) || (op_f != OP_NONE) || (op_g != OP_NONE) ||
                     scan_check || scan_compare || scan_update || soft_pending || soft_settled || soft_write ||
                     store_write;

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
    reg mean_high;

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
        for (tap = 0; tap < 5; tap = tap + 1) begin
            term_i[tap] = mask_b[tap] ? 9'd0 : (tap_i[tap] ^ {9{bits_b[tap]}});
            term_q[tap] = mask_b[tap] ? 9'd0 : (tap_q[tap] ^ {9{bits_b[tap]}});
            negations = negations + {2'b00, bits_b[tap] & ~mask_b[tap]};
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
    // The correlation is scaled by 1024, so that (c + 8) >> 4 leaves the accumulators in
    // the same bits as the rotation and both write back without a data mux
    wire signed [17:0] unit = sign_d ? -18'sd1024 : 18'sd1024;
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
    wire second_g = quadrature_g || (op_g == OP_ROT_Q) || (op_g == OP_NOISE);
    wire subtract_f = (op_f == OP_ROT_I);
    reg clear_g;
    reg signed [39:0] round_g;
    // Soft sums of a burst are shifted right by soft_shift, floor(log2 W) - 6 clamped to
    // 0 to 15, and rounded by soft_half, so that a faded burst weighs less in the decoder.
    // soft_mask[i] is set for i at or above the shift.
    reg [3:0] soft_shift;
    reg [14:0] soft_half;
    reg [15:0] soft_mask;
    always @* begin
        case (op_g)
            OP_INTERP: round_g = 40'sd2048;
            OP_SOFT: round_g = {25'd0, soft_half};
            OP_ROT_I, OP_ROT_Q, OP_CORR, OP_SCALE, OP_SCALE_TAP: round_g = 40'sd8192;
            // Floor of the negated product in bits 32:9, less the quarter turn per half bit
            OP_NCO: round_g = 40'sd511 - 40'sd1073741824;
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
    // Soft value clamped to +-31 from the settled accumulator, over two cycles. It fits when
    // bits 39 down to soft_shift + 5 are all equal.
    wire [5:0] soft_shifted = acc0[{2'b00, soft_shift} +: 6];
    wire upper_same = &(acc0[38:21] ~^ {18{acc0[39]}});
    wire lower_differs = |((acc0[20:5] ^ {16{acc0[39]}}) & soft_mask);
    reg soft_negative;
    reg soft_over;
    reg [5:0] soft_low;
    reg [5:0] soft_data;
    wire soft_fits = !soft_over && (soft_low != 6'b100000);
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
        store_held <= store_read;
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
            OP_SIGNAL: begin
                a0 <= replica_wide_i;
                b0 <= replica_wide_i;
                a1 <= replica_wide_q;
                b1 <= replica_wide_q;
            end
            OP_SCALAR, OP_NCO: begin
                a0 <= scalar_x;
                b0 <= scalar_y;
                a1 <= 18'sd0;
                b1 <= 18'sd0;
            end
            // A power sum above 2^17 is taken as its low 17 bits plus 2^16 times 2M
            OP_MEAN: begin
                a0 <= scalar_x;
                b0 <= scalar_y;
                a1 <= mean_high ? 18'sd65536 : 18'sd0;
                b1 <= {scalar_y[16:0], 1'b0};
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

    // Stage G and the writes of stage G
    reg decoder_write;
    reg [4:0] decoder_index;
    reg [6:0] decoder_value;

    always @(posedge clk) begin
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
        soft_settled <= soft_pending;
        if (soft_pending) begin
            soft_over <= !upper_same || lower_differs;
            soft_negative <= acc0[39];
            soft_low <= soft_shifted;
        end
        soft_write <= soft_settled;
        if (soft_settled)
            soft_data <= soft_clamped;
        branch_valid <= (op_g == OP_BRANCH) || decoder_write;
        if (op_g == OP_BRANCH) begin
            branch_index <= index_g[4:0];
            branch_value <= (product_sum[36:14] != 23'd0) ? 7'd127 : product_sum[13:7];
        end else begin
            branch_index <= decoder_index;
            branch_value <= decoder_value;
        end
        if (op_g == OP_SQUARE && last_g && write_g) begin
            scan_check <= 1'b1;
            scan_lag <= index_g[6:0];
        end
        if (rst) begin
            soft_pending <= 1'b0;
            soft_settled <= 1'b0;
            soft_write <= 1'b0;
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
    wire [35:0] sample_write_data = write_small ?
        {{9{small_i[8]}}, small_i, {9{small_q[8]}}, small_q} : {acc0[31:14], acc1[31:14]};

    always @(posedge clk) begin
        if (interp_write)
            sample_memory[interp_address] <= sample_write_data;
        sample_read <= sample_memory[sample_read_address];
    end

    // Soft bits packed six to a store word, e(114) and e(115) alone in the last word
    reg soft_restart;
    reg [10:0] soft_base;
    reg [2:0] soft_slot;
    reg [4:0] soft_word;
    always @(posedge clk) begin
        store_write <= 1'b0;
        if (soft_restart) begin
            soft_slot <= 3'd0;
            soft_word <= 5'd0;
        end else if (soft_write) begin
            case (soft_slot)
                3'd0: store_pack[5:0] <= soft_data;
                3'd1: store_pack[11:6] <= soft_data;
                3'd2: store_pack[17:12] <= soft_data;
                3'd3: store_pack[23:18] <= soft_data;
                3'd4: store_pack[29:24] <= soft_data;
                default: store_pack[35:30] <= soft_data;
            endcase
            soft_slot <= (soft_slot == 3'd5) ? 3'd0 : soft_slot + 3'd1;
            if (soft_slot == 3'd5 || (soft_word == 5'd19 && soft_slot == 3'd1)) begin
                store_write <= 1'b1;
                store_write_address <= soft_base + {6'd0, soft_word};
                soft_word <= soft_word + 5'd1;
            end
        end
        if (rst)
            store_write <= 1'b0;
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
    reg [23:0] phase;
    reg [23:0] increment;
    reg [8:0] outer;
    reg [6:0] inner;
    reg [3:0] step_cycle;
    reg [25:0] training;
    wire training_rotate = state[S_TRAIN] || (state[S_SIGNAL] && inner[0]);
    wire training_load = state[S_SETUP0] || state[S_SCALE];
    always @(posedge clk) begin
        if (training_load)
            training <= code;
        else if (training_rotate)
            training <= {training[0], training[25:1]};
    end
    // Sign of the correlation over the middle 16 training bits, 66 to 81
    wire [15:0] middle = code[20:5];
    wire correlation_sign = middle[inner[4:1]];
    reg [6:0] lag;
    reg noise_zero;
    reg [13:0] log_signal, log_noise;

    // Logarithm and the serial compare share the left-shifting register scalar_a
    reg [39:0] scalar_a, scalar_b;
    reg [5:0] shift_count;
    /* verilator lint_off UNUSEDSIGNAL */
    reg signed [6:0] log_exponent;
    /* verilator lint_on UNUSEDSIGNAL */
    reg [13:0] log_result;
    wire signed [6:0] weight_exponent = log_exponent - 7'sd6;
    wire [3:0] weight_shift = weight_exponent[6] ? 4'd0 :
                              (weight_exponent[5:4] != 2'd0) ? 4'd15 : weight_exponent[3:0];

    // Trellis
    reg acs_start;
    reg [3:0] acs_start_state;
    wire [15:0] acs_decision;
    wire acs_tail_eight;
    reg backward;
    reg [3:0] trellis_state;
    reg [15:0] survivor;
    reg decoding;

    bcch_acs acs (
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
    // Soft bits are kept for bits 3 to 60 and 87 to 144 only
    reg soft_active;
    reg next_bit;
    reg signed [5:0] soft0, soft1;
    reg [2:0] soft_index0, soft_index1;
    reg soft_use0, soft_use1;

    // Block decode
    reg [3:0] mask;
    reg [10:0] slot_base;
    reg decoded_bit;
    reg [3:0] history;
    reg [39:0] fire;
    reg [183:0] data_bits;
    reg [8:0] corrected;
    reg [2:0] equalized;

    // Results
    reg [15:0] result_power;
    reg signed [15:0] result_snr;
    reg [15:0] mean_power;
    reg [15:0] mean_snr;
    reg [7:0] status;
    reg [3:0] record_index;
    reg [19:0] cycles;
    reg [19:0] burst_cycles;
    reg [19:0] decode_cycles;
    reg [31:0] last_record [0:15];

    // Counter increments, one at a time through the shared read port
    reg count_pending;
    reg [3:0] count_index;
    reg [4:0] count_amount;
    reg count_taken;

    // Counts owed by the job or the close in progress. They go to the counters together
    // at its end, so a job cut short by a reset leaves the counters as they were.
    reg [4:0] owed_superseded;
    reg [2:0] owed_missing;
    reg owed_expired;
    reg owed_outcome;
    reg [3:0] outcome_counter;
    reg owed_status;

    wire signed [17:0] power_below = GAIN_OFFSET - $signed({4'd0, log_result}) + $signed({5'd0, gain_min, 9'd0});
    wire [8:0] tap_sample = position[27:19] - 9'd3 + {6'd0, inner[3:1]};
    wire [8:0] soft_observation = outer + {6'd0, inner[2:0]};
    wire [1:0] missing_between = job_burst - slot_last - 2'd1;
    wire conflict = slot_context != job_context || slot_last >= job_burst;
    wire fire_holds = &fire;

    // The deinterleaver restarts for the decoder and again for the check after the traceback
    assign deinterleave_restart = state[S_DECODE] || state[S_DECODE_TRACE];
    assign deinterleave_advance = (state[S_DECODE_LOAD] || state[S_CHECK]) && (step_cycle[3:1] == 3'd0);

    // Store address of the next coded bit and its soft value in the held store word
    wire [6:0] burst_offset = {1'b0, coded_burst, 4'b0000} + {3'b000, coded_burst, 2'b00};
    wire [10:0] coded_address = slot_base + {4'd0, burst_offset} + {6'd0, coded_word};
    function signed [5:0] soft_field;
        input [35:0] word;
        input [2:0] index;
        input enabled;
        begin
            case (index)
                3'd0: soft_field = word[5:0];
                3'd1: soft_field = word[11:6];
                3'd2: soft_field = word[17:12];
                3'd3: soft_field = word[23:18];
                3'd4: soft_field = word[29:24];
                default: soft_field = word[35:30];
            endcase
            if (!enabled)
                soft_field = 6'sd0;
        end
    endfunction

    // Re-encoded bits of step t from u(t) and u(t-1) to u(t-4)
    wire coded0 = decoded_bit ^ history[2] ^ history[3];
    wire coded1 = decoded_bit ^ history[0] ^ history[2] ^ history[3];
    wire wrong0 = (soft0 != 6'sd0) && (soft0[5] ^ coded0);
    wire wrong1 = (soft1 != 6'sd0) && (soft1[5] ^ coded1);

    function [4:0] ones16;
        input [15:0] value;
        integer bit_index;
        begin
            ones16 = 5'd0;
            for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1)
                ones16 = ones16 + {4'd0, value[bit_index]};
        end
    endfunction

    // Sample reads step from the address before. Each loop loads the address ahead of
    // its first read, less the step of that read.
    reg [8:0] sample_step;
    always @* begin
        (* parallel_case *)
        case (1'b1)
            state[S_CORR]: sample_step = (inner == 7'd0) ? -9'd29 : inner[0] ? 9'd0 : 9'd2;
            state[S_SCAN]: sample_step = (inner == 7'd0) ? -9'd7 : 9'd2;
            state[S_TAPS], state[S_SCALE_PASS]: sample_step = (inner[0] || outer == 9'd0) ? 9'd0 : 9'd2;
            state[S_POWER]: sample_step = (outer == 9'd0) ? 9'd0 : 9'd2;
            state[S_SIGNAL]: sample_step = (inner == 7'd0) ? 9'd1 : 9'd0;
            state[S_EQ_OBSERVE]: sample_step = (step_cycle != 4'd0) ? 9'd0 : backward ? -9'd1 : 9'd1;
            state[S_SOFT]: sample_step = (inner == 7'd0) ? -9'd3 : 9'd1;
            default: sample_step = 9'd0;
        endcase
    end
    wire [8:0] sample_next = sample_read_address + sample_step;
    wire [3:0] backward_start = code[3:0];
    wire [3:0] forward_start = {code[22], code[23], code[24], code[25]};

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
        slot_write <= 1'b0;
        decoder_write <= 1'b0;
        scan_reset <= 1'b0;
        queue_pop <= 1'b0;
        soft_restart <= 1'b0;
        cycles <= cycles + 20'd1;
        if (count_taken)
            count_pending <= 1'b0;

        tick_count <= tick_count + 1'b1;
        if (tick && !age_step && ticks_owed != 4'hf)
            ticks_owed <= ticks_owed + 4'd1;
        if (age_step && !tick)
            ticks_owed <= ticks_owed - 4'd1;

        (* parallel_case *)
        case (1'b1)
            // Slot timeouts come before queued jobs
            state[S_IDLE]: begin
                step_cycle <= 4'd0;
                if (expired != 16'd0) begin
                    slot <= expired_slot;
                    expiring <= 1'b1;
                    state <= one_hot(S_SLOT_READ);
                end else if (queued != 7'd0 && ticks_owed == 4'd0) begin
                    queue_pop <= 1'b1;
                    expiring <= 1'b0;
                    state <= one_hot(S_TAKE);
                end
            end

            state[S_TAKE]: begin
                if (queue_valid) begin
                    {job_epoch, job_burst, slot, job_context, job_frequency, job_channel, job_start} <= queue_job[91:0];
                    code <= training_code(queue_job[94:92]);
                    cycles <= 20'd0;
                    owed_superseded <= 5'd0;
                    owed_missing <= 3'd0;
                    owed_expired <= 1'b0;
                    owed_outcome <= 1'b0;
                    owed_status <= 1'b0;
                    state <= one_hot(S_EPOCH);
                end
            end

            // A new epoch drops every open block
            state[S_EPOCH]: begin
                epoch_seen <= job_epoch;
                if (job_epoch != epoch_seen) begin
                    open <= 16'd0;
                    owed_superseded <= ones16(open);
                end
                state <= one_hot(S_SLOT_READ);
            end

            // Slot words 0 to 3 into the slot registers
            state[S_SLOT_READ]: begin
                step_cycle <= step_cycle + 4'd1;
                slot_read_address <= {slot, step_cycle[1:0]};
                case (step_cycle)
                    4'd2: {slot_context, slot_epoch, slot_channel, slot_first, slot_start[47:36]} <= slot_read;
                    4'd3: slot_start[35:0] <= slot_read;
                    4'd4: {slot_last, outcomes} <= slot_read[35:22];
                    4'd5: begin
                        {power_sum, snr_sum} <= slot_read;
                        step_cycle <= 4'd0;
                        state <= expiring ? one_hot(S_EXPIRE) : one_hot(S_SLOT_RULE);
                    end
                    default: ;
                endcase
            end

            // Another context, or a position already taken, drops the block in the slot
            state[S_SLOT_RULE]: begin
                fresh <= !open[slot] || conflict;
                if (open[slot] && conflict)
                    owed_superseded <= owed_superseded + 5'd1;
                state <= one_hot(S_OPEN);
            end

            state[S_OPEN]: begin
                if (fresh) begin
                    slot_context <= job_context;
                    slot_epoch <= job_epoch;
                    slot_channel <= job_channel;
                    slot_first <= job_burst;
                    slot_start <= job_start;
                    outcomes <= 12'o5555;
                    power_sum <= 18'd0;
                    snr_sum <= 18'sd0;
                    open[slot] <= 1'b1;
                end
                owed_missing <= {1'b0, fresh ? job_burst : missing_between};
                soft_base <= {1'b0, slot, 6'd0} + {3'd0, slot, 4'd0} + {5'd0, job_burst, 4'd0} +
                             {7'd0, job_burst, 2'd0};
                state <= one_hot(S_SETUP0);
            end

            // Fetch window
            state[S_SETUP0]: begin
                origin <= job_start + ORIGIN[59:12];
                state <= one_hot(S_SETUP1);
            end
            state[S_SETUP1]: begin
                fq_time <= origin[47:8];
                state <= one_hot(S_SETUP2);
            end
            state[S_SETUP2]: begin
                fq_count <= fetch_end[27:20];
                fq_channel <= job_channel;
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
                    outcome <= 3'd2;
                    fq_valid <= 1'b0;
                    state <= one_hot(S_BURST_END);
                end else if (timer == FETCH_TIMEOUT[12:0]) begin
                    outcome <= 3'd3;
                    fq_valid <= 1'b0;
                    state <= one_hot(S_BURST_END);
                end else if (state[S_FETCH] && received == fq_count) begin
                    outer <= 9'd125;
                    state <= one_hot(S_TRAIN);
                end
            end

            // Training bits 61 to 86 beside the decided bits
            state[S_TRAIN]: begin
                work_write <= 1'b1;
                work_write_address <= outer;
                work_write_data <= {15'd0, training[0]};
                outer <= outer + 9'd1;
                if (outer == 9'd150)
                    state <= one_hot(S_NCO);
            end

            // Oscillator increment
            state[S_NCO]: begin
                scalar_x <= {{2{job_frequency[15]}}, job_frequency};
                scalar_y <= 18'sd15858;
                issue_op <= OP_NCO;
                issue_negate <= 1'b1;
                issue_clear <= 1'b1;
                return_state <= one_hot(S_NCO_DONE);
                state <= one_hot(S_DRAIN);
            end
            state[S_NCO_DONE]: begin
                sample_read_address <= 9'd153;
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
                    if (outer != 9'd303) begin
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
                    if (outer == 9'd303) begin
                        outer <= 9'd0;
                        return_state <= one_hot(S_CORR);
                        state <= one_hot(S_DRAIN);
                    end
                end
            end

            // Training correlation at lags 0 to 24
            state[S_CORR]: begin
                sample_read_address <= sample_next;
                issue_op <= OP_CORR;
                issue_quadrature <= inner[0];
                issue_sign <= correlation_sign;
                issue_clear <= (inner[4:1] == 4'd0);
                issue_last <= (inner == 7'd31);
                issue_index <= outer;
                inner <= inner + 7'd1;
                if (inner == 7'd31) begin
                    inner <= 7'd0;
                    outer <= outer + 9'd1;
                    if (outer == 9'd24) begin
                        outer <= 9'd0;
                        scan_reset <= 1'b1;
                        return_state <= one_hot(S_SCAN);
                        state <= one_hot(S_DRAIN);
                    end
                end
            end

            // Window energies at lags 0 to 16
            state[S_SCAN]: begin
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
                    if (outer == 9'd16) begin
                        return_state <= one_hot(S_SCAN_DONE);
                        state <= one_hot(S_DRAIN);
                    end
                end
            end
            state[S_SCAN_DONE]: begin
                lag <= best_lag;
                scalar_a <= best;
                return_state <= one_hot(S_SCALE);
                state <= one_hot(S_LOG);
            end

            // Scale of the trellis values from the window energy
            state[S_SCALE]: begin
                sample_read_address <= {2'b11, lag};
                scale <= (!log_exponent[6] && (log_exponent[5:4] != 2'd0 || log_exponent[3:2] == 2'b11)) ?
                         log_exponent[5:1] - 5'd5 : 5'd0;
                outer <= 9'd0;
                inner <= 7'd0;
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
                        outer <= 9'd65;
                        return_state <= one_hot(S_SIGNAL);
                        state <= one_hot(S_DRAIN);
                    end
                end
            end

            // Training replica against the observations of bits 65 to 86
            state[S_SIGNAL]: begin
                sample_read_address <= sample_next;
                issue_bits <= {training[0], training[1], training[2], training[3], training[4]};
                issue_clear <= (outer == 9'd65);
                issue_op <= (inner == 7'd0) ? OP_SIGNAL : OP_NOISE;
                inner <= inner + 7'd1;
                if (inner == 7'd1) begin
                    inner <= 7'd0;
                    outer <= outer + 9'd1;
                    if (outer == 9'd86) begin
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
                    scalar_a <= acc0;
                    if (scalar_b[39] && !scalar_a[39]) begin
                        return_state <= one_hot(S_SIGNAL_LOG);
                        state <= one_hot(S_LOG);
                    end else begin
                        outcome <= 3'd4;
                        state <= one_hot(S_BURST_END);
                    end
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
                soft_shift <= weight_shift;
                soft_half <= (weight_shift == 4'd0) ? 15'd0 : 15'd1 << (weight_shift - 4'd1);
                soft_mask <= 16'hffff << weight_shift;
                sample_read_address <= 9'd128 + {2'b00, lag};
                outer <= 9'd0;
                state <= one_hot(S_POWER);
            end

            // Power of the main taps of bits 66 to 81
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
                backward <= 1'b1;
                if (noise_zero) begin
                    result_snr <= 16'sd32767;
                    state <= one_hot(S_EQ_START);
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
                state <= one_hot(S_EQ_START);
            end

            // Equalizer, backward half then forward half
            state[S_EQ_START]: begin
                sample_read_address <= backward ? 9'd417 : 9'd438;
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
                work_write_address <= {decoding, outer[7:0]};
                work_write_data <= acs_decision;
                outer <= outer + 9'd1;
                step_cycle <= 4'd0;
                if ((decoding && outer == 9'd227) || (!decoding && outer == 9'd60)) begin
                    trellis_state <= decoding ? 4'd0 : (acs_tail_eight ? 4'd8 : 4'd0);
                    state <= decoding ? one_hot(S_DECODE_TRACE) : one_hot(S_TRACE);
                end else begin
                    state <= decoding ? one_hot(S_DECODE_LOAD) : one_hot(S_EQ_OBSERVE);
                end
            end

            // Traceback, one step in four cycles
            state[S_TRACE], state[S_DECODE_TRACE]: begin
                work_read_address <= {decoding, outer[7:0] - 8'd1};
                step_cycle <= step_cycle + 4'd1;
                if (step_cycle == 4'd2)
                    survivor <= work_read;
                if (step_cycle == 4'd3) begin
                    step_cycle <= 4'd0;
                    trellis_state <= {survivor[trellis_state], trellis_state[3:1]};
                    outer <= outer - 9'd1;
                    work_write <= 1'b1;
                    work_write_address <= decoding ? outer - 9'd1 : backward ? 9'd125 - outer : 9'd150 + outer;
                    work_write_data <= {15'd0, trellis_state[0]};
                    if (outer == 9'd1) begin
                        if (decoding) begin
                            corrected <= 9'd0;
                            fire <= 40'd0;
                            history <= 4'd0;
                            state <= one_hot(S_CHECK);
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
                        soft_restart <= 1'b1;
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
                end else begin
                    inner <= 7'd0;
                    window <= {next_bit, window[8:1]};
                    outer <= outer + 9'd1;
                    if (outer == 9'd60)
                        soft_active <= 1'b0;
                    if (outer == 9'd86)
                        soft_active <= 1'b1;
                    if (outer == 9'd144) begin
                        outcome <= 3'd0;
                        return_state <= one_hot(S_BURST_END);
                        state <= one_hot(S_DRAIN);
                    end
                end
            end

            // Outcome of the position, then the slot words or the block decode
            state[S_BURST_END]: begin
                owed_outcome <= 1'b1;
                outcome_counter <= (outcome == 3'd0) ? C_EQUALIZED : {1'b0, outcome} + 4'd1;
                burst_cycles <= cycles;
                slot_last <= job_burst;
                case (job_burst)
                    2'd0: outcomes[2:0] <= outcome;
                    2'd1: outcomes[5:3] <= outcome;
                    2'd2: outcomes[8:6] <= outcome;
                    default: outcomes[11:9] <= outcome;
                endcase
                if (outcome == 3'd0) begin
                    power_sum <= power_sum + {2'd0, result_power};
                    snr_sum <= snr_sum + {{2{result_snr[15]}}, result_snr};
                end
                step_cycle <= 4'd0;
                state <= (job_burst == 2'd3) ? one_hot(S_DECODE) : one_hot(S_COMMIT);
            end
            state[S_SLOT_WRITE]: begin
                step_cycle <= step_cycle + 4'd1;
                slot_write <= 1'b1;
                slot_write_address <= {slot, step_cycle[1:0]};
                case (step_cycle[1:0])
                    2'd0: slot_write_data <= {slot_context, slot_epoch, slot_channel, slot_first, slot_start[47:36]};
                    2'd1: slot_write_data <= slot_start[35:0];
                    2'd2: slot_write_data <= {slot_last, outcomes, 22'd0};
                    default: begin
                        slot_write_data <= {power_sum, snr_sum};
                        state <= one_hot(S_IDLE);
                    end
                endcase
            end

            // Slot timeout, with the positions left marked missing
            state[S_EXPIRE]: begin
                owed_superseded <= 5'd0;
                owed_missing <= {1'b0, ~slot_last};
                owed_expired <= 1'b1;
                owed_outcome <= 1'b0;
                owed_status <= 1'b0;
                state <= one_hot(S_DECODE);
            end

            // Convolutional decoder on the same trellis
            state[S_DECODE]: begin
                mask <= {outcomes[11:9] == 3'd0, outcomes[8:6] == 3'd0, outcomes[5:3] == 3'd0, outcomes[2:0] == 3'd0};
                slot_base <= {1'b0, slot, 6'd0} + {3'd0, slot, 4'd0};
                decoding <= 1'b1;
                acs_start <= 1'b1;
                acs_start_state <= 4'd0;
                cycles <= 20'd0;
                outer <= 9'd0;
                step_cycle <= 4'd0;
                state <= one_hot(S_DECODE_LOAD);
            end

            // Soft values of c(2t) and c(2t + 1), for the decoder and again for the check
            state[S_DECODE_LOAD], state[S_CHECK]: begin
                step_cycle <= step_cycle + 4'd1;
                if (step_cycle == 4'd0)
                    work_read_address <= outer;
                if (step_cycle == 4'd0 || step_cycle == 4'd1)
                    store_read_address <= coded_address;
                if (step_cycle == 4'd0) begin
                    soft_index0 <= coded_index;
                    soft_use0 <= mask[coded_burst];
                end
                if (step_cycle == 4'd1) begin
                    soft_index1 <= coded_index;
                    soft_use1 <= mask[coded_burst];
                end
                if (step_cycle == 4'd2)
                    decoded_bit <= work_read[0];
                if (step_cycle == 4'd3)
                    soft0 <= soft_field(store_held, soft_index0, soft_use0);
                if (step_cycle == 4'd4)
                    soft1 <= soft_field(store_held, soft_index1, soft_use1);
                if (step_cycle == 4'd5) begin
                    step_cycle <= 4'd0;
                    if (state[S_DECODE_LOAD]) begin
                        inner <= 7'd0;
                        state <= one_hot(S_DECODE_BRANCH);
                    end else begin
                        corrected <= corrected + {8'd0, wrong0} + {8'd0, wrong1};
                        if (outer < 9'd224)
                            fire <= {fire[38:0], decoded_bit} ^ (fire[39] ? FIRE_POLYNOMIAL : 40'd0);
                        if (outer < 9'd184)
                            data_bits <= {decoded_bit, data_bits[183:1]};
                        history <= {history[2:0], decoded_bit};
                        outer <= outer + 9'd1;
                        if (outer == 9'd227)
                            state <= one_hot(S_MEAN);
                    end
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

            // Means over the equalized bursts, (sum x M) >> 12
            state[S_MEAN]: begin
                equalized <= {2'd0, mask[0]} + {2'd0, mask[1]} + {2'd0, mask[2]} + {2'd0, mask[3]};
                scalar_x <= {1'b0, power_sum[16:0]};
                mean_high <= power_sum[17];
                case ({2'd0, mask[0]} + {2'd0, mask[1]} + {2'd0, mask[2]} + {2'd0, mask[3]})
                    3'd1: scalar_y <= 18'sd4096;
                    3'd2: scalar_y <= 18'sd2048;
                    3'd3: scalar_y <= 18'sd1365;
                    default: scalar_y <= 18'sd1024;
                endcase
                if (mask == 4'd0) begin
                    mean_power <= 16'd0;
                    mean_snr <= 16'd0;
                    state <= one_hot(S_STATUS);
                end else begin
                    issue_op <= OP_MEAN;
                    issue_clear <= 1'b1;
                    return_state <= one_hot(S_MEAN_SNR);
                    state <= one_hot(S_DRAIN);
                end
            end
            state[S_MEAN_SNR]: begin
                mean_power <= acc0[27:12];
                scalar_x <= snr_sum;
                mean_high <= 1'b0;
                issue_op <= OP_MEAN;
                issue_clear <= 1'b1;
                return_state <= one_hot(S_MEAN_DONE);
                state <= one_hot(S_DRAIN);
            end
            state[S_MEAN_DONE]: begin
                mean_snr <= acc0[27:12];
                state <= one_hot(S_STATUS);
            end

            state[S_STATUS]: begin
                status <= fire_holds ? 8'd0 : 8'd1;
                owed_status <= 1'b1;
                state <= one_hot(S_COMMIT);
            end

            // Owed counts, one increment at a time
            state[S_COMMIT]: begin
                if (!count_pending) begin
                    count_pending <= 1'b1;
                    count_amount <= 5'd1;
                    if (owed_superseded != 5'd0) begin
                        count_index <= C_SUPERSEDED;
                        count_amount <= owed_superseded;
                        owed_superseded <= 5'd0;
                    end else if (owed_missing != 3'd0) begin
                        count_index <= C_MISSING;
                        count_amount <= {2'd0, owed_missing};
                        owed_missing <= 3'd0;
                    end else if (owed_expired) begin
                        count_index <= C_EXPIRED;
                        owed_expired <= 1'b0;
                    end else if (owed_outcome) begin
                        count_index <= outcome_counter;
                        owed_outcome <= 1'b0;
                    end else if (owed_status) begin
                        count_index <= status[0] ? C_PASSED + 4'd1 : C_PASSED;
                        owed_status <= 1'b0;
                    end else begin
                        count_pending <= 1'b0;
                        step_cycle <= 4'd0;
                        record_index <= 4'd0;
                        state <= decoding ? one_hot(S_RESULT) : one_hot(S_SLOT_WRITE);
                    end
                end
            end

            state[S_RESULT]: begin
                if (!er_valid) begin
                    er_valid <= 1'b1;
                    decode_cycles <= cycles;
                end else if (er_ready) begin
                    record_index <= record_index + 4'd1;
                    if (record_index == 4'd11) begin
                        er_valid <= 1'b0;
                        state <= one_hot(S_FREE);
                    end
                end
            end
            state[S_FREE]: begin
                open[slot] <= 1'b0;
                decoding <= 1'b0;
                state <= one_hot(S_IDLE);
            end

            state[S_DRAIN]: begin
                if (!pipe_busy) begin
                    state <= return_state;
                    if (return_state[S_SCAN])
                        sample_read_address <= 9'd391;
                    if (return_state[S_SCALE_PASS])
                        sample_read_address <= {2'b00, lag};
                    if (return_state[S_SIGNAL])
                        sample_read_address <= 9'd416;
                end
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
            fq_valid <= 1'b0;
            er_valid <= 1'b0;
            record_index <= 4'd0;
            decoding <= 1'b0;
            count_pending <= 1'b0;
            open <= 16'd0;
            tick_count <= {TICK_BITS{1'b0}};
            ticks_owed <= 4'd0;
            epoch_seen <= 8'd0;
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
    always @* begin
        case (record_index)
            4'd0: er_data = {8'd2, status, 2'b00, slot_context, 8'd12};
            4'd1: er_data = {slot_epoch, slot_channel, slot, outcomes};
            4'd2: er_data = {14'd0, slot_first, slot_start[47:32]};
            4'd3: er_data = slot_start[31:0];
            4'd4: er_data = {7'd0, corrected, 13'd0, equalized};
            4'd5: er_data = {mean_power, mean_snr};
            4'd6: er_data = {data_bits[7:0], data_bits[15:8], data_bits[23:16], data_bits[31:24]};
            4'd7: er_data = {data_bits[39:32], data_bits[47:40], data_bits[55:48], data_bits[63:56]};
            4'd8: er_data = {data_bits[71:64], data_bits[79:72], data_bits[87:80], data_bits[95:88]};
            4'd9: er_data = {data_bits[103:96], data_bits[111:104], data_bits[119:112], data_bits[127:120]};
            4'd10: er_data = {data_bits[135:128], data_bits[143:136], data_bits[151:144], data_bits[159:152]};
            default: er_data = {data_bits[167:160], data_bits[175:168], data_bits[183:176], 8'd0};
        endcase
        er_first = (record_index == 4'd0);
        er_last = (record_index == 4'd11);
    end

    always @(posedge clk) begin
        if (er_valid && er_ready)
            last_record[record_index] <= er_data;
    end

    // Counters live in distributed memory, so a reset leaves them alone. An increment
    // reads in one cycle and writes in the next, and a clear sweeps the nine entries
    // before the reply. The increment and the register port share one read port, so the
    // increment waits a cycle when a register access arrives with it.
    reg [31:0] counters [0:15];
    reg [3:0] clear_count;
    reg clearing;
    reg count_write;
    reg [3:0] count_write_index;
    reg [31:0] count_value;
    wire count_now = count_pending && !count_taken && !rg_request && !rst;
    wire [3:0] counter_address = count_now ? count_index : rg_address[3:0];
    wire [31:0] counter_word = counters[counter_address];
    initial
        for (entry = 0; entry < 16; entry = entry + 1)
            counters[entry] = 32'd0;

    always @(posedge clk) begin
        count_taken <= count_now;
        count_write <= count_now;
        count_write_index <= count_index;
        count_value <= counter_word + {27'd0, count_amount};
        if (clearing)
            counters[clear_count] <= 32'd0;
        else if (count_write)
            counters[count_write_index] <= count_value;
        if (rst)
            count_taken <= 1'b0;
    end

    wire counter_read = (rg_address[11:4] == 8'd0) && (!rg_address[3] || rg_address[2:0] == 3'd0);
    always @(posedge clk) begin
        rg_reply <= 1'b0;
        if (clearing) begin
            clear_count <= clear_count + 4'd1;
            if (clear_count == 4'd8) begin
                clearing <= 1'b0;
                rg_reply <= 1'b1;
            end
        end else if (rg_request && !rst) begin
            rg_read_data <= 32'd0;
            if (rg_write && rg_address == 12'd32 && rg_write_data[0]) begin
                clearing <= 1'b1;
                clear_count <= 4'd0;
            end else begin
                rg_reply <= 1'b1;
                if (counter_read)
                    rg_read_data <= counter_word;
                else if (rg_address == 12'd9)
                    rg_read_data <= {open, 1'b0, queued, 7'd0, !state[S_IDLE]};
                else if (rg_address == 12'd10)
                    rg_read_data <= {12'd0, burst_cycles};
                else if (rg_address == 12'd11)
                    rg_read_data <= {12'd0, decode_cycles};
                else if (rg_address[11:4] == 8'd1 && rg_address[3:2] != 2'b11)
                    rg_read_data <= last_record[rg_address[3:0]];
            end
        end
        if (rst)
            clearing <= 1'b0;
    end

    // The fetch port drops its ready in the first cycle of a reset
    reg fetch_ready;
    always @(posedge clk)
        fetch_ready <= !rst;
    assign fr_ready = fetch_ready && !rst;

endmodule
