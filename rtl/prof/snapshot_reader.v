// Snapshot reader. A trigger names a window of channels and time words. The
// admission engine decides over 13 cycles whether the window can be read
// before the ring overwrites it, and checks a window that is not yet complete
// again at each ring position until it is. The window is then requested
// channel by channel into two alternating packet buffers of 320 words, a
// request only when its packet has a buffer, and each packet leaves on cap_*
// as a capture unit with its four header words once all its words are in.
module snapshot_reader (
    input  wire        clk,
    input  wire        rst,

    input  wire        pos_mem_update,
    input  wire [39:0] pos_mem_committed,
    input  wire [39:0] pos_mem_valid_from,
    input  wire [7:0]  pos_mem_epoch,

    input  wire        lt_valid,
    input  wire [39:0] lt_time,
    input  wire [7:0]  lt_epoch,

    output wire        sq_valid,
    input  wire        sq_ready,
    output reg  [7:0]  sq_channel,
    output reg  [39:0] sq_time,
    output reg  [7:0]  sq_count,

    input  wire        sr_valid,
    input  wire [35:0] sr_data,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        sr_first,
    input  wire        sr_last,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        sr_stale,

    output wire        cap_valid,
    input  wire        cap_ready,
    output wire [35:0] cap_data,
    output wire        cap_first,
    output wire        cap_last,

    input  wire        rg_request,
    input  wire        rg_write,
    input  wire [11:0] rg_address,
    input  wire [31:0] rg_write_data,
    output wire        rg_reply,
    output wire [31:0] rg_read_data
);

    localparam [2:0] NONE = 3'd0, ADMITTED = 3'd1, BUSY = 3'd2, TOO_LONG = 3'd3, INVALID = 3'd4,
                     ABANDONED = 3'd5;
    localparam [1:0] IDLE = 2'd0, WAITING = 2'd1, READING = 2'd2;

    // registers
    reg [15:0] channels;
    reg [11:0] length;
    reg [31:0] start_low;
    reg        absolute;
    reg [7:0]  start_high;
    reg        continuous;
    reg [31:0] count_admitted;
    reg [31:0] count_busy;
    reg [31:0] count_too_long;
    reg [31:0] count_invalid;
    reg [31:0] count_abandoned;
    reg [31:0] count_packets;
    reg [31:0] count_stale;
    reg [31:0] count_chained;

    reg [1:0]  state;
    reg [2:0]  decision;
    reg [15:0] trigger_number;
    reg [39:0] last_time;
    reg [31:0] last_committed;

    // ring position
    reg        have_position;
    reg [39:0] committed;
    reg [7:0]  epoch;

    // Positions are taken a cycle late, and a decision in that cycle sees
    // them through the bypass below, as if taken at once.
    reg        position;
    reg [39:0] position_committed;
    reg [7:0]  position_epoch;
    reg        position_change;

    wire [39:0] committed_now = position ? position_committed : committed;
    wire [7:0]  epoch_now = position ? position_epoch : epoch;
    wire        have_now = have_position || position;
    wire        new_epoch = position && have_position && position_change;

    always @(posedge clk) begin
        position <= pos_mem_update && pos_mem_committed != pos_mem_valid_from && !rst;
        position_committed <= pos_mem_committed;
        position_epoch <= pos_mem_epoch;
        position_change <= pos_mem_epoch != epoch_now;
    end

    // window being read
    reg [7:0]  window_first;
    reg [7:0]  window_last;
    reg [11:0] window_length;
    reg [39:0] window_time;
    reg [7:0]  window_epoch;
    reg [15:0] window_trigger;
    reg        chained;

    // triggers of this cycle
    wire command   = rg_request && rg_write && rg_address == 12'h000;
    wire abort     = command && rg_write_data[1];
    wire register_trigger = command && !rg_write_data[1] && rg_write_data[0];

    // Admission engine, for a trigger (deciding) or for a waiting window
    reg        engine_busy;
    reg        deciding;
    reg [3:0]  engine_step;
    reg [39:0] engine_reference;
    reg        engine_invalid;
    reg [39:0] engine_committed;
    reg [7:0]  engine_first;
    reg [7:0]  engine_last;
    reg [11:0] engine_length;
    reg [39:0] engine_time;
    reg [7:0]  engine_epoch;
    reg [7:0]  engine_span;
    reg [19:0] engine_product;
    reg [39:0] engine_end;
    reg [39:0] engine_ahead;
    reg [39:0] engine_distance;
    reg [40:0] engine_room;
    reg        engine_complete;
    reg        engine_far;
    reg [13:0] room;
    reg        room_negative;
    reg        room_large;
    reg [20:0] allowance;
    reg        recheck;
    reg        epoch_lost;
    reg        cancel;
    reg        late_abort;
    reg        late_epoch;

    reg  decide_q;
    wire busy = state != IDLE || engine_busy || decide_q;
    wire any_trigger = register_trigger || lt_valid;
    wire decide = any_trigger && !busy && !rst;
    reg  fits;

    // end of a window, and the next check of a waiting one
    wire ending;
    wire end_abandoned;
    wire finishing;
    // The check of a chained window starts a cycle after the last request of
    // the window before, with the position of that cycle.
    reg         chain_check;
    reg  [39:0] chain_committed;
    reg         check_q;
    reg  [39:0] check_committed;
    wire check_start = !rst && !engine_busy && !decide_q && !check_q &&
                       (chain_check || (state == WAITING && (position || recheck)));

    always @(posedge clk) begin
        check_q <= check_start;
        check_committed <= chain_check ? chain_committed : committed_now;
    end

    wire [39:0] offset = {{8{start_low[31]}}, start_low};

    // The inputs of a decision are kept every cycle, and the engine starts
    // from them in the cycle after the trigger.
    reg [39:0] trigger_reference;
    reg        trigger_invalid;
    reg [39:0] trigger_committed;
    reg [15:0] trigger_channels;
    reg [11:0] trigger_length;
    reg [7:0]  trigger_epoch;

    always @(posedge clk) begin
        decide_q <= decide;
        trigger_reference <= register_trigger ? committed_now : lt_time;
        trigger_invalid <= !have_now || channels[7:0] > channels[15:8] || length == 12'd0 ||
                           (!register_trigger && lt_epoch != epoch_now);
        trigger_committed <= committed_now;
        trigger_channels <= channels;
        trigger_length <= length;
        trigger_epoch <= epoch_now;
    end

    always @(posedge clk) begin
        chain_check <= finishing && continuous && !rst;
        chain_committed <= committed_now;
    end

    always @(posedge clk) begin
        if (rst) begin
            engine_busy <= 1'b0;
            deciding <= 1'b0;
            engine_step <= 4'd0;
        end else if (decide_q) begin
            engine_busy <= 1'b1;
            deciding <= 1'b1;
            engine_step <= 4'd1;
            engine_reference <= trigger_reference;
            engine_invalid <= trigger_invalid;
            engine_committed <= trigger_committed;
            engine_first <= trigger_channels[7:0];
            engine_last <= trigger_channels[15:8];
            engine_length <= trigger_length;
            engine_epoch <= trigger_epoch;
            engine_span <= trigger_channels[15:8] - trigger_channels[7:0];
            engine_product <= 20'd0;
        end else if (check_q) begin
            engine_busy <= 1'b1;
            deciding <= 1'b0;
            engine_step <= 4'd2;
            engine_committed <= check_committed;
            engine_first <= window_first;
            engine_last <= window_last;
            engine_length <= window_length;
            engine_time <= window_time;
            engine_span <= window_last - window_first;
            engine_product <= 20'd0;
        end else if (engine_busy) begin
            engine_step <= engine_step + 4'd1;
            if (engine_step == 4'd11)
                engine_busy <= 1'b0;
        end

        // T0, the window end, its distance and the room in time words
        if (engine_step == 4'd1)
            engine_time <= absolute ? {start_high, start_low} : engine_reference + offset;
        if (engine_step == 4'd2) begin
            engine_end <= engine_time + {28'd0, engine_length};
            engine_ahead <= engine_time - engine_committed;
        end
        if (engine_step == 4'd3) begin
            engine_distance <= engine_end - engine_committed;
            engine_room <= {engine_ahead[39], engine_ahead} + 41'd3995;
        end
        if (engine_step == 4'd4) begin
            engine_complete <= engine_distance == 40'd0 || engine_distance[39];
            engine_far <= !engine_distance[39] && engine_distance > 40'd1048576;
        end
        if (engine_step == 4'd5) begin
            if (engine_complete) begin
                room_negative <= engine_room[40];
                room_large <= !engine_room[40] && engine_room[39:14] != 26'd0;
                room <= engine_room[13:0];
            end else begin
                room_negative <= engine_length > 12'd3995;
                room_large <= 1'b0;
                room <= 14'd3995 - {2'd0, engine_length};
            end
        end
        if (engine_step == 4'd10)
            fits <= !room_negative && (room_large || {1'b0, engine_product} <= allowance);
        if (engine_step == 4'd6)
            allowance <= {room, 7'd0} - {6'd0, room, 1'b0} - {7'd0, room};

        // (n - 1) x length by shift and add, one bit of n - 1 per step
        if (engine_busy && engine_step >= 4'd2 && engine_step <= 4'd9) begin
            engine_product <= {engine_product[18:0], 1'b0} + (engine_span[7] ? {8'd0, engine_length} : 20'd0);
            engine_span <= {engine_span[6:0], 1'b0};
        end
    end

    reg  engine_done;
    always @(posedge clk)
        engine_done <= engine_busy && engine_step == 4'd10 && !rst;

    // Words still wanted, and the request in hand
    reg [7:0]  next_channel;
    reg [11:0] next_offset;
    reg        request_held;
    reg        request_new;
    reg        request_final;
    reg        request_sealing;
    reg        request_slot;

    // packet buffers, oldest first
    reg [1:0]  packets;
    reg        head;
    reg [8:0]  requested [0:1];
    reg [8:0]  received [0:1];
    reg [1:0]  sealed;
    reg [1:0]  first_packet;
    reg [1:0]  last_packet;
    reg [1:0]  stale;
    // two-entry header fields in flip-flops, cheaper than distributed RAM
    (* ram_style = "logic" *)
    reg [7:0]  packet_first [0:1];
    (* ram_style = "logic" *)
    reg [7:0]  packet_last [0:1];
    (* ram_style = "logic" *)
    reg [39:0] packet_time [0:1];
    (* ram_style = "logic" *)
    reg [11:0] packet_length [0:1];
    (* ram_style = "logic" *)
    reg [7:0]  packet_epoch [0:1];
    (* ram_style = "logic" *)
    reg [15:0] packet_trigger [0:1];
    (* ram_style = "logic" *)
    reg [7:0]  packet_channel [0:1];
    (* ram_style = "logic" *)
    reg [11:0] packet_offset [0:1];

    wire       newest = head ^ (packets == 2'd2);
    wire       open_packet = packets != 2'd0 && !sealed[newest];
    wire       slot = open_packet ? newest : head ^ (packets == 2'd1);
    wire [8:0] slot_requested = open_packet ? requested[newest] : 9'd0;

    // An abort must hold back the request of its own cycle. The rest of a
    // request's bookkeeping follows a cycle after it is accepted.
    assign sq_valid = request_held && !rst && !abort && !new_epoch;
    wire   accepted = sq_valid && sq_ready;
    reg    accepted_q;
    always @(posedge clk)
        accepted_q <= accepted;
    assign finishing = accepted_q && request_final;

    // The next request is formed over two cycles from settled state, so it
    // is loaded four cycles after the last one was accepted.
    reg [11:0] channel_left;
    reg [8:0]  packet_left;
    reg        last_channel;
    reg        request_open;
    reg        request_room;
    reg [7:0]  request_channel;
    reg [39:0] request_time;
    reg        request_channel_end;
    reg [1:0]  settle;
    wire       channel_small = channel_left[11:8] == 4'd0;
    wire       packet_small = !packet_left[8];
    wire       channel_end = channel_small && channel_left <= {3'd0, packet_left};
    wire       packet_fill = packet_small && {3'd0, packet_left} <= channel_left;
    wire [7:0] count = channel_end ? channel_left[7:0] : packet_small ? packet_left[7:0] : 8'd255;
    wire       can_request = state == READING && !engine_busy && !request_held && !accepted_q &&
                             settle == 2'd0 && request_room;

    always @(posedge clk) begin
        channel_left <= window_length - next_offset;
        packet_left <= 9'd320 - slot_requested;
        last_channel <= next_channel == window_last - window_first;
        request_open <= open_packet;
        request_room <= open_packet || packets != 2'd2;
        request_channel <= window_first + next_channel;
        request_time <= window_time + {28'd0, next_offset};
        if (rst || accepted || accepted_q || state != READING || engine_busy)
            settle <= 2'd2;
        else if (settle != 2'd0)
            settle <= settle - 2'd1;
    end

    assign ending = state != IDLE && (abort || new_epoch);
    assign end_abandoned = new_epoch;

    // Requests whose words are still on their way, oldest first. Words come
    // back in request order, so the oldest one names the packet of each word.
    // Four entries are enough, because the controller takes a request only
    // once the one before has issued all its reads, and ours come four
    // cycles apart.
    reg  [3:0] outstanding_slot;
    reg  [7:0] outstanding_left [0:3];
    reg  [3:0] outstanding_one;
    reg  [3:0] outstanding_two;
    reg  [1:0] oldest;
    reg  [1:0] newest_request;
    reg  [1:0] full;
    integer    s;
    wire [1:0] oldest_next = oldest + 2'd1;
    reg        oldest_one;
    wire       oldest_done = sr_valid && oldest_one;
    wire       one_stay = accepted_q && oldest == newest_request ? sq_count == 8'd1 :
                          sr_valid ? outstanding_two[oldest] : outstanding_one[oldest];
    wire       one_pop = accepted_q && oldest_next == newest_request ? sq_count == 8'd1 : outstanding_one[oldest_next];
    wire       slot_stay = accepted_q && oldest == newest_request ? request_slot : outstanding_slot[oldest];
    wire       slot_pop = accepted_q && oldest_next == newest_request ? request_slot : outstanding_slot[oldest_next];

    // requests outstanding per packet, and whether it holds all its words
    reg        arrive_slot;
    reg  [3:0] pending_requests [0:1];
    wire [1:0] request_in = {accepted_q && request_slot, accepted_q && !request_slot};
    wire [1:0] request_out = {oldest_done && arrive_slot, oldest_done && !arrive_slot};
    wire       newest_done = sealed[newest] && full[newest];

    // output side
    reg        unit_active;
    reg        unit_drained;
    wire       unit_done;

    // state, requests and packet bookkeeping
    reg        pop;
    always @(posedge clk)
        pop <= unit_done && !rst;

    reg [1:0]  add_busy;
    reg        add_admitted;
    reg        add_too_long;
    reg        add_invalid;
    reg        add_abandoned;
    reg        add_packets;
    reg        add_stale;
    reg        add_chained;

    always @(posedge clk) begin
        add_busy <= 2'd0;
        add_admitted <= 1'b0;
        add_too_long <= 1'b0;
        add_invalid <= 1'b0;
        add_abandoned <= 1'b0;
        add_packets <= 1'b0;
        add_stale <= 1'b0;
        add_chained <= 1'b0;
        if (rst) begin
            state <= IDLE;
            decision <= NONE;
            trigger_number <= 16'd0;
            last_time <= 40'd0;
            last_committed <= 32'd0;
            have_position <= 1'b0;
            committed <= 40'd0;
            epoch <= 8'd0;
            request_held <= 1'b0;
            packets <= 2'd0;
            head <= 1'b0;
            sealed <= 2'b00;
            recheck <= 1'b0;
            epoch_lost <= 1'b0;
            late_abort <= 1'b0;
            late_epoch <= 1'b0;
            cancel <= 1'b0;
            chained <= 1'b0;
            window_trigger <= 16'd0;
            received[0] <= 9'd0;
            received[1] <= 9'd0;
            full <= 2'b11;
            pending_requests[0] <= 4'd0;
            pending_requests[1] <= 4'd0;
            oldest <= 2'd0;
            newest_request <= 2'd0;
            arrive_slot <= 1'b0;
            oldest_one <= 1'b0;
            requested[0] <= 9'd0;
            requested[1] <= 9'd0;
        end else begin
            // decisions taken this cycle
            if (any_trigger) begin
                last_committed <= committed_now[31:0];
                if (busy || (register_trigger && lt_valid)) begin
                    add_busy <= busy && register_trigger && lt_valid ? 2'd2 : 2'd1;
                    if (busy)
                        decision <= BUSY;
                end
            end

            // ring positions
            if (position) begin
                have_position <= 1'b1;
                committed <= position_committed;
                epoch <= position_epoch;
            end
            // a position that the running check has not seen
            if (position && (engine_busy || chain_check || decide_q || check_q))
                recheck <= 1'b1;
            else if (check_start || decide)
                recheck <= 1'b0;
            if ((engine_busy && deciding || decide_q) && new_epoch)
                epoch_lost <= 1'b1;
            else if (decide)
                epoch_lost <= 1'b0;
            if ((engine_busy && deciding || decide || decide_q) && abort)
                cancel <= 1'b1;
            else if (decide)
                cancel <= 1'b0;

            // End of the admission engine. An abort or a new epoch in its
            // last cycle takes effect in the next one.
            late_abort <= engine_done && deciding && abort;
            late_epoch <= engine_done && deciding && new_epoch;
            if (late_abort && state != IDLE)
                state <= IDLE;
            else if (late_epoch && state != IDLE) begin
                state <= IDLE;
                decision <= ABANDONED;
                add_abandoned <= 1'b1;
            end

            // The window registers are idle while a trigger is decided, so
            // every decision loads them, admitted or not.
            if (engine_done && deciding) begin
                window_first <= engine_first;
                window_last <= engine_last;
                window_length <= engine_length;
                window_time <= engine_time;
                window_epoch <= engine_epoch;
            end

            if (engine_done) begin
                if (deciding) begin
                    if (engine_invalid || engine_far) begin
                        decision <= INVALID;
                        add_invalid <= 1'b1;
                    end else if (!fits) begin
                        decision <= TOO_LONG;
                        add_too_long <= 1'b1;
                    end else begin
                        add_admitted <= 1'b1;
                        trigger_number <= trigger_number + 16'd1;
                        window_trigger <= trigger_number + 16'd1;
                        last_time <= engine_time;
                        chained <= 1'b0;
                        if (cancel)
                            decision <= ADMITTED;
                        else if (epoch_lost) begin
                            decision <= ABANDONED;
                            add_abandoned <= 1'b1;
                        end else begin
                            decision <= ADMITTED;
                            state <= engine_complete ? READING : WAITING;
                        end
                    end
                end else if (state == WAITING && engine_complete) begin
                    if (fits) begin
                        state <= READING;
                        if (chained)
                            add_chained <= 1'b1;
                    end else begin
                        state <= IDLE;
                        decision <= ABANDONED;
                        add_abandoned <= 1'b1;
                    end
                end
            end

            // requests
            if (can_request) begin
                request_held <= 1'b1;
                request_new <= !request_open;
                request_slot <= slot;
                sq_channel <= request_channel;
                sq_time <= request_time;
                sq_count <= count;
                request_channel_end <= channel_end;
                request_final <= last_channel && channel_end;
                request_sealing <= packet_fill || (last_channel && channel_end);
            end
            if (accepted || ending)
                request_held <= 1'b0;

            // A pop can fall in the cycle of any accepted request, the first
            // of a packet or a later one, so the count is kept apart.
            packets <= packets + {1'b0, accepted_q && request_new} - {1'b0, pop};

            if (accepted_q) begin
                if (request_new) begin
                    requested[request_slot] <= {1'b0, sq_count};
                    received[request_slot] <= 9'd0;
                    first_packet[request_slot] <= next_channel == 8'd0 && next_offset == 12'd0;
                    last_packet[request_slot] <= request_final;
                    stale[request_slot] <= 1'b0;
                    packet_first[request_slot] <= window_first;
                    packet_last[request_slot] <= window_last;
                    packet_time[request_slot] <= window_time;
                    packet_length[request_slot] <= window_length;
                    packet_epoch[request_slot] <= window_epoch;
                    packet_trigger[request_slot] <= window_trigger;
                    packet_channel[request_slot] <= window_first + next_channel;
                    packet_offset[request_slot] <= next_offset;
                end else begin
                    requested[request_slot] <= requested[request_slot] + {1'b0, sq_count};
                    last_packet[request_slot] <= request_final;
                end
                sealed[request_slot] <= request_sealing;
                if (request_channel_end) begin
                    next_offset <= 12'd0;
                    next_channel <= next_channel + 8'd1;
                end else
                    next_offset <= next_offset + {4'd0, sq_count};
            end

            if (pop) begin
                head <= !head;
                sealed[head] <= 1'b0;
                add_packets <= 1'b1;
            end

            // a window is read from its first word
            if (state != READING) begin
                next_channel <= 8'd0;
                next_offset <= 12'd0;
            end

            // words returned, in request order
            if (sr_valid && packets != 2'd0) begin
                received[arrive_slot] <= received[arrive_slot] + 9'd1;
                if (sr_stale) begin
                    stale[arrive_slot] <= 1'b1;
                    add_stale <= 1'b1;
                end
            end

            // words outstanding per request, and the packet of the next word
            if (sr_valid) begin
                outstanding_left[oldest] <= outstanding_left[oldest] - 8'd1;
                outstanding_one[oldest] <= outstanding_two[oldest];
                outstanding_two[oldest] <= outstanding_left[oldest] == 8'd3;
                if (outstanding_one[oldest])
                    oldest <= oldest + 2'd1;
            end
            arrive_slot <= oldest_done ? slot_pop : slot_stay;
            oldest_one <= oldest_done ? one_pop : one_stay;
            for (s = 0; s < 2; s = s + 1) begin
                pending_requests[s] <= pending_requests[s] + {3'd0, request_in[s]} - {3'd0, request_out[s]};
                full[s] <= !request_in[s] && (pending_requests[s] == 4'd0 ||
                                              (pending_requests[s] == 4'd1 && request_out[s]));
            end
            if (accepted_q) begin
                outstanding_slot[newest_request] <= request_slot;
                outstanding_left[newest_request] <= sq_count;
                outstanding_one[newest_request] <= sq_count == 8'd1;
                outstanding_two[newest_request] <= sq_count == 8'd2;
                newest_request <= newest_request + 2'd1;
            end

            // Window ends: the newest packet is closed as the last one, unless
            // its header could already have been written
            if (finishing) begin
                if (continuous) begin
                    state <= WAITING;
                    chained <= 1'b1;
                    window_time <= window_time + {28'd0, window_length};
                end else
                    state <= IDLE;
            end
            if (ending) begin
                state <= IDLE;
                if (accepted_q && !request_final) begin
                    sealed[request_slot] <= 1'b1;
                    last_packet[request_slot] <= 1'b1;
                end else if (!accepted_q && state == READING && packets != 2'd0 && !newest_done) begin
                    sealed[newest] <= 1'b1;
                    last_packet[newest] <= 1'b1;
                end
                if (end_abandoned && !(finishing && !continuous)) begin
                    decision <= ABANDONED;
                    add_abandoned <= 1'b1;
                end
            end
        end
    end

    // counters, a cycle behind their events
    always @(posedge clk) begin
        if (rst) begin
            count_admitted <= 32'd0;
            count_busy <= 32'd0;
            count_too_long <= 32'd0;
            count_invalid <= 32'd0;
            count_abandoned <= 32'd0;
            count_packets <= 32'd0;
            count_stale <= 32'd0;
            count_chained <= 32'd0;
        end else begin
            count_admitted <= count_admitted + {31'd0, add_admitted};
            count_busy <= count_busy + {30'd0, add_busy};
            count_too_long <= count_too_long + {31'd0, add_too_long};
            count_invalid <= count_invalid + {31'd0, add_invalid};
            count_abandoned <= count_abandoned + {31'd0, add_abandoned};
            count_packets <= count_packets + {31'd0, add_packets};
            count_stale <= count_stale + {31'd0, add_stale};
            count_chained <= count_chained + {31'd0, add_chained};
        end
    end

    // Packet buffers
    wire [35:0] buffer_data;
    wire [9:0]  buffer_read;

    ram_sdp_outreg #(.WIDTH(36), .DEPTH_LOG2(10)) buffers (
        .wr_clk(clk), .wr_enable(sr_valid && packets != 2'd0),
        .wr_address({arrive_slot, received[arrive_slot]}), .wr_data(sr_data),
        .rd_clk(clk), .rd_enable(1'b1), .rd_output_enable(1'b1), .rd_address(buffer_read),
        .rd_data(buffer_data));

    // Capture units: header, words and padding, through a four-word output
    // buffer. A packet is ready a cycle after its last word, and the two
    // cycles after a pop are skipped while the head moves on.
    reg        head_ready;
    reg        pop_q;
    always @(posedge clk) begin
        head_ready <= packets != 2'd0 && sealed[head] && full[head];
        pop_q <= pop;
    end
    wire       odd = requested[head][0];
    reg  [9:0] unit_last;
    reg  [9:0] data_end;
    reg  [9:0] produced;
    reg  [1:0] fetch_pipe;
    reg  [1:0] word_pipe;
    reg  [1:0] last_pipe;
    reg  [1:0] first_pipe;
    reg  [2:0] buffered;
    reg  [1:0] out_head;
    reg  [1:0] out_tail;
    reg  [37:0] out_buffer [0:3];
    wire [2:0] in_flight = {2'd0, word_pipe[0]} + {2'd0, word_pipe[1]};
    wire       produce = unit_active && buffered + in_flight < 3'd4;
    wire       produce_last = produced == unit_last;
    wire       produce_data = produced >= 10'd4 && produced < data_end;
    assign buffer_read = {head, produced[8:0] - 9'd4};
    wire [7:0] flags = {first_packet[head], last_packet[head], stale[head], odd, 4'd0};

    reg [31:0] header_word;
    always @(*) begin
        case (produced[1:0])
            2'd0: header_word = {packet_first[head], packet_last[head], packet_time[head][39:24]};
            2'd1: header_word = {packet_time[head][23:0], 4'd0, packet_length[head][11:8]};
            2'd2: header_word = {packet_length[head][7:0], packet_epoch[head], packet_trigger[head]};
            default: header_word = {packet_channel[head], 4'd0, packet_offset[head], flags};
        endcase
    end

    reg [35:0] direct_word [0:1];
    wire       taken = cap_valid && cap_ready;
    assign unit_done = taken && out_buffer[out_head][36];

    always @(posedge clk) begin
        if (rst) begin
            unit_active <= 1'b0;
            unit_drained <= 1'b1;
            produced <= 10'd0;
            word_pipe <= 2'b00;
            buffered <= 3'd0;
            out_head <= 2'd0;
            out_tail <= 2'd0;
        end else begin
            if (!unit_active && unit_drained && !pop && !pop_q && head_ready) begin
                unit_active <= 1'b1;
                unit_drained <= 1'b0;
                produced <= 10'd0;
                unit_last <= {1'b0, requested[head]} + 10'd3 + {9'd0, odd};
                data_end <= {1'b0, requested[head]} + 10'd4;
            end else if (produce) begin
                produced <= produced + 10'd1;
                if (produce_last)
                    unit_active <= 1'b0;
            end
            if (unit_done)
                unit_drained <= 1'b1;

            word_pipe <= {word_pipe[0], produce};
            fetch_pipe <= {fetch_pipe[0], produce && produce_data};
            last_pipe <= {last_pipe[0], produce_last};
            first_pipe <= {first_pipe[0], produced == 10'd0};
            direct_word[0] <= {4'd0, produced[9:2] == 8'd0 ? header_word : 32'd0};
            direct_word[1] <= direct_word[0];

            if (word_pipe[1]) begin
                out_buffer[out_tail] <= {first_pipe[1], last_pipe[1], fetch_pipe[1] ? buffer_data : direct_word[1]};
                out_tail <= out_tail + 2'd1;
            end
            if (taken)
                out_head <= out_head + 2'd1;
            buffered <= buffered + {2'd0, word_pipe[1]} - {2'd0, taken};
        end
    end

    assign cap_valid = buffered != 3'd0 && !rst;
    assign cap_data  = out_buffer[out_head][35:0];
    assign cap_first = cap_valid && out_buffer[out_head][37];
    assign cap_last  = cap_valid && out_buffer[out_head][36];

    // Register port: writes in the cycle of the request, every reply in the next
    reg        replied;
    reg [31:0] reply_word;
    wire       ours = rg_address < 12'h100 || rg_address >= 12'h300;

    always @(posedge clk) begin
        replied <= rg_request && ours && !rst;
        reply_word <= 32'd0;
        if (rst) begin
            channels <= 16'd0;
            length <= 12'd64;
            start_low <= 32'hffffffc0;
            absolute <= 1'b0;
            start_high <= 8'd0;
            continuous <= 1'b0;
        end else if (rg_request && rg_write) begin
            case (rg_address)
                12'h002: channels <= rg_write_data[15:0];
                12'h003: length <= rg_write_data[11:0];
                12'h004: start_low <= rg_write_data;
                12'h005: begin
                    absolute <= rg_write_data[31];
                    start_high <= rg_write_data[7:0];
                end
                12'h006: continuous <= rg_write_data[0];
                default: ;
            endcase
        end else if (rg_request) begin
            case (rg_address)
                12'h001: reply_word <= {window_trigger, 5'd0, decision, 6'd0, state};
                12'h002: reply_word <= {16'd0, channels};
                12'h003: reply_word <= {20'd0, length};
                12'h004: reply_word <= start_low;
                12'h005: reply_word <= {absolute, 23'd0, start_high};
                12'h006: reply_word <= {31'd0, continuous};
                12'h008: reply_word <= last_time[31:0];
                12'h009: reply_word <= {24'd0, last_time[39:32]};
                12'h00a: reply_word <= last_committed;
                12'h010: reply_word <= count_admitted;
                12'h011: reply_word <= count_busy;
                12'h012: reply_word <= count_too_long;
                12'h013: reply_word <= count_invalid;
                12'h014: reply_word <= count_abandoned;
                12'h015: reply_word <= count_packets;
                12'h016: reply_word <= count_stale;
                12'h017: reply_word <= count_chained;
                default: reply_word <= 32'd0;
            endcase
        end
    end

    assign rg_reply     = replied && !rst;
    assign rg_read_data = rg_reply ? reply_word : 32'd0;

endmodule
