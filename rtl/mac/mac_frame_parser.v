// Reads whole received frames out of the slot buffer in clk_sys and parses
// Ethernet, ARP, IPv4 and UDP one byte per cycle. The header checks raise
// flags, and the frame is judged at byte 42, once its headers are complete.
// UDP payload to the register port then streams straight out of its slot to
// the register endpoint, one byte per cycle.
module mac_frame_parser (
    input  wire        clk_sys,
    input  wire        rst_sys,

    input  wire [2:0]  write_pointer_gray,
    input  wire [47:0] slot_lengths,
    output reg  [2:0]  read_pointer_gray,
    output wire [12:0] buffer_address,
    input  wire [7:0]  buffer_data,

    input  wire [47:0] our_mac,
    input  wire [31:0] our_ip,
    input  wire [15:0] register_port,
    input  wire [31:0] host_ip,

    output reg         rq_valid,
    output reg  [7:0]  rq_data,
    output reg         rq_first,
    output reg         rq_last,
    output reg         rq_good,
    output reg  [31:0] rq_host_ip,
    output reg  [15:0] rq_host_port,

    input  wire        arp_busy,
    output reg         arp_request,
    output reg  [47:0] arp_mac,
    output reg  [31:0] arp_ip,

    output reg         learn,
    output reg         requester_write,
    output reg  [47:0] source_mac,
    output reg  [31:0] source_ip,

    output reg         event_other,
    output reg         event_ip,
    output reg         event_udp,
    output reg         event_request,
    output reg         event_arp_busy
);

    localparam IDLE = 2'd0, RUN = 2'd1, DONE = 2'd2;

    // write pointer from clk_rx
    (* async_reg = "true" *) reg [2:0] write_gray_meta;
    (* async_reg = "true" *) reg [2:0] write_gray;
    always @(posedge clk_sys)
        if (rst_sys) begin
            write_gray_meta <= 3'd0;
            write_gray      <= 3'd0;
        end else begin
            write_gray_meta <= write_pointer_gray;
            write_gray      <= write_gray_meta;
        end

    wire [2:0] write_pointer = {write_gray[2], write_gray[2] ^ write_gray[1],
                                write_gray[2] ^ write_gray[1] ^ write_gray[0]};

    reg  [2:0]  read_pointer;
    reg  [1:0]  state;
    reg         frame_waiting, host_set;
    reg  [10:0] address;
    reg         fetched, fetched_early, fetched_middle;
    reg  [10:0] position_early, position_middle;
    reg  [11:0] data_length, data_limit;

    assign buffer_address = {read_pointer[1:0], address};

    reg [11:0] slot_length;
    always @*
        case (read_pointer[1:0])
            2'd0: slot_length = slot_lengths[11:0];
            2'd1: slot_length = slot_lengths[23:12];
            2'd2: slot_length = slot_lengths[35:24];
            default: slot_length = slot_lengths[47:36];
        endcase

    // header fields
    reg  [39:0] shift;
    reg  [7:0]  byte_in;
    wire [47:0] window  = {shift, byte_in};
    reg         is_arp, arp_is_request, broadcast;
    reg         bad_other, bad_arp, bad_ip, bad_udp;
    reg  [15:0] ip_length, ip_payload, udp_length, source_port;
    reg  [10:0] payload_end;
    reg         ip_sum_good, length_bad, udp_length_bad;
    reg         destination_ours, arp_fixed, address_ours, port_ours, sender_host;
    wire        passed = !bad_other && !is_arp && !bad_ip && !bad_udp;
    reg  [16:0] ip_sum;

    // The sum keeps its carry in bit 16, so its folded value is all ones
    // exactly when one of these two patterns is left.
    wire        ip_sum_ones = (ip_sum[15:0] == 16'hFFFF && !ip_sum[16]) ||
                              (ip_sum[15:0] == 16'hFFFE && ip_sum[16]);

    reg         summed, at_end, at_judge, past_judge;

    // One flag per header byte, registered with the byte's position, so
    // that the loads of a byte are enabled one LUT from flip-flops. The
    // decode of position and state had drawn its shared LUTs far from the
    // parser. Bytes that load nothing leave their flag unused.
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [42:0] strobe;
    /* verilator lint_on UNUSEDSIGNAL */

    // IP and UDP drop verdicts, settled a byte ahead of the judging byte
    reg         drop_ip, drop_udp;

    wire active   = state == RUN && fetched;

    reg  arp_update;

    // delivery stage ahead of the outputs
    reg        deliver_valid, deliver_first, deliver_last;
    reg  [7:0] deliver_data;

    // The judgement's counter events are plain products of the flags, so
    // that synthesis makes no reset net of their own, which the placer put
    // across the die from the parser on most seeds.
    wire judging   = !rst_sys && active && strobe[42];
    wire arp_other = bad_arp || !arp_is_request || !address_ours;

    always @(posedge clk_sys) begin
        event_other    <= judging && (bad_other || (is_arp && arp_other));
        event_arp_busy <= judging && !bad_other && is_arp && !arp_other && arp_busy;
        event_ip       <= judging && !bad_other && !is_arp && drop_ip;
        event_udp      <= judging && !bad_other && !is_arp && !drop_ip && drop_udp;
    end

    always @(posedge clk_sys) begin
        arp_request      <= 1'b0;
        learn            <= 1'b0;
        arp_update       <= 1'b0;
        requester_write  <= 1'b0;
        event_request    <= 1'b0;
        deliver_valid    <= 1'b0;
        deliver_first    <= 1'b0;
        deliver_last     <= 1'b0;

        if (rst_sys) begin
            state             <= IDLE;
            read_pointer      <= 3'd0;
            read_pointer_gray <= 3'd0;
            fetched           <= 1'b0;
            fetched_early     <= 1'b0;
            fetched_middle    <= 1'b0;
            frame_waiting     <= 1'b0;
        end else begin
            // The frame buffer takes two cycles to read, and its output is
            // registered once more, because the block RAM sits far from the
            // header compares.
            fetched_early   <= 1'b0;
            fetched_middle  <= fetched_early;
            position_middle <= position_early;
            fetched         <= fetched_middle && state == RUN;
            strobe          <= position_middle < 11'd43 ? 43'd1 << position_middle[5:0] : 43'd0;
            at_end          <= position_middle == payload_end;
            at_judge        <= position_middle == 11'd42;
            past_judge      <= position_middle > 11'd42;
            summed          <= position_middle[10:6] == 5'd0 && position_middle[0] &&
                               position_middle[5:0] >= 6'd15 && position_middle[5:0] <= 6'd33;
            byte_in         <= buffer_data;
            case (state)
                IDLE:
                    if (frame_waiting) begin
                        state       <= RUN;
                        address     <= 11'd0;
                        data_length <= slot_length;
                        ip_sum      <= 17'd0;
                        payload_end <= 11'h7FF;
                        bad_other   <= 1'b0;
                        bad_arp     <= 1'b0;
                        bad_ip      <= 1'b0;
                        bad_udp     <= 1'b0;
                    end

                RUN: begin
                    address  <= address + 11'd1;
                    fetched_early  <= 1'b1;
                    position_early <= address;
                end

                default: begin
                    state             <= IDLE;
                    read_pointer      <= read_pointer + 3'd1;
                    read_pointer_gray <= (read_pointer + 3'd1) ^ ((read_pointer + 3'd1) >> 1);
                end
            endcase

            // The slot compare is registered, so it is held off in DONE while
            // the read pointer moves.
            frame_waiting <= write_pointer != read_pointer && state != DONE;
            host_set      <= host_ip != 32'd0;
            sender_host   <= source_ip == host_ip && host_set;

            // compares that need an adder are registered ahead of their use
            data_limit <= data_length - 12'd18;
            length_bad <= ip_length < 16'd29 || ip_length > {4'd0, data_limit};

            if (active) begin
                shift <= window[39:0];

                // IPv4 header sum
                if (summed)
                    ip_sum <= {1'b0, ip_sum[15:0]} + {16'd0, ip_sum[16]} + {1'b0, window[15:0]};

                // Wide compares are registered at their byte and raise a flag
                // on the next, and the frame is judged at byte 42.
                if (strobe[5]) begin
                    broadcast        <= &window;
                    destination_ours <= window == our_mac;
                end
                if (strobe[6]) begin
                    if (!broadcast && !destination_ours)
                        bad_other <= 1'b1;
                end
                if (strobe[11])
                    source_mac <= window;
                if (strobe[13]) begin
                    is_arp <= window[15:0] == 16'h0806;
                    if (window[15:0] != 16'h0806 && (window[15:0] != 16'h0800 || broadcast))
                        bad_other <= 1'b1;
                end
                if (strobe[14])
                    bad_ip <= byte_in != 8'h45;
                if (strobe[17])
                    ip_length <= window[15:0];
                if (strobe[18])
                    ip_payload <= ip_length - 16'd20;
                if (strobe[19])
                    arp_fixed <= window == 48'h0001_0800_0604;
                if (strobe[20])
                    bad_arp <= !arp_fixed;
                if (strobe[21]) begin
                    arp_is_request <= window[15:0] == 16'd1;
                    if (window[15:0] != 16'd1 && window[15:0] != 16'd2)
                        bad_arp <= 1'b1;
                    if (window[13:0] != 14'd0)
                        bad_ip <= 1'b1;
                end
                if (strobe[23]) begin
                    if (byte_in != 8'd17)
                        bad_ip <= 1'b1;
                end
                if (strobe[27]) begin
                    if (is_arp)
                        source_mac <= window;
                end
                if (strobe[29]) begin
                    if (!is_arp)
                        source_ip <= window[31:0];
                end
                if (strobe[31]) begin
                    if (is_arp)
                        source_ip <= window[31:0];
                end
                if (strobe[33])
                    address_ours <= window[31:0] == our_ip;
                if (strobe[34]) begin
                    ip_sum_good <= ip_sum_ones;
                    if (!address_ours || length_bad)
                        bad_ip <= 1'b1;
                end
                if (strobe[35]) begin
                    source_port <= window[15:0];
                    if (!ip_sum_good)
                        bad_ip <= 1'b1;
                end
                if (strobe[37])
                    port_ours <= window[15:0] == register_port;
                if (strobe[38]) begin
                    if (!port_ours)
                        bad_udp <= 1'b1;
                end
                if (strobe[39]) begin
                    udp_length  <= window[15:0];
                    payload_end <= window[10:0] + 11'd33;
                end
                if (strobe[40])
                    udp_length_bad <= udp_length < 16'd9 || udp_length != ip_payload;
                if (strobe[41]) begin
                    address_ours <= window[31:0] == our_ip;
                    if (udp_length_bad)
                        bad_udp <= 1'b1;
                    drop_ip  <= !bad_other && !is_arp && bad_ip;
                    drop_udp <= !bad_other && !is_arp && !bad_ip && (bad_udp || udp_length_bad);
                end
                if (strobe[42]) begin
                    if (bad_other) begin
                        state <= DONE;
                    end else if (is_arp) begin
                        state <= DONE;
                        if (!bad_arp && sender_host)
                            learn <= 1'b1;
                        if (!(bad_arp || !arp_is_request || !address_ours) && !arp_busy) begin
                            arp_request <= 1'b1;
                            arp_update  <= 1'b1;
                        end
                    end else if (drop_ip || drop_udp) begin
                        state <= DONE;
                    end
                end

                if (past_judge || (at_judge && passed)) begin
                    deliver_valid <= 1'b1;
                    deliver_data  <= byte_in;
                    deliver_first <= at_judge;
                    deliver_last  <= at_end;
                    if (at_end)
                        state <= DONE;
                end
            end
        end

        // outputs
        if (rst_sys) begin
            rq_valid <= 1'b0;
            rq_first <= 1'b0;
            rq_last  <= 1'b0;
            rq_good  <= 1'b0;
        end else begin
            rq_valid <= deliver_valid;
            rq_first <= deliver_first;
            rq_last  <= deliver_last;
            rq_good  <= deliver_last;
            if (deliver_last) begin
                event_request   <= 1'b1;
                requester_write <= 1'b1;
                if (sender_host)
                    learn <= 1'b1;
            end
        end
        rq_data <= deliver_data;

        // Loads follow their decision by a cycle to keep the enables simple.
        // The ARP requester holds until its reply is sent, because a second
        // request is refused while one waits.
        if (arp_update) begin
            arp_mac <= source_mac;
            arp_ip  <= source_ip;
        end
        if (deliver_first) begin
            rq_host_ip   <= source_ip;
            rq_host_port <= source_port;
        end
    end

`ifndef SYNTHESIS
    // A pointer that steps by more than one bit can be sampled as neither
    // value. A reset clears it to zero at once, so a step to zero is let pass.
    reg  [2:0] read_gray_last;
    reg        read_gray_known;
    wire [2:0] read_gray_step = read_pointer_gray ^ read_gray_last;

    initial read_gray_known = 1'b0;

    always @(posedge clk_sys) begin
        if (read_gray_known && read_pointer_gray != 3'd0 && (read_gray_step & (read_gray_step - 3'd1)) != 3'd0)
            $fatal(1, "%m: slot read pointer moved by more than one bit");
        read_gray_last  <= read_pointer_gray;
        read_gray_known <= 1'b1;
    end
`endif

endmodule
