// Polyphase channelizer: 2048-tap prototype, 256 branches, hop 128, then a
// 256-point FFT, one channel sample per cycle.
//
// Input samples are written into a 32-block history as they arrive. Each time
// a block completes the sixteenth consecutive block of a run, its frame is
// queued, and the sweeper reads the frame out as 256 branches on 256
// consecutive cycles. The FFT advances only with those branches, so after the
// last frame of a run two empty frames are swept to push it out. Channels
// leave in bit-reversed order with the (-1)^(k m) sign applied.
module channelizer #(
    parameter TABLE_DIR = "rtl/chan/"
) (
    input                clk,
    input                rst,

    input                in_valid,
    input  signed [11:0] in_i,
    input  signed [11:0] in_q,
    input         [47:0] in_index,
    input         [7:0]  in_epoch,

    output reg               out_valid,
    output reg        [7:0]  out_channel,
    output reg signed [17:0] out_i,
    output reg signed [17:0] out_q,
    output reg        [40:0] out_frame,
    output reg        [7:0]  out_epoch,
    output reg               out_first,
    output reg               out_last,

    input                    rg_request,
    input                    rg_write,
    input             [11:0] rg_address,
    input             [31:0] rg_write_data,
    output reg               rg_reply,
    output reg        [31:0] rg_read_data
);

    // input register
    reg        valid_0;
    reg [11:0] i_0, q_0;
    reg [47:0] index_0;
    reg [7:0]  epoch_0;

    always @(posedge clk) begin
        valid_0 <= in_valid & ~rst;
        i_0     <= in_i;
        q_0     <= in_q;
        index_0 <= in_index;
        epoch_0 <= in_epoch;
    end

    // continuity of index and epoch
    reg [47:0] expected_index;
    reg [7:0]  last_epoch;
    reg        have_last;

    reg        valid_1, restart_1;
    reg [11:0] i_1, q_1;
    reg [6:0]  offset_1;
    reg [40:0] block_1;
    reg [7:0]  epoch_1;

    always @(posedge clk) begin
        if (rst)
            have_last <= 1'b0;
        else if (valid_0)
            have_last <= 1'b1;

        if (valid_0) begin
            expected_index <= index_0 + 1'b1;
            last_epoch     <= epoch_0;
        end

        valid_1   <= valid_0 & ~rst;
        restart_1 <= ~have_last | (index_0 != expected_index) | (epoch_0 != last_epoch);
        i_1       <= i_0;
        q_1       <= q_0;
        offset_1  <= index_0[6:0];
        block_1   <= index_0[47:7];
        epoch_1   <= epoch_0;
    end

    // block tracking and history writes
    reg       aligned;
    reg [4:0] run_blocks;
    reg [4:0] write_block;

    wire       aligned_now  = aligned & ~restart_1;
    wire       writing      = valid_1 & (aligned_now | offset_1 == 7'd0);
    wire       block_done   = writing & offset_1 == 7'd127;
    wire [4:0] blocks_now   = restart_1 ? 5'd0 : run_blocks;

    reg  [7:0]  write_enable;
    reg  [8:0]  write_address;
    reg  [23:0] write_data;
    reg         push;
    reg  [53:0] push_entry;
    reg         restart_event;

    always @(posedge clk) begin
        if (rst) begin
            aligned     <= 1'b0;
            run_blocks  <= 5'd0;
            write_block <= 5'd0;
        end else if (valid_1) begin
            aligned <= aligned_now | offset_1 == 7'd0;
            if (block_done) begin
                write_block <= write_block + 1'b1;
                run_blocks  <= blocks_now[4] ? blocks_now : blocks_now + 1'b1;
            end else begin
                run_blocks  <= blocks_now;
            end
        end
    end

    always @(posedge clk) begin
        write_enable  <= writing ? 8'd1 << write_block[3:1] : 8'd0;
        write_address <= {write_block[4], write_block[0], offset_1};
        write_data    <= {i_1, q_1};
        push          <= block_done & blocks_now >= 5'd15 & ~rst;
        push_entry    <= {block_1, epoch_1, write_block};
        restart_event <= valid_1 & restart_1 & ~rst;
    end

    // frame queue, at most four frames in eight slots
    wire       sweep_next;
    reg [53:0] queue [0:7];
    reg [2:0]  queue_write, queue_read;
    reg [2:0]  queue_count;

    wire        queue_pop  = sweep_next & queue_count != 3'd0;
    wire        queue_push = push & (queue_count != 3'd4 | queue_pop);
    wire [53:0] queue_head = queue[queue_read];

    // Every push writes its slot, taken or not, so that the slot's write
    // enable does not wait for the sweep's decision. With four frames held
    // the write slot is still free, because there are eight.
    always @(posedge clk) begin
        if (push)
            queue[queue_write] <= push_entry;

        if (rst) begin
            queue_write <= 3'd0;
            queue_read  <= 3'd0;
            queue_count <= 3'd0;
        end else begin
            queue_write <= queue_write + queue_push;
            queue_read  <= queue_read + queue_pop;
            queue_count <= queue_count + queue_push - queue_pop;
        end
    end

    // sweeper
    reg        sweeping;
    reg [7:0]  branch;
    reg [4:0]  newest;
    reg        odd;
    reg        last_real;
    reg        drain_pending;
    reg        dummy_left;
    reg        at_last;

    // at_last is branch == 255 a cycle early, so that the compare stays out
    // of the sweep's wide enables
    assign sweep_next = ~sweeping | at_last;

    wire start_real  = queue_count != 3'd0;
    wire start_drain = ~start_real & (dummy_left | (drain_pending & last_real));

    reg        tag_push;
    reg [49:0] tag_entry;

    // A tag entry is taken in the cycle after sweep_next, so it is loaded on
    // every cycle without an enable or a reset of its own.
    always @(posedge clk)
        tag_entry <= {start_real, queue_head[53:5] & {49{start_real}}};

    always @(posedge clk) begin
        tag_push <= 1'b0;
        if (rst) begin
            sweeping      <= 1'b0;
            branch        <= 8'd0;
            at_last       <= 1'b0;
            last_real     <= 1'b0;
            drain_pending <= 1'b0;
            dummy_left    <= 1'b0;
        end else begin
            if (sweeping)
                branch <= branch + 1'b1;
            at_last <= sweeping & branch == 8'd254;

            if (sweep_next) begin
                sweeping <= start_real | start_drain;
                if (start_real) begin
                    newest    <= queue_head[4:0];
                    odd       <= queue_head[13];
                    last_real <= 1'b1;
                    tag_push  <= 1'b1;
                end else if (start_drain) begin
                    last_real  <= 1'b0;
                    dummy_left <= ~dummy_left;
                    tag_push   <= 1'b1;
                end
            end

            if (restart_event)
                drain_pending <= 1'b1;
            else if (sweep_next & ~start_real & (start_drain | ~last_real))
                drain_pending <= 1'b0;
        end
    end

    // filter and FFT
    wire        [11:0] fft_ce;
    wire signed [17:0] fir_re, fir_im;

    chan_fir #(.TABLE_DIR(TABLE_DIR)) fir (
        .clk(clk),
        .rst(rst),
        .write_enable(write_enable),
        .write_address(write_address),
        .write_data(write_data),
        .issue_valid(sweeping),
        .issue_branch(branch),
        .issue_newest(newest),
        .issue_odd(odd),
        .out_ce(fft_ce),
        .out_re(fir_re),
        .out_im(fir_im)
    );

    wire               fft_live;
    wire        [7:0]  fft_position;
    wire signed [17:0] fft_re, fft_im;

    chan_fft #(.TABLE_DIR(TABLE_DIR)) fft (
        .clk(clk),
        .rst(rst),
        .ce(fft_ce[10:0]),
        .in_re(fir_re),
        .in_im(fir_im),
        .out_live(fft_live),
        .out_position(fft_position),
        .out_re(fft_re),
        .out_im(fft_im)
    );

    // frame tags, one per swept frame, taken when its first bin leaves
    reg [49:0] tags [0:3];
    reg [1:0]  tag_write, tag_read;
    reg [49:0] tag_current;

    // Positions leave in steps of one per tick, so position 0 is known a tick
    // ahead. This takes the compare out of the path into out_valid.
    reg         at_zero;
    wire        out_tick   = fft_ce[11];
    wire        frame_edge = out_tick & fft_live & at_zero;

    always @(posedge clk) begin
        if (rst)
            at_zero <= 1'b0;
        else if (out_tick)
            at_zero <= fft_position == 8'd255;
    end
    wire [49:0] tag        = frame_edge ? tags[tag_read] : tag_current;

    always @(posedge clk) begin
        if (tag_push)
            tags[tag_write] <= tag_entry;

        if (rst) begin
            tag_write   <= 2'd0;
            tag_read    <= 2'd0;
            tag_current <= 50'd0;
        end else begin
            tag_write <= tag_write + tag_push;
            if (frame_edge) begin
                tag_read    <= tag_read + 1'b1;
                tag_current <= tags[tag_read];
            end
        end
    end

    // counters and registers
    reg [31:0] frame_count, restart_count, drop_count;
    reg        frame_event, drop_event;

    // Events are registered before they count, so the sweep control does
    // not run into a 32-bit carry chain.
    always @(posedge clk) begin
        if (rst) begin
            frame_count   <= 32'd0;
            restart_count <= 32'd0;
            drop_count    <= 32'd0;
            frame_event   <= 1'b0;
            drop_event    <= 1'b0;
        end else begin
            frame_event   <= out_valid & out_last;
            drop_event    <= push & ~queue_push;
            frame_count   <= frame_count + {31'd0, frame_event};
            restart_count <= restart_count + {31'd0, restart_event};
            drop_count    <= drop_count + {31'd0, drop_event};
        end
    end

    // every register is read-only
    wire unused_write = &{1'b0, rg_write, rg_write_data};

    always @(posedge clk) begin
        if (rst)
            rg_reply <= 1'b0;
        else
            rg_reply <= rg_request;

        case (rg_address)
            12'h000: rg_read_data <= frame_count;
            12'h001: rg_read_data <= restart_count;
            12'h002: rg_read_data <= drop_count;
            12'h003: rg_read_data <= {8'd0, last_epoch, 3'd0, run_blocks, 5'd0, queue_count};
            default: rg_read_data <= 32'd0;
        endcase
    end

    // output
    always @(posedge clk) begin
        if (rst)
            out_valid <= 1'b0;
        else
            out_valid <= out_tick & fft_live & tag[49];

        out_channel <= {fft_position[0], fft_position[1], fft_position[2], fft_position[3],
                        fft_position[4], fft_position[5], fft_position[6], fft_position[7]};
        out_i       <= fft_re;
        out_q       <= fft_im;
        out_frame   <= tag[48:8];
        out_epoch   <= tag[7:0];
        out_first   <= at_zero;
        out_last    <= fft_position == 8'd255;
    end

endmodule
