// Register endpoint of the interface shell.
// Request packets are queued whole in a four-slot receive RAM and handled one
// at a time: the header is checked against the boot number and the session
// table, then the operations run on the register bus and the response is built
// in the transmit RAM and sent. An executed request's response stays in its
// session's slot of the transmit RAM, so a duplicate is answered from there
// without touching the bus.

`default_nettype none

module reg_endpoint (
    input  wire        clk,
    input  wire        rst,

    input  wire        rq_valid,
    input  wire [7:0]  rq_data,
    input  wire        rq_first,
    input  wire        rq_last,
    input  wire        rq_good,
    input  wire [31:0] rq_host_ip,
    input  wire [15:0] rq_host_port,

    output wire        rs_valid,
    input  wire        rs_ready,
    output wire [7:0]  rs_data,
    output wire        rs_first,
    output wire        rs_last,
    output reg  [31:0] rs_host_ip,
    output reg  [15:0] rs_host_port,

    output reg         bus_request,
    output reg         bus_write,
    output reg  [15:0] bus_address,
    output reg  [31:0] bus_write_data,
    input  wire        bus_reply,
    input  wire        bus_error,
    input  wire [31:0] bus_read_data,

    input  wire [31:0] boot_number
);

    // packet format
    localparam [7:0] VERSION       = 8'h01;
    localparam [4:0] HEADER_BYTES  = 5'd12;
    localparam [4:0] REPLY_BYTES   = 5'd24;
    localparam [7:0] MAX_OPS       = 8'd8;

    localparam [7:0] STATUS_OK     = 8'd0;
    localparam [7:0] STATUS_OPEN   = 8'd1;
    localparam [7:0] STATUS_STALE  = 8'd2;
    localparam [7:0] STATUS_BOOT   = 8'd3;
    localparam [7:0] STATUS_CLOSED = 8'd4;
    localparam [7:0] STATUS_FORMAT = 8'd5;

    localparam [7:0] OP_DONE       = 8'd0;
    localparam [7:0] OP_BUS_ERROR  = 8'd1;
    localparam [7:0] OP_SKIPPED    = 8'd2;

    localparam [2:0] SCRATCH_SLOT  = 3'd4;

    // --------------------------------------------------------------------
    // receive queue

    // Neither RAM is read and written at one address in one cycle, so no
    // bypass is needed around it.
    (* no_rw_check *)
    reg  [7:0]  rx_ram [0:511];
    reg  [7:0]  rx_ram_data;
    reg  [7:0]  rx_read_data;
    reg  [1:0]  rx_head;
    reg  [1:0]  rx_tail;
    reg  [2:0]  rx_count;
    reg         rx_active;
    reg  [7:0]  rx_length;
    reg         rx_enough;
    reg         rx_overflow;
    reg  [7:0]  slot_length [0:3];
    reg  [31:0] slot_ip [0:3];
    reg  [15:0] slot_port [0:3];

    // The length limits are kept as flags for the next byte, so the commit
    // does not wait on the length count.
    wire        rx_take   = rq_valid && (rq_first ? (rx_count != 3'd4) : rx_active);
    wire [7:0]  rx_offset = rq_first ? 8'd0 : rx_length;
    wire        rx_store  = rx_take && (rq_first || !rx_overflow);
    wire        rx_commit = rx_take && rq_last && rq_good && !rq_first && rx_enough && !rx_overflow;
    wire        rx_pop;

    always @(posedge clk)
        if (rx_store)
            rx_ram[{rx_head, rx_offset[6:0]}] <= rq_data;

    always @(posedge clk) begin
        if (rx_take && rq_first) begin
            slot_ip[rx_head]   <= rq_host_ip;
            slot_port[rx_head] <= rq_host_port;
        end
        if (rx_commit)
            slot_length[rx_head] <= rx_offset + 8'd1;
    end

    always @(posedge clk) begin
        if (rst) begin
            rx_head     <= 2'd0;
            rx_tail     <= 2'd0;
            rx_count    <= 3'd0;
            rx_active   <= 1'b0;
            rx_length   <= 8'd0;
            rx_enough   <= 1'b0;
            rx_overflow <= 1'b0;
        end else begin
            if (rq_valid) begin
                rx_active   <= rx_take && !rq_last;
                rx_length   <= rx_offset + 8'd1;
                rx_enough   <= rx_offset >= {3'd0, HEADER_BYTES} - 8'd2;
                rx_overflow <= (!rq_first && rx_overflow) || rx_offset >= 8'd127;
            end
            if (rx_commit)
                rx_head <= rx_head + 2'd1;
            if (rx_pop)
                rx_tail <= rx_tail + 2'd1;
            rx_count <= rx_count + {2'd0, rx_commit} - {2'd0, rx_pop};
        end
    end

    // --------------------------------------------------------------------
    // session table

    reg  [3:0]  entry_valid;
    reg  [3:0]  entry_cached;
    reg  [31:0] entry_ip [0:3];
    reg  [15:0] entry_port [0:3];
    reg  [15:0] entry_session [0:3];
    reg  [31:0] entry_seq [0:3];
    reg  [6:0]  entry_length [0:3];
    reg  [1:0]  entry_rank [0:3];
    reg  [15:0] last_session;

    // --------------------------------------------------------------------
    // request handling

    localparam [3:0] S_IDLE   = 4'd0,
                     S_HEADER = 4'd1,
                     S_SCAN   = 4'd2,
                     S_LOOKUP = 4'd3,
                     S_SELECT = 4'd4,
                     S_ORDER  = 4'd5,
                     S_DECIDE = 4'd6,
                     S_LOAD   = 4'd7,
                     S_BUS    = 4'd8,
                     S_WAIT   = 4'd9,
                     S_STORE  = 4'd10,
                     S_BUILD  = 4'd11,
                     S_COMMIT = 4'd12,
                     S_SEND   = 4'd13,
                     S_FINISH = 4'd14;

    reg  [3:0]  state;
    // The bridges answer every access within their 2 us timeout. After a reset
    // we start no access for 1024 cycles (8.2 us), so a reply owed to an
    // access from before the reset cannot complete a new one.
    reg  [10:0] quiet;
    reg  [4:0]  step;
    reg  [4:0]  write_step;
    reg         read_valid;
    reg  [4:0]  read_step;
    reg         fetch_valid;
    reg  [4:0]  fetch_step;

    reg  [31:0] request_ip;
    reg  [15:0] request_port;
    reg  [7:0]  request_length;
    reg  [7:0]  request_version;
    reg  [7:0]  request_count;
    reg  [15:0] request_session;
    reg  [31:0] request_boot;
    reg  [31:0] request_seq;
    reg         any_write;
    reg         any_bad;

    reg  [3:0]  host_found;
    reg  [3:0]  session_found;
    reg         hit;
    reg  [1:0]  hit_index;
    reg  [1:0]  victim_index;
    reg  [31:0] hit_seq;
    reg         hit_cached;
    reg  [6:0]  hit_length;
    reg         seq_same;
    reg         seq_newer;
    reg         boot_open;
    reg         boot_match;
    reg         shape_good;
    reg         format_good;

    reg  [7:0]  reply_status;
    reg  [15:0] reply_session;
    reg  [31:0] reply_expected;
    reg  [3:0]  reply_count;
    reg  [2:0]  reply_slot;
    reg  [6:0]  reply_length;
    reg         do_update;
    reg         do_open;
    reg         do_touch;
    reg  [1:0]  touch_index;

    reg  [3:0]  op_index;
    reg         op_write;
    reg  [15:0] op_address;
    reg  [31:0] op_data;
    reg  [7:0]  op_status;
    reg         op_failed;

    // byte of the request to read next
    reg  [6:0]  rx_read_offset;
    always @(*) begin
        case (state)
            S_SCAN:  rx_read_offset = {2'd0, HEADER_BYTES} + {1'b0, step[2:0], 3'd0};
            S_LOAD:  rx_read_offset = {2'd0, HEADER_BYTES} + {1'b0, op_index[2:0], 3'd0} + {4'd0, step[2:0]};
            default: rx_read_offset = {2'd0, step};
        endcase
    end

    // Both RAMs are read through two registers, because the DP16KD output
    // alone takes 5 ns.
    always @(posedge clk) begin
        rx_ram_data  <= rx_ram[{rx_tail, rx_read_offset}];
        rx_read_data <= rx_ram_data;
    end

    reg  [3:0]  fetch_left;
    wire        fetch_issue = (state == S_HEADER || state == S_SCAN || state == S_LOAD)
                              && fetch_left != 4'd0;

    // format check
    wire [10:0] expected_length = {6'd0, HEADER_BYTES} + {request_count, 3'd0};

    always @(posedge clk)
        shape_good <= request_count <= MAX_OPS && {3'd0, request_length} == expected_length;

    // The address and session compares run every cycle. Their inputs settle
    // during the header read and the table changes only in the commit cycle,
    // so the registered results are valid by the lookup.
    reg  [3:0]  match_host;
    reg  [3:0]  match_session;
    integer     j, k, r;
    always @(posedge clk) begin
        for (j = 0; j < 4; j = j + 1) begin
            match_host[j]    <= entry_ip[j] == request_ip && entry_port[j] == request_port;
            match_session[j] <= entry_session[j] == request_session;
        end
    end

    reg  [1:0]  match_index;
    reg  [1:0]  own_index;
    reg  [1:0]  free_index;
    reg  [1:0]  oldest_index;
    reg         free_any;
    always @(*) begin
        match_index  = 2'd0;
        own_index    = 2'd0;
        free_index   = 2'd0;
        oldest_index = 2'd0;
        free_any     = 1'b0;
        for (k = 3; k >= 0; k = k - 1) begin
            if (session_found[k])
                match_index = k[1:0];
            if (host_found[k])
                own_index = k[1:0];
            if (!entry_valid[k]) begin
                free_index = k[1:0];
                free_any   = 1'b1;
            end
            if (entry_rank[k] == 2'd3)
                oldest_index = k[1:0];
        end
    end

    // Sequence numbers are compared modulo 2^32, so a session survives the
    // wrap. Only the sign of the distance is used.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] seq_distance = request_seq - hit_seq;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [15:0] session_next = (last_session == 16'hffff) ? 16'd1 : last_session + 16'd1;

    // Response bytes are written in two register stages, a 32-bit word and
    // then its byte, because a 24-way byte mux missed timing. The last byte
    // lands in the RAM in the first send cycle, while the sender reads byte 0.
    reg  [31:0] header_word;
    always @(*) begin
        case (write_step[4:2])
            3'd0:    header_word = {VERSION, reply_status, reply_session};
            3'd1:    header_word = request_boot;
            3'd2:    header_word = request_seq;
            3'd3:    header_word = boot_number;
            3'd4:    header_word = reply_expected;
            default: header_word = {4'd0, reply_count, 24'd0};
        endcase
    end

    (* no_rw_check *)
    reg  [7:0]  tx_ram [0:1023];
    reg  [31:0] write_word;
    reg  [1:0]  write_byte;
    reg  [9:0]  write_address;
    reg         write_pending;
    reg  [9:0]  tx_write_address;
    reg  [7:0]  tx_write_data;
    reg         tx_write;

    always @(posedge clk) begin
        write_pending <= state == S_BUILD || state == S_STORE;
        write_byte    <= write_step[1:0];
        if (state == S_STORE) begin
            write_word    <= write_step[2] ? op_data : {7'd0, op_write, op_status, op_address};
            write_address <= {reply_slot, 7'd0} + {5'd0, REPLY_BYTES} + {4'd0, op_index[2:0], 3'd0}
                             + {7'd0, write_step[2:0]};
        end else begin
            write_word    <= header_word;
            write_address <= {reply_slot, 2'd0, write_step};
        end

        tx_write         <= write_pending;
        tx_write_address <= write_address;
        case (write_byte)
            2'd0:    tx_write_data <= write_word[31:24];
            2'd1:    tx_write_data <= write_word[23:16];
            2'd2:    tx_write_data <= write_word[15:8];
            default: tx_write_data <= write_word[7:0];
        endcase

        if (rst) begin
            write_pending <= 1'b0;
            tx_write      <= 1'b0;
        end
    end

    always @(posedge clk)
        if (tx_write)
            tx_ram[tx_write_address] <= tx_write_data;

    // sender
    reg  [6:0]  send_index;
    reg         send_read;
    reg         send_pending;
    reg  [6:0]  read_index;
    reg  [6:0]  pending_index;
    reg  [7:0]  tx_ram_data;
    reg  [7:0]  tx_read_data;
    reg  [7:0]  out_data [0:3];
    reg  [1:0]  out_flags [0:3];
    reg  [1:0]  out_head;
    reg  [1:0]  out_tail;
    reg  [2:0]  out_count;

    wire        out_pop    = rs_valid && rs_ready;
    wire        send_issue = state == S_SEND && send_index < reply_length
                             && out_count + {2'd0, send_read} + {2'd0, send_pending} < 3'd4;
    wire        send_done  = state == S_SEND && send_index == reply_length
                             && !send_read && !send_pending && out_count == 3'd0;

    always @(posedge clk) begin
        tx_ram_data  <= tx_ram[{reply_slot, send_index}];
        tx_read_data <= tx_ram_data;
    end

    assign rs_valid = out_count != 3'd0;
    assign rs_data  = out_data[out_head];
    assign rs_first = out_flags[out_head][1];
    assign rs_last  = out_flags[out_head][0];

    always @(posedge clk) begin
        if (send_pending) begin
            out_data[out_tail]  <= tx_read_data;
            out_flags[out_tail] <= {pending_index == 7'd0, pending_index == reply_length - 7'd1};
        end
    end

    always @(posedge clk) begin
        if (rst || state != S_SEND) begin
            send_index   <= 7'd0;
            send_read    <= 1'b0;
            send_pending <= 1'b0;
            out_head     <= 2'd0;
            out_tail     <= 2'd0;
            out_count    <= 3'd0;
        end else begin
            send_read     <= send_issue;
            read_index    <= send_index;
            send_pending  <= send_read;
            pending_index <= read_index;
            if (send_issue)
                send_index <= send_index + 7'd1;
            if (send_pending)
                out_tail <= out_tail + 2'd1;
            if (out_pop)
                out_head <= out_head + 2'd1;
            out_count <= out_count + {2'd0, send_pending} - {2'd0, out_pop};
        end
    end

    assign rx_pop = state == S_FINISH;

    // main sequence
    always @(posedge clk) begin
        if (rst) begin
            state        <= S_IDLE;
            quiet        <= 11'd0;
            step         <= 5'd0;
            read_valid   <= 1'b0;
            fetch_valid  <= 1'b0;
            bus_request  <= 1'b0;
            entry_valid  <= 4'd0;
            entry_cached <= 4'd0;
            last_session <= 16'd0;
            for (r = 0; r < 4; r = r + 1)
                entry_rank[r] <= r[1:0];
        end else begin
            bus_request <= 1'b0;
            read_valid  <= fetch_issue;
            read_step   <= step;
            fetch_valid <= read_valid;
            fetch_step  <= read_step;
            if (fetch_issue) begin
                step       <= step + 5'd1;
                fetch_left <= fetch_left - 4'd1;
            end
            if (!quiet[10])
                quiet <= quiet + 11'd1;

            case (state)
                S_IDLE: begin
                    step <= 5'd0;
                    if (rx_count != 3'd0 && quiet[10]) begin
                        request_ip     <= slot_ip[rx_tail];
                        request_port   <= slot_port[rx_tail];
                        request_length <= slot_length[rx_tail];
                        any_write      <= 1'b0;
                        any_bad        <= 1'b0;
                        fetch_left     <= HEADER_BYTES[3:0];
                        state          <= S_HEADER;
                    end
                end

                S_HEADER: begin
                    if (fetch_valid) begin
                        case (fetch_step[3:0])
                            4'd0:  request_version        <= rx_read_data;
                            4'd1:  request_count          <= rx_read_data;
                            4'd2:  request_session[15:8]  <= rx_read_data;
                            4'd3:  request_session[7:0]   <= rx_read_data;
                            4'd4:  request_boot[31:24]    <= rx_read_data;
                            4'd5:  request_boot[23:16]    <= rx_read_data;
                            4'd6:  request_boot[15:8]     <= rx_read_data;
                            4'd7:  request_boot[7:0]      <= rx_read_data;
                            4'd8:  request_seq[31:24]     <= rx_read_data;
                            4'd9:  request_seq[23:16]     <= rx_read_data;
                            4'd10: request_seq[15:8]      <= rx_read_data;
                            default: request_seq[7:0]     <= rx_read_data;
                        endcase
                        if (fetch_step == HEADER_BYTES - 5'd1) begin
                            step       <= 5'd0;
                            fetch_left <= shape_good ? request_count[3:0] : 4'd0;
                            state      <= S_SCAN;
                        end
                    end
                end

                // Opcodes are checked before anything runs, so a bad
                // operation late in a packet cannot leave the earlier ones
                // done without a response.
                S_SCAN: begin
                    if (!shape_good) begin
                        state <= S_LOOKUP;
                    end else if (fetch_valid) begin
                        if (rx_read_data == 8'd1)
                            any_write <= 1'b1;
                        if (rx_read_data > 8'd1)
                            any_bad <= 1'b1;
                        if (fetch_step == request_count[4:0] - 5'd1)
                            state <= S_LOOKUP;
                    end else if (request_count == 8'd0) begin
                        state <= S_LOOKUP;
                    end
                end

                // The table search takes three cycles to keep the compare,
                // the entry select and the sequence order in separate stages.
                S_LOOKUP: begin
                    host_found    <= match_host & entry_valid;
                    session_found <= match_host & match_session & entry_valid;
                    state         <= S_SELECT;
                end

                S_SELECT: begin
                    hit          <= session_found != 4'd0;
                    hit_index    <= match_index;
                    hit_seq      <= entry_seq[match_index];
                    hit_cached   <= entry_cached[match_index];
                    hit_length   <= entry_length[match_index];
                    victim_index <= (host_found != 4'd0) ? own_index
                                  : free_any ? free_index : oldest_index;
                    state        <= S_ORDER;
                end

                S_ORDER: begin
                    seq_same    <= request_seq == hit_seq;
                    seq_newer   <= request_seq != hit_seq && !seq_distance[31];
                    boot_open   <= request_boot == 32'd0;
                    boot_match  <= request_boot == boot_number;
                    format_good <= request_version == VERSION && shape_good && !any_bad;
                    state      <= S_DECIDE;
                end

                S_DECIDE: begin
                    op_index       <= 4'd0;
                    op_failed      <= 1'b0;
                    step           <= 5'd0;
                    write_step     <= 5'd0;
                    reply_session  <= request_session;
                    fetch_left     <= 4'd8;
                    reply_expected <= 32'd0;
                    reply_count    <= 4'd0;
                    reply_slot     <= SCRATCH_SLOT;
                    do_update      <= 1'b0;
                    do_open        <= 1'b0;
                    do_touch       <= 1'b0;
                    touch_index    <= hit_index;
                    state          <= S_BUILD;

                    if (!format_good || (boot_open && any_write)) begin
                        reply_status <= STATUS_FORMAT;
                    end else if (boot_open) begin
                        reply_status   <= STATUS_OPEN;
                        reply_session  <= session_next;
                        reply_expected <= 32'd1;
                        reply_count    <= request_count[3:0];
                        do_open        <= 1'b1;
                        do_touch       <= 1'b1;
                        touch_index    <= victim_index;
                        if (request_count != 8'd0)
                            state <= S_LOAD;
                    end else if (!boot_match) begin
                        reply_status <= STATUS_BOOT;
                    end else if (!hit) begin
                        reply_status <= STATUS_CLOSED;
                    end else if (seq_same && hit_cached) begin
                        reply_slot   <= {1'b0, hit_index};
                        reply_length <= hit_length;
                        do_touch     <= 1'b1;
                        state        <= S_COMMIT;
                    end else if (!seq_newer) begin
                        reply_status   <= STATUS_STALE;
                        reply_expected <= hit_seq + 32'd1;
                        do_touch       <= 1'b1;
                    end else begin
                        reply_status   <= STATUS_OK;
                        reply_expected <= request_seq + 32'd1;
                        reply_count    <= request_count[3:0];
                        reply_slot     <= {1'b0, hit_index};
                        do_update      <= 1'b1;
                        do_touch       <= 1'b1;
                        if (request_count != 8'd0)
                            state <= S_LOAD;
                    end
                end

                S_LOAD: begin
                    if (fetch_valid) begin
                        case (fetch_step[2:0])
                            3'd0:    op_write          <= rx_read_data[0];
                            3'd1:    ;
                            3'd2:    op_address[15:8]  <= rx_read_data;
                            3'd3:    op_address[7:0]   <= rx_read_data;
                            3'd4:    op_data[31:24]    <= rx_read_data;
                            3'd5:    op_data[23:16]    <= rx_read_data;
                            3'd6:    op_data[15:8]     <= rx_read_data;
                            default: op_data[7:0]      <= rx_read_data;
                        endcase
                        if (fetch_step == 5'd7) begin
                            write_step <= 5'd0;
                            if (op_failed) begin
                                op_status <= OP_SKIPPED;
                                op_data   <= 32'd0;
                                state     <= S_STORE;
                            end else begin
                                state <= S_BUS;
                            end
                        end
                    end
                end

                S_BUS: begin
                    bus_request    <= 1'b1;
                    bus_write      <= op_write;
                    bus_address    <= op_address;
                    bus_write_data <= op_data;
                    state          <= S_WAIT;
                end

                S_WAIT: begin
                    if (bus_reply) begin
                        if (bus_error) begin
                            op_status <= OP_BUS_ERROR;
                            op_data   <= 32'd0;
                            op_failed <= 1'b1;
                        end else begin
                            op_status <= OP_DONE;
                            if (!op_write)
                                op_data <= bus_read_data;
                        end
                        state <= S_STORE;
                    end
                end

                S_STORE: begin
                    write_step <= write_step + 5'd1;
                    if (write_step == 5'd7) begin
                        step       <= 5'd0;
                        write_step <= 5'd0;
                        fetch_left <= 4'd8;
                        op_index   <= op_index + 4'd1;
                        state    <= (op_index + 4'd1 == reply_count) ? S_BUILD : S_LOAD;
                    end
                end

                S_BUILD: begin
                    write_step <= write_step + 5'd1;
                    if (write_step == REPLY_BYTES - 5'd1) begin
                        reply_length <= {2'd0, REPLY_BYTES} + {reply_count[3:0], 3'd0};
                        state        <= S_COMMIT;
                    end
                end

                S_COMMIT: begin
                    if (do_update) begin
                        entry_seq[hit_index]    <= request_seq;
                        entry_cached[hit_index] <= 1'b1;
                        entry_length[hit_index] <= reply_length;
                    end
                    if (do_open) begin
                        entry_valid[victim_index]   <= 1'b1;
                        entry_cached[victim_index]  <= 1'b0;
                        entry_ip[victim_index]      <= request_ip;
                        entry_port[victim_index]    <= request_port;
                        entry_session[victim_index] <= session_next;
                        entry_seq[victim_index]     <= 32'd0;
                        last_session                <= session_next;
                    end
                    if (do_touch) begin
                        for (r = 0; r < 4; r = r + 1)
                            if (entry_rank[r] < entry_rank[touch_index])
                                entry_rank[r] <= entry_rank[r] + 2'd1;
                        entry_rank[touch_index] <= 2'd0;
                    end
                    rs_host_ip   <= request_ip;
                    rs_host_port <= request_port;
                    state        <= S_SEND;
                end

                S_SEND: begin
                    if (send_done)
                        state <= S_FINISH;
                end

                default: begin
                    state <= S_IDLE;
                end
            endcase
        end
    end

endmodule

`default_nettype wire
