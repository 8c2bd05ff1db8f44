// Cell scheduler and context table.
// One sequential controller owns the 64-entry context RAM and runs one task at a
// time: a tone event, an engine result, a channel power word, or a pass over all
// contexts that expires stale cells, drops jobs past their deadline and dispatches
// the ready job with the earliest deadline to a free engine. A synchronized cell
// also runs a block stream on ports 4 to 7 (BCCH blocks in Decode, C/I bursts in
// Interference) when BLOCK_ENGINES is not zero. A pass follows every input that can
// change a context, so the jobs and reports depend only on the order of the inputs.
module scheduler #(
    // Fetch window of the sync-burst engine, ADC samples from the job's start
    parameter integer FETCH_FIRST_ACQ   = -1946,
    parameter integer FETCH_LAST_ACQ    = 32034,
    parameter integer FETCH_FIRST_TRACK = 323,
    parameter integer FETCH_LAST_TRACK  = 29765,
    parameter integer WINDOW_BITS       = 16,
    parameter integer MATCH_BITS        = 4,
    parameter integer ACQ_FAIL_LIMIT    = 1,
    parameter integer SYNC_FAIL_LIMIT   = 8,
    parameter integer ACQ_TIMEOUT       = 96,     // units of 1024 time words
    parameter integer SYNC_TIMEOUT      = 288,
    parameter integer EVICT_AGE         = 20,
    parameter integer IMAGE             = 0,      // 0 Decode (kind 2), 1 Interference (kind 3)
    parameter integer BLOCK_ENGINES     = 4,      // engines on ports 4 up, 0 leaves the ports idle
    parameter integer REREAD_SKIP       = 2       // multiframes between blocks once every TC has been read
) (
    input  wire          clk_eng,
    input  wire          rst_eng,

    input  wire          te_valid,
    output wire          te_ready,
    input  wire [7:0]    te_channel,
    input  wire [47:0]   te_index,
    input  wire [15:0]   te_frequency,
    input  wire [15:0]   te_level,
    input  wire [7:0]    te_epoch,

    input  wire          cp_valid,
    output wire          cp_ready,
    input  wire [7:0]    cp_channel,
    input  wire [15:0]   cp_power,
    input  wire [40:0]   cp_frame,
    input  wire [7:0]    cp_epoch,

    input  wire          pos_update,
    input  wire [39:0]   pos_committed,
    input  wire [39:0]   pos_valid_from,
    input  wire [7:0]    pos_epoch,

    output wire [7:0]    jb_valid,
    input  wire [7:0]    jb_ready,
    output wire [23:0]   jb_kind,
    output wire [47:0]   jb_context,
    output wire [63:0]   jb_channel,
    output wire [383:0]  jb_start,
    output wire [127:0]  jb_frequency,
    output wire [31:0]   jb_slot,
    output wire [15:0]   jb_burst,
    output wire [63:0]   jb_epoch,
    output wire [23:0]   jb_tsc,

    input  wire [7:0]    er_valid,
    output wire [7:0]    er_ready,
    input  wire [255:0]  er_data,
    input  wire [7:0]    er_first,
    input  wire [7:0]    er_last,

    output wire          rp_valid,
    input  wire          rp_ready,
    output wire [31:0]   rp_data,
    output wire          rp_first,
    output wire          rp_last,

    output wire          ph_valid,
    input  wire          ph_ready,
    output reg  [7:0]    ph_channel,
    output reg  [51:0]   ph_start,
    output reg  [7:0]    ph_epoch,
    output reg           ph_withdraw,

    input  wire          rg_request,
    input  wire          rg_write,
    input  wire [11:0]   rg_address,
    input  wire [31:0]   rg_write_data,
    output wire          rg_reply,
    output reg  [31:0]   rg_read_data
);

    // Time constants, 1/16 ADC sample
    // A bit is 12288/65 samples, so n bits are n * 196608 / 65 in 1/16 sample.
    /* verilator lint_off UNUSEDSIGNAL */
    function [51:0] bits_q4;
        input [31:0] n;
        reg [63:0] product;
        begin
            product = ({32'd0, n} * 64'd196608 + 64'd32) / 64'd65;
            bits_q4 = product[51:0];
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    localparam [51:0] FRAME_Q4    = bits_q4(1250);
    localparam [51:0] FRAMES10_Q4 = bits_q4(10 * 1250);
    localparam [51:0] FRAMES11_Q4 = bits_q4(11 * 1250);
    localparam [51:0] FRAMES51_Q4 = bits_q4(51 * 1250);
    localparam [51:0] FRAMES204_Q4 = bits_q4(204 * 1250);
    localparam [51:0] TONE_TO_SCH = bits_q4(1250 - 148);
    // A word is overwritten 4096 words after it is written, less a 100-word guard
    localparam [51:0] GUARD_Q4    = 52'd3996 << 12;
    localparam [51:0] LAST_ACQ    = FETCH_LAST_ACQ * 16;
    localparam [51:0] LAST_TRACK  = FETCH_LAST_TRACK * 16;
    localparam [51:0] DUE_ACQ     = FETCH_FIRST_ACQ * 16 + GUARD_Q4;
    localparam [51:0] DUE_TRACK   = FETCH_FIRST_TRACK * 16 + GUARD_Q4;
    localparam [51:0] WINDOW_Q4   = bits_q4(WINDOW_BITS);
    localparam [51:0] FRAME_LESS_WINDOW = FRAME_Q4 - WINDOW_Q4;
    localparam [51:0] MATCH_Q4    = bits_q4(MATCH_BITS);
    localparam [51:0] FRAME_LESS_MATCH = FRAME_Q4 - MATCH_Q4;
    localparam [51:0] FRAME_1024_Q4 = bits_q4(1250 * 1024);
    localparam [21:0] HYPERFRAME  = 22'd2715648;

    // Block stream settings
    localparam        BLOCKS  = BLOCK_ENGINES > 0;
    localparam        DECODE  = BLOCKS && IMAGE == 0;
    localparam integer BLOCK_PORT_BITS = ((1 << BLOCK_ENGINES) - 1) << 4;
    localparam [7:0]  ACTIVE_PORTS = 8'h0f | BLOCK_PORT_BITS[7:0];
    localparam [1:0]  REREAD = REREAD_SKIP[1:0];

    // Controller states
    localparam [5:0]
        S_INIT      = 6'd0,
        S_IDLE      = 6'd1,
        S_LOAD      = 6'd2,
        S_LOADED    = 6'd3,
        S_STORE     = 6'd4,
        S_TONE      = 6'd5,
        S_T_NEXT    = 6'd6,
        S_T_CHECK   = 6'd7,
        S_T_ABS     = 6'd8,
        S_T_RANGE   = 6'd9,
        S_T_MOD     = 6'd10,
        S_T_WINDOW  = 6'd11,
        S_T_REFRESH = 6'd12,
        S_T_OPEN    = 6'd13,
        S_R_READ    = 6'd14,
        S_R_START   = 6'd15,
        S_R_EVAL    = 6'd16,
        S_B_EVAL    = 6'd17,
        S_R_UPDATE  = 6'd18,
        S_FAIL      = 6'd19,
        S_RELEASE   = 6'd20,
        S_PHASE     = 6'd21,
        S_JOB_LAST  = 6'd22,
        S_JOB_DUE   = 6'd23,
        S_P_NEXT    = 6'd24,
        S_P_EVAL    = 6'd25,
        S_P_STEP    = 6'd26,
        S_D_START   = 6'd27,
        S_D_EVAL    = 6'd28,
        S_D_WAIT    = 6'd29,
        S_SNAPSHOT  = 6'd30,
        S_EPOCH     = 6'd31,
        S_REC_CHECK = 6'd32,
        S_REC_WRITE = 6'd33,
        S_POWER     = 6'd34,
        S_NEXT_TASK = 6'd35,
        S_CLEAR     = 6'd36,
        S_T_FIRST   = 6'd37,
        S_T_DIFF    = 6'd38,
        S_JOB_END   = 6'd39,
        S_FAIL_BASE = 6'd40,
        S_M_CHECK   = 6'd41,
        S_M_END     = 6'd42,
        S_M_RESUME  = 6'd43,
        S_B_CAND    = 6'd44,
        S_B_ADVANCE = 6'd45,
        S_B_PLAN    = 6'd46,
        S_B_BASE    = 6'd47,
        S_B_LAST    = 6'd48,
        S_B_DUE     = 6'd49,
        S_B_END     = 6'd50,
        S_STEP      = 6'd51,
        S_STEP_BASE = 6'd52,
        S_B_SLOT    = 6'd53,
        S_B_MATCH   = 6'd54,
        S_B_RECORD  = 6'd55,
        S_B_FIRST   = 6'd56,
        S_B_DONE    = 6'd57,
        S_B_ENTRY   = 6'd58,
        S_W_STORE   = 6'd59,
        S_W_READ    = 6'd60,
        S_W_CHECK   = 6'd61;

    localparam [3:0]
        K_TONE     = 4'd0,
        K_RESULT   = 4'd1,
        K_PASS     = 4'd2,
        K_DISPATCH = 4'd3,
        K_SNAPSHOT = 4'd4,
        K_POWER    = 4'd5,
        K_OTHER    = 4'd6,
        K_MATCH    = 4'd7,
        K_BLOCK    = 4'd8;

    // Counter numbers
    localparam [3:0]
        C_EVENTS    = 4'd0,
        C_OPENED    = 4'd1,
        C_NO_ROOM   = 4'd2,
        C_JOBS_ACQ  = 4'd3,
        C_JOBS_TRACK = 4'd4,
        C_SUCCESS   = 4'd5,
        C_FAILURE   = 4'd6,
        C_FETCH     = 4'd7,
        C_MISSED    = 4'd8,
        C_RELEASED  = 4'd9,
        C_DROPPED   = 4'd10,
        C_ORPHAN    = 4'd11,
        C_PHASE_DROP = 4'd12,
        C_BLOCK_JOBS = 4'd13,
        C_SKIPPED   = 4'd14,
        C_BLOCK_RECORDS = 4'd15;

    localparam integer QUEUE_DEPTH = 512;

    reg [5:0]  state /* verilator public_flat_rd */;
    reg [3:0]  task_kind;
    reg [6:0]  ctx;
    reg        pass_due /* verilator public_flat_rd */;

    // Time base
    reg [7:0]  epoch;
    reg        epoch_known;
    reg [39:0] committed;
    reg        new_epoch_pending /* verilator public_flat_rd */;
    reg [7:0]  new_epoch;
    wire [15:0] now_stamp = committed[25:10];

    // Register settings and requests
    reg        open_enable;
    reg        power_enable;
    reg [7:0]  sweep_divider;
    reg [7:0]  sweep_count;
    reg        status_request /* verilator public_flat_rd */;
    reg        snapshot_request /* verilator public_flat_rd */;
    reg        snapshot_done;
    reg [5:0]  snapshot_select;

    // Working copy of one context
    reg        cell_used;
    reg        cell_synced;
    reg [7:0]  cell_channel;
    reg [51:0] cell_base;
    reg [21:0] cell_fn;
    reg [5:0]  cell_bsic;
    reg [15:0] cell_freq;
    reg [15:0] cell_power;
    reg [3:0]  cell_fails;
    reg [15:0] cell_stamp;
    reg        cell_pending;
    reg        cell_inflight;
    reg [19:0] cell_last;
    reg [19:0] cell_due;
    reg        cell_retry;

    // Block stream of a synchronized context: cell_fn modulo 51 and its multiframe
    // count modulo 8, SI types seen, TC values read, and the pending burst with its binding
    reg [5:0]  cell_t3;
    reg [2:0]  cell_tc;
    reg [3:0]  cell_si;
    reg [7:0]  cell_tc_read;
    reg [1:0]  cell_skip;
    reg        cell_block;
    reg [1:0]  cell_burst;
    reg [51:0] cell_block_base;
    reg [21:0] cell_block_fn;
    reg [2:0]  cell_block_tc;
    reg [19:0] cell_block_last;
    reg [19:0] cell_block_due;
    reg        cell_bound;
    reg [1:0]  cell_bound_engine;
    reg [3:0]  cell_bound_slot;

    localparam integer CELL_BITS = 1 + 1 + 8 + 52 + 22 + 6 + 16 + 16 + 4 + 16 + 1 + 1 + 20 + 20 + 1;
    localparam integer BLOCK_BITS = 6 + 3 + 4 + 8 + 2 + 1 + 2 + 52 + 22 + 3 + 20 + 20 + 1 + 2 + 4;
    // Without block engines the RAM keeps the cell fields only
    localparam integer BLOCK_LOW = BLOCKS ? BLOCK_BITS : 0;
    localparam integer CTX_BITS = CELL_BITS + BLOCK_LOW;

    wire [CELL_BITS-1:0] cell_pack = {cell_used, cell_synced, cell_channel, cell_base, cell_fn, cell_bsic, cell_freq,
                                      cell_power, cell_fails, cell_stamp, cell_pending, cell_inflight,
                                      cell_last, cell_due, cell_retry};
    wire [BLOCK_BITS-1:0] block_pack = {cell_t3, cell_tc, cell_si, cell_tc_read, cell_skip, cell_block, cell_burst,
                                        cell_block_base, cell_block_fn, cell_block_tc, cell_block_last, cell_block_due,
                                        cell_bound, cell_bound_engine, cell_bound_slot};
    wire [CTX_BITS-1:0]   ctx_pack;
    reg  [CTX_BITS-1:0]   ctx_rdata;
    wire [CELL_BITS-1:0]  loaded_cell = ctx_rdata[CTX_BITS-1 -: CELL_BITS];
    wire [BLOCK_BITS-1:0] loaded_block;

    generate
        if (BLOCKS) begin : block_fields
            assign ctx_pack = {cell_pack, block_pack};
            assign loaded_block = ctx_rdata[BLOCK_BITS-1:0];
        end else begin : no_block_fields
            assign ctx_pack = cell_pack;
            assign loaded_block = {BLOCK_BITS{1'b0}};
        end
    endgenerate

    // Context RAM
    // The read data of a cycle that writes the same context is never used, so the
    // RAM needs no read-first logic. A pass reads the next context while it steps
    // past the current one, so a free context costs two cycles.
    (* no_rw_check *)
    reg [CTX_BITS-1:0] ctx_mem [0:63];
    wire ctx_we = (state == S_STORE) || (state == S_W_STORE) || (state == S_CLEAR) || (state == S_INIT);
    wire ctx_ahead = (state == S_P_EVAL && !cell_used) || state == S_P_STEP || state == S_W_CHECK;
    wire [5:0] ctx_read = ctx_ahead ? ctx[5:0] + 6'd1 : ctx[5:0];

    always @(posedge clk_eng) begin
        if (ctx_we)
            ctx_mem[ctx[5:0]] <= ctx_pack;
        ctx_rdata <= ctx_mem[ctx_read];
    end

    // Event and result holding registers
    reg [7:0]  event_channel;
    reg [15:0] event_frequency;
    reg [15:0] event_level;
    reg [51:0] hold;              // predicted SCH start, measured burst start, or block start

    reg [2:0]  result_engine;
    reg [3:0]  result_word;
    reg [7:0]  result_status;
    reg [5:0]  result_bsic;
    reg [21:0] result_fn;
    reg [51:0] result_timing;
    reg [15:0] result_freq;
    reg [15:0] result_power;
    reg [15:0] result_snr;

    // Block result words, cleared first because a word the record lacks reads as zero
    reg [7:0]  block_status;
    reg [7:0]  block_context;
    reg [31:0] block_word1;
    reg [17:0] block_word2;
    reg [31:0] block_word3;
    reg [31:0] block_word4;
    reg [31:0] block_word5;
    reg [31:0] octet_mem [0:7];
    reg [7:0]  octet_valid;

    // Search for a synchronized context that an acquisition has found again
    reg [5:0]  owner;
    reg        match_done;
    reg        match_found;

    // Search for a synchronized context that keeps a released one's channel
    reg [5:0]  phase_context;
    reg        phase_remains;
    reg        phase_found;
    reg [51:0] found_base;
    wire        scan_used = loaded_cell[CELL_BITS-1];
    wire        scan_synced = loaded_cell[CELL_BITS-2];
    wire [7:0]  scan_channel = loaded_cell[CELL_BITS-3 -: 8];
    wire [51:0] scan_base = loaded_cell[CELL_BITS-11 -: 52];

    // The withdrawal scan judges each context a cycle after its read, so that
    // the context RAM's output drives no enable.
    always @(posedge clk_eng) begin
        phase_found <= state == S_W_CHECK && scan_used && scan_synced && scan_channel == cell_channel;
        found_base  <= scan_base;
    end

    // Engines: sync-burst engines on ports 0 to 3, C/I engines on 4 to 7
    reg [7:0]  engine_busy;
    reg [7:0]  engine_orphan;
    reg [5:0]  engine_context [0:7];
    reg [2:0]  dispatch_engine;
    reg        dispatch_block;

    reg        best_valid;
    reg [5:0]  best_context;
    reg [19:0] best_due;

    reg        block_best_valid;
    reg [5:0]  block_best_context;
    reg [19:0] block_best_due;
    reg [1:0]  block_best_engine;
    reg        block_checked;
    reg [7:0]  block_retry;
    reg [5:0]  window_return;

    // Job output, shared by every port
    reg [7:0]  job_valid;
    reg        phase_valid;
    reg        write_reply;
    reg        read_reply;
    assign jb_valid = rst_eng ? 8'd0 : job_valid;
    assign ph_valid = phase_valid && !rst_eng;
    assign rg_reply = (write_reply || read_reply) && !rst_eng;

    reg [1:0]  job_kind;
    reg [5:0]  job_context;
    reg [7:0]  job_channel;
    reg [47:0] job_start;
    reg [15:0] job_frequency;
    reg [3:0]  job_slot;
    reg [1:0]  job_burst;
    reg [2:0]  job_tsc;

    // Block slots of the BCCH engines, one bit each, with the binding in a RAM
    reg [63:0] slot_open /* verilator public_flat_rd */;
    reg [63:0] slot_orphan;
    reg [4:0]  open_count [0:3];
    (* no_rw_check *)
    reg [55:0] slot_mem [0:63];
    reg [55:0] slot_rdata;

    // Engine with the fewest open blocks (lowest on a tie) and its lowest free slot,
    // registered because the slots change only at a dispatch, a result or an epoch
    reg [1:0]  fewest_engine;
    reg [4:0]  fewest_count;
    reg [3:0]  free_slot [0:3];
    wire       fewest_full = fewest_count[4];
    wire [3:0] fewest_slot = free_slot[fewest_engine];
    integer    i;

    // Open blocks per engine, counted from the slot bits a cycle after they change
    function [4:0] ones;
        input [15:0] bits;
        integer n;
        begin
            ones = 5'd0;
            for (n = 0; n < 16; n = n + 1)
                ones = ones + {4'd0, bits[n]};
        end
    endfunction

    always @(posedge clk_eng) begin
        open_count[0] <= ones(slot_open[15:0]);
        open_count[1] <= ones(slot_open[31:16]);
        open_count[2] <= ones(slot_open[47:32]);
        open_count[3] <= ones(slot_open[63:48]);
    end

    // Fewest open blocks as a two-level tree over the engines, the lower engine on a tie.
    // Engines beyond BLOCK_ENGINES count as full.
    reg [4:0]  load [0:3];
    reg        pair_low_right;
    reg        pair_high_right;
    reg [4:0]  pair_low_count;
    reg [4:0]  pair_high_count;
    always @* begin
        for (i = 0; i < 4; i = i + 1)
            load[i] = (i < BLOCK_ENGINES) ? open_count[i] : 5'h1f;
    end

    always @(posedge clk_eng) begin
        pair_low_right <= load[1] < load[0];
        pair_low_count <= (load[1] < load[0]) ? load[1] : load[0];
        pair_high_right <= load[3] < load[2];
        pair_high_count <= (load[3] < load[2]) ? load[3] : load[2];
    end

    wire       high_wins = pair_high_count < pair_low_count;
    wire [1:0] lightest = high_wins ? {1'b1, pair_high_right} : {1'b0, pair_low_right};
    reg  [3:0] lowest_free [0:3];

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : slot_search
            integer k;
            always @* begin
                lowest_free[lane] = 4'd0;
                for (k = 15; k >= 0; k = k - 1)
                    if (!slot_open[16 * lane + k])
                        lowest_free[lane] = k[3:0];
            end
        end
    endgenerate

    always @(posedge clk_eng) begin
        fewest_engine <= lightest;
        fewest_count <= high_wins ? pair_high_count : pair_low_count;
        free_slot[0] <= lowest_free[0];
        free_slot[1] <= lowest_free[1];
        free_slot[2] <= lowest_free[2];
        free_slot[3] <= lowest_free[3];
    end

    // Shared adder with registered operands, so a result is ready one state after its operands
    reg [51:0] distance;
    reg [31:0] modulus;
    reg [3:0]  mod_step;
    reg [51:0] op_a;
    reg [51:0] op_b;
    reg        op_c;
    reg [51:0] alu_a;
    reg [51:0] alu_b;
    reg        alu_c;
    wire [51:0] alu = alu_a + alu_b + {51'd0, alu_c};
    wire [32:0] mod_diff = {1'b0, distance[31:0]} - {1'b0, modulus};

    always @(posedge clk_eng) begin
        alu_a <= op_a;
        alu_b <= op_b;
        alu_c <= op_c;
    end

    // Start of burst 0 from the pending burst's start
    reg [51:0] block_back;
    always @*
        case (cell_burst)
            2'd0: block_back = 52'd0;
            2'd1: block_back = ~FRAME_Q4;
            2'd2: block_back = ~(FRAME_Q4 << 1);
            default: block_back = ~(FRAME_Q4 * 3);
        endcase

    always @* begin
        op_a = cell_base;
        op_b = 52'd0;
        op_c = 1'b0;
        case (state)
            S_TONE: begin
                op_a = hold;
                op_b = TONE_TO_SCH;
            end
            S_T_CHECK, S_M_CHECK: begin
                op_a = hold;
                op_b = ~cell_base;
                op_c = 1'b1;
            end
            S_T_ABS: begin
                op_a = distance ^ {52{distance[51]}};
                op_c = distance[51];
            end
            S_R_UPDATE: begin
                op_a = hold;
                op_b = FRAMES204_Q4;
            end
            S_FAIL: begin
                op_b = FRAMES51_Q4;
            end
            S_JOB_LAST: begin
                op_a = {cell_base[51:4], 4'd0};
                op_b = cell_synced ? LAST_TRACK : LAST_ACQ;
            end
            S_JOB_DUE: begin
                op_a = {cell_base[51:4], 4'd0};
                op_b = cell_synced ? DUE_TRACK : DUE_ACQ;
            end
            S_B_PLAN: begin
                op_a = hold;
                op_b = FRAME_Q4;
            end
            S_B_ADVANCE: begin
                op_a = cell_block_base;
                op_b = FRAME_Q4;
            end
            S_B_LAST: begin
                op_a = {cell_block_base[51:4], 4'd0};
                op_b = LAST_TRACK;
            end
            S_B_DUE: begin
                op_a = {cell_block_base[51:4], 4'd0};
                op_b = DUE_TRACK;
            end
            S_STEP: begin
                op_a = hold;
                op_b = (cell_t3 == 6'd41) ? FRAMES11_Q4 : FRAMES10_Q4;
            end
            S_B_RECORD: begin
                op_a = cell_block_base;
                op_b = block_back;
                op_c = cell_burst != 2'd0;
            end
            default: ;
        endcase
    end

    // Frame number plus a step, modulo the hyperframe. The sum and the sum less a hyperframe
    // come from two adders side by side, so no carry chain follows another.
    localparam [22:0] HYPERFRAME_23 = {1'b0, HYPERFRAME};
    reg  [21:0] fn_in;
    reg  [7:0]  fn_step;
    reg  [22:0] fn_step_less;
    wire [22:0] fn_sum = {1'b0, fn_in} + {15'd0, fn_step};
    wire [22:0] fn_wrap = {1'b0, fn_in} + fn_step_less;
    wire [21:0] fn_next = fn_wrap[22] ? fn_sum[21:0] : fn_wrap[21:0];

    always @* begin
        fn_in = cell_fn;
        fn_step = 8'd51;
        fn_step_less = 23'd51 - HYPERFRAME_23;
        case (state)
            S_R_UPDATE: begin
                fn_in = result_fn;
                fn_step = 8'd204;
                fn_step_less = 23'd204 - HYPERFRAME_23;
            end
            S_B_PLAN: begin
                fn_step = 8'd1;
                fn_step_less = 23'd1 - HYPERFRAME_23;
            end
            S_STEP: begin
                fn_step = (cell_t3 == 6'd41) ? 8'd11 : 8'd10;
                fn_step_less = (cell_t3 == 6'd41) ? 23'd11 - HYPERFRAME_23 : 23'd10 - HYPERFRAME_23;
            end
            default: ;
        endcase
    end

    // Position in the 51-multiframe after the same step
    wire [6:0] t3_sum = {1'b0, cell_t3} + ((cell_t3 == 6'd41) ? 7'd11 : 7'd10);
    wire [6:0] t3_wrap = t3_sum - 7'd51;
    wire       t3_carry = !t3_wrap[6];

    // Frame number of a decode divided by 51, one quotient bit per cycle. Only the
    // remainder (T3) and the quotient modulo 8 (TC) are kept.
    reg [21:0] divide_rest;
    reg [21:0] divide_by;
    reg [2:0]  divide_tc;
    reg        divide_busy;
    wire [22:0] divide_diff = {1'b0, divide_rest} - {1'b0, divide_by};

    // Context checks
    // The age and the job times of a pass are taken from the RAM word as the context is
    // loaded, so that no subtraction lies in front of the next-state logic of S_P_EVAL.
    // They serve the state right after S_LOADED only.
    wire [15:0] stored_stamp = loaded_cell[43 +: 16];
    wire [19:0] stored_last = loaded_cell[21 +: 20];
    wire [19:0] stored_due = loaded_cell[1 +: 20];
    reg  [15:0] age;
    reg  [19:0] past_due;
    reg  [19:0] past_last;
    reg  [19:0] due_order;
    always @(posedge clk_eng) begin
        age <= now_stamp - stored_stamp;
        past_due <= stored_due - committed[19:0];
        past_last <= stored_last - committed[19:0];
        due_order <= stored_due - best_due;
    end

    wire        timed_out = cell_synced ? (age > SYNC_TIMEOUT[15:0]) : (age > ACQ_TIMEOUT[15:0]);
    // Job times are kept modulo 2^20 words (5.2 s), well beyond any pending job
    wire        overdue = past_due[19];
    wire        ready = past_last[19];
    wire        earlier = due_order[19];
    wire [4:0]  fails_next = {1'b0, cell_fails} + 5'd1;
    wire        fail_limit = cell_synced ? (fails_next >= SYNC_FAIL_LIMIT[4:0]) : (fails_next >= ACQ_FAIL_LIMIT[4:0]);

    wire [19:0] block_past_due = cell_block_due - committed[19:0];
    wire [19:0] block_past_last = cell_block_last - committed[19:0];
    wire [19:0] block_order = cell_block_due - block_best_due;
    wire        block_overdue = block_past_due[19];
    wire        block_ready = block_past_last[19];
    wire        block_candidate = cell_block && block_ready && !block_overdue &&
                                  (!block_best_valid || block_order[19]);

    // Tone frequency outside -1024 to +1023 Hz, which gets a second acquisition at 0 Hz
    wire        freq_far = cell_freq[15:10] != 6'd0 && cell_freq[15:10] != 6'h3f;
    wire        fetch_fail = result_status == 8'd2 || result_status == 8'd3;
    wire        in_window = (task_kind == K_MATCH) ?
                            (distance[31:0] < MATCH_Q4[31:0] || distance[31:0] > FRAME_LESS_MATCH[31:0]) :
                            (distance[31:0] < WINDOW_Q4[31:0] || distance[31:0] > FRAME_LESS_WINDOW[31:0]);

    reg  [5:0]  free_context;
    reg         free_found;
    reg  [5:0]  evict_context;
    reg         evict_found;
    reg  [15:0] evict_age;

    reg [1:0] free_engine;
    reg       engine_found;
    always @* begin
        engine_found = 1'b0;
        free_engine = 2'd0;
        for (i = 3; i >= 0; i = i - 1)
            if (!engine_busy[i] && jb_ready[i]) begin
                engine_found = 1'b1;
                free_engine = i[1:0];
            end
    end

    // Idle C/I engine, lowest port first
    wire [3:0] measure_idle = ~engine_busy[7:4] & BLOCK_PORT_BITS[7:4];
    reg  [1:0] free_measure;
    reg        measure_found;
    always @* begin
        measure_found = 1'b0;
        free_measure = 2'd0;
        for (i = 3; i >= 0; i = i - 1)
            if (measure_idle[i] && jb_ready[4 + i]) begin
                measure_found = 1'b1;
                free_measure = i[1:0];
            end
    end

    wire       block_port_ready = DECODE ? jb_ready[{1'b1, block_best_engine}] : measure_found;
    wire [1:0] block_port = DECODE ? block_best_engine : free_measure;
    wire [7:0] block_wait = DECODE ? (8'd1 << {1'b1, block_best_engine}) : {measure_idle, 4'd0};

    // Engines working for the current context, or for the one a tone takes over.
    // A context taken over was never synchronized, so it has no C/I job.
    reg [7:0] context_engines;
    reg [3:0] evict_engines;
    always @* begin
        for (i = 0; i < 8; i = i + 1)
            context_engines[i] = engine_busy[i] && engine_context[i] == ctx[5:0];
        for (i = 0; i < 4; i = i + 1)
            evict_engines[i] = engine_busy[i] && engine_context[i] == evict_context;
    end

    reg [2:0] pending_engine;
    reg       result_found;
    always @* begin
        result_found = 1'b0;
        pending_engine = 3'd0;
        for (i = 7; i >= 0; i = i - 1)
            if (er_valid[i] && ACTIVE_PORTS[i]) begin
                result_found = 1'b1;
                pending_engine = i[2:0];
            end
    end

    wire [31:0] result_data = er_data[32 * result_engine +: 32];
    wire        result_take = (state == S_R_READ) && er_valid[result_engine];

    // Binding of the block that a result names
    wire [5:0]  result_slot = {result_engine[1:0], block_word1[15:12]};
    wire [2:0]  si_type = (cell_block_tc[1:0] == 2'd0) ? (cell_block_tc[2] ? 3'd0 : 3'd1) :
                          (cell_block_tc[1:0] == 2'd1) ? (cell_block_tc[2] ? 3'd0 : 3'd2) :
                          (cell_block_tc[1:0] == 2'd2) ? 3'd3 : 3'd4;
    wire        block_fire = block_status == 8'd0;
    reg [55:0]  slot_entry;
    reg         slot_same_context;
    reg         slot_same_start;
    reg         slot_same_epoch;
    reg         slot_was_open;
    reg         slot_was_orphan;

    // The binding passes a register behind the RAM before it is compared
    always @(posedge clk_eng) begin
        slot_rdata <= slot_mem[result_slot];
        slot_entry <= slot_rdata;
        slot_same_context <= block_context == {2'd0, slot_entry[55:50]};
        slot_same_start <= block_word2 == slot_entry[49:32] && block_word3 == slot_entry[31:0];
        slot_same_epoch <= block_word1[31:24] == epoch;
        slot_was_open <= slot_open[result_slot];
        slot_was_orphan <= slot_orphan[result_slot];
    end

    // Counters in distributed RAM with a registered read
    // An increment reads in one cycle and writes in the next, so the controller
    // never counts the same counter in two consecutive cycles.
    reg        count;
    reg [3:0]  count_index;
    reg        count_write;
    reg [3:0]  count_write_index;
    reg [5:0]  init_index;
    reg [31:0] counter_mem [0:15];
    reg [3:0]  counter_address;
    reg [31:0] counter_value;
    reg [4:0]  record_word;
    wire       record_counter = (state == S_REC_WRITE) && (record_word >= 5'd5);
    wire [4:0] record_counter_index = record_word - 5'd5;
    wire       counter_port_free = !count && !record_counter && state != S_INIT;

    always @* begin
        if (count)
            counter_address = count_index;
        else if (record_counter)
            counter_address = record_counter_index[3:0];
        else
            counter_address = rg_address[3:0];
    end

    always @(posedge clk_eng) begin
        counter_value <= counter_mem[counter_address];
        count_write <= count;
        count_write_index <= count_index;
        if (state == S_INIT)
            counter_mem[init_index[3:0]] <= 32'd0;
        else if (count_write)
            counter_mem[count_write_index] <= counter_value + 32'd1;
    end

    // Report queue
    // A word is fetched only once its record is committed, so read data from the
    // cycle of a write to the same word is never used.
    (* no_rw_check *)
    reg [33:0] queue_mem [0:QUEUE_DEPTH-1];
    reg [9:0]  queue_write;
    reg [9:0]  queue_commit;
    reg [9:0]  queue_read;
    reg [9:0]  queue_popped;
    reg [33:0] queue_rdata;
    reg        queue_fetch_valid;
    reg        out_valid;
    reg [33:0] out_word;
    reg [2:0]  record_type;
    reg [4:0]  record_length;
    reg [7:0]  record_reason;
    reg [7:0]  record_epoch;
    reg [31:0] record_data;
    // Free words, registered. A record is checked at least two cycles after the last one
    // committed, and a word taken in the cycle before only makes the check one word stricter.
    reg  [10:0] queue_space;
    wire       queue_room = {6'd0, record_length} <= queue_space;
    wire       queue_fetch = !out_valid && !queue_fetch_valid && (queue_read != queue_commit);
    wire       queue_we = (state == S_REC_WRITE);

    always @(posedge clk_eng) begin
        if (queue_we)
            queue_mem[queue_write[8:0]] <= {record_word == 5'd0, record_word == record_length - 5'd1, record_data};
        queue_rdata <= queue_mem[queue_read[8:0]];
    end

    always @(posedge clk_eng) begin
        if (rst_eng) begin
            queue_read <= 10'd0;
            queue_popped <= 10'd0;
            queue_fetch_valid <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            queue_fetch_valid <= queue_fetch;
            if (queue_fetch)
                queue_read <= queue_read + 10'd1;
            if (queue_fetch_valid) begin
                out_valid <= 1'b1;
                out_word <= queue_rdata;
            end else if (rp_ready) begin
                out_valid <= 1'b0;
            end
            if (out_valid && rp_ready)
                queue_popped <= queue_popped + 10'd1;
        end
    end

    always @(posedge clk_eng)
        queue_space <= QUEUE_DEPTH[10:0] - {1'b0, queue_commit - queue_popped};

    assign rp_valid = out_valid && !rst_eng;
    assign rp_first = out_word[33];
    assign rp_last  = out_word[32];
    assign rp_data  = out_word[31:0];

    // Record words
    wire [47:0] cp_index = {cp_frame, 7'h7f};
    wire [47:0] status_index = (record_reason == 8'd1) ? 48'd0 : {committed, 8'd0};
    // Record words 9 to 14 carry result words 6 to 11, which sit at octet_mem[0] to [5]
    wire [2:0]  octet_index = record_word[2:0] - 3'd1;
    wire [31:0] octet_word = octet_valid[octet_index] ? octet_mem[octet_index] : 32'd0;

    always @* begin
        record_data = 32'd0;
        case (record_type)
            3'd1: case (record_word)
                5'd0: record_data = {8'd1, 8'd1, 8'd9, 6'd0, !cell_synced, 1'b0};
                5'd1: record_data = {epoch, 8'd0, hold[51:36]};
                5'd2: record_data = hold[35:4];
                5'd5: record_data = {2'd0, ctx[5:0], cell_channel, 2'd0, result_bsic, hold[3:0], 4'd0};
                5'd6: record_data = {10'd0, result_fn};
                5'd7: record_data = {result_freq, result_power};
                5'd8: record_data = {result_snr, 16'd0};
                default: ;
            endcase
            3'd2: case (record_word)
                5'd0: record_data = {8'd2, 8'd1, 8'd6, 8'd0};
                5'd1: record_data = {cp_epoch, 8'd0, cp_index[47:32]};
                5'd2: record_data = cp_index[31:0];
                5'd5: record_data = {cp_channel, 8'd0, cp_power};
                default: ;
            endcase
            3'd3: case (record_word)
                5'd0: record_data = {8'd3, 8'd1, 8'd15, 6'd0, block_fire, 1'b0};
                5'd1: record_data = {epoch, 8'd0, hold[51:36]};
                5'd2: record_data = hold[35:4];
                5'd3, 5'd4: ;
                5'd5: record_data = {2'd0, ctx[5:0], cell_channel, 2'd0, cell_bsic, 1'b0, cell_block_tc, 1'b0, si_type};
                5'd6: record_data = {10'd0, cell_block_fn};
                5'd7: record_data = {4'd0, block_word1[11:0], 7'd0, block_word4[24:16]};
                5'd8: record_data = block_word5;
                5'd14: record_data = {octet_word[31:8], 8'd0};
                default: record_data = octet_word;
            endcase
            3'd4: case (record_word)
                5'd0: record_data = {8'd4, 8'd1, 8'd8, 6'd0, block_status == 8'd4, 1'b0};
                5'd1: record_data = {epoch, 8'd0, block_word2[15:0]};
                5'd2: record_data = block_word3;
                5'd5: record_data = {2'd0, ctx[5:0], cell_channel, 2'd0, cell_bsic, block_word5[31:24]};
                5'd6: record_data = {10'd0, cell_block_fn};
                5'd7: record_data = block_word4;
                default: ;
            endcase
            3'd6: case (record_word)
                5'd0: record_data = {8'd6, 8'd1, 8'd19, 8'd0};
                5'd1: record_data = {epoch, 8'd0, status_index[47:32]};
                5'd2: record_data = status_index[31:0];
                5'd3, 5'd4: ;
                5'd5: record_data = {record_reason, record_epoch, 16'd0};
                default: record_data = counter_value;
            endcase
            default: ;
        endcase
    end

    // Epoch of an input against the current one. Any difference is a change, because an
    // order comparison of 8-bit epochs aliases. An empty range (valid-from equal to committed)
    // carries no position and sets only an unknown epoch, because the SRAM controller publishes
    // one with epoch 0 and position 0 after its own reset.
    wire       te_changed  = epoch_known && te_epoch != epoch;
    wire       pos_changed = epoch_known && pos_epoch != epoch;
    wire       pos_empty   = pos_valid_from == pos_committed;

    wire sweep_pass = power_enable && sweep_divider != 8'd0 && sweep_count == 8'd0;

    wire [15:0] freq_sum = cell_freq + result_freq;

    // Handshakes
    assign te_ready = !rst_eng && state == S_IDLE && !new_epoch_pending && !snapshot_request
                      && !status_request && !pass_due && !result_found && te_valid && !te_changed;
    assign cp_ready = !rst_eng && ((state == S_IDLE && !new_epoch_pending && !snapshot_request
                      && !status_request && !pass_due && !result_found && !te_valid && !sweep_pass)
                      || state == S_POWER);
    assign er_ready = rst_eng ? 8'd0 : ~ACTIVE_PORTS | ({7'd0, result_take} << result_engine);

    genvar port;
    generate
        for (port = 0; port < 8; port = port + 1) begin : job_port
            assign jb_kind[3 * port +: 3]       = {1'b0, job_kind};
            assign jb_context[6 * port +: 6]    = job_context;
            assign jb_channel[8 * port +: 8]    = job_channel;
            assign jb_start[48 * port +: 48]    = job_start;
            assign jb_frequency[16 * port +: 16] = job_frequency;
            assign jb_slot[4 * port +: 4]       = job_slot;
            assign jb_burst[2 * port +: 2]      = job_burst;
            assign jb_epoch[8 * port +: 8]      = epoch;
            assign jb_tsc[3 * port +: 3]        = job_tsc;
        end
    endgenerate

    // Continuations
    reg [5:0] after_load;
    reg [5:0] after_store;
    always @* begin
        case (task_kind)
            K_TONE:     after_load = S_T_CHECK;
            K_RESULT:   after_load = S_R_EVAL;
            K_PASS:     after_load = S_P_EVAL;
            K_DISPATCH: after_load = S_D_EVAL;
            K_MATCH:    after_load = match_done ? S_M_RESUME : S_M_CHECK;
            K_BLOCK:    after_load = S_B_RECORD;
            default:    after_load = S_SNAPSHOT;
        endcase
        case (task_kind)
            K_PASS:     after_store = (BLOCKS && !block_checked) ? S_B_EVAL : S_P_STEP;
            K_DISPATCH: after_store = S_D_WAIT;
            default:    after_store = S_IDLE;
        endcase
    end

    // Frame-number divider
    always @(posedge clk_eng) begin
        if (rst_eng) begin
            divide_busy <= 1'b0;
        end else if (state == S_R_READ && er_valid[result_engine] && !result_engine[2] && result_word == 4'd2) begin
            divide_rest <= result_data[21:0];
            divide_by <= 22'd51 << 16;
            divide_tc <= 3'd0;
            divide_busy <= 1'b1;
        end else if (divide_busy) begin
            if (!divide_diff[22])
                divide_rest <= divide_diff[21:0];
            divide_tc <= {divide_tc[1:0], !divide_diff[22]};
            divide_by <= divide_by >> 1;
            if (divide_by == 22'd51)
                divide_busy <= 1'b0;
        end
    end

    // Controller
    always @(posedge clk_eng) begin
        count <= 1'b0;
        if (phase_valid && ph_ready)
            phase_valid <= 1'b0;

        if (rst_eng) begin
            state <= S_INIT;
            task_kind <= K_OTHER;
            init_index <= 6'd0;
            cell_used <= 1'b0;
            ctx <= 7'd0;
            pass_due <= 1'b0;
            epoch <= 8'd0;
            epoch_known <= 1'b0;
            committed <= 40'd0;
            new_epoch_pending <= 1'b0;
            new_epoch <= 8'd0;
            open_enable <= 1'b1;
            power_enable <= 1'b1;
            sweep_divider <= 8'd1;
            sweep_count <= 8'd0;
            status_request <= 1'b0;
            snapshot_request <= 1'b0;
            snapshot_done <= 1'b0;
            snapshot_select <= 6'd0;
            engine_busy <= 8'd0;
            engine_orphan <= 8'd0;
            job_valid <= 8'd0;
            queue_write <= 10'd0;
            queue_commit <= 10'd0;
            phase_valid <= 1'b0;
            phase_remains <= 1'b0;
            write_reply <= 1'b0;
            best_valid <= 1'b0;
            block_best_valid <= 1'b0;
            block_retry <= 8'd0;
            slot_open <= 64'd0;
            record_type <= 3'd0;
            record_word <= 5'd0;
            record_length <= 5'd0;
        end else begin

            // Ring positions
            if (pos_update && pos_empty && !epoch_known) begin
                epoch <= pos_epoch;
                epoch_known <= 1'b1;
            end
            if (pos_update && !pos_empty) begin
                if (!epoch_known) begin
                    epoch <= pos_epoch;
                    epoch_known <= 1'b1;
                end
                if (pos_changed) begin
                    new_epoch_pending <= 1'b1;
                    new_epoch <= pos_epoch;
                end
                committed <= pos_committed;
                pass_due <= 1'b1;
            end

            // A block job waits for its port to be ready, so pass again once it rises
            if (|(block_retry & jb_ready)) begin
                block_retry <= 8'd0;
                pass_due <= 1'b1;
            end

            // Registers
            write_reply <= rg_request && rg_write;
            if (rg_request && rg_write) begin
                case (rg_address)
                    12'h000: begin
                        open_enable <= rg_write_data[0];
                        power_enable <= rg_write_data[1];
                    end
                    12'h001: begin
                        sweep_divider <= rg_write_data[7:0];
                        sweep_count <= 8'd0;
                    end
                    12'h002: status_request <= 1'b1;
                    12'h003: begin
                        snapshot_select <= rg_write_data[5:0];
                        snapshot_request <= 1'b1;
                        snapshot_done <= 1'b0;
                    end
                    default: ;
                endcase
            end

            case (state)
                S_INIT: begin
                    init_index <= init_index + 6'd1;
                    ctx <= {1'b0, init_index + 6'd1};
                    if (init_index == 6'd63)
                        state <= S_IDLE;
                end

                S_IDLE: begin
                    task_kind <= K_OTHER;
                    if (new_epoch_pending) begin
                        record_epoch <= epoch;
                        epoch <= new_epoch;
                        new_epoch_pending <= 1'b0;
                        state <= S_EPOCH;
                    end else if (snapshot_request) begin
                        task_kind <= K_SNAPSHOT;
                        ctx <= {1'b0, snapshot_select};
                        state <= S_LOAD;
                    end else if (status_request) begin
                        status_request <= 1'b0;
                        record_type <= 3'd6;
                        record_length <= 5'd19;
                        record_reason <= 8'd2;
                        record_epoch <= epoch;
                        state <= S_REC_CHECK;
                    end else if (pass_due) begin
                        pass_due <= 1'b0;
                        task_kind <= K_PASS;
                        ctx <= 7'd0;
                        best_valid <= 1'b0;
                        block_best_valid <= 1'b0;
                        state <= S_P_NEXT;
                    end else if (result_found) begin
                        task_kind <= K_RESULT;
                        result_engine <= pending_engine;
                        result_word <= 4'd0;
                        block_status <= 8'd0;
                        block_context <= 8'd0;
                        block_word1 <= 32'd0;
                        block_word2 <= 18'd0;
                        block_word3 <= 32'd0;
                        block_word4 <= 32'd0;
                        block_word5 <= 32'd0;
                        octet_valid <= 8'd0;
                        state <= S_R_READ;
                    end else if (te_valid) begin
                        if (!epoch_known) begin
                            epoch <= te_epoch;
                            epoch_known <= 1'b1;
                        end
                        if (te_changed) begin
                            record_epoch <= epoch;
                            epoch <= te_epoch;
                            committed <= 40'd0;
                            state <= S_EPOCH;
                        end else if (open_enable) begin
                            task_kind <= K_TONE;
                            hold <= {te_index, 4'd0};
                            event_channel <= te_channel;
                            event_frequency <= te_frequency;
                            event_level <= te_level;
                            count <= 1'b1;
                            count_index <= C_EVENTS;
                            state <= S_TONE;
                        end
                    end else if (cp_valid && sweep_pass) begin
                        task_kind <= K_POWER;
                        record_type <= 3'd2;
                        record_length <= 5'd6;
                        state <= S_REC_CHECK;
                    end
                end

                // Context access
                S_LOAD: state <= S_LOADED;

                S_LOADED: begin
                    {cell_used, cell_synced, cell_channel, cell_base, cell_fn, cell_bsic, cell_freq, cell_power, cell_fails,
                     cell_stamp, cell_pending, cell_inflight, cell_last, cell_due, cell_retry,
                     cell_t3, cell_tc, cell_si, cell_tc_read, cell_skip, cell_block, cell_burst, cell_block_base,
                     cell_block_fn, cell_block_tc, cell_block_last, cell_block_due, cell_bound, cell_bound_engine,
                     cell_bound_slot} <= {loaded_cell, loaded_block};
                    state <= after_load;
                end

                S_STORE: state <= after_store;

                // Tone event
                S_TONE: state <= S_T_FIRST;

                S_T_FIRST: begin
                    hold <= alu;
                    ctx <= 7'd0;
                    free_found <= 1'b0;
                    evict_found <= 1'b0;
                    state <= S_T_NEXT;
                end

                S_T_NEXT: begin
                    if (ctx[6])
                        state <= (task_kind == K_MATCH) ? S_M_END : S_T_OPEN;
                    else
                        state <= S_LOAD;
                end

                S_T_CHECK: begin
                    if (!cell_used && !free_found) begin
                        free_found <= 1'b1;
                        free_context <= ctx[5:0];
                    end
                    if (cell_used && !cell_synced && age > EVICT_AGE[15:0] && (!evict_found || age > evict_age)) begin
                        evict_found <= 1'b1;
                        evict_context <= ctx[5:0];
                        evict_age <= age;
                    end
                    if (cell_used && cell_channel == event_channel) begin
                        state <= S_T_DIFF;
                    end else begin
                        ctx <= ctx + 7'd1;
                        state <= S_T_NEXT;
                    end
                end

                S_T_DIFF: begin
                    distance <= alu;
                    state <= S_T_ABS;
                end

                S_T_ABS: state <= S_T_RANGE;

                S_T_RANGE: begin
                    distance <= alu;
                    modulus <= FRAME_1024_Q4[31:0];
                    mod_step <= 4'd0;
                    if (alu[51:32] != 20'd0) begin
                        ctx <= ctx + 7'd1;
                        state <= S_T_NEXT;
                    end else begin
                        state <= S_T_MOD;
                    end
                end

                S_T_MOD: begin
                    if (!mod_diff[32])
                        distance <= {20'd0, mod_diff[31:0]};
                    modulus <= modulus >> 1;
                    mod_step <= mod_step + 4'd1;
                    if (mod_step == 4'd10)
                        state <= S_T_WINDOW;
                end

                S_T_WINDOW: begin
                    if (in_window && task_kind == K_MATCH) begin
                        match_found <= 1'b1;
                        state <= S_M_END;
                    end else if (in_window) begin
                        state <= S_T_REFRESH;
                    end else begin
                        ctx <= ctx + 7'd1;
                        state <= S_T_NEXT;
                    end
                end

                S_T_REFRESH: begin
                    cell_stamp <= now_stamp;
                    if (!cell_synced && !cell_inflight) begin
                        cell_base <= hold;
                        cell_freq <= event_frequency;
                        cell_power <= event_level;
                        cell_pending <= 1'b1;
                        cell_retry <= 1'b0;
                        state <= S_JOB_LAST;
                    end else begin
                        state <= S_STORE;
                    end
                end

                S_T_OPEN: begin
                    if (free_found) begin
                        ctx <= {1'b0, free_context};
                        cell_used <= 1'b1;
                        cell_synced <= 1'b0;
                        cell_channel <= event_channel;
                        cell_base <= hold;
                        cell_fn <= 22'd0;
                        cell_bsic <= 6'd0;
                        cell_freq <= event_frequency;
                        cell_power <= event_level;
                        cell_fails <= 4'd0;
                        cell_stamp <= now_stamp;
                        cell_pending <= 1'b1;
                        cell_inflight <= 1'b0;
                        cell_retry <= 1'b0;
                        // The other block fields are written before they are read.
                        cell_si <= 4'd0;
                        cell_tc_read <= 8'd0;
                        cell_skip <= 2'd0;
                        cell_block <= 1'b0;
                        cell_bound <= 1'b0;
                        count_index <= C_OPENED;
                        state <= S_JOB_LAST;
                    end else if (evict_found) begin
                        // Take over the stalest unsynchronized context, then open it next cycle.
                        evict_found <= 1'b0;
                        free_found <= 1'b1;
                        free_context <= evict_context;
                        engine_orphan[3:0] <= engine_orphan[3:0] | evict_engines;
                        count_index <= C_RELEASED;
                    end else begin
                        count_index <= C_NO_ROOM;
                        state <= S_NEXT_TASK;
                    end
                    count <= 1'b1;
                end

                // Job window of the context's next burst
                S_JOB_LAST: state <= S_JOB_DUE;

                S_JOB_DUE: begin
                    cell_last <= alu[31:12];
                    state <= S_JOB_END;
                end

                S_JOB_END: begin
                    cell_due <= alu[31:12];
                    state <= S_STORE;
                end

                // Engine result
                S_R_READ: begin
                    if (er_valid[result_engine]) begin
                        if (!result_engine[2]) begin
                            case (result_word)
                                4'd0: result_status <= result_data[23:16];
                                4'd1: result_bsic <= result_data[5:0];
                                4'd2: result_fn <= result_data[21:0];
                                4'd3: result_timing[51:32] <= result_data[19:0];
                                4'd4: result_timing[31:0] <= result_data;
                                4'd5: begin
                                    result_freq <= result_data[31:16];
                                    result_power <= result_data[15:0];
                                end
                                4'd6: result_snr <= result_data[31:16];
                                default: ;
                            endcase
                        end else begin
                            case (result_word)
                                4'd0: begin
                                    block_status <= result_data[23:16];
                                    block_context <= result_data[15:8];
                                end
                                4'd1: block_word1 <= result_data;
                                4'd2: block_word2 <= result_data[17:0];
                                4'd3: block_word3 <= result_data;
                                4'd4: block_word4 <= result_data;
                                4'd5: block_word5 <= result_data;
                                default: ;
                            endcase
                            if (result_word >= 4'd6 && result_word < 4'd12)
                                octet_valid[result_word[2:0] - 3'd6] <= 1'b1;
                        end
                        if (result_word != 4'd15)
                            result_word <= result_word + 4'd1;
                        if (er_last[result_engine])
                            state <= S_R_START;
                    end
                end

                S_R_START: begin
                    pass_due <= 1'b1;
                    state <= S_IDLE;
                    if (!result_engine[2]) begin
                        engine_busy[result_engine] <= 1'b0;
                        ctx <= {1'b0, engine_context[result_engine]};
                        if (engine_orphan[result_engine]) begin
                            count <= 1'b1;
                            count_index <= C_ORPHAN;
                        end else begin
                            state <= S_LOAD;
                        end
                    end else if (DECODE) begin
                        state <= S_B_SLOT;
                    end else begin
                        // C/I result: the job's context, if it still holds the cell
                        engine_busy[result_engine] <= 1'b0;
                        ctx <= {1'b0, engine_context[result_engine]};
                        task_kind <= K_BLOCK;
                        if (!engine_busy[result_engine] || engine_orphan[result_engine]) begin
                            count <= 1'b1;
                            count_index <= C_ORPHAN;
                        end else if (block_status == 8'd2 || block_status == 8'd3) begin
                            count <= 1'b1;
                            count_index <= C_FETCH;
                        end else if (block_status == 8'd0 || block_status == 8'd4) begin
                            state <= S_LOAD;
                        end
                    end
                end

                S_R_EVAL: begin
                    cell_inflight <= 1'b0;
                    count <= 1'b1;
                    hold <= result_timing;
                    if (result_status == 8'd0 && cell_synced) begin
                        count_index <= C_SUCCESS;
                        record_type <= 3'd1;
                        record_length <= 5'd9;
                        state <= S_REC_CHECK;
                    end else if (result_status == 8'd0) begin
                        count_index <= C_SUCCESS;
                        owner <= ctx[5:0];
                        event_channel <= cell_channel;
                        task_kind <= K_MATCH;
                        match_done <= 1'b0;
                        match_found <= 1'b0;
                        ctx <= 7'd0;
                        state <= S_T_NEXT;
                    end else if (!cell_synced && !cell_retry && !fetch_fail && freq_far) begin
                        count_index <= C_FAILURE;
                        cell_retry <= 1'b1;
                        cell_freq <= 16'd0;
                        cell_pending <= 1'b1;
                        state <= S_STORE;
                    end else begin
                        count_index <= fetch_fail ? C_FETCH : C_FAILURE;
                        state <= S_FAIL;
                    end
                end

                // Same cell as a synchronized context: the acquired context goes, else its record is written
                S_M_CHECK: begin
                    if (cell_used && cell_synced && cell_channel == event_channel && cell_bsic == result_bsic) begin
                        state <= S_T_DIFF;
                    end else begin
                        ctx <= ctx + 7'd1;
                        state <= S_T_NEXT;
                    end
                end

                S_M_END: begin
                    match_done <= 1'b1;
                    ctx <= {1'b0, owner};
                    state <= S_LOAD;
                end

                S_M_RESUME: begin
                    cell_inflight <= 1'b0;
                    if (match_found) begin
                        state <= S_RELEASE;
                    end else begin
                        task_kind <= K_RESULT;
                        record_type <= 3'd1;
                        record_length <= 5'd9;
                        state <= S_REC_CHECK;
                    end
                end

                // With a block stream the cell is tracked at every SCH and its frame
                // number is kept with its place in the multiframe
                S_R_UPDATE: begin
                    if (!BLOCKS || !divide_busy) begin
                        cell_synced <= 1'b1;
                        cell_bsic <= result_bsic;
                        cell_freq <= freq_sum;
                        cell_power <= result_power;
                        cell_fails <= 4'd0;
                        cell_stamp <= now_stamp;
                        cell_pending <= 1'b1;
                        if (BLOCKS) begin
                            cell_fn <= result_fn;
                            cell_t3 <= divide_rest[5:0];
                            cell_tc <= divide_tc;
                        end else begin
                            cell_fn <= fn_next;
                        end
                        state <= S_PHASE;
                    end
                end

                // Failed or missed attempt
                S_FAIL: begin
                    if (fail_limit) begin
                        state <= S_RELEASE;
                    end else begin
                        cell_fails <= fails_next[3:0];
                        if (cell_synced && BLOCKS) begin
                            hold <= cell_base;
                            cell_pending <= 1'b1;
                            state <= S_B_PLAN;
                        end else if (cell_synced) begin
                            cell_fn <= fn_next;
                            cell_pending <= 1'b1;
                            state <= S_FAIL_BASE;
                        end else begin
                            state <= S_STORE;
                        end
                    end
                end

                S_FAIL_BASE: begin
                    cell_base <= alu;
                    state <= S_JOB_LAST;
                end

                S_RELEASE: begin
                    cell_used <= 1'b0;
                    engine_orphan <= engine_orphan | context_engines;
                    if (DECODE && cell_bound)
                        slot_orphan[{cell_bound_engine, cell_bound_slot}] <= 1'b1;
                    count <= 1'b1;
                    count_index <= C_RELEASED;
                    state <= cell_synced ? S_W_STORE : S_STORE;
                end

                // A synchronized context that stays on the channel sends its own start instead
                // of a withdrawal. The released context is stored first, so the scan skips it.
                S_W_STORE: begin
                    phase_context <= ctx[5:0];
                    phase_remains <= 1'b0;
                    ctx <= 7'd0;
                    state <= S_W_READ;
                end

                S_W_READ: state <= S_W_CHECK;

                // phase_found and found_base hold context ctx - 1
                S_W_CHECK: begin
                    if (phase_found) begin
                        phase_remains <= 1'b1;
                        hold <= found_base;
                        ctx <= {1'b0, phase_context};
                        state <= S_PHASE;
                    end else if (ctx[6]) begin
                        ctx <= {1'b0, phase_context};
                        state <= S_PHASE;
                    end else begin
                        ctx <= ctx + 7'd1;
                    end
                end

                // Slot phase to the profiler
                S_PHASE: begin
                    if (cell_used && !BLOCKS)
                        cell_base <= alu;
                    if (phase_valid && !ph_ready) begin
                        count <= 1'b1;
                        count_index <= C_PHASE_DROP;
                    end else begin
                        phase_valid <= 1'b1;
                        ph_channel <= cell_channel;
                        ph_start <= (cell_used || phase_remains) ? hold : 52'd0;
                        ph_epoch <= epoch;
                        ph_withdraw <= !cell_used && !phase_remains;
                    end
                    state <= !cell_used ? S_STORE : BLOCKS ? S_B_PLAN : S_JOB_LAST;
                end

                // Block of the multiframe that the SCH in hold starts (T3 = 1), then the next SCH
                S_B_PLAN: begin
                    window_return <= S_STEP;
                    state <= S_STEP;
                    if (cell_t3 == 6'd1) begin
                        if (DECODE && cell_tc_read == 8'hff && cell_skip != 2'd0) begin
                            cell_skip <= cell_skip - 2'd1;
                        end else begin
                            if (DECODE && cell_tc_read == 8'hff)
                                cell_skip <= REREAD;
                            cell_block <= 1'b1;
                            cell_burst <= 2'd0;
                            cell_bound <= 1'b0;
                            cell_block_fn <= fn_next;
                            cell_block_tc <= cell_tc;
                            state <= S_B_BASE;
                        end
                    end
                end

                S_B_ADVANCE: state <= S_B_BASE;

                S_B_BASE: begin
                    cell_block_base <= alu;
                    state <= S_B_LAST;
                end

                S_B_LAST: state <= S_B_DUE;

                S_B_DUE: begin
                    cell_block_last <= alu[31:12];
                    state <= S_B_END;
                end

                S_B_END: begin
                    cell_block_due <= alu[31:12];
                    state <= window_return;
                end

                S_STEP: begin
                    cell_fn <= fn_next;
                    cell_t3 <= t3_carry ? t3_wrap[5:0] : t3_sum[5:0];
                    if (t3_carry)
                        cell_tc <= cell_tc + 3'd1;
                    state <= S_STEP_BASE;
                end

                S_STEP_BASE: begin
                    cell_base <= alu;
                    state <= S_JOB_LAST;
                end

                // Pass over all contexts
                S_P_NEXT: begin
                    block_checked <= 1'b0;
                    if (ctx[6])
                        state <= S_D_START;
                    else
                        state <= S_LOAD;
                end

                S_P_EVAL: begin
                    if (!cell_used) begin
                        ctx <= ctx + 7'd1;
                        block_checked <= 1'b0;
                        state <= (ctx[5:0] == 6'd63) ? S_D_START : S_LOADED;
                    end else if (timed_out) begin
                        state <= S_RELEASE;
                    end else if (cell_pending && overdue) begin
                        cell_pending <= 1'b0;
                        count <= 1'b1;
                        count_index <= C_MISSED;
                        state <= S_FAIL;
                    end else begin
                        if (cell_pending && ready && (!best_valid || earlier)) begin
                            best_valid <= 1'b1;
                            best_context <= ctx[5:0];
                            best_due <= cell_due;
                        end
                        state <= BLOCKS ? S_B_EVAL : S_P_STEP;
                    end
                end

                // Block stream: a missed burst moves on to the next, and a block that would
                // open with every slot taken is skipped
                S_B_EVAL: begin
                    block_checked <= 1'b1;
                    state <= S_P_STEP;
                    if (cell_used && cell_block) begin
                        if (block_overdue) begin
                            count <= 1'b1;
                            count_index <= C_MISSED;
                            if (DECODE && cell_burst != 2'd3) begin
                                cell_burst <= cell_burst + 2'd1;
                                window_return <= S_B_CAND;
                                state <= S_B_ADVANCE;
                            end else begin
                                cell_block <= 1'b0;
                                state <= S_STORE;
                            end
                        end else if (DECODE && !cell_bound && block_ready && fewest_full) begin
                            count <= 1'b1;
                            count_index <= C_SKIPPED;
                            cell_block <= 1'b0;
                            state <= S_STORE;
                        end else if (block_candidate) begin
                            block_best_valid <= 1'b1;
                            block_best_context <= ctx[5:0];
                            block_best_due <= cell_block_due;
                            block_best_engine <= cell_bound ? cell_bound_engine : fewest_engine;
                        end
                    end
                end

                S_B_CAND: begin
                    if (block_candidate) begin
                        block_best_valid <= 1'b1;
                        block_best_context <= ctx[5:0];
                        block_best_due <= cell_block_due;
                        block_best_engine <= cell_bound ? cell_bound_engine : fewest_engine;
                    end
                    state <= S_STORE;
                end

                S_P_STEP: begin
                    ctx <= ctx + 7'd1;
                    block_checked <= 1'b0;
                    state <= (ctx[5:0] == 6'd63) ? S_D_START : S_LOADED;
                end

                // Dispatch
                S_D_START: begin
                    block_retry <= 8'd0;
                    if (best_valid && engine_found) begin
                        task_kind <= K_DISPATCH;
                        dispatch_block <= 1'b0;
                        dispatch_engine <= {1'b0, free_engine};
                        ctx <= {1'b0, best_context};
                        state <= S_LOAD;
                    end else if (block_best_valid && block_port_ready) begin
                        task_kind <= K_DISPATCH;
                        dispatch_block <= 1'b1;
                        dispatch_engine <= {1'b1, block_port};
                        ctx <= {1'b0, block_best_context};
                        state <= S_LOAD;
                    end else begin
                        // Retry while a free engine holds its ready low.
                        if (best_valid && (engine_busy[3:0] != 4'hf))
                            pass_due <= 1'b1;
                        if (block_best_valid)
                            block_retry <= block_wait;
                        state <= S_IDLE;
                    end
                end

                S_D_EVAL: begin
                    job_context <= ctx[5:0];
                    job_channel <= cell_channel;
                    job_frequency <= cell_freq;
                    job_tsc <= cell_bsic[2:0];
                    count <= 1'b1;
                    state <= S_STORE;
                    if (!dispatch_block) begin
                        cell_pending <= 1'b0;
                        cell_inflight <= 1'b1;
                        job_kind <= {1'b0, cell_synced};
                        job_start <= cell_base[51:4];
                        job_slot <= 4'd0;
                        job_burst <= 2'd0;
                        engine_busy[dispatch_engine] <= 1'b1;
                        engine_orphan[dispatch_engine] <= 1'b0;
                        engine_context[dispatch_engine] <= ctx[5:0];
                        count_index <= cell_synced ? C_JOBS_TRACK : C_JOBS_ACQ;
                    end else begin
                        job_kind <= DECODE ? 2'd2 : 2'd3;
                        job_start <= cell_block_base[51:4];
                        count_index <= C_BLOCK_JOBS;
                        if (DECODE) begin
                            job_burst <= cell_burst;
                            job_slot <= cell_bound ? cell_bound_slot : fewest_slot;
                            if (!cell_bound) begin
                                cell_bound <= 1'b1;
                                cell_bound_engine <= fewest_engine;
                                cell_bound_slot <= fewest_slot;
                                slot_open[{fewest_engine, fewest_slot}] <= 1'b1;
                                slot_orphan[{fewest_engine, fewest_slot}] <= 1'b0;
                            end
                            if (cell_burst != 2'd3) begin
                                cell_burst <= cell_burst + 2'd1;
                                window_return <= S_STORE;
                                state <= S_B_ADVANCE;
                            end else begin
                                cell_block <= 1'b0;
                            end
                        end else begin
                            job_burst <= 2'd0;
                            job_slot <= 4'd0;
                            cell_block <= 1'b0;
                            engine_busy[dispatch_engine] <= 1'b1;
                            engine_orphan[dispatch_engine] <= 1'b0;
                            engine_context[dispatch_engine] <= ctx[5:0];
                        end
                    end
                end

                S_D_WAIT: begin
                    job_valid[dispatch_engine] <= 1'b1;
                    if (job_valid[dispatch_engine] && jb_ready[dispatch_engine]) begin
                        job_valid <= 8'd0;
                        pass_due <= 1'b1;
                        state <= S_IDLE;
                    end
                end

                // BCCH block result: free the slot only if the result matches its binding
                S_B_SLOT: state <= S_B_ENTRY;

                S_B_ENTRY: state <= S_B_MATCH;

                S_B_MATCH: begin
                    count <= 1'b1;
                    count_index <= C_ORPHAN;
                    state <= S_IDLE;
                    if (slot_was_open && slot_same_context && slot_same_start && slot_same_epoch) begin
                        slot_open[result_slot] <= 1'b0;
                        if (!slot_was_orphan) begin
                            count <= 1'b0;
                            ctx <= {1'b0, block_context[5:0]};
                            task_kind <= K_BLOCK;
                            state <= S_LOAD;
                        end
                    end
                end

                S_B_RECORD: begin
                    if (DECODE) begin
                        if (cell_bound && cell_bound_engine == result_engine[1:0] && cell_bound_slot == block_word1[15:12])
                            cell_bound <= 1'b0;
                        if (block_fire && si_type != 3'd0)
                            cell_si <= cell_si | (4'd1 << (si_type[1:0] - 2'd1));
                        if (block_fire)
                            cell_tc_read <= cell_tc_read | (8'd1 << cell_block_tc);
                        record_type <= 3'd3;
                        record_length <= 5'd15;
                        state <= S_B_FIRST;
                    end else begin
                        record_type <= 3'd4;
                        record_length <= 5'd8;
                        state <= S_REC_CHECK;
                    end
                end

                S_B_FIRST: begin
                    hold <= alu;
                    state <= S_REC_CHECK;
                end

                S_B_DONE: begin
                    count <= 1'b1;
                    count_index <= C_BLOCK_RECORDS;
                    state <= S_STORE;
                end

                S_SNAPSHOT: begin
                    snapshot_request <= 1'b0;
                    snapshot_done <= 1'b1;
                    state <= S_IDLE;
                end

                // Epoch change
                S_EPOCH: begin
                    cell_used <= 1'b0;
                    ctx <= 7'd0;
                    engine_orphan <= engine_busy;
                    slot_open <= 64'd0;
                    state <= S_CLEAR;
                end

                S_CLEAR: begin
                    ctx <= ctx + 7'd1;
                    if (ctx[5:0] == 6'd63) begin
                        record_type <= 3'd6;
                        record_length <= 5'd19;
                        record_reason <= 8'd1;
                        state <= S_REC_CHECK;
                    end
                end

                // Report records
                S_REC_CHECK: begin
                    record_word <= 5'd0;
                    if (queue_room) begin
                        state <= S_REC_WRITE;
                    end else begin
                        count <= 1'b1;
                        count_index <= C_DROPPED;
                        state <= (task_kind == K_RESULT) ? S_R_UPDATE : (task_kind == K_BLOCK) ? S_B_DONE : S_NEXT_TASK;
                    end
                end

                S_REC_WRITE: begin
                    queue_write <= queue_write + 10'd1;
                    record_word <= record_word + 5'd1;
                    if (record_word == record_length - 5'd1) begin
                        queue_commit <= queue_write + 10'd1;
                        state <= (task_kind == K_RESULT) ? S_R_UPDATE : (task_kind == K_BLOCK) ? S_B_DONE : S_NEXT_TASK;
                    end
                end

                S_NEXT_TASK: begin
                    if (task_kind == K_TONE)
                        pass_due <= 1'b1;
                    state <= (task_kind == K_POWER) ? S_POWER : S_IDLE;
                end

                S_POWER: state <= S_IDLE;

                default: state <= S_IDLE;
            endcase

            if (state == S_STORE && task_kind != K_PASS && task_kind != K_DISPATCH)
                pass_due <= 1'b1;

            // One power sweep in every sweep_divider
            if (cp_valid && cp_ready && cp_channel == 8'd255)
                sweep_count <= (sweep_count + 8'd1 >= sweep_divider) ? 8'd0 : sweep_count + 8'd1;
        end
    end

    // Binding of a block at its first job, and the octets of a block result
    always @(posedge clk_eng) begin
        if (state == S_D_EVAL && dispatch_block && DECODE && !cell_bound)
            slot_mem[{fewest_engine, fewest_slot}] <= {ctx[5:0], cell_burst, cell_block_base[51:4]};
        if (state == S_R_READ && er_valid[result_engine] && result_engine[2] && result_word >= 4'd6 &&
            result_word < 4'd12)
            octet_mem[result_word[2:0] - 3'd6] <= result_data;
    end

    // Context window snapshot
    reg [CELL_BITS+11:0] snapshot;
    always @(posedge clk_eng)
        if (state == S_SNAPSHOT)
            snapshot <= {cell_pack, cell_si, cell_tc_read};

    wire        window_used;
    wire        window_synced;
    wire [7:0]  window_channel;
    wire [51:0] window_base;
    wire [21:0] window_fn;
    wire [5:0]  window_bsic;
    wire [15:0] window_freq;
    wire [15:0] window_power;
    wire [3:0]  window_fails;
    wire [15:0] window_stamp;
    wire        window_pending;
    wire        window_inflight;
    wire [19:0] window_last;
    wire [19:0] window_due;
    wire        window_retry;
    wire [3:0]  window_si;
    wire [7:0]  window_tc_read;
    assign {window_used, window_synced, window_channel, window_base, window_fn, window_bsic, window_freq, window_power,
            window_fails, window_stamp, window_pending, window_inflight, window_last, window_due, window_retry,
            window_si, window_tc_read} = snapshot;

    // Register reads
    reg rg_read_pending;
    reg rg_counter_wait;
    wire rg_counter = rg_address[11:4] == 8'h01;
    always @(posedge clk_eng) begin
        if (rst_eng) begin
            rg_read_pending <= 1'b0;
            rg_counter_wait <= 1'b0;
            read_reply <= 1'b0;
        end else begin
            read_reply <= 1'b0;
            rg_counter_wait <= 1'b0;
            if (rg_request && !rg_write)
                rg_read_pending <= 1'b1;
            if (rg_counter_wait) begin
                read_reply <= 1'b1;
                rg_read_data <= counter_value;
            end
            if (rg_read_pending && rg_counter && counter_port_free) begin
                rg_read_pending <= 1'b0;
                rg_counter_wait <= 1'b1;
            end
            if (rg_read_pending && !rg_counter) begin
                rg_read_pending <= 1'b0;
                read_reply <= 1'b1;
                case (rg_address)
                    12'h000: rg_read_data <= {30'd0, power_enable, open_enable};
                    12'h001: rg_read_data <= {24'd0, sweep_divider};
                    12'h002: rg_read_data <= {23'd0, epoch_known, epoch};
                    12'h003: rg_read_data <= {snapshot_done, 25'd0, snapshot_select};
                    12'h004: rg_read_data <= {window_used, window_synced, window_pending, window_inflight, window_fails,
                                              window_channel, 2'd0, window_bsic, window_retry, 3'd0, window_si};
                    12'h005: rg_read_data <= {window_tc_read, 2'd0, window_fn};
                    12'h006: rg_read_data <= {12'd0, window_base[51:32]};
                    12'h007: rg_read_data <= window_base[31:0];
                    12'h008: rg_read_data <= {window_freq, window_power};
                    12'h009: rg_read_data <= {16'd0, window_stamp};
                    12'h00a: rg_read_data <= {12'd0, window_last};
                    12'h00b: rg_read_data <= {12'd0, window_due};
                    12'h00c: rg_read_data <= {engine_busy[3:0], engine_orphan[3:0], engine_context[3], engine_context[2],
                                              engine_context[1], engine_context[0]};
                    12'h00d: rg_read_data <= committed[31:0];
                    default: rg_read_data <= 32'd0;
                endcase
            end
        end
    end

    wire unused = &{1'b0, er_first, rg_write_data[31:8], record_counter_index[4],
                    past_due[18:0], past_last[18:0], due_order[18:0], block_past_due[18:0], block_past_last[18:0],
                    block_order[18:0], fn_sum[22], block_pack, block_word1[23:16], fewest_count[3:0], 1'b0};

endmodule
