// Register hub, bridges and reset controller: accesses around every domain's
// reset release, with the ADC clock stopped and restarted, and a late reply
`timescale 1ns/1ps
module tb_bridge;

    // Clocks. The ADC-derived clocks stop together when the ADC clock is lost,
    // and clk_eng can also be stalled alone.
    reg adc_running = 1, eng_stall = 0;
    reg clk_sys = 0, clk_adc = 0, clk_dsp = 0, clk_eng = 0, clk_mem = 0;
    always #4.0 clk_sys = !clk_sys;
    always #9.765625 if (adc_running) clk_adc = !clk_adc;
    always #4.8828125 if (adc_running) clk_dsp = !clk_dsp;
    always #6.5104167 if (adc_running && !eng_stall) clk_eng = !clk_eng;
    always #4.0690104 if (adc_running) clk_mem = !clk_mem;
    reg adc_lock = 0, sys_locked = 0;

    reg [3:0] divider = 0;
    reg       heartbeat = 0;
    always @(posedge clk_adc) begin divider <= divider + 1; if (divider == 15) heartbeat <= !heartbeat; end

    // Device
    reg         command = 0;
    reg  [5:0]  command_mask = 0;
    wire [5:0]  reset_request, bridge_busy, far_reset_seen;
    wire        endpoint_reset, phy_reset_n, adc_clock_good, pps_good, adc_lock_seen;
    wire [7:0]  epoch;
    wire [31:0] boot_number;
    wire [15:0] adc_losses;

    reset_controller #(.PHY_RESET_CYCLES(100)) controller (
        .clk(clk_sys), .por(!sys_locked), .adc_lock(adc_lock), .heartbeat(heartbeat), .pps_event(1'b0),
        .frame_good(1'b1), .command(command), .command_mask(command_mask), .command_length(16'd16),
        .bridge_busy(bridge_busy), .reset_request(reset_request), .endpoint_reset(endpoint_reset),
        .phy_reset_n(phy_reset_n), .adc_clock_good(adc_clock_good), .pps_good(pps_good), .epoch(epoch),
        .boot_number(boot_number), .adc_losses(adc_losses), .adc_lock_seen(adc_lock_seen), .boot_ready());

    wire rst_adc, rst_dsp, rst_eng, rst_mem, rst_sys;
    reset_sync adc_reset (.clk(clk_adc), .arst(reset_request[0]), .rst(rst_adc));
    reset_sync dsp_reset (.clk(clk_dsp), .arst(reset_request[1]), .rst(rst_dsp));
    reset_sync eng_reset (.clk(clk_eng), .arst(reset_request[2]), .rst(rst_eng));
    reset_sync mem_reset (.clk(clk_mem), .arst(reset_request[3]), .rst(rst_mem));
    reset_sync sys_reset (.clk(clk_sys), .arst(reset_request[4]), .rst(rst_sys));
    cdc_sync #(.WIDTH(6)) far_resets (.clk(clk_sys), .d({1'b0, rst_sys, rst_mem, rst_eng, rst_dsp, rst_adc}), .q(far_reset_seen));

    reg         bus_request = 0, bus_write = 0;
    reg  [15:0] bus_address = 0;
    reg  [31:0] bus_write_data = 0;
    wire        bus_reply, bus_error;
    wire [31:0] bus_read_data;
    wire        local_request, local_write;
    wire [11:0] local_address;
    wire [31:0] local_write_data;
    reg         local_reply = 0;
    wire [5:0]  send_valid, send_ready, answer_valid;
    wire [52:0] send_word;
    wire [215:0] answer_word;

    always @(posedge clk_sys) local_reply <= local_request;

    register_hub hub (
        .clk(clk_sys), .rst(rst_sys),
        .bus_request(bus_request), .bus_write(bus_write), .bus_address(bus_address),
        .bus_write_data(bus_write_data), .bus_reply(bus_reply), .bus_error(bus_error), .bus_read_data(bus_read_data),
        .domain_in_reset(reset_request | far_reset_seen), .adc_clock_good(adc_clock_good), .bridge_busy(bridge_busy),
        .local_request(local_request), .local_write(local_write), .local_address(local_address),
        .local_write_data(local_write_data), .local_reply(local_reply), .local_read_data(32'h5348454c),
        .send_valid(send_valid), .send_ready(send_ready), .send_word(send_word),
        .answer_valid(answer_valid), .answer_word(answer_word));

    assign send_ready[0] = 0; assign send_ready[5] = 0;
    assign answer_valid[0] = 0; assign answer_valid[5] = 0;
    assign answer_word[35:0] = 0; assign answer_word[215:180] = 0;

    // Units: one per bus, replying after a few cycles of its own clock
    wire [15:0]  request_dsp, request_eng, request_mem, request_sys;
    wire         write_dsp, write_eng, write_mem, write_sys;
    wire [11:0]  address_dsp, address_eng, address_mem, address_sys;
    wire [31:0]  data_dsp, data_eng, data_mem, data_sys;
    wire [15:0]  reply_dsp, reply_eng, reply_mem, reply_sys;
    wire [511:0] read_dsp, read_eng, read_mem, read_sys;

    unit_model #(.UNIT(2))  unit_dsp (.clk(clk_dsp), .rst(rst_dsp), .request(request_dsp), .write(write_dsp),
        .address(address_dsp), .write_data(data_dsp), .reply(reply_dsp), .read_data(read_dsp));
    unit_model #(.UNIT(6))  unit_eng (.clk(clk_eng), .rst(rst_eng), .request(request_eng), .write(write_eng),
        .address(address_eng), .write_data(data_eng), .reply(reply_eng), .read_data(read_eng));
    unit_model #(.UNIT(14)) unit_mem (.clk(clk_mem), .rst(rst_mem), .request(request_mem), .write(write_mem),
        .address(address_mem), .write_data(data_mem), .reply(reply_mem), .read_data(read_mem));
    unit_model #(.UNIT(9))  unit_sys (.clk(clk_sys), .rst(rst_sys), .request(request_sys), .write(write_sys),
        .address(address_sys), .write_data(data_sys), .reply(reply_sys), .read_data(read_sys));

    bridge #(.UNITS(16'h0006)) bridge_dsp (.clk_sys(clk_sys), .rst_sys(rst_sys), .clk(clk_dsp), .rst(rst_dsp),
        .send_valid(send_valid[1]), .send_ready(send_ready[1]), .send_word(send_word),
        .answer_valid(answer_valid[1]), .answer_word(answer_word[36 +: 36]),
        .rg_request(request_dsp), .rg_write(write_dsp), .rg_address(address_dsp), .rg_write_data(data_dsp),
        .rg_reply(reply_dsp), .rg_read_data(read_dsp));
    bridge #(.UNITS(16'h3df0)) bridge_eng (.clk_sys(clk_sys), .rst_sys(rst_sys), .clk(clk_eng), .rst(rst_eng),
        .send_valid(send_valid[2]), .send_ready(send_ready[2]), .send_word(send_word),
        .answer_valid(answer_valid[2]), .answer_word(answer_word[72 +: 36]),
        .rg_request(request_eng), .rg_write(write_eng), .rg_address(address_eng), .rg_write_data(data_eng),
        .rg_reply(reply_eng), .rg_read_data(read_eng));
    bridge #(.UNITS(16'h4008)) bridge_mem (.clk_sys(clk_sys), .rst_sys(rst_sys), .clk(clk_mem), .rst(rst_mem),
        .send_valid(send_valid[3]), .send_ready(send_ready[3]), .send_word(send_word),
        .answer_valid(answer_valid[3]), .answer_word(answer_word[108 +: 36]),
        .rg_request(request_mem), .rg_write(write_mem), .rg_address(address_mem), .rg_write_data(data_mem),
        .rg_reply(reply_mem), .rg_read_data(read_mem));
    bridge #(.UNITS(16'h0200)) bridge_sys (.clk_sys(clk_sys), .rst_sys(rst_sys), .clk(clk_sys), .rst(rst_sys),
        .send_valid(send_valid[4]), .send_ready(send_ready[4]), .send_word(send_word),
        .answer_valid(answer_valid[4]), .answer_word(answer_word[144 +: 36]),
        .rg_request(request_sys), .rg_write(write_sys), .rg_address(address_sys), .rg_write_data(data_sys),
        .rg_reply(reply_sys), .rg_read_data(read_sys));

    // Accesses
    integer errors = 0;
    reg        got_error;
    reg [31:0] got_data;
    integer    took;

    function integer requests_of(input integer unit);
        case (unit)
            2: requests_of = unit_dsp.requests;
            6: requests_of = unit_eng.requests;
            14: requests_of = unit_mem.requests;
            default: requests_of = unit_sys.requests;
        endcase
    endfunction

    task access(input [3:0] unit, input write, input [11:0] address, input [31:0] data);
        integer before;
        begin
            before = requests_of(unit);
            @(posedge clk_sys);
            bus_request <= 1; bus_write <= write; bus_address <= {unit, address}; bus_write_data <= data;
            @(posedge clk_sys) bus_request <= 0;
            took = 1;
            while (!bus_reply) begin @(posedge clk_sys); took = took + 1; end
            got_error = bus_error;
            got_data  = bus_read_data;
            #1;
            if (!got_error && requests_of(unit) != before + 1) begin
                errors = errors + 1; $display("%t unit %0d: success with %0d requests", $time, unit, requests_of(unit) - before);
            end
            if (!got_error && !write && got_data !== ({unit, 4'h0, address, 12'h0} ^ unit_data(unit))) begin
                errors = errors + 1; $display("%t unit %0d: read %h", $time, unit, got_data);
            end
        end
    endtask

    function [31:0] unit_data(input integer unit);
        case (unit)
            2: unit_data = unit_dsp.stored;
            6: unit_data = unit_eng.stored;
            14: unit_data = unit_mem.stored;
            default: unit_data = unit_sys.stored;
        endcase
    endfunction

    // Sweep an access across the release of one domain's reset. Every access
    // either fails at once without a request or completes with exactly one.
    integer offset, at_once, completed, before, unit_of_domain;
    task sweep(input integer domain, input integer unit);
        begin
            at_once = 0; completed = 0;
            for (offset = 0; offset < 48; offset = offset + 1) begin
                @(posedge clk_sys) begin command <= 1; command_mask <= 6'd1 << domain; end
                @(posedge clk_sys) command <= 0;
                repeat (offset) @(posedge clk_sys);
                before = requests_of(unit);
                access(unit, 1, 12'h010, offset);
                if (got_error) begin
                    // A request raised late by the far side counts as well
                    repeat (64) @(posedge clk_sys);
                    if (requests_of(unit) != before) begin
                        errors = errors + 1;
                        $display("%t domain %0d offset %0d: error after a request was raised", $time, domain, offset);
                    end
                    if (took > 4) begin
                        errors = errors + 1;
                        $display("%t domain %0d offset %0d: error after %0d cycles", $time, domain, offset, took);
                    end
                    at_once = at_once + 1;
                end else
                    completed = completed + 1;
                repeat (100) @(posedge clk_sys);
            end
            $display("domain %0d: %0d accesses failed at once, %0d completed", domain, at_once, completed);
            if (at_once == 0 || completed == 0) begin errors = errors + 1; $display("sweep did not cross the release"); end
        end
    endtask

    real lock_time, release_time;
    reg [7:0] epoch_before;

    initial begin
        #100 sys_locked = 1;
        #2000 adc_lock = 1;
        lock_time = $realtime;
        wait (!rst_dsp);
        release_time = $realtime;
        $display("ADC domains released %0.1f us after lock", (release_time - lock_time) / 1000.0);
        if (release_time - lock_time < 1000000.0 || release_time - lock_time > 1010000.0) begin
            errors = errors + 1; $display("release not 1 ms after lock");
        end
        wait (!endpoint_reset);
        repeat (4) @(posedge clk_sys);
        if (boot_number[11:0] != 1 || boot_number == 0) begin errors = errors + 1; $display("boot number %h", boot_number); end

        // Plain accesses on every bus
        access(2, 1, 12'h004, 32'h11111111); if (got_error) begin errors = errors + 1; $display("dsp write failed"); end
        access(2, 0, 12'h004, 0);            if (got_error) begin errors = errors + 1; $display("dsp read failed"); end
        access(6, 0, 12'h008, 0);            if (got_error) begin errors = errors + 1; $display("eng read failed"); end
        access(14, 0, 12'h00c, 0);           if (got_error) begin errors = errors + 1; $display("mem read failed"); end
        access(9, 0, 12'h000, 0);            if (got_error) begin errors = errors + 1; $display("sys read failed"); end
        access(15, 0, 12'h000, 0);           if (!got_error) begin errors = errors + 1; $display("unit 15 answered"); end
        access(13, 0, 12'h000, 0);           if (!got_error || took < 240) begin errors = errors + 1; $display("silent unit did not time out"); end

        // Around each domain's reset release
        sweep(1, 2);
        sweep(2, 6);
        sweep(3, 14);

        // A late reply is thrown away and does not complete the next access
        fork
            access(6, 0, 12'h020, 0);
            begin wait (unit_eng.busy); #1 eng_stall = 1; #2500 eng_stall = 0; end
        join
        if (!got_error) begin errors = errors + 1; $display("stalled access did not time out"); end
        unit_eng.delay_override = 0;
        repeat (200) @(posedge clk_sys);
        access(6, 0, 12'h030, 0);
        if (got_error) begin errors = errors + 1; $display("access after a late reply failed"); end

        // ADC clock stopped: the ADC domains fail at once, clk_sys still answers
        epoch_before = epoch;
        adc_running = 0;
        #3000 adc_lock = 0;
        #10000;
        if (adc_clock_good) begin errors = errors + 1; $display("ADC clock loss not seen"); end
        if (epoch != epoch_before + 1) begin errors = errors + 1; $display("epoch %0d after loss, was %0d", epoch, epoch_before); end
        before = unit_dsp.requests + unit_eng.requests + unit_mem.requests;
        access(2, 1, 12'h004, 1);  if (!got_error || took > 4) begin errors = errors + 1; $display("dsp access without clock"); end
        access(6, 1, 12'h004, 1);  if (!got_error || took > 4) begin errors = errors + 1; $display("eng access without clock"); end
        access(14, 1, 12'h004, 1); if (!got_error || took > 4) begin errors = errors + 1; $display("mem access without clock"); end
        access(9, 0, 12'h000, 0);  if (got_error) begin errors = errors + 1; $display("sys access failed without ADC clock"); end
        #50000 adc_running = 1;
        #2000 adc_lock = 1;
        lock_time = $realtime;
        wait (!rst_dsp && !rst_eng && !rst_mem);
        release_time = $realtime;
        $display("ADC domains released %0.1f us after relock", (release_time - lock_time) / 1000.0);
        if (release_time - lock_time < 1000000.0 || release_time - lock_time > 1010000.0) begin
            errors = errors + 1; $display("release not 1 ms after relock");
        end
        if (unit_dsp.requests + unit_eng.requests + unit_mem.requests != before) begin
            errors = errors + 1; $display("a request reached a unit while its clock was stopped");
        end
        if (epoch != epoch_before + 1) begin errors = errors + 1; $display("epoch moved again"); end
        repeat (4) @(posedge clk_sys);
        access(2, 0, 12'h004, 0); if (got_error) begin errors = errors + 1; $display("dsp access after relock"); end
        if (adc_losses != 1) begin errors = errors + 1; $display("losses %0d", adc_losses); end

        if (unit_dsp.silent + unit_eng.silent + unit_mem.silent + unit_sys.silent != 0) errors = errors + 1;
        if (errors == 0) $display("PASS tb_bridge");
        else $display("FAIL tb_bridge (%0d errors)", errors);
        $finish;
    end

endmodule

// A unit on a register bus: replies 1 to 24 cycles after each request
module unit_model #(
    parameter integer UNIT = 1
) (
    input  wire         clk,
    input  wire         rst,
    input  wire [15:0]  request,
    input  wire         write,
    input  wire [11:0]  address,
    input  wire [31:0]  write_data,
    output reg  [15:0]  reply,
    output wire [511:0] read_data
);

    integer    requests = 0;
    integer    silent = 0;
    integer    countdown = 0;
    integer    delay_override = 0;
    reg        busy = 0;
    reg [31:0] stored = 0;
    reg [31:0] answer = 0;

    assign read_data = {16{answer}};

    always @(posedge clk or posedge rst)
        if (rst) begin
            reply <= 0;
            busy  <= 0;
        end else begin
            reply <= 0;
            if (request != 0 && request != (16'd1 << UNIT) && request != 16'h2000)
                begin silent = silent + 1; $display("%t unit %0d: bad request %h", $time, UNIT, request); end
            if (request[UNIT]) begin
                if (busy) $display("%t unit %0d: request while busy", $time, UNIT);
                requests = requests + 1;
                busy <= 1;
                countdown = delay_override != 0 ? delay_override : 1 + ($random & 15);
                if (write) stored = write_data;
                answer <= {UNIT[3:0], 4'h0, address, 12'h0} ^ (write ? write_data : stored);
            end else if (busy) begin
                countdown = countdown - 1;
                if (countdown <= 0) begin
                    reply[UNIT] <= UNIT != 13;
                    busy <= 0;
                end
            end
        end

endmodule
