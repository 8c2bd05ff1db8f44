// Register bridges across domain resets: writes around a reset request, and one-sided resets after odd and even access counts
`timescale 1ns/1ps
module tb_bridge_reset;

    // Clocks
    reg clk_sys = 0, clk_adc = 0, clk_dsp = 0, clk_eng = 0, clk_mem = 0;
    always #4.0 clk_sys = !clk_sys;
    always #9.765625 clk_adc = !clk_adc;
    always #4.8828125 clk_dsp = !clk_dsp;
    always #6.5104167 clk_eng = !clk_eng;
    always #4.0690104 clk_mem = !clk_mem;
    reg adc_lock = 0, sys_locked = 0;

    reg [3:0] divider = 0;
    reg       heartbeat = 0;
    always @(posedge clk_adc) begin divider <= divider + 1; if (divider == 15) heartbeat <= !heartbeat; end

    // Reset controller and domain resets, wired as in the shell
    reg         command = 0;
    reg  [5:0]  command_mask = 0;
    wire [5:0]  reset_request, bridge_busy, far_reset_seen;
    wire        adc_clock_good;

    reset_controller #(.STABLE_CYCLES(2000), .PHY_RESET_CYCLES(100)) controller (
        .clk(clk_sys), .por(!sys_locked), .adc_lock(adc_lock), .heartbeat(heartbeat), .pps_event(1'b0),
        .frame_good(1'b1), .command(command), .command_mask(command_mask), .command_length(16'd16),
        .bridge_busy(bridge_busy), .reset_request(reset_request), .endpoint_reset(),
        .phy_reset_n(), .adc_clock_good(adc_clock_good), .pps_good(), .epoch(),
        .boot_number(), .adc_losses(), .adc_lock_seen(), .boot_ready());

    wire rst_adc, rst_dsp, rst_eng, rst_mem, rst_sys;
    reset_sync adc_reset (.clk(clk_adc), .arst(reset_request[0]), .rst(rst_adc));
    reset_sync dsp_reset (.clk(clk_dsp), .arst(reset_request[1]), .rst(rst_dsp));
    reset_sync eng_reset (.clk(clk_eng), .arst(reset_request[2]), .rst(rst_eng));
    reset_sync mem_reset (.clk(clk_mem), .arst(reset_request[3]), .rst(rst_mem));
    reset_sync sys_reset (.clk(clk_sys), .arst(reset_request[4]), .rst(rst_sys));
    cdc_sync #(.WIDTH(6), .STAGES(2)) far_resets (.clk(clk_sys),
        .d({1'b0, rst_sys, rst_mem, rst_eng, rst_dsp, rst_adc}), .q(far_reset_seen));

    wire [5:0] domain_in_reset = reset_request | far_reset_seen;

    // Hub
    reg         bus_request = 0, bus_write = 0;
    reg  [15:0] bus_address = 0;
    reg  [31:0] bus_write_data = 0;
    wire        bus_reply, bus_error;
    wire [31:0] bus_read_data;
    wire        local_request;
    reg         local_reply = 0;
    wire [5:0]  send_valid, send_ready, answer_valid;
    wire [52:0] send_word;
    wire [215:0] answer_word;

    always @(posedge clk_sys) local_reply <= local_request;

    register_hub hub (
        .clk(clk_sys), .rst(rst_sys),
        .bus_request(bus_request), .bus_write(bus_write), .bus_address(bus_address),
        .bus_write_data(bus_write_data), .bus_reply(bus_reply), .bus_error(bus_error), .bus_read_data(bus_read_data),
        .domain_in_reset(domain_in_reset), .adc_clock_good(adc_clock_good), .bridge_busy(bridge_busy),
        .local_request(local_request), .local_write(), .local_address(),
        .local_write_data(), .local_reply(local_reply), .local_read_data(32'h5348454c),
        .send_valid(send_valid), .send_ready(send_ready), .send_word(send_word),
        .answer_valid(answer_valid), .answer_word(answer_word));

    assign send_ready[0] = 0; assign send_ready[5:4] = 0;
    assign answer_valid[0] = 0; assign answer_valid[5:4] = 0;
    assign answer_word[35:0] = 0; assign answer_word[215:144] = 0;

    // Bridges of the three ADC-derived domains
    wire [15:0]  request_dsp, request_eng, request_mem;
    wire         write_dsp, write_eng, write_mem;
    wire [11:0]  address_dsp, address_eng, address_mem;
    wire [31:0]  data_dsp, data_eng, data_mem;
    wire         reply_dsp, reply_eng, reply_mem;
    wire [31:0]  read_dsp, read_eng, read_mem;

    bridge #(.UNITS(16'h0006)) bridge_dsp (.clk_sys(clk_sys), .rst_sys(rst_sys), .clk(clk_dsp), .rst(rst_dsp),
        .send_valid(send_valid[1]), .send_ready(send_ready[1]), .send_word(send_word),
        .answer_valid(answer_valid[1]), .answer_word(answer_word[36 +: 36]),
        .rg_request(request_dsp), .rg_write(write_dsp), .rg_address(address_dsp), .rg_write_data(data_dsp),
        .rg_reply({13'd0, reply_dsp, 2'd0}), .rg_read_data({16{read_dsp}}));
    bridge #(.UNITS(16'h3df0)) bridge_eng (.clk_sys(clk_sys), .rst_sys(rst_sys), .clk(clk_eng), .rst(rst_eng),
        .send_valid(send_valid[2]), .send_ready(send_ready[2]), .send_word(send_word),
        .answer_valid(answer_valid[2]), .answer_word(answer_word[72 +: 36]),
        .rg_request(request_eng), .rg_write(write_eng), .rg_address(address_eng), .rg_write_data(data_eng),
        .rg_reply({9'd0, reply_eng, 6'd0}), .rg_read_data({16{read_eng}}));
    bridge #(.UNITS(16'h4008)) bridge_mem (.clk_sys(clk_sys), .rst_sys(rst_sys), .clk(clk_mem), .rst(rst_mem),
        .send_valid(send_valid[3]), .send_ready(send_ready[3]), .send_word(send_word),
        .answer_valid(answer_valid[3]), .answer_word(answer_word[108 +: 36]),
        .rg_request(request_mem), .rg_write(write_mem), .rg_address(address_mem), .rg_write_data(data_mem),
        .rg_reply({1'd0, reply_mem, 14'd0}), .rg_read_data({16{read_mem}}));

    // Units 2, 6 and 14, each behind a register slice on the domain reset and on its own reset copy
    wire unit_reset_dsp, unit_reset_eng, unit_reset_mem;
    reset_copy copy_dsp (.clk(clk_dsp), .rst_in(rst_dsp), .rst_out(unit_reset_dsp));
    reset_copy copy_eng (.clk(clk_eng), .rst_in(rst_eng), .rst_out(unit_reset_eng));
    reset_copy copy_mem (.clk(clk_mem), .rst_in(rst_mem), .rst_out(unit_reset_mem));

    wire        slice_request_dsp, slice_request_eng, slice_request_mem;
    wire        slice_write_dsp, slice_write_eng, slice_write_mem;
    wire [11:0] slice_address_dsp, slice_address_eng, slice_address_mem;
    wire [31:0] slice_data_dsp, slice_data_eng, slice_data_mem;
    wire        unit_reply_dsp, unit_reply_eng, unit_reply_mem;
    wire [31:0] unit_read_dsp, unit_read_eng, unit_read_mem;

    register_slice slice_dsp (.clk(clk_dsp), .rst(rst_dsp),
        .rg_request(request_dsp[2]), .rg_write(write_dsp), .rg_address(address_dsp), .rg_write_data(data_dsp),
        .rg_reply(reply_dsp), .rg_read_data(read_dsp),
        .unit_request(slice_request_dsp), .unit_write(slice_write_dsp), .unit_address(slice_address_dsp),
        .unit_write_data(slice_data_dsp), .unit_reply(unit_reply_dsp), .unit_read_data(unit_read_dsp));
    register_slice slice_eng (.clk(clk_eng), .rst(rst_eng),
        .rg_request(request_eng[6]), .rg_write(write_eng), .rg_address(address_eng), .rg_write_data(data_eng),
        .rg_reply(reply_eng), .rg_read_data(read_eng),
        .unit_request(slice_request_eng), .unit_write(slice_write_eng), .unit_address(slice_address_eng),
        .unit_write_data(slice_data_eng), .unit_reply(unit_reply_eng), .unit_read_data(unit_read_eng));
    register_slice slice_mem (.clk(clk_mem), .rst(rst_mem),
        .rg_request(request_mem[14]), .rg_write(write_mem), .rg_address(address_mem), .rg_write_data(data_mem),
        .rg_reply(reply_mem), .rg_read_data(read_mem),
        .unit_request(slice_request_mem), .unit_write(slice_write_mem), .unit_address(slice_address_mem),
        .unit_write_data(slice_data_mem), .unit_reply(unit_reply_mem), .unit_read_data(unit_read_mem));

    logging_unit unit_dsp (.clk(clk_dsp), .rst(unit_reset_dsp), .request(slice_request_dsp), .write(slice_write_dsp),
        .write_data(slice_data_dsp), .reply(unit_reply_dsp), .read_data(unit_read_dsp));
    logging_unit unit_eng (.clk(clk_eng), .rst(unit_reset_eng), .request(slice_request_eng), .write(slice_write_eng),
        .write_data(slice_data_eng), .reply(unit_reply_eng), .read_data(unit_read_eng));
    logging_unit unit_mem (.clk(clk_mem), .rst(unit_reset_mem), .request(slice_request_mem), .write(slice_write_mem),
        .write_data(slice_data_mem), .reply(unit_reply_mem), .read_data(unit_read_mem));

    // Where a write meets the reset on the far clock. These only label the
    // cases. The far half's request input shows when the write arrived, even
    // when the reset then kept it off the bus.
    reset_position position_dsp (.clk(clk_dsp), .rst(rst_dsp), .pending(bridge_dsp.far.request_valid), .presented(request_dsp[2]));
    reset_position position_eng (.clk(clk_eng), .rst(rst_eng), .pending(bridge_eng.far.request_valid), .presented(request_eng[6]));
    reset_position position_mem (.clk(clk_mem), .rst(rst_mem), .pending(bridge_mem.far.request_valid), .presented(request_mem[14]));

    // Requests sent over each bridge, which is what its handshake toggles count
    integer sends [1:3];
    integer b;
    initial for (b = 1; b <= 3; b = b + 1) sends[b] = 0;
    always @(posedge clk_sys)
        for (b = 1; b <= 3; b = b + 1)
            if (send_valid[b]) sends[b] = sends[b] + 1;

    // Slots 0 to 2 are the units on the dsp, eng and mem buses
    function [3:0] unit_of(input integer slot);
        case (slot)
            0: unit_of = 4'd2;
            1: unit_of = 4'd6;
            default: unit_of = 4'd14;
        endcase
    endfunction

    function integer requests_of(input integer slot);
        case (slot)
            0: requests_of = unit_dsp.requests;
            1: requests_of = unit_eng.requests;
            default: requests_of = unit_mem.requests;
        endcase
    endfunction

    function integer released_at(input integer slot);
        case (slot)
            0: released_at = unit_dsp.requests_at_release;
            1: released_at = unit_eng.requests_at_release;
            default: released_at = unit_mem.requests_at_release;
        endcase
    endfunction

    function integer writes_of(input integer slot);
        case (slot)
            0: writes_of = unit_dsp.writes;
            1: writes_of = unit_eng.writes;
            default: writes_of = unit_mem.writes;
        endcase
    endfunction

    function [31:0] logged(input integer slot, input integer index);
        case (slot)
            0: logged = unit_dsp.log[index];
            1: logged = unit_eng.log[index];
            default: logged = unit_mem.log[index];
        endcase
    endfunction

    // Host's record of every write, with its report
    reg [31:0] issued_value [0:3071];
    reg        issued_ok    [0:3071];
    integer    issued [0:2];
    integer    ok_accesses [0:2];
    reg [31:0] current [0:2];
    integer    serial = 0;
    integer    slot_index;
    initial for (slot_index = 0; slot_index < 3; slot_index = slot_index + 1) begin
        issued[slot_index] = 0; ok_accesses[slot_index] = 0; current[slot_index] = 0;
    end

    integer errors = 0;
    integer r52_done_without_effect = 0, r52_replay = 0, r52_read_back = 0, r52_coverage = 0;
    integer r54_replay = 0, r54_next_access = 0, log_mismatch = 0;

    // Bus driver. Every step is 1 ns after a clk_sys edge.
    task tick; begin @(posedge clk_sys); #1; end endtask

    reg        got_error;
    reg [31:0] got_data;
    integer    took;

    task access(input integer slot, input write, input [31:0] data);
        begin
            bus_request = 1; bus_write = write; bus_address = {unit_of(slot), 12'h010}; bus_write_data = data;
            tick;
            bus_request = 0;
            took = 1;
            while (!bus_reply && took < 1000) begin tick; took = took + 1; end
            if (!bus_reply) begin
                errors = errors + 1; $display("%t unit %0d: no reply", $time, unit_of(slot));
            end
            got_error = bus_error;
            got_data  = bus_read_data;
            if (!got_error) ok_accesses[slot] = ok_accesses[slot] + 1;
        end
    endtask

    task write_recorded(input integer slot, output [31:0] value);
        begin
            serial = serial + 1;
            value  = {4'ha, unit_of(slot), serial[23:0]};
            access(slot, 1, value);
            issued_value[1024 * slot + issued[slot]] = value;
            issued_ok[1024 * slot + issued[slot]]    = !got_error;
            issued[slot] = issued[slot] + 1;
            if (!got_error) current[slot] = value;
        end
    endtask

    // The unit must have seen exactly the writes reported done, in order,
    // plus any of those reported failed, and none twice. Only the writes
    // from the given positions on are compared.
    integer matched, index, earlier, repeated;
    task check_log(input integer slot, input integer first_issued, input integer first_logged,
                   input [8*24-1:0] check);
        begin
            index = first_issued;
            for (matched = first_logged; matched < writes_of(slot); matched = matched + 1) begin
                repeated = 0;
                for (earlier = 0; earlier < index; earlier = earlier + 1)
                    if (logged(slot, matched) == issued_value[1024 * slot + earlier]) repeated = 1;
                while (!repeated && index < issued[slot] && logged(slot, matched) != issued_value[1024 * slot + index]) begin
                    if (issued_ok[1024 * slot + index]) begin
                        errors = errors + 1; log_mismatch = log_mismatch + 1;
                        $display("%t %0s: unit %0d never took write %h reported done", $time, check, unit_of(slot),
                                 issued_value[1024 * slot + index]);
                    end
                    index = index + 1;
                end
                if (repeated || index == issued[slot]) begin
                    errors = errors + 1; log_mismatch = log_mismatch + 1;
                    $display("%t %0s: unit %0d took write %h %0s", $time, check, unit_of(slot), logged(slot, matched),
                             repeated ? "again, or after a later one" : "that was never issued");
                end else
                    index = index + 1;
            end
            while (index < issued[slot]) begin
                if (issued_ok[1024 * slot + index]) begin
                    errors = errors + 1; log_mismatch = log_mismatch + 1;
                    $display("%t %0s: unit %0d never took write %h reported done", $time, check, unit_of(slot),
                             issued_value[1024 * slot + index]);
                end
                index = index + 1;
            end
        end
    endtask

    task command_reset(input [5:0] mask);
        begin command = 1; command_mask = mask; tick; command = 0; end
    endtask

    integer waited;
    task wait_released(input integer domain);
        begin
            waited = 0;
            while (!domain_in_reset[domain] && waited < 64) begin tick; waited = waited + 1; end
            if (!domain_in_reset[domain]) begin
                errors = errors + 1; $display("%t domain %0d: no reset after the command", $time, domain);
            end
            while (domain_in_reset[domain]) tick;
        end
    endtask

    // One-sided reset after an odd or even number of accesses over the bridge.
    // The far register must see no replay, and an access in the first cycle
    // after the reset ends must complete.
    reg [31:0] value;
    integer    slot, extra, case_errors;
    integer    case_issued [0:2];
    integer    case_logged [0:2];
    integer    case_requests [0:2];
    integer    case_done [0:2];
    task one_sided(input integer near_side, input integer far_slot, input integer parity);
        begin
            case_errors = errors;
            for (slot = 0; slot < 3; slot = slot + 1)
                if (near_side || slot == far_slot) begin
                    case_issued[slot] = issued[slot];
                    case_logged[slot] = writes_of(slot);
                    case_requests[slot] = requests_of(slot);
                    case_done[slot] = ok_accesses[slot];
                    repeat (3) write_recorded(slot, value);
                    if (sends[slot + 1] % 2 != parity) write_recorded(slot, value);
                end
            repeat (20) tick;
            for (slot = 0; slot < 3; slot = slot + 1)
                if (near_side || slot == far_slot)
                    $display("%0s reset, unit %0d: %0d accesses over the bridge, %0d reported done", near_side ? "near" : "far",
                             unit_of(slot), sends[slot + 1], ok_accesses[slot]);

            if (near_side) begin
                // A commanded clk_sys reset starts 8192 cycles late
                command_reset(6'b010000);
                waited = 0;
                while (!rst_sys && waited < 9000) begin tick; waited = waited + 1; end
                if (!rst_sys) begin errors = errors + 1; $display("%t no clk_sys reset after the command", $time); end
                while (rst_sys) tick;
            end else begin
                command_reset(6'd1 << (far_slot + 1));
                wait_released(far_slot + 1);
            end

            // Next access at once, then a read-back
            for (slot = 0; slot < 3; slot = slot + 1)
                if (near_side || slot == far_slot) begin
                    write_recorded(slot, value);
                    if (got_error || took > 100) begin
                        errors = errors + 1; r54_next_access = r54_next_access + 1;
                        $display("%t R54 next access: unit %0d write after the %0s reset %0s after %0d cycles", $time,
                                 unit_of(slot), near_side ? "near" : "far", got_error ? "failed" : "done", took);
                    end
                    repeat (100) tick;
                    access(slot, 0, 0);
                    if (got_error || got_data != current[slot]) begin
                        errors = errors + 1; r54_next_access = r54_next_access + 1;
                        $display("%t R54 next access: unit %0d read-back %h (%0s), expected %h", $time, unit_of(slot),
                                 got_data, got_error ? "failed" : "done", current[slot]);
                    end
                    if (requests_of(slot) - case_requests[slot] != ok_accesses[slot] - case_done[slot]) begin
                        errors = errors + 1; r54_replay = r54_replay + 1;
                        $display("%t R54 replay: unit %0d saw %0d requests for %0d accesses reported done", $time,
                                 unit_of(slot), requests_of(slot) - case_requests[slot], ok_accesses[slot] - case_done[slot]);
                    end
                    extra = log_mismatch;
                    check_log(slot, case_issued[slot], case_logged[slot], "R54 replay");
                    r54_replay = r54_replay + log_mismatch - extra;
                end
            $display("R54 %0s side%0s after an %0s count: %0s", near_side ? "near" : "far",
                     near_side ? "" : (far_slot == 0 ? " dsp" : far_slot == 1 ? " eng" : " mem"),
                     parity ? "odd" : "even", errors == case_errors ? "pass" : "FAIL");
        end
    endtask

    // Writes against a reset request raised 0 to 15 cycles after the write
    // leaves the host, four times over, so the far clock's phase moves
    // between passes. Each trial is labelled by the far cycle in which the
    // write is put to the unit's register slice, counted from the cycle of
    // the reset request.
    integer delay, pass, offset, domain, label;
    integer seen_cycle [0:5];
    integer landed_failed [0:5], none_failed [0:5], landed_done [0:5];
    reg     landed;
    reg [31:0] previous;
    integer writes_before, sweep_issued, sweep_logged;

    task around_reset(input integer sweep_slot);
        begin
            domain = sweep_slot + 1;
            sweep_issued = issued[sweep_slot];
            sweep_logged = writes_of(sweep_slot);
            for (label = 0; label < 6; label = label + 1) begin
                seen_cycle[label] = 0; landed_failed[label] = 0; none_failed[label] = 0; landed_done[label] = 0;
            end
            for (pass = 0; pass < 4; pass = pass + 1)
                for (delay = 0; delay < 16; delay = delay + 1) begin
                    repeat (pass + 1) tick;
                    case (sweep_slot)
                        0: position_dsp.clear;
                        1: position_eng.clear;
                        default: position_mem.clear;
                    endcase
                    previous      = current[sweep_slot];
                    writes_before = writes_of(sweep_slot);
                    fork
                        write_recorded(sweep_slot, value);
                        begin repeat (delay) tick; command_reset(6'd1 << domain); end
                    join
                    case (sweep_slot)
                        0: offset = position_dsp.offset;
                        1: offset = position_eng.offset;
                        default: offset = position_mem.offset;
                    endcase
                    label = offset < -2 ? 0 : offset > 1 ? 5 : offset + 3;

                    // Nothing may reach the unit after its release until the read-back
                    wait_released(domain);
                    repeat (100) tick;
                    if (requests_of(sweep_slot) != released_at(sweep_slot)) begin
                        errors = errors + 1; r52_replay = r52_replay + 1;
                        $display("%t R52 replay: unit %0d saw %0d requests after its release, delay %0d, offset %0d", $time,
                                 unit_of(sweep_slot), requests_of(sweep_slot) - released_at(sweep_slot), delay, offset);
                    end
                    landed = writes_of(sweep_slot) > writes_before;
                    if (writes_of(sweep_slot) > writes_before + 1) begin
                        errors = errors + 1; r52_replay = r52_replay + 1;
                        $display("%t R52 replay: unit %0d took one write %0d times", $time, unit_of(sweep_slot),
                                 writes_of(sweep_slot) - writes_before);
                    end
                    if (!got_error && !landed) begin
                        errors = errors + 1; r52_done_without_effect = r52_done_without_effect + 1;
                        $display("%t R52 done without effect: unit %0d, delay %0d, offset %0d", $time,
                                 unit_of(sweep_slot), delay, offset);
                    end
                    if (landed) current[sweep_slot] = value;
                    if (landed && got_error) landed_failed[label] = landed_failed[label] + 1;
                    if (landed && !got_error) landed_done[label] = landed_done[label] + 1;
                    if (!landed && got_error) none_failed[label] = none_failed[label] + 1;
                    seen_cycle[label] = seen_cycle[label] + 1;

                    // The read-back must agree with the report
                    access(sweep_slot, 0, 0);
                    if (got_error || got_data != current[sweep_slot] ||
                        (issued_ok[1024 * sweep_slot + issued[sweep_slot] - 1] && got_data != value) ||
                        (got_data != value && got_data != previous)) begin
                        errors = errors + 1; r52_read_back = r52_read_back + 1;
                        $display("%t R52 read-back: unit %0d read %h (%0s), wrote %h, before %h, write %0s", $time,
                                 unit_of(sweep_slot), got_data, got_error ? "failed" : "done", value, previous,
                                 issued_ok[1024 * sweep_slot + issued[sweep_slot] - 1] ? "done" : "failed");
                    end
                end

            $display("R52 unit %0d: write put to the slice, by far cycle from the reset request", unit_of(sweep_slot));
            $display("    cycle  trials  landed/failed  none/failed  landed/done");
            for (label = 0; label < 6; label = label + 1)
                $display("    %5s  %6d  %13d  %11d  %11d",
                         label == 0 ? "<= -3" : label == 1 ? "-2" : label == 2 ? "-1" : label == 3 ? "0" :
                         label == 4 ? "+1" : "later",
                         seen_cycle[label], landed_failed[label], none_failed[label], landed_done[label]);
            if (seen_cycle[2] == 0 || seen_cycle[3] == 0 || seen_cycle[4] == 0) begin
                errors = errors + 1; r52_coverage = r52_coverage + 1;
                $display("R52 coverage: unit %0d missed the cycle before, of or after the reset request", unit_of(sweep_slot));
            end
            check_log(sweep_slot, sweep_issued, sweep_logged, "R52 write log");
        end
    endtask

    initial begin
        #100 sys_locked = 1;
        #2000 adc_lock = 1;
        wait (!rst_dsp && !rst_eng && !rst_mem && !rst_sys);
        repeat (2) tick;
        while (domain_in_reset[4:1] != 0) tick;
        repeat (10) tick;

        // R54: each side alone, after an odd and an even number of accesses
        one_sided(0, 0, 1);
        one_sided(0, 0, 0);
        one_sided(0, 1, 1);
        one_sided(0, 1, 0);
        one_sided(0, 2, 1);
        one_sided(0, 2, 0);
        one_sided(1, 0, 1);
        one_sided(1, 0, 0);

        // R52: a write around a reset request of each far domain
        around_reset(0);
        around_reset(1);
        around_reset(2);

        for (slot = 0; slot < 3; slot = slot + 1) check_log(slot, 0, 0, "final write log");
        if (unit_dsp.overlapped + unit_eng.overlapped + unit_mem.overlapped != 0) begin
            errors = errors + 1; $display("a unit got a request while it was busy");
        end

        $display("checks: R52 done without effect %0d, R52 replay %0d, R52 read-back %0d, R52 coverage %0d, R54 replay %0d, R54 next access %0d, write log %0d",
                 r52_done_without_effect, r52_replay, r52_read_back, r52_coverage, r54_replay, r54_next_access, log_mismatch);
        if (errors == 0) $display("PASS tb_bridge_reset");
        else $display("FAIL tb_bridge_reset (%0d errors)", errors);
        $finish;
    end

    initial begin
        #2_000_000;
        $display("FAIL tb_bridge_reset (watchdog at %t)", $time);
        $finish;
    end

endmodule

// A unit whose one register keeps its value through the domain reset, so a
// write that landed just before a reset can still be read back after it.
module logging_unit (
    input  wire        clk,
    input  wire        rst,
    input  wire        request,
    input  wire        write,
    input  wire [31:0] write_data,
    output reg         reply,
    output reg  [31:0] read_data
);

    integer    requests = 0, requests_at_release = 0, writes = 0, overlapped = 0, countdown = 0;
    reg        busy = 0;
    reg [31:0] stored = 0;
    reg [31:0] log [0:1023];

    initial begin reply = 0; read_data = 0; end

    always @(posedge clk)
        if (rst) begin
            reply <= 0;
            busy  <= 0;
        end else begin
            reply <= 0;
            if (request) begin
                if (busy) overlapped = overlapped + 1;
                requests = requests + 1;
                if (write) begin
                    stored <= write_data;
                    log[writes] = write_data;
                    writes = writes + 1;
                end
                read_data <= write ? write_data : stored;
                countdown = 1 + ($random & 3);
                busy <= 1;
            end else if (busy) begin
                countdown = countdown - 1;
                if (countdown == 0) begin
                    reply <= 1;
                    busy  <= 0;
                end
            end
        end

    always @(negedge rst) requests_at_release = requests;

endmodule

// Far-clock edge counts of a reset and of a write arriving at the far half
// (pending) and being put on the unit's bus (presented)
module reset_position (
    input wire clk,
    input wire rst,
    input wire pending,
    input wire presented
);

    integer edges = 0, reset_edge = -1, pending_edge = -1, presented_edge = -1;

    always @(posedge clk) edges = edges + 1;
    always @(posedge rst) if (reset_edge < 0) reset_edge = edges;
    always @(posedge pending) if (pending_edge < 0) pending_edge = edges;
    always @(posedge presented) if (presented_edge < 0) presented_edge = edges;

    task clear; begin reset_edge = -1; pending_edge = -1; presented_edge = -1; end endtask

    // Far cycle in which the write was or would have been put to the slice,
    // counted from the cycle in which the reset was requested. 100 means the
    // write never reached the far half before the reset.
    integer offset;
    always @*
        if (reset_edge < 0) offset = -100;
        else if (presented_edge >= 0) offset = presented_edge - reset_edge;
        else if (pending_edge >= 0) offset = pending_edge + 1 - reset_edge;
        else offset = 100;

endmodule
