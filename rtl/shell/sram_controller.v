// SRAM ring controller on clk_mem. Ring words are written in batches from the
// write FIFO and reads are taken in batches between them, engine fetches
// oldest time first and snapshot reads last behind a token bucket. The
// controller tracks which time words are readable (valid-from and committed
// positions) and marks every word read outside that range as stale. The bus
// decision is made at one issue stage, in bus order. The range follows each
// write two cycles behind the bus, so each read is judged two cycles after
// its issue.
module sram_controller #(
    parameter WRITE_BATCH   = 16,
    parameter READ_BATCH    = 8,
    parameter READ_LATENCY  = 5,
    parameter RETURN_LIMIT  = 8,
    parameter PUBLISH_EVERY = 1024,
    parameter [6:0] DATA_DELAY = 7'd58
) (
    input  wire          clk,
    input  wire          rst,

    // Ring words from the write FIFO
    input  wire          wq_valid,
    output wire          wq_ready,
    input  wire [70:0]   wq_word,

    // Engine fetch requests, one held entry per port
    input  wire [7:0]    eq_valid,
    output reg  [7:0]    eq_ready,
    input  wire [479:0]  eq_data,
    input  wire          eng_reset,

    // Fetched words towards clk_eng
    output reg           rr_valid,
    output reg  [45:0]   rr_word,
    input  wire [4:0]    rr_level,

    // Snapshot port
    input  wire          sq_valid,
    output wire          sq_ready,
    input  wire [7:0]    sq_channel,
    input  wire [39:0]   sq_time,
    input  wire [7:0]    sq_count,
    output reg           sr_valid,
    output reg  [35:0]   sr_data,
    output reg           sr_first,
    output reg           sr_last,
    output reg           sr_stale,

    // Positions
    output reg           pos_update,
    output wire [39:0]   pos_committed,
    output wire [39:0]   pos_valid_from,
    output wire [7:0]    pos_epoch,
    output reg           pos_publish,
    input  wire          pos_publish_ready,

    // Bus commands to the I/O cells, and captured read data
    output reg           io_select,
    output reg           io_write,
    output reg  [19:0]   io_address,
    output reg  [35:0]   io_write_data,
    input  wire [35:0]   io_read_data,

    // Read data input delay
    output reg  [6:0]    delay_taps,
    input  wire          delay_adjusting,

    // Registers (unit 3)
    input  wire          rg_request,
    input  wire          rg_write,
    input  wire [11:0]   rg_address,
    input  wire [31:0]   rg_write_data,
    output reg           rg_reply,
    output reg  [31:0]   rg_read_data
);

    // Ring word fields at the head of the write FIFO
    wire [35:0] w_data    = wq_word[35:0];
    wire [7:0]  w_channel = wq_word[43:36];
    wire [11:0] w_time    = wq_word[55:44];

    // Each written word is tracked one cycle after its issue, from registers
    reg         track_valid;
    reg  [26:0] track_word;

    wire [11:0] t_time  = track_word[11:0];
    wire [8:0]  t_piece = track_word[20:12];
    wire [1:0]  t_slot  = track_word[22:21];
    wire        t_has   = track_word[23];
    wire        t_first = track_word[24];
    wire        t_last  = track_word[25];
    wire        t_gap   = track_word[26];

    // Readable range
    reg         range_valid;
    reg  [39:0] committed;
    reg  [39:0] valid_from;
    reg  [7:0]  epoch;
    reg  [39:0] published_committed;
    reg  [39:0] published_from;
    reg  [7:0]  published_epoch;

    // Published a cycle late, together with pos_update
    assign pos_committed  = published_committed;
    assign pos_valid_from = published_from;
    assign pos_epoch      = published_epoch;

    // Phase control
    localparam PHASE_WRITE = 1'b0, PHASE_READ = 1'b1;
    reg        phase;
    reg  [4:0] batch;
    reg  [2:0] since_read;

    wire       read_ready;
    wire       write_allowed = since_read == 3'd4;
    wire       do_write = wq_valid && write_allowed && (phase == PHASE_WRITE || !read_ready);
    wire       do_read  = read_ready && !do_write && (phase == PHASE_READ || !wq_valid);

    assign wq_ready = do_write;

    always @(posedge clk or posedge rst)
        if (rst) begin
            phase      <= PHASE_WRITE;
            batch      <= 5'd0;
            since_read <= 3'd4;
        end else begin
            if (do_read)
                since_read <= 3'd1;
            else if (since_read != 3'd4)
                since_read <= since_read + 1'b1;

            if (phase == PHASE_WRITE) begin
                if (do_write)
                    batch <= batch + 1'b1;
                if (read_ready && (!wq_valid || batch >= WRITE_BATCH - 1)) begin
                    phase <= PHASE_READ;
                    batch <= 5'd0;
                end
            end else begin
                if (do_read)
                    batch <= batch + 1'b1;
                if (wq_valid && (!read_ready || batch >= READ_BATCH - 1)) begin
                    phase <= PHASE_WRITE;
                    batch <= 5'd0;
                end
            end
        end

    always @(posedge clk)
        track_word <= wq_word[70:44];

    always @(posedge clk or posedge rst)
        if (rst)
            track_valid <= 1'b0;
        else
            track_valid <= do_write;

    // Unit assembly, from the tracked word and the unit state only
    reg  [11:0] unit_time;
    reg  [8:0]  unit_count;
    reg         unit_open;
    reg         unit_intact;
    reg  [35:0] unit_upper;
    reg  [3:0]  unit_pieces;

    wire [35:0] upper_now = {
        (t_has && t_slot == 2'd3) ? t_piece : unit_upper[35:27],
        (t_has && t_slot == 2'd2) ? t_piece : unit_upper[26:18],
        (t_has && t_slot == 2'd1) ? t_piece : unit_upper[17:9],
        (t_has && t_slot == 2'd0) ? t_piece : unit_upper[8:0]};
    wire [3:0]  pieces_now = (t_first ? 4'd0 : unit_pieces) | ({3'd0, t_has} << t_slot);
    wire        in_unit    = unit_open && t_time == unit_time;
    wire        intact_now = !t_gap && (t_first || (unit_intact && in_unit));

    always @(posedge clk)
        if (track_valid) begin
            unit_time   <= t_time;
            unit_count  <= t_first ? 9'd1 : unit_count + 1'b1;
            unit_upper  <= upper_now;
            unit_pieces <= pieces_now;
        end

    always @(posedge clk or posedge rst)
        if (rst) begin
            unit_open   <= 1'b0;
            unit_intact <= 1'b0;
        end else if (track_valid) begin
            unit_open   <= !t_last;
            unit_intact <= intact_now;
        end

    // The word's verdict, registered for the range update one cycle later
    reg         judge_valid;
    reg         judge_first;
    reg         judge_last;
    reg         judge_gap;
    reg         judge_inside;
    reg         judge_complete;
    reg  [11:0] judge_time;
    reg  [39:0] judge_full;
    reg  [7:0]  judge_epoch;

    always @(posedge clk) begin
        judge_first    <= t_first;
        judge_last     <= t_last;
        judge_gap      <= t_gap;
        judge_inside   <= in_unit && unit_intact;
        judge_complete <= intact_now && pieces_now == 4'hf && !t_first && unit_count == 9'd255;
        judge_time     <= t_time;
        judge_full     <= {upper_now[27:0], t_time};
        judge_epoch    <= upper_now[35:28];
    end

    always @(posedge clk or posedge rst)
        if (rst)
            judge_valid <= 1'b0;
        else
            judge_valid <= track_valid;

    // Range tracking
    wire        continues = range_valid && judge_time == committed[11:0];
    wire        word_ok   = !judge_gap && (judge_first ? continues : judge_inside);

    reg  [11:0] span;
    reg  [15:0] gap_count;
    reg  [31:0] words_written;
    reg         range_changed;

    always @(posedge clk or posedge rst)
        if (rst) begin
            range_valid   <= 1'b0;
            committed     <= 40'd0;
            valid_from    <= 40'd0;
            epoch         <= 8'd0;
            span          <= 12'd0;
            gap_count     <= 16'd0;
            words_written <= 32'd0;
            range_changed <= 1'b0;
            published_committed <= 40'd0;
            published_from      <= 40'd0;
            published_epoch     <= 8'd0;
        end else begin
            range_changed       <= 1'b0;
            published_committed <= committed;
            published_from      <= range_valid ? valid_from : committed;
            published_epoch     <= epoch;
            if (judge_valid) begin
                words_written <= words_written + 1'b1;

                // A word that does not continue the range may overwrite a
                // readable slot, so the range is dropped before any read
                // issued after its write is judged.
                if (range_valid && !word_ok) begin
                    range_valid   <= 1'b0;
                    valid_from    <= committed;
                    span          <= 12'd0;
                    range_changed <= 1'b1;
                    gap_count     <= gap_count + 1'b1;
                end

                if (judge_last) begin
                    range_changed <= 1'b1;
                    if (judge_complete)
                        committed <= judge_full + 1'b1;
                    if (judge_complete && range_valid && continues && judge_epoch == epoch &&
                        judge_full == committed) begin
                        if (span != 12'd4095)
                            span <= span + 1'b1;
                    end else if (judge_complete) begin
                        range_valid <= 1'b1;
                        span        <= 12'd1;
                        valid_from  <= judge_full;
                        epoch       <= judge_epoch;
                    end else if (range_valid) begin
                        range_valid <= 1'b0;
                        valid_from  <= committed;
                        span        <= 12'd0;
                        gap_count   <= gap_count + 1'b1;
                    end
                end
            end
        end

    // Position publication
    reg [10:0] publish_timer;

    always @(posedge clk or posedge rst)
        if (rst) begin
            pos_update    <= 1'b0;
            pos_publish   <= 1'b0;
            publish_timer <= PUBLISH_EVERY - 1;
        end else begin
            pos_update    <= range_changed || publish_timer == PUBLISH_EVERY - 1;
            publish_timer <= (range_changed || publish_timer == PUBLISH_EVERY - 1) ?
                             11'd0 : publish_timer + 1'b1;
            if (range_changed || publish_timer == PUBLISH_EVERY - 1)
                pos_publish <= 1'b1;
            else if (pos_publish_ready)
                pos_publish <= 1'b0;
        end

    // Engine requests are registered before any decision uses them. A request
    // is cleared here as soon as its fetch starts, because the crossing drops
    // it only two cycles later.
    reg  [7:0]  eq_pending;
    wire        fetch_start;
    reg  [2:0]  best_port;

    always @(posedge clk or posedge rst)
        if (rst)
            eq_pending <= 8'd0;
        else
            eq_pending <= eq_valid & ~eq_ready & ~({7'd0, fetch_start} << best_port);

    // Oldest pending engine request, found by a scan over the ports. The
    // scanned port's age is registered before it is compared, so the port
    // multiplexer, the subtract and the compare sit in separate cycles. The
    // scan already compares ages taken in different cycles, so one more
    // cycle of lag changes the choice only between ages a step apart.
    function [59:0] entry_of(input [2:0] port);
        integer p;
        begin
            entry_of = 60'd0;
            for (p = 0; p < 8; p = p + 1)
                entry_of = entry_of | (eq_data[60*p +: 60] & {60{port == p[2:0]}});
        end
    endfunction

    reg  [2:0]  scan_port;
    reg  [2:0]  seen_port;
    reg         seen_valid;
    reg  [15:0] seen_age;
    reg  [2:0]  scan_best;
    reg  [15:0] scan_age;
    reg         scan_found;
    reg         best_found;

    wire [59:0] scan_entry = entry_of(scan_port);
    wire        seen_older = seen_valid && !eng_reset && (seen_port == 3'd0 || !scan_found || seen_age > scan_age);

    always @(posedge clk) begin
        seen_age  <= committed[15:0] - scan_entry[23:8];
        scan_age  <= seen_older ? seen_age : scan_age;
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            scan_port  <= 3'd0;
            seen_port  <= 3'd0;
            seen_valid <= 1'b0;
            scan_found <= 1'b0;
            scan_best  <= 3'd0;
            best_port  <= 3'd0;
            best_found <= 1'b0;
        end else begin
            if (seen_older)
                scan_best <= seen_port;
            if (seen_port == 3'd7 && !eng_reset)
                best_port <= seen_older ? 3'd7 : scan_best;
            scan_port  <= scan_port + 1'b1;
            seen_port  <= scan_port;
            seen_valid <= eq_pending[scan_port];

            if (seen_older)
                scan_found <= 1'b1;
            else if (seen_port == 3'd0)
                scan_found <= 1'b0;

            if (eng_reset)
                best_found <= 1'b0;
            else if (seen_port == 3'd7)
                best_found <= seen_older || scan_found;
            else if (fetch_start)
                best_found <= 1'b0;
        end

    // Active fetches, one from an engine and one snapshot
    reg         fetch_active;
    reg  [2:0]  fetch_port;
    reg  [3:0]  fetch_tag;
    reg  [7:0]  fetch_channel;
    reg  [39:0] fetch_time;
    reg  [7:0]  fetch_left;
    reg         fetch_first;

    reg         snap_active;
    reg  [7:0]  snap_channel;
    reg  [39:0] snap_time;

    // The address pins follow the read fields even while idle, so the fields
    // start at zero to keep the pins known from configuration on.
    initial begin
        fetch_channel = 8'd0;
        fetch_time    = 40'd0;
        snap_channel  = 8'd0;
        snap_time     = 40'd0;
    end
    reg  [7:0]  snap_left;
    reg         snap_first;

    // The snapshot fields take each read a cycle late, from snap_advance,
    // and are used with it added back. The read decision then drives one
    // register instead of the enables of all 49 field bits, which the
    // placer could leave far from the controller while the port is idle.
    reg         snap_advance;
    wire [39:0] snap_time_now  = snap_time + {39'd0, snap_advance};
    wire [7:0]  snap_left_now  = snap_left - {7'd0, snap_advance};
    wire        snap_first_now = snap_first && !snap_advance;

    reg  [6:0]  tokens;
    reg         has_token;
    reg  [11:0] token_credit;
    reg         accepting;

    // Room in the return FIFO is judged a cycle early, one entry short, so
    // that the bus decision does not wait for the compare or for eng_reset.
    reg         return_room;
    always @(posedge clk or posedge rst)
        if (rst)
            return_room <= 1'b0;
        else
            return_room <= rr_level < RETURN_LIMIT - 1 && !eng_reset;

    wire        read_fetch  = fetch_active && return_room;
    wire        read_snap   = snap_active && has_token;
    assign read_ready = read_fetch || read_snap;
    wire        use_fetch   = read_fetch;
    wire        fetch_read  = do_read && use_fetch;
    wire        snap_read   = do_read && !use_fetch;

    wire [39:0] read_time    = use_fetch ? fetch_time : snap_time_now;
    wire [7:0]  read_channel = use_fetch ? fetch_channel : snap_channel;

    // A word is readable when its distance below committed is 1 to span,
    // where span is the range's length capped at 4095 because the slot of
    // committed - 4096 is the one being rewritten. The range follows each
    // write two cycles after its issue, so a read issued in cycle r is
    // judged against the range of cycle r + 2, which has taken in every
    // write issued before it. The distance is registered there and compared
    // in cycle r + 3.
    reg  [39:0] check_time;
    reg  [39:0] check_time_late;
    reg  [39:0] check_age;
    reg  [11:0] check_span;
    reg         check_range;
    wire        readable = check_range && check_age[39:12] == 28'd0 && check_age[11:0] != 12'd0 &&
                           check_age[11:0] <= check_span;

    always @(posedge clk) begin
        check_time      <= read_time;
        check_time_late <= check_time;
        check_age       <= committed - check_time_late;
        check_span      <= span;
    end

    always @(posedge clk or posedge rst)
        if (rst)
            check_range <= 1'b0;
        else
            check_range <= range_valid && !delay_adjusting;

    assign fetch_start = !eng_reset && !fetch_active && best_found && eq_pending[best_port];
    assign sq_ready    = accepting && !snap_active;

    // Fetch and snapshot fields
    always @(posedge clk) begin
        if (fetch_start) begin
            fetch_port <= best_port;
            {fetch_tag, fetch_channel, fetch_time, fetch_left} <= entry_of(best_port);
            fetch_first <= 1'b1;
        end else if (fetch_read) begin
            fetch_time  <= fetch_time + 1'b1;
            fetch_left  <= fetch_left - 1'b1;
            fetch_first <= 1'b0;
        end

        if (sq_valid && sq_ready) begin
            snap_channel <= sq_channel;
            snap_time    <= sq_time;
            snap_left    <= sq_count;
            snap_first   <= 1'b1;
        end else begin
            snap_time  <= snap_time_now;
            snap_left  <= snap_left_now;
            snap_first <= snap_first_now;
        end
    end

    // Fetch and snapshot control, and the token bucket
    always @(posedge clk or posedge rst)
        if (rst) begin
            fetch_active <= 1'b0;
            eq_ready     <= 8'd0;
            snap_active  <= 1'b0;
            snap_advance <= 1'b0;
            tokens       <= 7'd0;
            has_token    <= 1'b0;
            token_credit <= 12'd0;
            accepting    <= 1'b0;
        end else begin
            accepting <= 1'b1;
            eq_ready  <= eng_reset ? 8'hff : 8'h00;

            if (eng_reset)
                fetch_active <= 1'b0;
            else if (fetch_start) begin
                fetch_active <= 1'b1;
                eq_ready[best_port] <= 1'b1;
            end else if (fetch_read)
                fetch_active <= fetch_left != 8'd1;

            if (sq_valid && sq_ready)
                snap_active <= 1'b1;
            else if (snap_read)
                snap_active <= snap_left_now != 8'd1;
            snap_advance <= snap_read;

            // 25 Mwords/s is 625/3072 of a word per 122.88 MHz cycle
            if (token_credit >= 12'd3072 - 12'd625) begin
                token_credit <= token_credit + 12'd625 - 12'd3072;
                if (tokens != 7'd64 && !snap_read) begin
                    tokens    <= tokens + 1'b1;
                    has_token <= 1'b1;
                end
            end else begin
                token_credit <= token_credit + 12'd625;
                if (snap_read) begin
                    tokens    <= tokens - 1'b1;
                    has_token <= tokens != 7'd1;
                end
            end
        end

    // Issue stage, and the sideband that waits for the read data
    reg  [READ_LATENCY-1:0] side_valid;
    reg  [READ_LATENCY-1:0] side_fetch;
    reg  [10*READ_LATENCY-1:0] side_word;
    reg  [31:0]             words_read;
    reg  [31:0]             words_stale;

    // Bus commands and the sideband, which need no reset
    always @(posedge clk) begin
        io_address    <= do_write ? {w_time, w_channel} : {read_time[11:0], read_channel};
        io_write_data <= w_data;
        side_word[9:0] <= use_fetch ?
            {fetch_port, fetch_tag, fetch_first, fetch_left == 8'd1, 1'b0} :
            {3'd0, 4'd0, snap_first_now, snap_left_now == 8'd1, 1'b0};
        side_word[29:10] <= side_word[19:0];
        side_word[39:30] <= {side_word[29:21], !readable};
        side_word[10*READ_LATENCY-1:40] <= side_word[10*READ_LATENCY-11:30];
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            io_select   <= 1'b0;
            io_write    <= 1'b0;
            side_valid  <= {READ_LATENCY{1'b0}};
            side_fetch  <= {READ_LATENCY{1'b0}};
            words_read  <= 32'd0;
            words_stale <= 32'd0;
        end else begin
            io_select  <= do_write || do_read;
            io_write   <= do_write;
            side_valid <= {side_valid[READ_LATENCY-2:0], do_read};
            side_fetch <= {side_fetch[READ_LATENCY-2:0], use_fetch};
            if (do_read)
                words_read <= words_read + 1'b1;
            if (side_valid[2] && !readable)
                words_stale <= words_stale + 1'b1;
        end

    // Read returns
    wire [9:0] side_last = side_word[10*READ_LATENCY-1 -: 10];

    always @(posedge clk) begin
        rr_word  <= {side_last, io_read_data};
        sr_data  <= io_read_data;
        sr_first <= side_last[2];
        sr_last  <= side_last[1];
        sr_stale <= side_last[0];
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            rr_valid <= 1'b0;
            sr_valid <= 1'b0;
        end else begin
            rr_valid <= side_valid[READ_LATENCY-1] && side_fetch[READ_LATENCY-1] && !eng_reset;
            sr_valid <= side_valid[READ_LATENCY-1] && !side_fetch[READ_LATENCY-1];
        end

    // The bridge's fields come from across the die, so they are registered
    // before the decode
    reg        register_request, register_write;
    reg [11:0] register_address;
    reg [31:0] register_write_data;

    always @(posedge clk or posedge rst)
        if (rst)
            register_request <= 1'b0;
        else
            register_request <= rg_request;

    always @(posedge clk) begin
        register_write      <= rg_write;
        register_address    <= rg_address;
        register_write_data <= rg_write_data;
    end

    // Registers, by word address
    always @(posedge clk or posedge rst)
        if (rst) begin
            rg_reply     <= 1'b0;
            rg_read_data <= 32'd0;
            delay_taps   <= DATA_DELAY;
        end else begin
            rg_reply     <= register_request;
            rg_read_data <= 32'd0;
            if (register_request && register_write && register_address == 12'd9)
                delay_taps <= register_write_data[6:0];
            if (register_request && !register_write)
                case (register_address)
                    12'd0:   rg_read_data <= committed[31:0];
                    12'd1:   rg_read_data <= {24'd0, committed[39:32]};
                    12'd2:   rg_read_data <= pos_valid_from[31:0];
                    12'd3:   rg_read_data <= {24'd0, pos_valid_from[39:32]};
                    12'd4:   rg_read_data <= {23'd0, range_valid, epoch};
                    12'd5:   rg_read_data <= words_written;
                    12'd6:   rg_read_data <= words_read;
                    12'd7:   rg_read_data <= words_stale;
                    12'd8:   rg_read_data <= {16'd0, gap_count};
                    12'd9:   rg_read_data <= {24'd0, delay_adjusting, delay_taps};
                    default: rg_read_data <= 32'd0;
                endcase
        end

    wire unused = &{1'b0, register_write_data[31:7], pos_publish_ready, scan_entry[59:24], scan_entry[7:0], side_word[20]};

endmodule
