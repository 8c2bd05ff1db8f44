// Unit testbench for reg_endpoint
`timescale 1ns / 1ps
`default_nettype none

module tb_reg_endpoint;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #4 clk = !clk;

    reg         rq_valid = 1'b0;
    reg  [7:0]  rq_data = 8'd0;
    reg         rq_first = 1'b0;
    reg         rq_last = 1'b0;
    reg         rq_good = 1'b0;
    reg  [31:0] rq_host_ip = 32'd0;
    reg  [15:0] rq_host_port = 16'd0;
    wire        rs_valid;
    reg         rs_ready = 1'b1;
    wire [7:0]  rs_data;
    wire        rs_first;
    wire        rs_last;
    wire [31:0] rs_host_ip;
    wire [15:0] rs_host_port;
    wire        bus_request;
    wire        bus_write;
    wire [15:0] bus_address;
    wire [31:0] bus_write_data;
    reg         bus_reply = 1'b0;
    reg         bus_error = 1'b0;
    reg  [31:0] bus_read_data = 32'd0;
    reg  [31:0] boot_number = 32'h5a3c_0001;

    reg_endpoint dut (
        .clk(clk), .rst(rst),
        .rq_valid(rq_valid), .rq_data(rq_data), .rq_first(rq_first), .rq_last(rq_last),
        .rq_good(rq_good), .rq_host_ip(rq_host_ip), .rq_host_port(rq_host_port),
        .rs_valid(rs_valid), .rs_ready(rs_ready), .rs_data(rs_data), .rs_first(rs_first),
        .rs_last(rs_last), .rs_host_ip(rs_host_ip), .rs_host_port(rs_host_port),
        .bus_request(bus_request), .bus_write(bus_write), .bus_address(bus_address),
        .bus_write_data(bus_write_data), .bus_reply(bus_reply), .bus_error(bus_error),
        .bus_read_data(bus_read_data), .boot_number(boot_number)
    );

    reg [8*40-1:0] case_name = "reset";
    integer checks = 0;
    integer failures = 0;

    task check(input condition, input [8*48-1:0] what);
        begin
            checks = checks + 1;
            if (!condition) begin
                failures = failures + 1;
                $display("FAIL %0t, %0s: %0s", $time, case_name, what);
            end
        end
    endtask

    // ------------------------------------------------------------------
    // register bus model

    localparam [15:0] TRIGGER = 16'h4010;

    reg  [31:0] registers [0:255];
    integer     bus_latency = 3;
    integer     bus_requests = 0;
    integer     triggers = 0;
    reg  [31:0] trigger_data [0:63];
    reg         bus_busy = 1'b0;
    integer     countdown = 0;
    reg         held_write;
    reg  [15:0] held_address;
    reg  [31:0] held_data;
    reg         force_stray = 1'b0;

    always @(posedge clk) begin
        bus_reply <= 1'b0;
        if (force_stray) begin
            bus_reply     <= 1'b1;
            bus_error     <= 1'b0;
            bus_read_data <= 32'hdead_beef;
        end
        if (bus_request) begin
            check(!bus_busy, "bus request while an access is open");
            bus_requests = bus_requests + 1;
            bus_busy     <= 1'b1;
            countdown    <= bus_latency;
            held_write   <= bus_write;
            held_address <= bus_address;
            held_data    <= bus_write_data;
        end else if (bus_busy) begin
            if (!rst)
                check(bus_write == held_write && bus_address == held_address
                      && bus_write_data == held_data, "bus fields not held");
            if (countdown == 0) begin
                bus_busy      <= 1'b0;
                bus_reply     <= 1'b1;
                bus_error     <= held_address[15:12] == 4'he;
                bus_read_data <= 32'd0;
                if (held_address[15:12] != 4'he) begin
                    if (held_write) begin
                        registers[held_address[7:0]] <= held_data;
                        if (held_address == TRIGGER) begin
                            trigger_data[triggers % 64] = held_data;
                            triggers = triggers + 1;
                        end
                    end else begin
                        bus_read_data <= (held_address == TRIGGER) ? triggers
                                                                   : registers[held_address[7:0]];
                    end
                end
            end else begin
                countdown <= countdown - 1;
            end
        end
    end

    // ------------------------------------------------------------------
    // response capture with random backpressure

    reg  [7:0]  responses [0:63][0:127];
    integer     response_length [0:63];
    reg  [31:0] response_ip [0:63];
    reg  [15:0] response_port [0:63];
    integer     response_count = 0;
    integer     response_index = 0;
    reg         stall = 1'b0;
    reg  [15:0] lfsr = 16'hace1;

    always @(posedge clk) begin
        lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        rs_ready <= stall ? lfsr[0] : 1'b1;
        if (!rst) begin
            check(rs_valid !== 1'bx && bus_request !== 1'bx, "control output unknown");
        end
        if (rs_valid && rs_ready) begin
            check(rs_first == (response_index == 0), "rs_first misplaced");
            if (rs_first) begin
                response_ip[response_count]   = rs_host_ip;
                response_port[response_count] = rs_host_port;
            end
            responses[response_count][response_index] = rs_data;
            response_index = response_index + 1;
            if (rs_last) begin
                response_length[response_count] = response_index;
                response_count = response_count + 1;
                response_index = 0;
            end
        end
    end

    always @(posedge clk)
        if (rst)
            check(!rs_valid && !bus_request, "output active in reset");

    // ------------------------------------------------------------------
    // request building and sending

    reg  [7:0]  packet [0:255];
    integer     packet_length;
    reg         release_reset = 1'b0;

    task header(input [7:0] version, input [7:0] count, input [15:0] session,
                input [31:0] boot, input [31:0] seq);
        begin
            packet[0]  = version;
            packet[1]  = count;
            packet[2]  = session[15:8];
            packet[3]  = session[7:0];
            packet[4]  = boot[31:24];
            packet[5]  = boot[23:16];
            packet[6]  = boot[15:8];
            packet[7]  = boot[7:0];
            packet[8]  = seq[31:24];
            packet[9]  = seq[23:16];
            packet[10] = seq[15:8];
            packet[11] = seq[7:0];
            packet_length = 12 + 8 * count;
        end
    endtask

    task operation(input integer index, input [7:0] opcode, input [15:0] address,
                   input [31:0] data);
        integer base;
        begin
            base = 12 + 8 * index;
            packet[base]     = opcode;
            packet[base + 1] = 8'd0;
            packet[base + 2] = address[15:8];
            packet[base + 3] = address[7:0];
            packet[base + 4] = data[31:24];
            packet[base + 5] = data[23:16];
            packet[base + 6] = data[15:8];
            packet[base + 7] = data[7:0];
        end
    endtask

    task send(input [31:0] ip, input [15:0] port, input good);
        integer i;
        begin
            for (i = 0; i < packet_length; i = i + 1) begin
                if (i == 0 && release_reset) begin
                    rst <= 1'b0;
                    release_reset = 1'b0;
                end else begin
                    @(posedge clk);
                end
                rq_valid     <= 1'b1;
                rq_data      <= packet[i];
                rq_first     <= i == 0;
                rq_last      <= i == packet_length - 1;
                rq_good      <= good;
                rq_host_ip   <= (i == 0) ? ip : 32'hxxxx_xxxx;
                rq_host_port <= (i == 0) ? port : 16'hxxxx;
            end
            @(posedge clk);
            rq_valid <= 1'b0;
            rq_first <= 1'b0;
            rq_last  <= 1'b0;
            rq_good  <= 1'b0;
        end
    endtask

    // One request is open at a time: read, write or trigger
    task open(input [31:0] ip, input [15:0] port, input [31:0] nonce);
        begin
            header(8'h01, 8'd1, 16'd0, 32'd0, nonce);
            operation(0, 8'h00, 16'h0004, 32'd0);
            send(ip, port, 1'b1);
        end
    endtask

    task trigger(input [31:0] ip, input [15:0] port, input [15:0] session,
                 input [31:0] seq, input [31:0] data);
        begin
            header(8'h01, 8'd1, session, boot_number, seq);
            operation(0, 8'h01, TRIGGER, data);
            send(ip, port, 1'b1);
        end
    endtask

    task wait_responses(input integer count);
        integer limit;
        begin
            limit = 0;
            while (response_count < count && limit < 20000) begin
                @(posedge clk);
                limit = limit + 1;
            end
            check(response_count >= count, "response missing");
        end
    endtask

    task settle(input integer cycles);
        begin
            repeat (cycles) @(posedge clk);
        end
    endtask

    function [31:0] field32(input integer index, input integer offset);
        field32 = {responses[index][offset], responses[index][offset + 1],
                   responses[index][offset + 2], responses[index][offset + 3]};
    endfunction

    function [15:0] field16(input integer index, input integer offset);
        field16 = {responses[index][offset], responses[index][offset + 1]};
    endfunction

    task expect_header(input integer index, input [7:0] status, input [15:0] session,
                       input [31:0] request_boot, input [31:0] seq, input [31:0] expected,
                       input integer count);
        begin
            check(response_length[index] == 24 + 8 * count, "response length");
            check(responses[index][0] == 8'h01, "response version");
            check(responses[index][1] == status, "response status");
            check(field16(index, 2) == session, "response session");
            check(field32(index, 4) == request_boot, "response request boot");
            check(field32(index, 8) == seq, "response sequence");
            check(field32(index, 12) == boot_number, "response endpoint boot");
            check(field32(index, 16) == expected, "response expected sequence");
            check(responses[index][20] == count, "response count");
            if (responses[index][1] != status)
                $display("  response %0d status %0d, wanted %0d", index, responses[index][1], status);
        end
    endtask

    task expect_operation(input integer index, input integer op, input [7:0] opcode,
                          input [7:0] status, input [15:0] address, input [31:0] data);
        integer base;
        begin
            base = 24 + 8 * op;
            check(responses[index][base] == opcode, "operation code");
            check(responses[index][base + 1] == status, "operation status");
            check(field16(index, base + 2) == address, "operation address");
            check(field32(index, base + 4) == data, "operation data");
        end
    endtask

    task expect_address(input integer index, input [31:0] ip, input [15:0] port);
        check(response_ip[index] == ip && response_port[index] == port, "response address");
    endtask

    function same_response(input integer a, input integer b);
        integer i;
        begin
            same_response = response_length[a] == response_length[b];
            for (i = 0; i < response_length[a]; i = i + 1)
                if (responses[a][i] != responses[b][i])
                    same_response = 1'b0;
        end
    endfunction

    // ------------------------------------------------------------------

    localparam [31:0] HOST_A = 32'h0a00_0002;
    localparam [31:0] HOST_B = 32'h0a00_0003;
    localparam [31:0] HOST_C = 32'h0a00_0004;
    localparam [31:0] HOST_D = 32'h0a00_0005;
    localparam [31:0] HOST_E = 32'h0a00_0006;

    integer    n;
    integer    base_requests;
    integer    base_triggers;
    reg [15:0] session_a;
    reg [15:0] session_b;
    reg [15:0] session_c;
    reg [15:0] session_old;
    integer    i;
    time       started;

    initial begin
        for (i = 0; i < 256; i = i + 1)
            registers[i] = 32'h1000_0000 + i;

        settle(4);
        rst <= 1'b0;
        settle(1100);
        stall = 1'b1;

        // open returns a fresh session and echoes the nonce
        case_name = "open";
        n = response_count;
        open(HOST_A, 16'd5000, 32'ha1a1_0001);
        wait_responses(n + 1);
        expect_header(n, 8'd1, 16'd1, 32'd0, 32'ha1a1_0001, 32'd1, 1);
        expect_operation(n, 0, 8'h00, 8'd0, 16'h0004, 32'h1000_0004);
        expect_address(n, HOST_A, 16'd5000);
        session_a = field16(n, 2);

        // write with side effect, then its duplicate is replayed
        case_name = "replay";
        n = response_count;
        trigger(HOST_A, 16'd5000, session_a, 32'd1, 32'h0000_00a1);
        wait_responses(n + 1);
        expect_header(n, 8'd0, session_a, boot_number, 32'd1, 32'd2, 1);
        expect_operation(n, 0, 8'h01, 8'd0, TRIGGER, 32'h0000_00a1);
        check(triggers == 1, "trigger done once");
        base_requests = bus_requests;
        trigger(HOST_A, 16'd5000, session_a, 32'd1, 32'h0000_00a1);
        wait_responses(n + 2);
        check(same_response(n, n + 1), "replay differs from the original");
        check(bus_requests == base_requests, "replay reached the bus");
        check(triggers == 1, "replay repeated the trigger");

        // two operations in order
        case_name = "two operations";
        n = response_count;
        header(8'h01, 8'd2, session_a, boot_number, 32'd2);
        operation(0, 8'h01, 16'h1020, 32'hcafe_0001);
        operation(1, 8'h00, 16'h1020, 32'd0);
        send(HOST_A, 16'd5000, 1'b1);
        wait_responses(n + 1);
        expect_header(n, 8'd0, session_a, boot_number, 32'd2, 32'd3, 2);
        expect_operation(n, 0, 8'h01, 8'd0, 16'h1020, 32'hcafe_0001);
        expect_operation(n, 1, 8'h00, 8'd0, 16'h1020, 32'hcafe_0001);

        // an older sequence number is stale and names the expected one
        case_name = "stale";
        n = response_count;
        base_requests = bus_requests;
        trigger(HOST_A, 16'd5000, session_a, 32'd1, 32'h0000_00a1);
        wait_responses(n + 1);
        expect_header(n, 8'd2, session_a, boot_number, 32'd1, 32'd3, 0);
        check(bus_requests == base_requests && triggers == 1, "stale request reached the bus");

        // wrong boot number
        case_name = "wrong boot";
        n = response_count;
        header(8'h01, 8'd1, session_a, 32'h0000_0099, 32'd3);
        operation(0, 8'h01, TRIGGER, 32'd7);
        send(HOST_A, 16'd5000, 1'b1);
        wait_responses(n + 1);
        expect_header(n, 8'd3, session_a, 32'h0000_0099, 32'd3, 32'd0, 0);
        check(bus_requests == base_requests, "wrong boot reached the bus");

        // session that was never handed to this host
        case_name = "closed session";
        n = response_count;
        trigger(HOST_A, 16'd5000, 16'd77, 32'd1, 32'd7);
        trigger(HOST_A, 16'd5001, session_a, 32'd3, 32'd7);
        wait_responses(n + 2);
        expect_header(n, 8'd4, 16'd77, boot_number, 32'd1, 32'd0, 0);
        expect_header(n + 1, 8'd4, session_a, boot_number, 32'd3, 32'd0, 0);
        check(bus_requests == base_requests, "closed session reached the bus");

        // format errors: write in an open, bad version, bad length, bad opcode
        case_name = "format";
        n = response_count;
        header(8'h01, 8'd1, 16'd0, 32'd0, 32'h1234);
        operation(0, 8'h01, TRIGGER, 32'd9);
        send(HOST_B, 16'd6000, 1'b1);
        header(8'h02, 8'd1, session_a, boot_number, 32'd3);
        operation(0, 8'h00, 16'h0004, 32'd0);
        send(HOST_A, 16'd5000, 1'b1);
        wait_responses(n + 2);
        header(8'h01, 8'd2, session_a, boot_number, 32'd3);
        operation(0, 8'h00, 16'h0004, 32'd0);
        packet_length = 20;
        send(HOST_A, 16'd5000, 1'b1);
        wait_responses(n + 3);
        header(8'h01, 8'd2, session_a, boot_number, 32'd3);
        operation(0, 8'h01, TRIGGER, 32'd9);
        operation(1, 8'h07, 16'h0004, 32'd0);
        send(HOST_A, 16'd5000, 1'b1);
        wait_responses(n + 4);
        expect_header(n, 8'd5, 16'd0, 32'd0, 32'h1234, 32'd0, 0);
        expect_header(n + 1, 8'd5, session_a, boot_number, 32'd3, 32'd0, 0);
        expect_header(n + 2, 8'd5, session_a, boot_number, 32'd3, 32'd0, 0);
        expect_header(n + 3, 8'd5, session_a, boot_number, 32'd3, 32'd0, 0);
        check(bus_requests == base_requests && triggers == 1, "format error reached the bus");

        // dropped without response: bad frame check, runt, 129 bytes
        case_name = "dropped";
        n = response_count;
        trigger(HOST_A, 16'd5000, session_a, 32'd3, 32'd9);
        packet_length = 12;
        send(HOST_A, 16'd5000, 1'b0);
        packet_length = 11;
        send(HOST_A, 16'd5000, 1'b1);
        packet_length = 129;
        send(HOST_A, 16'd5000, 1'b1);
        wait_responses(n + 1);
        settle(400);
        check(response_count == n + 1, "bad frame answered");
        expect_header(n, 8'd0, session_a, boot_number, 32'd3, 32'd4, 1);
        header(8'h01, 8'd1, session_a, boot_number, 32'd9);
        packet_length = 128;
        send(HOST_A, 16'd5000, 1'b1);
        wait_responses(n + 2);
        expect_header(n + 1, 8'd5, session_a, boot_number, 32'd9, 32'd0, 0);
        check(triggers == 2, "good frame after bad ones");

        // bus error stops the packet
        case_name = "bus error";
        n = response_count;
        base_requests = bus_requests;
        header(8'h01, 8'd3, session_a, boot_number, 32'd4);
        operation(0, 8'h00, 16'h0004, 32'd0);
        operation(1, 8'h00, 16'he000, 32'd0);
        operation(2, 8'h01, TRIGGER, 32'd11);
        send(HOST_A, 16'd5000, 1'b1);
        wait_responses(n + 1);
        expect_header(n, 8'd0, session_a, boot_number, 32'd4, 32'd5, 3);
        expect_operation(n, 0, 8'h00, 8'd0, 16'h0004, 32'h1000_0004);
        expect_operation(n, 1, 8'h00, 8'd1, 16'he000, 32'd0);
        expect_operation(n, 2, 8'h01, 8'd2, TRIGGER, 32'd0);
        check(bus_requests == base_requests + 2 && triggers == 2, "operation after an error ran");

        // sequence numbers wrap
        case_name = "sequence wrap";
        n = response_count;
        open(HOST_C, 16'd7000, 32'hc0c0_0001);
        wait_responses(n + 1);
        session_c = field16(n, 2);
        trigger(HOST_C, 16'd7000, session_c, 32'h7fff_ffff, 32'd21);
        trigger(HOST_C, 16'd7000, session_c, 32'hffff_fffe, 32'd22);
        trigger(HOST_C, 16'd7000, session_c, 32'hffff_ffff, 32'd23);
        wait_responses(n + 4);
        trigger(HOST_C, 16'd7000, session_c, 32'h0000_0000, 32'd24);
        trigger(HOST_C, 16'd7000, session_c, 32'h8000_0000, 32'd25);
        wait_responses(n + 6);
        expect_header(n + 1, 8'd0, session_c, boot_number, 32'h7fff_ffff, 32'h8000_0000, 1);
        expect_header(n + 2, 8'd0, session_c, boot_number, 32'hffff_fffe, 32'hffff_ffff, 1);
        expect_header(n + 3, 8'd0, session_c, boot_number, 32'hffff_ffff, 32'd0, 1);
        expect_header(n + 4, 8'd0, session_c, boot_number, 32'd0, 32'd1, 1);
        expect_header(n + 5, 8'd2, session_c, boot_number, 32'h8000_0000, 32'd1, 0);
        check(triggers == 6, "trigger across the sequence wrap");

        // Counterexample 1: the delayed write of a host's previous session
        // arrives after the host opened a new one.
        case_name = "counterexample 1";
        n = response_count;
        base_triggers = triggers;
        session_old = session_a;
        open(HOST_A, 16'd5000, 32'ha1a1_0002);
        wait_responses(n + 1);
        session_a = field16(n, 2);
        check(session_a != session_old, "reopen gave the old session");
        trigger(HOST_A, 16'd5000, session_a, 32'd1, 32'd31);
        trigger(HOST_A, 16'd5000, session_old, 32'd1, 32'h0000_00a1);
        wait_responses(n + 3);
        expect_header(n + 1, 8'd0, session_a, boot_number, 32'd1, 32'd2, 1);
        expect_header(n + 2, 8'd4, session_old, boot_number, 32'd1, 32'd0, 0);
        check(triggers == base_triggers + 1, "counterexample 1: old write ran again");

        // Counterexamples 2 and 4: two opens from one host, each answer echoes
        // its own nonce with its own session, and only the later one is live.
        case_name = "counterexamples 2 and 4";
        n = response_count;
        open(HOST_B, 16'd6000, 32'hb0b0_0001);
        open(HOST_B, 16'd6000, 32'hb0b0_0002);
        wait_responses(n + 2);
        expect_header(n, 8'd1, field16(n, 2), 32'd0, 32'hb0b0_0001, 32'd1, 1);
        expect_header(n + 1, 8'd1, field16(n + 1, 2), 32'd0, 32'hb0b0_0002, 32'd1, 1);
        check(field16(n, 2) != field16(n + 1, 2), "two opens gave one session");
        session_old = field16(n, 2);
        session_b = field16(n + 1, 2);
        trigger(HOST_B, 16'd6000, session_old, 32'd1, 32'd41);
        trigger(HOST_B, 16'd6000, session_b, 32'd1, 32'd42);
        wait_responses(n + 4);
        expect_header(n + 2, 8'd4, session_old, boot_number, 32'd1, 32'd0, 0);
        expect_header(n + 3, 8'd0, session_b, boot_number, 32'd1, 32'd2, 1);
        check(triggers == base_triggers + 2, "counterexample 2: wrong session ran");

        // Counterexample 3: a request of a host's earlier run names a session
        // the endpoint never handed to that host.
        case_name = "counterexample 3";
        n = response_count;
        trigger(HOST_B, 16'd6000, session_b + 16'd1, 32'd1, 32'd43);
        wait_responses(n + 1);
        expect_header(n, 8'd4, session_b + 16'd1, boot_number, 32'd1, 32'd0, 0);
        check(triggers == base_triggers + 2, "counterexample 3: unopened session ran");

        // Five hosts in four entries: the least recently used one goes
        case_name = "eviction";
        n = response_count;
        trigger(HOST_B, 16'd6000, session_b, 32'd2, 32'd51);
        trigger(HOST_A, 16'd5000, session_a, 32'd2, 32'd52);
        open(HOST_D, 16'd8000, 32'hd0d0_0001);
        wait_responses(n + 3);
        open(HOST_E, 16'd9000, 32'he0e0_0001);
        wait_responses(n + 4);
        trigger(HOST_C, 16'd7000, session_c, 32'd1, 32'd53);
        trigger(HOST_A, 16'd5000, session_a, 32'd3, 32'd54);
        wait_responses(n + 6);
        expect_header(n + 4, 8'd4, session_c, boot_number, 32'd1, 32'd0, 0);
        expect_header(n + 5, 8'd0, session_a, boot_number, 32'd3, 32'd4, 1);

        // requests queue while one executes, and the fifth is dropped
        case_name = "queue";
        n = response_count;
        bus_latency = 300;
        trigger(HOST_A, 16'd5000, session_a, 32'd4, 32'd61);
        trigger(HOST_B, 16'd6000, session_b, 32'd3, 32'd62);
        trigger(HOST_A, 16'd5000, session_a, 32'd4, 32'd61);
        trigger(HOST_B, 16'd6000, session_b, 32'd4, 32'd63);
        trigger(HOST_A, 16'd5000, session_a, 32'd5, 32'd64);
        wait_responses(n + 4);
        settle(2000);
        check(response_count == n + 4, "fifth queued request answered");
        expect_header(n, 8'd0, session_a, boot_number, 32'd4, 32'd5, 1);
        expect_header(n + 1, 8'd0, session_b, boot_number, 32'd3, 32'd4, 1);
        check(same_response(n, n + 2), "queued duplicate not replayed");
        expect_header(n + 3, 8'd0, session_b, boot_number, 32'd4, 32'd5, 1);
        expect_address(n + 1, HOST_B, 16'd6000);
        expect_address(n + 2, HOST_A, 16'd5000);

        // stray reply while idle is ignored
        case_name = "stray reply";
        n = response_count;
        bus_latency = 3;
        force_stray <= 1'b1;
        @(posedge clk);
        force_stray <= 1'b0;
        header(8'h01, 8'd1, session_a, boot_number, 32'd5);
        operation(0, 8'h00, 16'h0008, 32'd0);
        send(HOST_A, 16'd5000, 1'b1);
        wait_responses(n + 1);
        expect_operation(n, 0, 8'h00, 8'd0, 16'h0008, 32'h1000_0008);

        // Reset with an access open: the late reply must not finish a new
        // access, the old boot is refused, and a request that starts in the
        // first cycle after reset is taken.
        case_name = "reset, counterexample 5";
        n = response_count;
        base_triggers = triggers;
        bus_latency = 150;
        trigger(HOST_A, 16'd5000, session_a, 32'd6, 32'd71);
        while (!bus_request) @(posedge clk);
        @(posedge clk);
        rst <= 1'b1;
        settle(3);
        boot_number <= 32'h77e1_0002;
        release_reset = 1'b1;
        header(8'h01, 8'd1, session_a, 32'h5a3c_0001, 32'd6);
        operation(0, 8'h01, TRIGGER, 32'd71);
        send(HOST_A, 16'd5000, 1'b1);
        bus_latency = 3;
        wait_responses(n + 1);
        expect_header(n, 8'd3, session_a, 32'h5a3c_0001, 32'd6, 32'd0, 0);
        check(triggers == base_triggers + 1, "write cut by reset not done exactly once");
        open(HOST_A, 16'd5000, 32'ha1a1_0003);
        wait_responses(n + 2);
        expect_header(n + 1, 8'd1, 16'd1, 32'd0, 32'ha1a1_0003, 32'd1, 1);
        expect_operation(n + 1, 0, 8'h00, 8'd0, 16'h0004, 32'h1000_0004);
        trigger(HOST_A, 16'd5000, 16'd1, 32'd1, 32'd72);
        wait_responses(n + 3);
        expect_header(n + 2, 8'd0, 16'd1, boot_number, 32'd1, 32'd2, 1);
        check(triggers == base_triggers + 2, "write after reset");

        // Packet time from the last request byte to the last response byte,
        // with no operations and with 8 reads of 30 cycles each
        case_name = "latency";
        stall = 1'b0;
        for (n = 0; n <= 8; n = n + 8) begin
            bus_latency = (n == 0) ? 3 : 28;
            base_requests = response_count;
            header(8'h01, n, 16'd1, boot_number, 32'd2 + n / 8);
            for (i = 0; i < n; i = i + 1)
                operation(i, 8'h00, 16'h0004, 32'd0);
            send(HOST_A, 16'd5000, 1'b1);
            started = $time;
            wait_responses(base_requests + 1);
            $display("latency: %0d operations, %0d cycles", n, ($time - started) / 8);
            check(($time - started) / 8 <= ((n == 0) ? 80 : 570), "packet slower than the specification");
        end
        stall = 1'b1;

        settle(50);
        $display("reg_endpoint: %0d checks, %0d failures", checks, failures);
        if (failures == 0)
            $display("RESULT PASS");
        else
            $display("RESULT FAIL");
        $finish;
    end

    initial begin
        #20_000_000;
        $display("RESULT FAIL timeout");
        $finish;
    end

endmodule

`default_nettype wire
