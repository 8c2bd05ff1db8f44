// Report packetizer. Records from the scheduler are collected whole into one
// of two buffers while the other is sent. A buffer holds the packet count and
// header in words 0 to 3 and up to 364 record words after them. Words 3 and 4
// and flag bit 0 of each record come from the newer or older PPS latch by the
// report time rule. A buffer is closed when the next record would not fit or
// 1 ms after its first record.
module mac_report #(
    parameter [7:0] IMAGE        = 8'd0,
    parameter       FLUSH_CYCLES = 125000
) (
    input  wire        clk_sys,
    input  wire        rst_sys,

    input  wire        rp_valid,
    output wire        rp_ready,
    input  wire [31:0] rp_data,
    input  wire        rp_first,
    input  wire        rp_last,

    input  wire        pps_strobe,
    input  wire [47:0] pps_index,
    input  wire [7:0]  pps_epoch,
    input  wire [7:0]  current_epoch,
    input  wire [31:0] pps_count,
    input  wire        adc_clock_good,
    input  wire        pps_good,

    output wire        pending,
    output wire [8:0]  words,
    input  wire        done,
    input  wire [8:0]  read_address,
    output wire [31:0] read_data,

    output reg         event_dropped
);

    localparam [8:0]  CAPACITY = 9'd364;
    localparam [47:0] WINDOW   = 48'd56320000;

    localparam HEAD  = 4'd0,
               ROOM  = 4'd1,
               BODY  = 4'd2,
               TIME0 = 4'd3,
               TIME1 = 4'd4,
               TIME2 = 4'd5,
               CLOSE = 4'd6,
               SKIP  = 4'd7,
               FLUSH = 4'd8;

    // PPS latches, newest and older
    reg        newest_valid, older_valid;
    reg [47:0] newest_index, older_index;
    reg [7:0]  newest_epoch, older_epoch;
    reg [31:0] newest_count, older_count;

    // A latch from before an epoch change is dropped at the change, because
    // 256 changes bring the 8-bit epoch back to the latch's value.
    reg  [7:0] seen_epoch;
    wire       epoch_changed = current_epoch != seen_epoch;
    wire       newest_kept   = newest_valid && (!epoch_changed || newest_epoch == current_epoch);
    wire       older_kept    = older_valid && (!epoch_changed || older_epoch == current_epoch);

    always @(posedge clk_sys)
        seen_epoch <= current_epoch;

    always @(posedge clk_sys)
        if (rst_sys) begin
            newest_valid <= 1'b0;
            older_valid  <= 1'b0;
        end else if (pps_strobe) begin
            older_valid  <= newest_kept;
            older_index  <= newest_index;
            older_epoch  <= newest_epoch;
            older_count  <= newest_count;
            newest_valid <= 1'b1;
            newest_index <= pps_index;
            newest_epoch <= pps_epoch;
            newest_count <= pps_count;
        end else begin
            newest_valid <= newest_kept;
            older_valid  <= older_kept;
        end

    // buffers
    reg         fill;
    reg         send;
    reg  [1:0]  full;
    reg  [8:0]  fill_words;
    reg  [15:0] fill_records;
    reg  [8:0]  closed_words [0:1];
    reg  [16:0] timer;
    reg  [47:0] packet_count;
    reg  [1:0]  step;
    reg         resume;

    assign pending = full[send];
    assign words   = closed_words[send];

    reg  [3:0]  state;
    reg  [31:1] head;
    reg  [7:0]  position, last_position;
    reg  [7:0]  epoch;
    reg  [47:0] index;
    reg  [48:0] newest_difference, older_difference;
    reg         newest_match, older_match;
    reg  [31:0] newest_count_held, older_count_held;
    reg         time_valid, use_newest, use_older;
    reg  [31:0] time_count, time_offset;

    wire [7:0] length = head[15:8];
    wire       take   = rp_valid && rp_ready;

    // The room check is registered, so ROOM waits a cycle for it to settle.
    reg        fits, settled;

    // The timer flag is registered, so rp_ready depends on flops only.
    reg  expired, has_words;
    wire close_now = has_words && (expired || (state == ROOM && settled && !fits));

    assign rp_ready = !rst_sys && ((state == HEAD && !expired) ||
                                   ((state == BODY || state == SKIP) && !rp_first));

    reg         write;
    reg         write_buffer;
    reg  [8:0]  write_address, record_base, record_address;
    reg  [31:0] write_data;

    ram_sdp_outreg #(.WIDTH(32), .DEPTH_LOG2(10)) u_buffer (
        .wr_clk(clk_sys), .wr_enable(write),
        .wr_address({write_buffer, write_address}), .wr_data(write_data),
        .rd_clk(clk_sys), .rd_enable(1'b1), .rd_output_enable(1'b1),
        .rd_address({send, read_address}), .rd_data(read_data)
    );

    wire newest_near = newest_difference[47:26] == 22'd0 && newest_difference[25:0] <= WINDOW[25:0];
    wire older_near  = older_difference[47:26] == 22'd0 && older_difference[25:0] <= WINDOW[25:0];
    wire newest_ok   = newest_match && !newest_difference[48] && newest_near;
    wire older_ok    = older_match && !older_difference[48] && older_near;

    always @(posedge clk_sys) begin
        write         <= 1'b0;
        write_buffer  <= fill;
        event_dropped <= 1'b0;

        if (rst_sys) begin
            state        <= HEAD;
            fill         <= 1'b0;
            send         <= 1'b0;
            full         <= 2'b00;
            fill_words   <= 9'd0;
            fill_records <= 16'd0;
            timer        <= 17'd0;
            expired      <= 1'b0;
            has_words    <= 1'b0;
            packet_count <= 48'd0;
            resume       <= 1'b0;
            settled      <= 1'b0;
            step         <= 2'd0;
        end else begin
            if (done) begin
                full[send] <= 1'b0;
                send       <= ~send;
            end

            if (fill_words == 9'd0)
                timer <= 17'd0;
            else if (timer != FLUSH_CYCLES - 1)
                timer <= timer + 17'd1;
            expired <= has_words && timer == FLUSH_CYCLES - 1;
            fits    <= {1'b0, fill_words} + {2'b0, length} <= {1'b0, CAPACITY};

            case (state)
                FLUSH: begin
                    write         <= 1'b1;
                    write_address <= {7'd0, step};
                    step          <= step + 2'd1;
                    case (step)
                        2'd0: write_data <= {16'd0, packet_count[47:32]};
                        2'd1: write_data <= packet_count[31:0];
                        2'd2: write_data <= {8'h01, 8'h01, IMAGE, 6'd0, pps_good, adc_clock_good};
                        default: begin
                            write_data           <= {fill_records, 7'd0, fill_words};
                            full[fill]           <= 1'b1;
                            closed_words[fill]   <= fill_words;
                            fill                 <= ~fill;
                            fill_words           <= 9'd0;
                            fill_records         <= 16'd0;
                            has_words            <= 1'b0;
                            expired              <= 1'b0;
                            timer                <= 17'd0;
                            packet_count         <= packet_count + 48'd1;
                            settled <= 1'b0;
                            state   <= resume ? ROOM : HEAD;
                        end
                    endcase
                end

                // the filling buffer is closed only between records
                HEAD:
                    if (close_now) begin
                        resume <= 1'b0;
                        step   <= 2'd0;
                        state  <= FLUSH;
                    end else if (take && !rp_first && rp_last)
                        event_dropped <= 1'b1;
                    else if (take && rp_first) begin
                        head <= rp_data[31:1];
                        if (rp_last || rp_data[15:8] < 8'd5 || {1'b0, rp_data[15:8]} > CAPACITY) begin
                            event_dropped <= 1'b1;
                            state <= rp_last ? HEAD : SKIP;
                        end else
                            state <= ROOM;
                    end

                ROOM:
                    if (!settled)
                        settled <= 1'b1;
                    else if (close_now) begin
                        resume <= 1'b1;
                        step   <= 2'd0;
                        state  <= FLUSH;
                    end else if (fits && !full[fill]) begin
                        settled  <= 1'b0;
                        state    <= BODY;
                        position <= 8'd1;
                        last_position <= length - 8'd1;
                        record_base    <= fill_words + 9'd4;
                        record_address <= fill_words + 9'd5;
                    end

                BODY:
                    if (rp_valid && rp_first) begin
                        event_dropped <= 1'b1;
                        state <= HEAD;
                    end else if (take) begin
                        write         <= 1'b1;
                        write_address <= record_address;
                        record_address <= record_address + 9'd1;
                        write_data    <= rp_data;
                        position      <= position + 8'd1;
                        case (position)
                            8'd1: begin
                                epoch         <= rp_data[31:24];
                                index[47:32]  <= rp_data[15:0];
                            end
                            8'd2: index[31:0] <= rp_data;
                            8'd3: write_data  <= time_count;
                            8'd4: write_data  <= time_offset;
                            default: ;
                        endcase

                        if (position == 8'd2)
                            state <= TIME0;
                        if (position == last_position)
                            state <= rp_last ? CLOSE : SKIP;
                        else if (rp_last) begin
                            event_dropped <= 1'b1;
                            state <= HEAD;
                        end
                        if (position == last_position && !rp_last)
                            event_dropped <= 1'b1;
                    end

                TIME0: begin
                    newest_difference <= {1'b0, index} - {1'b0, newest_index};
                    older_difference  <= {1'b0, index} - {1'b0, older_index};
                    newest_match      <= newest_valid && newest_epoch == epoch;
                    older_match       <= older_valid && older_epoch == epoch;
                    newest_count_held <= newest_count;
                    older_count_held  <= older_count;
                    state <= TIME1;
                end

                TIME1: begin
                    use_newest <= newest_ok;
                    use_older  <= older_ok;
                    state <= TIME2;
                end

                TIME2: begin
                    time_valid  <= use_newest || use_older;
                    time_count  <= use_newest ? newest_count_held :
                                   use_older  ? older_count_held  : 32'd0;
                    time_offset <= use_newest ? newest_difference[31:0] :
                                   use_older  ? older_difference[31:0]  : 32'd0;
                    state <= BODY;
                end

                CLOSE: begin
                    write         <= 1'b1;
                    write_address <= record_base;
                    write_data    <= {head[31:1], time_valid};
                    fill_words    <= fill_words + {1'b0, length};
                    has_words     <= 1'b1;
                    fill_records  <= fill_records + 16'd1;
                    state <= HEAD;
                end

                default:
                    if (rp_valid && rp_first)
                        state <= HEAD;
                    else if (take && rp_last)
                        state <= HEAD;
            endcase
        end
    end

endmodule
