// Cell scheduler and context table.
// One sequential controller owns the 64-entry context RAM and runs one task at a
// time: a tone event, an engine result, a channel power word, or a pass over all
// contexts that expires stale cells, drops jobs past their deadline and dispatches
// the ready job with the earliest deadline to a free sync-burst engine. A pass
// follows every input that can change a context, so the jobs and reports depend
// only on the order of the inputs and never on cycle timing.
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
    parameter integer EVICT_AGE         = 20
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
        S_M_RESUME  = 6'd43;

    localparam [2:0]
        K_TONE     = 3'd0,
        K_RESULT   = 3'd1,
        K_PASS     = 3'd2,
        K_DISPATCH = 3'd3,
        K_SNAPSHOT = 3'd4,
        K_POWER    = 3'd5,
        K_OTHER    = 3'd6,
        K_MATCH    = 3'd7;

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
        C_PHASE_DROP = 4'd12;
    localparam integer COUNTERS = 13;

    localparam integer QUEUE_DEPTH = 512;

    reg [5:0]  state /* verilator public_flat_rd */;
    reg [2:0]  task_kind;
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

    localparam integer CTX_BITS = 1 + 1 + 8 + 52 + 22 + 6 + 16 + 16 + 4 + 16 + 1 + 1 + 20 + 20 + 1;

    wire [CTX_BITS-1:0] ctx_pack = {cell_used, cell_synced, cell_channel, cell_base, cell_fn, cell_bsic, cell_freq,
                                    cell_power, cell_fails, cell_stamp, cell_pending, cell_inflight,
                                    cell_last, cell_due, cell_retry};

    // Context RAM
    // The read data of a cycle that writes the same context is never used, so the
    // RAM needs no read-first logic.
    (* no_rw_check *)
    reg [CTX_BITS-1:0] ctx_mem [0:63];
    reg [CTX_BITS-1:0] ctx_rdata;
    wire ctx_we = (state == S_STORE) || (state == S_CLEAR) || (state == S_INIT);

    always @(posedge clk_eng) begin
        if (ctx_we)
            ctx_mem[ctx[5:0]] <= ctx_pack;
        ctx_rdata <= ctx_mem[ctx[5:0]];
    end

    // Event and result holding registers
    reg [7:0]  event_channel;
    reg [15:0] event_frequency;
    reg [15:0] event_level;
    reg [51:0] hold;              // predicted SCH start, or measured burst start

    reg [1:0]  result_engine;
    reg [2:0]  result_word;
    reg [7:0]  result_status;
    reg [5:0]  result_bsic;
    reg [21:0] result_fn;
    reg [51:0] result_timing;
    reg [15:0] result_freq;
    reg [15:0] result_power;
    reg [15:0] result_snr;

    // Search for a synchronized context that an acquisition has found again
    reg [5:0]  owner;
    reg        match_done;
    reg        match_found;

    // Engines
    reg [3:0]  engine_busy;
    reg [3:0]  engine_orphan;
    reg [5:0]  engine_context [0:3];
    reg [1:0]  dispatch_engine;

    reg        best_valid;
    reg [5:0]  best_context;
    reg [19:0] best_due;

    // Job output, shared by every port
    reg [7:0]  job_valid;
    reg        phase_valid;
    reg        write_reply;
    reg        read_reply;
    assign jb_valid = rst_eng ? 8'd0 : job_valid;
    assign ph_valid = phase_valid && !rst_eng;
    assign rg_reply = (write_reply || read_reply) && !rst_eng;

    reg        job_kind;
    reg [5:0]  job_context;
    reg [7:0]  job_channel;
    reg [47:0] job_start;
    reg [15:0] job_frequency;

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
            default: ;
        endcase
    end

    // Frame number plus 51 or 204, modulo the hyperframe
    reg  [21:0] fn_in;
    reg  [7:0]  fn_step;
    wire [22:0] fn_sum = {1'b0, fn_in} + {15'd0, fn_step};
    wire [22:0] fn_wrap = fn_sum - {1'b0, HYPERFRAME};
    wire [21:0] fn_next = fn_wrap[22] ? fn_sum[21:0] : fn_wrap[21:0];

    always @* begin
        if (state == S_R_UPDATE) begin
            fn_in = result_fn;
            fn_step = 8'd204;
        end else begin
            fn_in = cell_fn;
            fn_step = 8'd51;
        end
    end

    // Context checks
    wire [15:0] age = now_stamp - cell_stamp;
    wire        timed_out = cell_synced ? (age > SYNC_TIMEOUT[15:0]) : (age > ACQ_TIMEOUT[15:0]);
    // Job times are kept modulo 2^20 words (5.2 s), well beyond any pending job
    wire [19:0] past_due = cell_due - committed[19:0];
    wire [19:0] past_last = cell_last - committed[19:0];
    wire [19:0] due_order = cell_due - best_due;
    wire        overdue = past_due[19];
    wire        ready = past_last[19];
    wire        earlier = due_order[19];
    wire [4:0]  fails_next = {1'b0, cell_fails} + 5'd1;
    wire        fail_limit = cell_synced ? (fails_next >= SYNC_FAIL_LIMIT[4:0]) : (fails_next >= ACQ_FAIL_LIMIT[4:0]);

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
    integer     i;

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

    // Engines working for the current context, or for the one a tone takes over
    reg [3:0] context_engines;
    reg [3:0] evict_engines;
    always @*
        for (i = 0; i < 4; i = i + 1) begin
            context_engines[i] = engine_busy[i] && engine_context[i] == ctx[5:0];
            evict_engines[i] = engine_busy[i] && engine_context[i] == evict_context;
        end

    reg [1:0] pending_engine;
    reg       result_found;
    always @* begin
        result_found = 1'b0;
        pending_engine = 2'd0;
        for (i = 3; i >= 0; i = i - 1)
            if (er_valid[i]) begin
                result_found = 1'b1;
                pending_engine = i[1:0];
            end
    end

    reg  [31:0] result_data;
    always @*
        case (result_engine)
            2'd0: result_data = er_data[31:0];
            2'd1: result_data = er_data[63:32];
            2'd2: result_data = er_data[95:64];
            default: result_data = er_data[127:96];
        endcase
    wire        result_take = (state == S_R_READ) && er_valid[{1'b0, result_engine}];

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
    wire [9:0] queue_used = queue_commit - queue_popped;
    wire [10:0] queue_need = {1'b0, queue_used} + {6'd0, record_length};
    wire       queue_room = queue_need <= QUEUE_DEPTH[10:0];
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

    assign rp_valid = out_valid && !rst_eng;
    assign rp_first = out_word[33];
    assign rp_last  = out_word[32];
    assign rp_data  = out_word[31:0];

    // Record words
    wire [47:0] cp_index = {cp_frame, 7'h7f};
    wire [47:0] status_index = (record_reason == 8'd1) ? 48'd0 : {committed, 8'd0};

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
    assign er_ready = rst_eng ? 8'd0 : {4'hf, 4'd0} | ({7'd0, result_take} << result_engine);

    genvar port;
    generate
        for (port = 0; port < 8; port = port + 1) begin : job_port
            assign jb_kind[3 * port +: 3]       = {2'd0, job_kind};
            assign jb_context[6 * port +: 6]    = job_context;
            assign jb_channel[8 * port +: 8]    = job_channel;
            assign jb_start[48 * port +: 48]    = job_start;
            assign jb_frequency[16 * port +: 16] = job_frequency;
            assign jb_slot[4 * port +: 4]       = 4'd0;
            assign jb_burst[2 * port +: 2]      = 2'd0;
            assign jb_epoch[8 * port +: 8]      = epoch;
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
            default:    after_load = S_SNAPSHOT;
        endcase
        case (task_kind)
            K_PASS:     after_store = S_P_STEP;
            K_DISPATCH: after_store = S_D_WAIT;
            default:    after_store = S_IDLE;
        endcase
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
            engine_busy <= 4'd0;
            engine_orphan <= 4'd0;
            job_valid <= 8'd0;
            queue_write <= 10'd0;
            queue_commit <= 10'd0;
            phase_valid <= 1'b0;
            write_reply <= 1'b0;
            best_valid <= 1'b0;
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
                                    state <= S_P_NEXT;
                    end else if (result_found) begin
                        task_kind <= K_RESULT;
                        result_engine <= pending_engine;
                        result_word <= 3'd0;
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
                     cell_stamp, cell_pending, cell_inflight, cell_last, cell_due, cell_retry} <= ctx_rdata;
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
                        count_index <= C_OPENED;
                        state <= S_JOB_LAST;
                    end else if (evict_found) begin
                        // Take over the stalest unsynchronized context, then open it next cycle.
                        evict_found <= 1'b0;
                        free_found <= 1'b1;
                        free_context <= evict_context;
                        engine_orphan <= engine_orphan | evict_engines;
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
                    if (er_valid[{1'b0, result_engine}]) begin
                        case (result_word)
                            3'd0: result_status <= result_data[23:16];
                            3'd1: result_bsic <= result_data[5:0];
                            3'd2: result_fn <= result_data[21:0];
                            3'd3: result_timing[51:32] <= result_data[19:0];
                            3'd4: result_timing[31:0] <= result_data;
                            3'd5: begin
                                result_freq <= result_data[31:16];
                                result_power <= result_data[15:0];
                            end
                            3'd6: result_snr <= result_data[31:16];
                            default: ;
                        endcase
                        if (result_word != 3'd7)
                            result_word <= result_word + 3'd1;
                        if (er_last[{1'b0, result_engine}])
                            state <= S_R_START;
                    end
                end

                S_R_START: begin
                    engine_busy[result_engine] <= 1'b0;
                    pass_due <= 1'b1;
                    ctx <= {1'b0, engine_context[result_engine]};
                    if (engine_orphan[result_engine]) begin
                        count <= 1'b1;
                        count_index <= C_ORPHAN;
                        state <= S_IDLE;
                    end else begin
                        state <= S_LOAD;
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

                S_R_UPDATE: begin
                    cell_synced <= 1'b1;
                    cell_bsic <= result_bsic;
                    cell_freq <= freq_sum;
                    cell_power <= result_power;
                    cell_fails <= 4'd0;
                    cell_stamp <= now_stamp;
                    cell_pending <= 1'b1;
                    cell_fn <= fn_next;
                    state <= S_PHASE;
                end

                // Failed or missed attempt
                S_FAIL: begin
                    if (fail_limit) begin
                        state <= S_RELEASE;
                    end else begin
                        cell_fails <= fails_next[3:0];
                        if (cell_synced) begin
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
                    count <= 1'b1;
                    count_index <= C_RELEASED;
                    state <= cell_synced ? S_PHASE : S_STORE;
                end

                // Slot phase to the profiler
                S_PHASE: begin
                    if (cell_used)
                        cell_base <= alu;
                    if (phase_valid && !ph_ready) begin
                        count <= 1'b1;
                        count_index <= C_PHASE_DROP;
                    end else begin
                        phase_valid <= 1'b1;
                        ph_channel <= cell_channel;
                        ph_start <= cell_used ? hold : 52'd0;
                        ph_epoch <= epoch;
                        ph_withdraw <= !cell_used;
                    end
                    state <= cell_used ? S_JOB_LAST : S_STORE;
                end

                // Pass over all contexts
                S_P_NEXT: begin
                    if (ctx[6])
                        state <= S_D_START;
                    else
                        state <= S_LOAD;
                end

                S_P_EVAL: begin
                    if (!cell_used) begin
                        ctx <= ctx + 7'd1;
                        state <= S_P_NEXT;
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
                        ctx <= ctx + 7'd1;
                        state <= S_P_NEXT;
                    end
                end

                S_P_STEP: begin
                    ctx <= ctx + 7'd1;
                    state <= S_P_NEXT;
                end

                // Dispatch
                S_D_START: begin
                    if (best_valid && engine_found) begin
                        task_kind <= K_DISPATCH;
                        dispatch_engine <= free_engine;
                        ctx <= {1'b0, best_context};
                        state <= S_LOAD;
                    end else begin
                        // Retry while a free engine holds its ready low.
                        if (best_valid && (engine_busy != 4'hf))
                            pass_due <= 1'b1;
                        state <= S_IDLE;
                    end
                end

                S_D_EVAL: begin
                    cell_pending <= 1'b0;
                    cell_inflight <= 1'b1;
                    job_kind <= cell_synced;
                    job_context <= ctx[5:0];
                    job_channel <= cell_channel;
                    job_start <= cell_base[51:4];
                    job_frequency <= cell_freq;
                    engine_busy[dispatch_engine] <= 1'b1;
                    engine_orphan[dispatch_engine] <= 1'b0;
                    engine_context[dispatch_engine] <= ctx[5:0];
                    count <= 1'b1;
                    count_index <= cell_synced ? C_JOBS_TRACK : C_JOBS_ACQ;
                    state <= S_STORE;
                end

                S_D_WAIT: begin
                    job_valid[{1'b0, dispatch_engine}] <= 1'b1;
                    if (job_valid[{1'b0, dispatch_engine}] && jb_ready[{1'b0, dispatch_engine}]) begin
                        job_valid <= 8'd0;
                        pass_due <= 1'b1;
                        state <= S_IDLE;
                    end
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
                        state <= (task_kind == K_RESULT) ? S_R_UPDATE : S_NEXT_TASK;
                    end
                end

                S_REC_WRITE: begin
                    queue_write <= queue_write + 10'd1;
                    record_word <= record_word + 5'd1;
                    if (record_word == record_length - 5'd1) begin
                        queue_commit <= queue_write + 10'd1;
                        state <= (task_kind == K_RESULT) ? S_R_UPDATE : S_NEXT_TASK;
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

    // Context window snapshot
    reg [CTX_BITS-1:0] snapshot;
    always @(posedge clk_eng)
        if (state == S_SNAPSHOT)
            snapshot <= ctx_pack;

    wire        window_used     = snapshot[CTX_BITS-1];
    wire        window_synced   = snapshot[CTX_BITS-2];
    wire [7:0]  window_channel  = snapshot[CTX_BITS-3 -: 8];
    wire [51:0] window_base     = snapshot[CTX_BITS-11 -: 52];
    wire [21:0] window_fn       = snapshot[CTX_BITS-63 -: 22];
    wire [5:0]  window_bsic     = snapshot[CTX_BITS-85 -: 6];
    wire [15:0] window_freq     = snapshot[CTX_BITS-91 -: 16];
    wire [15:0] window_power    = snapshot[CTX_BITS-107 -: 16];
    wire [3:0]  window_fails    = snapshot[CTX_BITS-123 -: 4];
    wire [15:0] window_stamp    = snapshot[CTX_BITS-127 -: 16];
    wire        window_pending  = snapshot[42];
    wire        window_inflight = snapshot[41];
    wire [19:0] window_last     = snapshot[40:21];
    wire [19:0] window_due      = snapshot[20:1];
    wire        window_retry    = snapshot[0];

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
                rg_read_data <= ({28'd0, rg_address[3:0]} < COUNTERS) ? counter_value : 32'd0;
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
                                              window_channel, 2'd0, window_bsic, window_retry, 7'd0};
                    12'h005: rg_read_data <= {10'd0, window_fn};
                    12'h006: rg_read_data <= {12'd0, window_base[51:32]};
                    12'h007: rg_read_data <= window_base[31:0];
                    12'h008: rg_read_data <= {window_freq, window_power};
                    12'h009: rg_read_data <= {16'd0, window_stamp};
                    12'h00a: rg_read_data <= {12'd0, window_last};
                    12'h00b: rg_read_data <= {12'd0, window_due};
                    12'h00c: rg_read_data <= {engine_busy, engine_orphan, engine_context[3], engine_context[2],
                                              engine_context[1], engine_context[0]};
                    12'h00d: rg_read_data <= committed[31:0];
                    default: rg_read_data <= 32'd0;
                endcase
            end
        end
    end

    wire unused = &{1'b0, er_first, er_data[255:128], rg_write_data[31:8], record_counter_index[4],
                    past_due[18:0], past_last[18:0], due_order[18:0],
                    1'b0};

endmodule
