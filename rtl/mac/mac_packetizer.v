// Gigabit MAC with ARP, IPv4 and UDP, the report packetizer and the capture
// packetizer. Received frames cross from clk_rx to clk_sys whole, through a
// four-slot frame buffer, and are parsed there. Everything sent is built in
// clk_sys from its own buffer and leaves through one transmit arbiter.
module mac_packetizer #(
    parameter [7:0]  IMAGE                = 8'd0,
    parameter [47:0] DEFAULT_MAC          = 48'h02414B000001,
    parameter [31:0] DEFAULT_IP           = 32'hC0A8010A,
    parameter [15:0] DEFAULT_PORT         = 16'd50000,
    parameter [15:0] DEFAULT_REPORT_PORT  = 16'd50001,
    parameter [15:0] DEFAULT_CAPTURE_PORT = 16'd50002,
    parameter        FLUSH_CYCLES         = 125000
) (
    input  wire         clk_sys,
    input  wire         rst_sys,
    input  wire         clk_rx,
    input  wire         rst_rx,

    // GMII, receive on clk_rx
    input  wire         gm_rx_dv,
    input  wire         gm_rx_er,
    input  wire [7:0]   gm_rx_data,

    // GMII, transmit on clk_sys
    output wire         gm_tx_en,
    output wire         gm_tx_er,
    output wire [7:0]   gm_tx_data,

    // report records
    input  wire         rp_valid,
    output wire         rp_ready,
    input  wire [31:0]  rp_data,
    input  wire         rp_first,
    input  wire         rp_last,

    // PPS latches
    input  wire         pps_strobe,
    input  wire [47:0]  pps_index,
    input  wire [7:0]   pps_epoch,
    input  wire [31:0]  pps_count,
    input  wire         adc_clock_good,
    input  wire         pps_good,
    input  wire [7:0]   epoch,

    // register requests to the endpoint
    output wire         rq_valid,
    output wire [7:0]   rq_data,
    output wire         rq_first,
    output wire         rq_last,
    output wire         rq_good,
    output wire [31:0]  rq_host_ip,
    output wire [15:0]  rq_host_port,

    // register responses from the endpoint
    input  wire         rs_valid,
    output wire         rs_ready,
    input  wire [7:0]   rs_data,
    input  wire         rs_first,
    input  wire         rs_last,
    input  wire [31:0]  rs_host_ip,
    input  wire [15:0]  rs_host_port,

    // snapshot words
    input  wire         cap_valid,
    output wire         cap_ready,
    input  wire [35:0]  cap_data,
    input  wire         cap_first,
    input  wire         cap_last,

    // register port, unit 9
    input  wire         rg_request,
    input  wire         rg_write,
    input  wire [11:0]  rg_address,
    input  wire [31:0]  rg_write_data,
    output wire         rg_reply,
    output wire [31:0]  rg_read_data
);

    // receive side, clk_rx
    wire [2:0]  write_pointer_gray;
    wire [2:0]  read_pointer_gray;
    wire [47:0] slot_lengths;
    wire        rx_write;
    wire [12:0] rx_write_address;
    wire [7:0]  rx_write_data;
    wire        toggle_received, toggle_bad_fcs, toggle_overflow, toggle_length;

    mac_receive u_receive (
        .clk_rx(clk_rx), .rst_rx(rst_rx), .rst_sys(rst_sys),
        .gm_rx_dv(gm_rx_dv), .gm_rx_er(gm_rx_er), .gm_rx_data(gm_rx_data),
        .read_pointer_gray(read_pointer_gray), .write_pointer_gray(write_pointer_gray),
        .slot_lengths(slot_lengths),
        .buffer_write(rx_write), .buffer_address(rx_write_address), .buffer_data(rx_write_data),
        .toggle_received(toggle_received), .toggle_bad_fcs(toggle_bad_fcs),
        .toggle_overflow(toggle_overflow), .toggle_length(toggle_length)
    );

    wire [12:0] rx_read_address;
    wire [7:0]  rx_read_data;

    ram_sdp_outreg #(.WIDTH(8), .DEPTH_LOG2(13)) u_frames (
        .wr_clk(clk_rx), .wr_enable(rx_write),
        .wr_address(rx_write_address), .wr_data(rx_write_data),
        .rd_clk(clk_sys), .rd_enable(1'b1), .rd_output_enable(1'b1),
        .rd_address(rx_read_address), .rd_data(rx_read_data)
    );

    // receive events into clk_sys
    (* async_reg = "true" *) reg [3:0] toggle_meta;
    (* async_reg = "true" *) reg [3:0] toggle_sync;
    reg  [3:0] toggle_seen;
    always @(posedge clk_sys) begin
        toggle_meta <= {toggle_length, toggle_overflow, toggle_bad_fcs, toggle_received};
        toggle_sync <= toggle_meta;
        toggle_seen <= toggle_sync;
    end
    wire [3:0] rx_events = rst_sys ? 4'd0 : toggle_sync ^ toggle_seen;

    initial begin
        toggle_meta = 4'd0;
        toggle_sync = 4'd0;
        toggle_seen = 4'd0;
    end

    // registers
    wire [47:0] our_mac, host_mac;
    wire [31:0] our_ip, host_ip;
    wire [15:0] register_port, report_port, capture_port;
    wire        report_enable, capture_enable, host_known;
    wire        learn;
    wire [47:0] source_mac;
    wire [31:0] source_ip;
    wire [17:0] events;

    // Local rst_sys copies, one per part, a cycle late. The register request
    // below is registered once too, so it still meets its part out of reset.
    wire registers_reset, parser_reset, response_reset, report_reset, capture_reset;

    reset_copy u_registers_reset (.clk(clk_sys), .rst_in(rst_sys), .rst_out(registers_reset));
    reset_copy u_parser_reset (.clk(clk_sys), .rst_in(rst_sys), .rst_out(parser_reset));
    reset_copy u_response_reset (.clk(clk_sys), .rst_in(rst_sys), .rst_out(response_reset));
    reset_copy u_report_reset (.clk(clk_sys), .rst_in(rst_sys), .rst_out(report_reset));
    reset_copy u_capture_reset (.clk(clk_sys), .rst_in(rst_sys), .rst_out(capture_reset));

    // The input ports are slices on rst_sys itself, so that each holds ready
    // low in every cycle of the reset and takes a word in the first cycle
    // after it, while its part behind sees its copy a cycle late.
    wire        parser_rq_valid;
    wire        report_valid, report_ready, report_first, report_last;
    wire [31:0] report_record;
    wire        capture_valid, capture_ready, capture_first, capture_last;
    wire [35:0] capture_word;
    wire        response_valid, response_ready, response_first, response_last;
    wire [7:0]  response_byte;
    wire [31:0] response_host_ip;
    wire [15:0] response_host_port;

    assign rq_valid = parser_rq_valid && !rst_sys;

    stream_slice #(.WIDTH(34)) u_report_input (
        .clk(clk_sys), .rst(rst_sys),
        .in_valid(rp_valid), .in_ready(rp_ready), .in_data({rp_first, rp_last, rp_data}),
        .out_valid(report_valid), .out_ready(report_ready),
        .out_data({report_first, report_last, report_record})
    );

    stream_slice #(.WIDTH(38)) u_capture_input (
        .clk(clk_sys), .rst(rst_sys),
        .in_valid(cap_valid), .in_ready(cap_ready), .in_data({cap_first, cap_last, cap_data}),
        .out_valid(capture_valid), .out_ready(capture_ready),
        .out_data({capture_first, capture_last, capture_word})
    );

    stream_slice #(.WIDTH(58)) u_response_input (
        .clk(clk_sys), .rst(rst_sys),
        .in_valid(rs_valid), .in_ready(rs_ready),
        .in_data({rs_first, rs_last, rs_data, rs_host_ip, rs_host_port}),
        .out_valid(response_valid), .out_ready(response_ready),
        .out_data({response_first, response_last, response_byte, response_host_ip, response_host_port})
    );

    // The bridge's request fields come from across the die, so they are
    // registered before the address decode.
    reg        register_request, register_write;
    reg [11:0] register_address;
    reg [31:0] register_write_data;

    always @(posedge clk_sys) begin
        register_request    <= rg_request && !rst_sys;
        register_write      <= rg_write;
        register_address    <= rg_address;
        register_write_data <= rg_write_data;
    end

    mac_registers #(
        .DEFAULT_MAC(DEFAULT_MAC), .DEFAULT_IP(DEFAULT_IP), .DEFAULT_PORT(DEFAULT_PORT),
        .DEFAULT_REPORT_PORT(DEFAULT_REPORT_PORT), .DEFAULT_CAPTURE_PORT(DEFAULT_CAPTURE_PORT),
        .COUNTERS(18), .FAST(5)
    ) u_registers (
        .clk_sys(clk_sys), .rst_sys(registers_reset),
        .rg_request(register_request), .rg_write(register_write), .rg_address(register_address),
        .rg_write_data(register_write_data), .rg_reply(rg_reply), .rg_read_data(rg_read_data),
        .our_mac(our_mac), .our_ip(our_ip), .register_port(register_port),
        .host_ip(host_ip), .report_port(report_port), .capture_port(capture_port),
        .report_enable(report_enable), .capture_enable(capture_enable),
        .host_known(host_known), .host_mac(host_mac),
        .learn(learn), .learn_mac(source_mac),
        .adc_clock_good(adc_clock_good), .pps_good(pps_good), .epoch(epoch),
        .events(events)
    );

    // frame parser
    wire        arp_pending, arp_request;
    wire [47:0] arp_mac;
    wire [31:0] arp_ip;
    wire        requester_write;
    wire        event_other, event_ip, event_udp, event_request, event_arp_busy;

    mac_frame_parser u_parser (
        .clk_sys(clk_sys), .rst_sys(parser_reset),
        .write_pointer_gray(write_pointer_gray), .slot_lengths(slot_lengths),
        .read_pointer_gray(read_pointer_gray),
        .buffer_address(rx_read_address), .buffer_data(rx_read_data),
        .our_mac(our_mac), .our_ip(our_ip), .register_port(register_port), .host_ip(host_ip),
        .rq_valid(parser_rq_valid), .rq_data(rq_data), .rq_first(rq_first), .rq_last(rq_last),
        .rq_good(rq_good), .rq_host_ip(rq_host_ip), .rq_host_port(rq_host_port),
        .arp_busy(arp_pending), .arp_request(arp_request),
        .arp_mac(arp_mac), .arp_ip(arp_ip),
        .learn(learn), .requester_write(requester_write),
        .source_mac(source_mac), .source_ip(source_ip),
        .event_other(event_other), .event_ip(event_ip), .event_udp(event_udp),
        .event_request(event_request),
        .event_arp_busy(event_arp_busy)
    );

    // register responses
    wire        response_pending, response_done, event_response_dropped;
    wire [10:0] response_length, response_address;
    wire [47:0] response_mac;
    wire [31:0] response_ip;
    wire [15:0] response_port;
    wire [7:0]  response_data;

    mac_response u_response (
        .clk_sys(clk_sys), .rst_sys(response_reset),
        .rs_valid(response_valid), .rs_ready(response_ready), .rs_data(response_byte),
        .rs_first(response_first), .rs_last(response_last),
        .rs_host_ip(response_host_ip), .rs_host_port(response_host_port),
        .requester_write(requester_write), .requester_ip(source_ip),
        .requester_mac(source_mac),
        .pending(response_pending), .length(response_length),
        .destination_ip(response_ip), .destination_port(response_port),
        .destination_mac(response_mac),
        .done(response_done), .read_address(response_address), .read_data(response_data),
        .event_dropped(event_response_dropped)
    );

    // report packets
    wire        report_pending, report_done, event_records_dropped;
    wire [8:0]  report_words, report_address;
    wire [31:0] report_data;

    mac_report #(.IMAGE(IMAGE), .FLUSH_CYCLES(FLUSH_CYCLES)) u_report (
        .clk_sys(clk_sys), .rst_sys(report_reset),
        .rp_valid(report_valid), .rp_ready(report_ready), .rp_data(report_record),
        .rp_first(report_first), .rp_last(report_last),
        .pps_strobe(pps_strobe), .pps_index(pps_index), .pps_epoch(pps_epoch), .current_epoch(epoch),
        .pps_count(pps_count), .adc_clock_good(adc_clock_good), .pps_good(pps_good),
        .pending(report_pending), .words(report_words), .done(report_done),
        .read_address(report_address), .read_data(report_data),
        .event_dropped(event_records_dropped)
    );

    // capture packets
    wire         capture_pending, capture_done, event_units_dropped;
    wire [10:0]  capture_payload;
    wire [7:0]   capture_address;
    wire [71:0]  capture_data;

    mac_capture u_capture (
        .clk_sys(clk_sys), .rst_sys(capture_reset),
        .cap_valid(capture_valid), .cap_ready(capture_ready), .cap_data(capture_word),
        .cap_first(capture_first), .cap_last(capture_last),
        .pending(capture_pending), .payload(capture_payload), .done(capture_done),
        .read_address(capture_address), .read_data(capture_data),
        .event_dropped(event_units_dropped)
    );

    // transmit
    wire event_arp, event_response, event_report, event_report_dropped;
    wire event_capture, event_capture_dropped;

    mac_transmit u_transmit (
        .clk_sys(clk_sys), .rst_sys(rst_sys),
        .gm_tx_en(gm_tx_en), .gm_tx_er(gm_tx_er), .gm_tx_data(gm_tx_data),
        .our_mac(our_mac), .our_ip(our_ip), .source_port(register_port),
        .host_known(host_known), .host_mac(host_mac), .host_ip(host_ip),
        .report_port(report_port), .capture_port(capture_port),
        .report_enable(report_enable), .capture_enable(capture_enable),
        .arp_request(arp_request), .arp_pending(arp_pending),
        .arp_mac(arp_mac), .arp_ip(arp_ip),
        .response_pending(response_pending), .response_length(response_length),
        .response_mac(response_mac), .response_ip(response_ip), .response_port(response_port),
        .response_done(response_done), .response_address(response_address),
        .response_data(response_data),
        .report_pending(report_pending), .report_words(report_words),
        .report_done(report_done), .report_address(report_address), .report_data(report_data),
        .capture_pending(capture_pending), .capture_payload(capture_payload),
        .capture_done(capture_done), .capture_address(capture_address),
        .capture_data(capture_data),
        .event_arp(event_arp), .event_response(event_response),
        .event_report(event_report), .event_report_dropped(event_report_dropped),
        .event_capture(event_capture), .event_capture_dropped(event_capture_dropped)
    );

    // The parser's event flags each carry a synchronous reset of their own,
    // which the placer has put far from the parser, so they are registered
    // once more on their way to the counters.
    reg [4:0] parser_events;
    always @(posedge clk_sys)
        parser_events <= {event_arp_busy, event_request, event_udp, event_ip, event_other};

    // counter order is the register map's, with the fast counters last
    assign events = {event_units_dropped, event_records_dropped, event_response_dropped,
                     event_capture_dropped, event_report_dropped,
                     event_capture, event_report, event_response,
                     parser_events[4], event_arp,
                     parser_events[3:0],
                     rx_events};

endmodule
