// Channel power, AGC and requantizer, and the time-shared FCCH detector.
// Each channel sample reads its channel's state from RAM, passes a fixed pipeline and writes
// the state back at stage 19, long before the channel's next sample 256 or more cycles on.
// A restart (reset, epoch change, frame gap or short frame) sweeps the state RAMs and holds
// every output for 16 frames.
module dsp_unit #(
    parameter GROUP_DELAY_HALF = 2047,
    parameter END_LAG = 27
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        ch_valid,
    input  wire [7:0]  ch_channel,
    input  wire [17:0] ch_i,
    input  wire [17:0] ch_q,
    input  wire [40:0] ch_frame,
    input  wire [7:0]  ch_epoch,
    input  wire        ch_first,
    input  wire        ch_last,

    output reg         rw_valid,
    input  wire        rw_ready,
    output reg  [35:0] rw_data,
    output reg  [7:0]  rw_channel,
    output reg  [39:0] rw_time,
    output reg  [7:0]  rw_epoch,
    output reg         rw_first,
    output reg         rw_last,

    output reg         te_valid,
    input  wire        te_ready,
    output reg  [7:0]  te_channel,
    output reg  [47:0] te_index,
    output reg  [15:0] te_frequency,
    output reg  [15:0] te_level,
    output reg  [7:0]  te_epoch,

    output reg         cp_valid,
    input  wire        cp_ready,
    output reg  [7:0]  cp_channel,
    output reg  [15:0] cp_power,
    output reg  [40:0] cp_frame,
    output reg  [7:0]  cp_epoch,

    output reg         pw_valid,
    output reg  [7:0]  pw_channel,
    output reg  [35:0] pw_power,
    output reg  [40:0] pw_frame,
    output reg  [7:0]  pw_epoch,

    input  wire        rg_request,
    input  wire        rg_write,
    input  wire [11:0] rg_address,
    input  wire [31:0] rg_write_data,
    output reg         rg_reply,
    output reg  [31:0] rg_read_data
);

    localparam REPORT_SAMPLES = 12;
    localparam EVENT_DELAY = 1 + END_LAG + REPORT_SAMPLES;
    localparam [47:0] INDEX_BACK = EVENT_DELAY * 128 + ((GROUP_DELAY_HALF + 1) >> 1) - 127;

    // registers
    reg        override_enable;
    reg [7:0]  tone_magnitude;
    reg [7:0]  tone_phase;
    reg [8:0]  tone_min_run;
    reg [8:0]  tone_max_run;
    reg [31:0] ring_drops;
    reg [31:0] event_drops;
    reg [31:0] power_drops;
    reg [31:0] event_count;
    reg [15:0] restart_count;

    // input register
    reg               in_valid;
    reg [7:0]         in_channel;
    reg signed [17:0] in_i;
    reg signed [17:0] in_q;
    reg [40:0]        in_frame;
    reg [7:0]         in_epoch;
    reg               in_first;
    reg               in_last;

    always @(posedge clk) begin
        in_valid <= ch_valid && !rst;
        in_channel <= ch_channel;
        in_i <= ch_i;
        in_q <= ch_q;
        in_frame <= ch_frame;
        in_epoch <= ch_epoch;
        in_first <= ch_first;
        in_last <= ch_last;
    end

    // framing and restart, decided at stage 1 from comparisons made at stage 0
    reg        framed;
    reg        live;
    reg [40:0] next_frame;
    reg [7:0]  epoch;
    reg [12:0] hold;
    reg        hold_started;
    reg        hold_done;
    reg [3:0]  hold_shift;
    reg [3:0]  shift;
    reg        update;
    reg [8:0]  count;
    reg        sweeping;
    reg [7:0]  sweep_address;
    reg        clearing;
    reg [7:0]  clear_address;

    reg        s1_raw_valid, s1_first, s1_last, s1_frame_match, s1_epoch_match;
    reg [7:0]  s1_channel, s1_epoch;
    reg [17:0] s1_i, s1_q;
    reg [40:0] s1_frame;

    always @(posedge clk) begin
        s1_raw_valid <= in_valid && !rst;
        s1_first <= in_first;
        s1_last <= in_last;
        s1_frame_match <= in_frame == next_frame;
        s1_epoch_match <= in_epoch == epoch;
        s1_channel <= in_channel;
        s1_epoch <= in_epoch;
        s1_i <= in_i;
        s1_q <= in_q;
        s1_frame <= in_frame;
    end

    // a one-sample frame is caught by the count, so the frame comparison may be one sample old
    wire restart = s1_raw_valid && s1_first && framed &&
                   (!s1_frame_match || !s1_epoch_match || count != 9'd256);
    wire new_frame = s1_raw_valid && s1_first;

    // floor(log2(hold)) for the next frame's average shift
    reg [3:0] hold_lead;
    integer b;
    always @(*) begin
        hold_lead = 4'd0;
        for (b = 0; b < 13; b = b + 1)
            if (hold[b])
                hold_lead = b[3:0];
    end

    always @(posedge clk) begin
        if (rst) begin
            framed <= 1'b0;
            live <= 1'b0;
            hold <= 13'd0;
            hold_started <= 1'b0;
            hold_done <= 1'b0;
            hold_shift <= 4'd0;
            shift <= 4'd0;
            update <= 1'b0;
            count <= 9'd0;
            next_frame <= 41'd0;
            epoch <= 8'd0;
        end else begin
            hold_started <= hold >= 13'd1;
            hold_done <= hold >= 13'd16;
            hold_shift <= hold_lead;
            if (new_frame) begin
                framed <= 1'b1;
                live <= (live && !restart) || (!restart && hold_done && !s1_frame[0]);
                hold <= restart ? 13'd1 : hold == 13'h1fff ? hold : hold + 13'd1;
                shift <= restart ? 4'd0 : hold_shift;
                update <= !restart && hold_started;
                count <= 9'd1;
                next_frame <= s1_frame + 41'd1;
                epoch <= s1_epoch;
            end else if (s1_raw_valid && framed && count != 9'd511) begin
                count <= count + 9'd1;
            end
        end
    end

    // Sweep of every state RAM, 256 cycles. The write data registers are held at zero meanwhile,
    // which saves a zeroing mux on each RAM.
    always @(posedge clk) begin
        if (rst || restart) begin
            sweeping <= 1'b1;
            sweep_address <= 8'd0;
        end else if (sweeping) begin
            sweep_address <= sweep_address + 8'd1;
            if (sweep_address == 8'hff)
                sweeping <= 1'b0;
        end
        clearing <= sweeping && !rst;
        clear_address <= sweep_address;
    end

    // stage 2, sample flags
    reg        s2_valid, s2_update, s2_live, s2_first, s2_last;
    reg [3:0]  s2_shift;
    reg [7:0]  s2_channel, s2_epoch;
    reg [17:0] s2_i, s2_q;
    reg [40:0] s2_frame;

    always @(posedge clk) begin
        s2_valid <= s1_raw_valid && (s1_first || framed) && !rst;
        if (s1_first) begin
            s2_update <= !restart && hold_started;
            s2_live <= (live && !restart) || (!restart && hold_done && !s1_frame[0]);
            s2_shift <= restart ? 4'd0 : hold_shift;
        end else begin
            s2_update <= update;
            s2_live <= live;
            s2_shift <= shift;
        end
        s2_channel <= s1_channel;
        s2_i <= s1_i;
        s2_q <= s1_q;
        s2_frame <= s1_frame;
        s2_epoch <= s1_epoch;
        s2_first <= s1_first;
        s2_last <= s1_last;
    end

    // full-precision power on two multipliers, ready at stage 3
    (* keep *) reg signed [17:0] square_operand_i, square_operand_q;
    reg [35:0] square_i_1, square_q_1, square_i_2, square_q_2;
    reg [35:0] power_3;

    always @(posedge clk) begin
        square_operand_i <= ch_i;
        square_operand_q <= ch_q;
        square_i_1 <= square_operand_i * square_operand_i;
        square_q_1 <= square_operand_q * square_operand_q;
        square_i_2 <= square_i_1;
        square_q_2 <= square_q_1;
        power_3 <= square_i_2 + square_q_2;
    end

    // channel RAM {holding, held sample 0, gain code, average}, read at stage 0, written at stage 19
    wire [68:0] channel_read;
    reg         channel_write;
    reg  [7:0]  channel_write_address;
    reg  [68:0] channel_write_data;
    wire [4:0]  override_read;
    wire [4:0]  table_read;
    wire        table_select = rg_address[11:8] == 4'h1;

    dsp_ram #(.WIDTH(69)) channel_ram (
        .clk(clk),
        .read_address(in_channel),
        .read_data(channel_read),
        .write_enable(clearing || channel_write),
        .write_address(clearing ? clear_address : channel_write_address),
        .write_data(channel_write_data)
    );

    dsp_table_ram override_ram (
        .clk(clk),
        .pipe_address(in_channel),
        .pipe_data(override_read),
        .host_address(rg_address[7:0]),
        .host_write(rg_request && rg_write && table_select),
        .host_write_data(rg_write_data[4:0]),
        .host_read_data(table_read)
    );

    // stage 3, leading one of the average
    reg        s3_valid, s3_update, s3_live, s3_first, s3_last;
    reg [3:0]  s3_shift;
    reg [7:0]  s3_channel, s3_epoch;
    reg [17:0] s3_i, s3_q;
    reg [40:0] s3_frame;
    reg [47:0] s3_average;
    reg [3:0]  s3_code;
    reg [15:0] s3_held;
    reg [4:0]  s3_override;
    reg        s3_holding;
    reg [5:0]  s3_exponent;
    reg        s3_silent;

    // leading one of the average's integer part, in groups of six bits to keep the logic shallow
    reg [5:0] average_exponent;
    (* mem2reg *) reg [2:0] group_lead [0:5];
    reg [5:0] group_any;
    integer g, e;
    always @(*) begin
        for (g = 0; g < 6; g = g + 1) begin
            group_any[g] = |channel_read[12 + 6 * g +: 6];
            group_lead[g] = 3'd0;
            for (e = 0; e < 6; e = e + 1)
                if (channel_read[12 + 6 * g + e])
                    group_lead[g] = e[2:0];
        end
        average_exponent = {3'd0, group_lead[0]};
        if (group_any[1])
            average_exponent = 6'd6 + {3'd0, group_lead[1]};
        if (group_any[2])
            average_exponent = 6'd12 + {3'd0, group_lead[2]};
        if (group_any[3])
            average_exponent = 6'd18 + {3'd0, group_lead[3]};
        if (group_any[4])
            average_exponent = 6'd24 + {3'd0, group_lead[4]};
        if (group_any[5])
            average_exponent = 6'd30 + {3'd0, group_lead[5]};
    end

    always @(posedge clk) begin
        s3_valid <= s2_valid && !rst;
        s3_update <= s2_update;
        s3_live <= s2_live;
        s3_shift <= s2_shift;
        s3_channel <= s2_channel;
        s3_i <= s2_i;
        s3_q <= s2_q;
        s3_frame <= s2_frame;
        s3_epoch <= s2_epoch;
        s3_first <= s2_first;
        s3_last <= s2_last;
        s3_average <= channel_read[47:0];
        s3_code <= channel_read[51:48];
        s3_held <= channel_read[67:52];
        s3_holding <= channel_read[68];
        s3_override <= override_read;
        s3_exponent <= average_exponent;
        s3_silent <= channel_read[47:12] == 36'd0;
    end

    // stage 4, half-octave of the average and the difference for its update
    reg        s4_valid, s4_update, s4_live, s4_first, s4_last;
    reg [3:0]  s4_shift;
    reg [7:0]  s4_channel, s4_epoch;
    reg [17:0] s4_i, s4_q;
    reg [40:0] s4_frame;
    reg [47:0] s4_average;
    reg signed [48:0] s4_difference;
    reg [3:0]  s4_code;
    reg [15:0] s4_held;
    reg [4:0]  s4_override;
    reg        s4_holding;
    reg [5:0]  s4_exponent;
    reg [6:0]  s4_half_octaves;
    reg        s4_silent;

    wire [35:0] average_integer = s3_average[47:12];
    wire        below_bit = s3_exponent != 6'd0 && average_integer[s3_exponent - 6'd1];

    always @(posedge clk) begin
        s4_valid <= s3_valid && !rst;
        s4_update <= s3_update;
        s4_live <= s3_live;
        s4_shift <= s3_shift;
        s4_channel <= s3_channel;
        s4_i <= s3_i;
        s4_q <= s3_q;
        s4_frame <= s3_frame;
        s4_epoch <= s3_epoch;
        s4_first <= s3_first;
        s4_last <= s3_last;
        s4_average <= s3_average;
        s4_difference <= $signed({1'b0, power_3, 12'd0}) - $signed({1'b0, s3_average});
        s4_code <= s3_code;
        s4_held <= s3_held;
        s4_override <= s3_override;
        s4_holding <= s3_holding;
        s4_exponent <= s3_exponent;
        s4_half_octaves <= {s3_exponent, below_bit};
        s4_silent <= s3_silent;
    end

    // stage 5, gain code
    reg        s5_valid, s5_update, s5_live, s5_first, s5_last;
    reg [7:0]  s5_channel, s5_epoch;
    reg [17:0] s5_i, s5_q;
    reg [40:0] s5_frame;
    reg [47:0] s5_average;
    reg signed [48:0] s5_step;
    reg [3:0]  s5_code;
    reg [15:0] s5_held;

    wire       holding = s4_holding;
    wire       even = !s4_frame[0];
    wire [7:0] keep_low = 8'd55 - {2'b00, s4_code, 2'b00};
    wire [7:0] keep_high = 8'd60 - {2'b00, s4_code, 2'b00};
    wire [4:0] ideal_raw = 5'd29 - s4_exponent[4:0];
    wire [3:0] ideal = s4_exponent > 6'd29 ? 4'd0 : ideal_raw[4:1];
    reg  [3:0] code_next;

    always @(*) begin
        if (!even)
            code_next = s4_code;
        else if (override_enable && s4_override[4])
            code_next = s4_override[3:0];
        else if (holding)
            code_next = s4_code;
        else if (s4_silent)
            code_next = s4_code >= 4'd14 ? s4_code : 4'd15;
        else if ($signed({1'b0, s4_half_octaves}) >= $signed(keep_low) &&
                 $signed({1'b0, s4_half_octaves}) <= $signed(keep_high))
            code_next = s4_code;
        else
            code_next = ideal;
    end

    always @(posedge clk) begin
        s5_valid <= s4_valid && !rst;
        s5_update <= s4_update;
        s5_live <= s4_live;
        s5_channel <= s4_channel;
        s5_i <= s4_i;
        s5_q <= s4_q;
        s5_frame <= s4_frame;
        s5_epoch <= s4_epoch;
        s5_first <= s4_first;
        s5_last <= s4_last;
        s5_average <= s4_average;
        s5_step <= s4_difference >>> s4_shift;
        s5_code <= code_next;
        s5_held <= s4_held;
    end

    // stage 6, new average and the rounded window
    reg        s6_valid, s6_update, s6_live, s6_first, s6_last;
    reg [7:0]  s6_channel, s6_epoch;
    reg [40:0] s6_frame;
    reg [47:0] s6_average;
    reg [3:0]  s6_code;
    reg [15:0] s6_held;
    reg        s6_record;
    reg signed [23:0] s6_window_i, s6_window_q;

    wire [3:0]  round_shift = 4'd15 - s5_code;
    wire [23:0] round_bit = round_shift == 4'd0 ? 24'd0 : 24'd1 << (round_shift - 4'd1);
    wire signed [48:0] average_sum = $signed({1'b0, s5_average}) + s5_step;

    always @(posedge clk) begin
        s6_valid <= s5_valid && !rst;
        s6_update <= s5_update;
        s6_live <= s5_live;
        s6_channel <= s5_channel;
        s6_frame <= s5_frame;
        s6_epoch <= s5_epoch;
        s6_first <= s5_first;
        s6_last <= s5_last;
        s6_average <= average_sum[47:0];
        s6_code <= s5_code;
        s6_held <= s5_held;
        s6_record <= s5_valid && s5_live && s5_frame[3:0] == 4'd0 && s5_frame[11:4] == s5_channel && !rst;
        s6_window_i <= $signed({s5_i[17], s5_i, 5'd0}) + $signed(round_bit);
        s6_window_q <= $signed({s5_q[17], s5_q, 5'd0}) + $signed(round_bit);
    end

    // history RAM, y[n-1] (31 + 56j) / 64 for the next lag-1 product, read at stage 5, written at stage 10
    wire [31:0] history_read;
    reg         history_write;
    reg  [7:0]  history_write_address;
    reg  [31:0] history_write_data;

    dsp_ram #(.WIDTH(32)) history_ram (
        .clk(clk),
        .read_address(s5_channel),
        .read_data(history_read),
        .write_enable(clearing || history_write),
        .write_address(clearing ? clear_address : history_write_address),
        .write_data(history_write_data)
    );

    // detector RAM, read at stage 5 (the previous sample is used at stage 7), written at stage 19
    localparam DETECTOR_BITS = 206;
    wire [DETECTOR_BITS-1:0] detector_read;
    (* mem2reg *) reg [189:0] detector_late [8:12];
    integer t;

    always @(posedge clk) begin
        detector_late[8] <= detector_read[189:0];
        for (t = 9; t <= 12; t = t + 1)
            detector_late[t] <= detector_late[t-1];
    end

    reg                      detector_write;
    reg  [7:0]               detector_write_address;
    reg  [DETECTOR_BITS-1:0] detector_write_data;

    dsp_ram #(.WIDTH(DETECTOR_BITS)) detector_ram (
        .clk(clk),
        .read_address(s5_channel),
        .read_data(detector_read),
        .write_enable(clearing || detector_write),
        .write_address(clearing ? clear_address : detector_write_address),
        .write_data(detector_write_data)
    );

    // stage 7, window shift
    reg        s7_valid, s7_update, s7_live, s7_first, s7_last;
    reg [7:0]  s7_channel, s7_epoch;
    reg [40:0] s7_frame;
    reg [47:0] s7_average;
    reg [3:0]  s7_code;
    reg [15:0] s7_held;
    reg signed [23:0] s7_value_i, s7_value_q;

    always @(posedge clk) begin
        s7_valid <= s6_valid && !rst;
        s7_update <= s6_update;
        s7_live <= s6_live;
        s7_channel <= s6_channel;
        s7_frame <= s6_frame;
        s7_epoch <= s6_epoch;
        s7_first <= s6_first;
        s7_last <= s6_last;
        s7_average <= s6_average;
        s7_code <= s6_code;
        s7_held <= s6_held;
        s7_value_i <= s6_window_i >>> (4'd15 - s6_code);
        s7_value_q <= s6_window_q >>> (4'd15 - s6_code);
    end

    // stage 8, clamp to +-127 and rotate the previous sample by x1 (31 + 56j)
    // The limits are built from the sign bit, so that synthesis makes no reset
    // net for the sample registers (run 18 placed one across the die).
    function [7:0] clamp127;
        input signed [23:0] value;
        reg over;
        begin
            over = value > 24'sd127 || value < -24'sd127;
            clamp127 = over ? {value[23], {6{~value[23]}}, 1'b1} : value[7:0];
        end
    endfunction

    wire signed [7:0]  previous_i = detector_read[197:190];
    wire signed [7:0]  previous_q = detector_read[205:198];
    wire signed [15:0] previous_i_wide = {{8{previous_i[7]}}, previous_i};
    wire signed [15:0] previous_q_wide = {{8{previous_q[7]}}, previous_q};
    wire signed [15:0] times31_i = (previous_i_wide <<< 5) - previous_i_wide;
    wire signed [15:0] times56_i = (previous_i_wide <<< 6) - (previous_i_wide <<< 3);
    wire signed [15:0] times31_q = (previous_q_wide <<< 5) - previous_q_wide;
    wire signed [15:0] times56_q = (previous_q_wide <<< 6) - (previous_q_wide <<< 3);

    reg        s8_valid, s8_update, s8_live, s8_first, s8_last;
    reg [7:0]  s8_channel, s8_epoch;
    reg [40:0] s8_frame;
    reg [47:0] s8_average;
    reg [3:0]  s8_code;
    reg [15:0] s8_held;
    reg signed [7:0]  s8_sample_i, s8_sample_q;
    reg signed [15:0] s8_rotated_i, s8_rotated_q;
    reg signed [15:0] s8_delayed_i, s8_delayed_q;

    always @(posedge clk) begin
        s8_valid <= s7_valid && !rst;
        s8_update <= s7_update;
        s8_live <= s7_live;
        s8_channel <= s7_channel;
        s8_frame <= s7_frame;
        s8_epoch <= s7_epoch;
        s8_first <= s7_first;
        s8_last <= s7_last;
        s8_average <= s7_average;
        s8_code <= s7_code;
        s8_held <= s7_held;
        s8_sample_i <= clamp127(s7_value_i);
        s8_sample_q <= clamp127(s7_value_q);
        s8_rotated_i <= times31_i - times56_q;
        s8_rotated_q <= times56_i + times31_q;
        s8_delayed_i <= history_read[15:0];
        s8_delayed_q <= history_read[31:16];
    end

    // ring words
    always @(posedge clk) begin
        if (rst)
            rw_valid <= 1'b0;
        else
            rw_valid <= s8_valid && s8_live && s8_frame[0];
        rw_data <= {s8_code, s8_sample_i, s8_sample_q, s8_held};
        rw_channel <= s8_channel;
        rw_time <= s8_frame[40:1];
        rw_epoch <= s8_epoch;
        rw_first <= s8_first;
        rw_last <= s8_last;
    end

    // full-precision power out
    always @(posedge clk) begin
        if (rst)
            pw_valid <= 1'b0;
        else
            pw_valid <= s3_valid && s3_live;
        pw_channel <= s3_channel;
        pw_power <= power_3;
        pw_frame <= s3_frame;
        pw_epoch <= s3_epoch;
    end

    // stage 9, two-tap filter with its zero at the adjacent cell's tone
    wire signed [15:0] filtered_i_8 = {{2{s8_sample_i[7]}}, s8_sample_i, 6'd0} + s8_rotated_i;
    wire signed [15:0] filtered_q_8 = {{2{s8_sample_q[7]}}, s8_sample_q, 6'd0} + s8_rotated_q;
    (* keep *) reg signed [15:0] s9_filtered_i, s9_filtered_q;
    reg               s9_write;
    reg [7:0]         s9_channel;

    always @(posedge clk) begin
        s9_filtered_i <= filtered_i_8;
        s9_filtered_q <= filtered_q_8;
        s9_write <= s8_valid && s8_update && !rst;
        s9_channel <= s8_channel;
    end

    // y[n] (31 + 56j) / 64 for the channel's next sample
    wire signed [21:0] filtered_i_wide = {{6{s9_filtered_i[15]}}, s9_filtered_i};
    wire signed [21:0] filtered_q_wide = {{6{s9_filtered_q[15]}}, s9_filtered_q};
    wire signed [21:0] next_delayed_i = ((filtered_i_wide <<< 5) - filtered_i_wide) -
                                        ((filtered_q_wide <<< 6) - (filtered_q_wide <<< 3));
    wire signed [21:0] next_delayed_q = ((filtered_i_wide <<< 6) - (filtered_i_wide <<< 3)) +
                                        ((filtered_q_wide <<< 5) - filtered_q_wide);

    always @(posedge clk) begin
        history_write <= s9_write && !rst;
        history_write_address <= s9_channel;
        if (sweeping)
            history_write_data <= 32'd0;
        else
            history_write_data <= {next_delayed_q[21:6], next_delayed_i[21:6]};
    end

    // sample fields carried from stage 9 to stage 19
    localparam CONTROL_BITS = 3 + 8 + 8 + 41;
    localparam AGC_BITS = 16 + 16 + 4 + 48;
    (* mem2reg *) reg [CONTROL_BITS-1:0] control [9:19];
    (* mem2reg *) reg [AGC_BITS-1:0] agc [9:19];
    integer c;

    always @(posedge clk) begin
        control[9] <= {s8_valid && !rst, s8_update, s8_live, s8_channel, s8_epoch, s8_frame};
        agc[9] <= {s8_sample_q, s8_sample_i, s8_frame[0] ? s8_held : {s8_sample_i, s8_sample_q}, s8_code, s8_average};
        for (c = 10; c <= 19; c = c + 1) begin
            control[c] <= {control[c-1][CONTROL_BITS-1] && !rst, control[c-1][CONTROL_BITS-2:0]};
            agc[c] <= agc[c-1];
        end
    end

    // stages 10 and 11, lag-1 products and filtered power on six multipliers. Every multiplier
    // gets its own operand registers so that each pair can be placed beside its DSP block.
    (* keep *) reg signed [15:0] operand_a_0, operand_a_1, operand_a_2, operand_a_3, operand_a_4, operand_a_5;
    (* keep *) reg signed [15:0] operand_b_0, operand_b_1, operand_b_2, operand_b_3, operand_b_4, operand_b_5;
    reg signed [31:0] product_ii_10, product_qq_10, product_qi_10, product_iq_10, square_i_10, square_q_10;
    reg signed [31:0] product_ii_11, product_qq_11, product_qi_11, product_iq_11, square_i_11, square_q_11;

    always @(posedge clk) begin
        operand_a_0 <= filtered_i_8;
        operand_b_0 <= s8_delayed_i;
        operand_a_1 <= filtered_q_8;
        operand_b_1 <= s8_delayed_q;
        operand_a_2 <= filtered_q_8;
        operand_b_2 <= s8_delayed_i;
        operand_a_3 <= filtered_i_8;
        operand_b_3 <= s8_delayed_q;
        operand_a_4 <= filtered_i_8;
        operand_b_4 <= filtered_i_8;
        operand_a_5 <= filtered_q_8;
        operand_b_5 <= filtered_q_8;
        product_ii_10 <= operand_a_0 * operand_b_0;
        product_qq_10 <= operand_a_1 * operand_b_1;
        product_qi_10 <= operand_a_2 * operand_b_2;
        product_iq_10 <= operand_a_3 * operand_b_3;
        square_i_10 <= operand_a_4 * operand_b_4;
        square_q_10 <= operand_a_5 * operand_b_5;
        product_ii_11 <= product_ii_10;
        product_qq_11 <= product_qq_10;
        product_qi_11 <= product_qi_10;
        product_iq_11 <= product_iq_10;
        square_i_11 <= square_i_10;
        square_q_11 <= square_q_10;
    end

    // stage 12, lag-1 product and power, detector state
    reg signed [22:0] s12_lag_i, s12_lag_q;
    reg [21:0]        s12_lag_power;

    wire signed [32:0] lag_i_full = product_ii_11 + product_qq_11;
    wire signed [32:0] lag_q_full = product_qi_11 - product_iq_11;
    wire [32:0]        lag_power_full = $unsigned(square_i_11) + $unsigned(square_q_11);

    always @(posedge clk) begin
        s12_lag_i <= lag_i_full[30:8];
        s12_lag_q <= lag_q_full[30:8];
        s12_lag_power <= lag_power_full[29:8];
    end

    wire signed [22:0] s12_correlation_i = detector_late[12][22:0];
    wire signed [22:0] s12_correlation_q = detector_late[12][45:23];
    wire [21:0]        s12_power = detector_late[12][67:46];
    wire signed [29:0] s12_sum_i = detector_late[12][97:68];
    wire signed [29:0] s12_sum_q = detector_late[12][127:98];
    wire [28:0]        s12_sum_power = detector_late[12][156:128];
    wire [8:0]         s12_run = detector_late[12][165:157];
    wire               s12_reporting = detector_late[12][166];
    wire signed [17:0] s12_angle = detector_late[12][184:167];
    wire [4:0]         s12_exponent = detector_late[12][189:185];

    // stage 13, differences for the averages, sums and CORDIC shifts
    function signed [17:0] step_angle;
        input [3:0] step;
        begin
            case (step)
                4'd1:  step_angle = 18'sd29517;
                4'd2:  step_angle = 18'sd15596;
                4'd3:  step_angle = 18'sd7917;
                4'd4:  step_angle = 18'sd3974;
                4'd5:  step_angle = 18'sd1989;
                4'd6:  step_angle = 18'sd995;
                4'd7:  step_angle = 18'sd497;
                4'd8:  step_angle = 18'sd249;
                4'd9:  step_angle = 18'sd124;
                4'd10: step_angle = 18'sd62;
                4'd11: step_angle = 18'sd31;
                4'd12: step_angle = 18'sd16;
                default: step_angle = 18'sd0;
            endcase
        end
    endfunction

    reg signed [23:0] s13_step_i, s13_step_q, s13_step_power;
    reg signed [22:0] s13_correlation_i, s13_correlation_q;
    reg [21:0]        s13_power;
    reg signed [29:0] s13_sum_i, s13_sum_q, s13_added_i, s13_added_q;
    reg [28:0]        s13_sum_power, s13_added_power;
    reg [8:0]         s13_run;
    reg               s13_reporting;
    reg signed [17:0] s13_angle, s13_turn;
    reg signed [25:0] s13_shifted_i, s13_shifted_q;
    reg [28:0]        s13_normalized;
    reg [4:0]         s13_exponent;
    reg [15:0]        s13_octaves;
    reg               s13_zero;

    // round(1024 (log2(1 + (k + 0.5) / 32) - (k + 0.5) / 32))
    reg [6:0] correction;
    always @(*) begin
        case (s12_sum_power[27:23])
            5'd0:  correction = 7'd7;
            5'd1:  correction = 7'd20;
            5'd2:  correction = 7'd31;
            5'd3:  correction = 7'd41;
            5'd4:  correction = 7'd50;
            5'd5:  correction = 7'd58;
            5'd6:  correction = 7'd65;
            5'd7:  correction = 7'd71;
            5'd8:  correction = 7'd76;
            5'd9:  correction = 7'd80;
            5'd10: correction = 7'd83;
            5'd11: correction = 7'd86;
            5'd12: correction = 7'd87;
            5'd13: correction = 7'd88;
            5'd14: correction = 7'd88;
            5'd15: correction = 7'd88;
            5'd16: correction = 7'd86;
            5'd17: correction = 7'd84;
            5'd18: correction = 7'd82;
            5'd19: correction = 7'd79;
            5'd20: correction = 7'd75;
            5'd21: correction = 7'd71;
            5'd22: correction = 7'd67;
            5'd23: correction = 7'd61;
            5'd24: correction = 7'd56;
            5'd25: correction = 7'd50;
            5'd26: correction = 7'd43;
            5'd27: correction = 7'd36;
            5'd28: correction = 7'd29;
            5'd29: correction = 7'd21;
            5'd30: correction = 7'd13;
            default: correction = 7'd4;
        endcase
    end

    // The tone power is normalized up to three bits per report sample, 28 bits in the 11
    // samples before the last, which then reads its log2 off the leading bits.
    always @(posedge clk) begin
        if (s12_sum_power[28]) begin
            s13_normalized <= s12_sum_power;
            s13_exponent <= s12_exponent;
        end else if (s12_sum_power[27]) begin
            s13_normalized <= {s12_sum_power[27:0], 1'b0};
            s13_exponent <= s12_exponent - 5'd1;
        end else if (s12_sum_power[26]) begin
            s13_normalized <= {s12_sum_power[26:0], 2'b00};
            s13_exponent <= s12_exponent - 5'd2;
        end else begin
            s13_normalized <= {s12_sum_power[25:0], 3'b000};
            s13_exponent <= s12_exponent - 5'd3;
        end
        s13_octaves <= {1'b0, s12_exponent, s12_sum_power[27:18]} + {9'd0, correction};
        s13_zero <= s12_sum_power == 29'd0;
    end

    always @(posedge clk) begin
        s13_step_i <= {s12_lag_i[22], s12_lag_i} - {s12_correlation_i[22], s12_correlation_i};
        s13_step_q <= {s12_lag_q[22], s12_lag_q} - {s12_correlation_q[22], s12_correlation_q};
        s13_step_power <= $signed({2'b00, s12_lag_power}) - $signed({2'b00, s12_power});
        s13_correlation_i <= s12_correlation_i;
        s13_correlation_q <= s12_correlation_q;
        s13_power <= s12_power;
        s13_sum_i <= s12_sum_i;
        s13_sum_q <= s12_sum_q;
        s13_sum_power <= s12_sum_power;
        s13_added_i <= s12_sum_i + {{7{s12_lag_i[22]}}, s12_lag_i};
        s13_added_q <= s12_sum_q + {{7{s12_lag_q[22]}}, s12_lag_q};
        s13_added_power <= s12_sum_power + {7'd0, s12_lag_power};
        s13_run <= s12_run;
        s13_reporting <= s12_reporting;
        s13_angle <= s12_angle;
        s13_turn <= step_angle(s12_run[3:0]);
        s13_shifted_i <= $signed(s12_sum_i[25:0]) >>> s12_run[3:0];
        s13_shifted_q <= $signed(s12_sum_q[25:0]) >>> s12_run[3:0];
    end

    // stage 14, new correlation and power, one CORDIC step
    reg signed [22:0] s14_correlation_i, s14_correlation_q;
    reg [21:0]        s14_power;
    reg signed [29:0] s14_sum_i, s14_sum_q, s14_added_i, s14_added_q;
    reg [28:0]        s14_sum_power, s14_added_power;
    reg [8:0]         s14_run;
    reg               s14_reporting;
    reg signed [25:0] s14_turned_i, s14_turned_q;
    reg signed [17:0] s14_angle;
    reg [28:0]        s14_normalized;
    reg [4:0]         s14_exponent;
    reg [15:0]        s14_octaves;
    reg               s14_zero;

    wire signed [23:0] correlation_i_next = $signed({s13_correlation_i[22], s13_correlation_i}) + (s13_step_i >>> 5);
    wire signed [23:0] correlation_q_next = $signed({s13_correlation_q[22], s13_correlation_q}) + (s13_step_q >>> 5);
    wire signed [23:0] power_next = $signed({2'b00, s13_power}) + (s13_step_power >>> 5);
    wire               clockwise = !s13_sum_q[29];

    always @(posedge clk) begin
        s14_correlation_i <= correlation_i_next[22:0];
        s14_correlation_q <= correlation_q_next[22:0];
        s14_power <= power_next[21:0];
        s14_sum_i <= s13_sum_i;
        s14_sum_q <= s13_sum_q;
        s14_sum_power <= s13_sum_power;
        s14_added_i <= s13_added_i;
        s14_added_q <= s13_added_q;
        s14_added_power <= s13_added_power;
        s14_run <= s13_run;
        s14_reporting <= s13_reporting;
        s14_turned_i <= clockwise ? s13_sum_i[25:0] + s13_shifted_q : s13_sum_i[25:0] - s13_shifted_q;
        s14_turned_q <= clockwise ? s13_sum_q[25:0] - s13_shifted_i : s13_sum_q[25:0] + s13_shifted_i;
        s14_angle <= clockwise ? s13_angle + s13_turn : s13_angle - s13_turn;
        s14_normalized <= s13_normalized;
        s14_exponent <= s13_exponent;
        s14_octaves <= s13_octaves;
        s14_zero <= s13_zero;
    end

    // stages 15 to 17, threshold products
    reg signed [17:0] s15_projected, s16_projected, s17_projected;
    reg [17:0]        s15_across, s16_across, s17_across;
    reg [16:0]        s15_reference;
    reg [24:0]        magnitude_16, magnitude_17;
    reg [25:0]        phase_16, phase_17;

    wire [22:0] correlation_q_magnitude = s14_correlation_q[22] ? -s14_correlation_q : s14_correlation_q;
    reg  [16:0] s15_projected_positive;

    always @(posedge clk) begin
        s15_projected <= s14_correlation_i[22:5];
        s15_across <= correlation_q_magnitude[22:5];
        s15_reference <= s14_power[21:5];
        s15_projected_positive <= s14_correlation_i[22] ? 17'd0 : s14_correlation_i[21:5];
        magnitude_16 <= tone_magnitude * s15_reference;
        phase_16 <= tone_phase * s15_projected_positive;
        s16_projected <= s15_projected;
        s16_across <= s15_across;
        magnitude_17 <= magnitude_16;
        phase_17 <= phase_16;
        s17_projected <= s16_projected;
        s17_across <= s16_across;
    end

    localparam LATE_BITS = 23 + 23 + 22 + 30 + 30 + 30 + 30 + 29 + 29 + 9 + 1 + 26 + 26 + 18 + 29 + 5 + 16 + 1;
    (* mem2reg *) reg [LATE_BITS-1:0] late [15:18];
    integer l;

    always @(posedge clk) begin
        late[15] <= {s14_correlation_i, s14_correlation_q, s14_power, s14_sum_i, s14_sum_q, s14_added_i,
                     s14_added_q, s14_sum_power, s14_added_power, s14_run, s14_reporting, s14_turned_i,
                     s14_turned_q, s14_angle, s14_normalized, s14_exponent, s14_octaves, s14_zero};
        for (l = 16; l <= 18; l = l + 1)
            late[l] <= late[l-1];
    end

    wire signed [22:0] s18_correlation_i, s18_correlation_q;
    wire [21:0]        s18_power;
    wire signed [29:0] s18_sum_i, s18_sum_q, s18_added_i, s18_added_q;
    wire [28:0]        s18_sum_power, s18_added_power;
    wire [8:0]         s18_run;
    wire               s18_reporting;
    wire signed [25:0] s18_turned_i, s18_turned_q;
    wire signed [17:0] s18_angle;
    wire [28:0]        s18_normalized;
    wire [4:0]         s18_exponent;
    wire [15:0]        s18_octaves;
    wire               s18_zero;

    assign {s18_correlation_i, s18_correlation_q, s18_power, s18_sum_i, s18_sum_q, s18_added_i, s18_added_q,
            s18_sum_power, s18_added_power, s18_run, s18_reporting, s18_turned_i, s18_turned_q,
            s18_angle, s18_normalized, s18_exponent, s18_octaves, s18_zero} = late[18];

    // stage 18, threshold test and the run comparisons
    localparam RUN_LSB = 1 + 16 + 5 + 29 + 18 + 26 + 26 + 1;
    wire [8:0] s17_run = late[17][RUN_LSB +: 9];
    wire [8:0] min_run = tone_min_run < 9'd128 ? 9'd128 : tone_min_run;
    reg        s18_pass;
    reg        summing;
    reg        report_done;
    reg        tone_found;
    reg        run_full;

    always @(posedge clk) begin
        s18_pass <= s17_projected > 18'sd0 &&
                    {s17_projected[16:0], 8'd0} >= magnitude_17 &&
                    {s17_across, 8'd0} <= phase_17;
        summing <= s17_run < 9'd128;
        report_done <= s17_run == REPORT_SAMPLES;
        tone_found <= s17_run >= min_run && s17_run <= tone_max_run;
        run_full <= s17_run == 9'd511;
    end

    // stage 19, run decision and write back
    wire        s18_valid = control[18][59];
    wire        s18_update = control[18][58];
    wire        s18_live = control[18][57];
    wire [7:0]  s18_channel = control[18][56:49];
    wire [3:0]  s18_code = agc[18][51:48];

    reg signed [29:0] next_sum_i, next_sum_q;
    reg [28:0]        next_sum_power;
    reg [8:0]         next_run;
    reg               next_reporting;
    reg signed [17:0] next_angle;
    reg [4:0]         next_exponent;

    always @(*) begin
        next_sum_i = 30'sd0;
        next_sum_q = 30'sd0;
        next_sum_power = 29'd0;
        next_run = 9'd0;
        next_reporting = 1'b0;
        next_angle = 18'sd0;
        next_exponent = 5'd0;
        if (s18_reporting) begin
            if (!report_done) begin
                next_sum_i = {{4{s18_turned_i[25]}}, s18_turned_i};
                next_sum_q = {{4{s18_turned_q[25]}}, s18_turned_q};
                next_sum_power = s18_normalized;
                next_run = s18_run + 9'd1;
                next_reporting = 1'b1;
                next_angle = s18_angle;
                next_exponent = s18_exponent;
            end
        end else if (s18_pass) begin
            next_sum_i = summing ? s18_added_i : s18_sum_i;
            next_sum_q = summing ? s18_added_q : s18_sum_q;
            next_sum_power = summing ? s18_added_power : s18_sum_power;
            next_run = run_full ? s18_run : s18_run + 9'd1;
        end else if (tone_found) begin
            next_sum_i = s18_sum_i >>> 6;
            next_sum_q = s18_sum_q >>> 6;
            next_sum_power = s18_sum_power;
            next_run = 9'd1;
            next_reporting = 1'b1;
            next_exponent = 5'd28;
        end
    end

    reg        tone_end;
    reg [7:0]  tone_channel, tone_epoch;
    reg [47:0] tone_index;
    reg [3:0]  tone_code;
    reg [15:0] tone_octaves;
    reg        tone_zero;
    reg signed [18:0] tone_frequency;

    always @(posedge clk) begin
        detector_write <= s18_valid && s18_update && !rst;
        detector_write_address <= s18_channel;
        channel_write <= s18_valid && s18_update && !rst;
        channel_write_address <= s18_channel;
        if (sweeping) begin
            detector_write_data <= {DETECTOR_BITS{1'b0}};
            channel_write_data <= 69'd0;
        end else begin
            detector_write_data <= {agc[18][83:68], next_exponent, next_angle, next_reporting, next_run, next_sum_power, next_sum_q,
                                    next_sum_i, s18_power, s18_correlation_q, s18_correlation_i};
            channel_write_data <= {next_run != 9'd0 && next_run != 9'd511, agc[18][67:0]};
        end
        tone_end <= s18_valid && s18_update && s18_live && s18_reporting && report_done && !rst;
        tone_channel <= s18_channel;
        tone_epoch <= control[18][48:41];
        tone_index <= {control[18][40:0], 7'd0} - INDEX_BACK;
        tone_code <= s18_code;
        tone_octaves <= s18_octaves;
        tone_zero <= s18_zero;
        tone_frequency <= s18_angle + 19'sd105;
    end

    // tone level, three cycles
    wire [15:0] tone_level;
    (* mem2reg *) reg [80:0] event_delay [0:2];
    integer d;

    dsp_decibels tone_decibels (
        .clk(clk),
        .base({6'd27 + {1'b0, tone_code, 1'b0}, 10'd0}),
        .octaves(tone_octaves),
        .silent(tone_zero),
        .level(tone_level)
    );

    always @(posedge clk) begin
        event_delay[0] <= {tone_end && !rst, tone_channel, tone_epoch, tone_index,
                           tone_frequency > 19'sd32767 ? 16'h7fff :
                           tone_frequency < -19'sd32768 ? 16'h8000 : tone_frequency[15:0]};
        for (d = 1; d < 3; d = d + 1)
            event_delay[d] <= {event_delay[d-1][80] && !rst, event_delay[d-1][79:0]};
    end

    always @(posedge clk) begin
        if (rst)
            te_valid <= 1'b0;
        else
            te_valid <= event_delay[2][80];
        te_channel <= event_delay[2][79:72];
        te_epoch <= event_delay[2][71:64];
        te_index <= event_delay[2][63:16];
        te_frequency <= event_delay[2][15:0];
        te_level <= tone_level;
    end

    // channel power records, one channel every 16 frames
    wire        record_start = s6_record;
    wire        record_done;
    wire [15:0] record_octaves;
    wire        record_zero;
    wire [15:0] record_level;
    reg  [3:0]  record_ready;
    reg  [7:0]  record_channel;
    reg  [40:0] record_frame;
    reg  [7:0]  record_epoch;

    dsp_log_serial record_log (
        .clk(clk),
        .rst(rst),
        .start(record_start),
        .value(s6_average),
        .done(record_done),
        .octaves(record_octaves),
        .zero(record_zero)
    );

    dsp_decibels record_decibels (
        .clk(clk),
        .base(16'd47104),
        .octaves(record_octaves),
        .silent(record_zero),
        .level(record_level)
    );

    always @(posedge clk) begin
        if (record_start) begin
            record_channel <= s6_channel;
            record_frame <= s6_frame;
            record_epoch <= s6_epoch;
        end
        if (rst)
            record_ready <= 4'd0;
        else
            record_ready <= {record_ready[2:0], record_done};
    end

    always @(posedge clk) begin
        if (rst)
            cp_valid <= 1'b0;
        else
            cp_valid <= record_ready[2];
        cp_channel <= record_channel;
        cp_power <= record_level;
        cp_frame <= record_frame;
        cp_epoch <= record_epoch;
    end

    // register port, replies two cycles after the request
    reg        request_1;
    reg        table_1;
    reg [31:0] register_data;
    reg [31:0] register_data_1;

    always @(*) begin
        case (rg_address)
            12'h000: register_data = {31'd0, override_enable};
            12'h001: register_data = {16'd0, epoch, 6'd0, sweeping, live};
            12'h002: register_data = ring_drops;
            12'h003: register_data = event_drops;
            12'h004: register_data = power_drops;
            12'h005: register_data = event_count;
            12'h006: register_data = {16'd0, restart_count};
            12'h010: register_data = {24'd0, tone_magnitude};
            12'h011: register_data = {24'd0, tone_phase};
            12'h012: register_data = {23'd0, tone_min_run};
            12'h013: register_data = {23'd0, tone_max_run};
            default: register_data = 32'd0;
        endcase
    end

    always @(posedge clk) begin
        if (rst) begin
            request_1 <= 1'b0;
            rg_reply <= 1'b0;
        end else begin
            request_1 <= rg_request;
            rg_reply <= request_1;
        end
        table_1 <= table_select;
        register_data_1 <= register_data;
        rg_read_data <= table_1 ? {27'd0, table_read} : register_data_1;
    end

    always @(posedge clk) begin
        if (rst) begin
            override_enable <= 1'b0;
            tone_magnitude <= 8'd232;
            tone_phase <= 8'd64;
            tone_min_run <= 9'd144;
            tone_max_run <= 9'd320;
        end else if (rg_request && rg_write) begin
            case (rg_address)
                12'h000: override_enable <= rg_write_data[0];
                12'h010: tone_magnitude <= rg_write_data[7:0];
                12'h011: tone_phase <= rg_write_data[7:0];
                12'h012: tone_min_run <= rg_write_data[8:0];
                12'h013: tone_max_run <= rg_write_data[8:0];
                default: ;
            endcase
        end
    end

    // drop and event counters
    always @(posedge clk) begin
        if (rst) begin
            ring_drops <= 32'd0;
            event_drops <= 32'd0;
            power_drops <= 32'd0;
            event_count <= 32'd0;
            restart_count <= 16'd0;
        end else begin
            if (rw_valid && !rw_ready)
                ring_drops <= ring_drops + 32'd1;
            if (te_valid && !te_ready)
                event_drops <= event_drops + 32'd1;
            if (cp_valid && !cp_ready)
                power_drops <= power_drops + 32'd1;
            if (te_valid)
                event_count <= event_count + 32'd1;
            if (restart)
                restart_count <= restart_count + 16'd1;
        end
    end

endmodule
