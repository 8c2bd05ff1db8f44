// Capture packetizer buffers. Each unit from the snapshot reader (cap_first
// to cap_last) becomes one packet: four header words, then up to 320 ring
// words, an even number in all. A buffer entry holds two words, 72 bits, so
// the transmitter sends each as 9 bytes. Entry 0 holds the packet count,
// which is taken when the unit starts, so a dropped unit leaves a gap.
module mac_capture (
    input  wire         clk_sys,
    input  wire         rst_sys,

    input  wire         cap_valid,
    output wire         cap_ready,
    input  wire [35:0]  cap_data,
    input  wire         cap_first,
    input  wire         cap_last,

    output wire         pending,
    output wire [10:0]  payload,
    input  wire         done,
    input  wire [7:0]   read_address,
    output wire [71:0]  read_data,

    output reg          event_dropped
);

    localparam [8:0] LIMIT = 9'd324;

    reg         fill;
    reg         send;
    reg  [1:0]  full;
    reg  [8:0]  count;
    reg         open;
    reg  [35:0] held;
    reg  [10:0] closed_payload [0:1];
    reg  [47:0] packet_count;

    assign pending = full[send];
    assign payload = closed_payload[send];

    wire take = cap_valid && cap_ready;
    assign cap_ready = !rst_sys && !full[fill];

    // Position of this word in the unit. Its compares are kept as flags
    // beside the count, a step ahead.
    wire [8:0] slot = cap_first ? 9'd0 : count;
    reg        count_limit, count_short;
    wire       slot_limit = !cap_first && count_limit;
    wire       slot_bad   = cap_first || !count[0] || count_short;

    reg         write;
    reg         write_buffer;
    reg  [7:0]  write_address;
    reg  [71:0] write_data;

    ram_sdp_outreg #(.WIDTH(72), .DEPTH_LOG2(9)) u_buffer (
        .wr_clk(clk_sys), .wr_enable(write),
        .wr_address({write_buffer, write_address}), .wr_data(write_data),
        .rd_clk(clk_sys), .rd_enable(1'b1), .rd_output_enable(1'b1),
        .rd_address({send, read_address}), .rd_data(read_data)
    );

    always @(posedge clk_sys) begin
        write         <= 1'b0;
        write_buffer  <= fill;
        event_dropped <= 1'b0;

        if (rst_sys) begin
            fill         <= 1'b0;
            send         <= 1'b0;
            full         <= 2'b00;
            open         <= 1'b0;
            count        <= 9'd0;
            packet_count <= 48'd0;
        end else begin
            if (done) begin
                full[send] <= 1'b0;
                send       <= ~send;
            end

            // A unit that is cut, too long, too short or odd is dropped whole.
            if (take && (cap_first || open)) begin
                if (cap_first && open)
                    event_dropped <= 1'b1;
                count       <= slot + 9'd1;
                count_limit <= !cap_first && count == LIMIT - 9'd1;
                count_short <= cap_first || count < 9'd4;
                open  <= !cap_last;
                held  <= cap_data;
                write <= 1'b1;
                if (cap_first) begin
                    write_address <= 8'd0;
                    write_data    <= {24'd0, packet_count};
                    packet_count  <= packet_count + 48'd1;
                end else begin
                    write         <= slot[0];
                    write_address <= slot[8:1] + 8'd1;
                    write_data    <= {held, cap_data};
                end
                if (slot_limit || (cap_last && slot_bad)) begin
                    event_dropped <= 1'b1;
                    open <= 1'b0;
                end else if (cap_last) begin
                    full[fill]         <= 1'b1;
                    // 24 bytes of count and header, then 9 per pair of ring words
                    closed_payload[fill] <= {count[8:1], 3'd0} + {3'd0, count[8:1]} + 11'd15;
                    fill               <= ~fill;
                end
            end
        end
    end

endmodule
