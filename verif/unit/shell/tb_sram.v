// SRAM subsystem: ring writes, eight fetch ports and snapshots against the SRAM model, with resets of one domain at a time
`timescale 1ns/1ps
module tb_sram;

    parameter integer RUN_US    = 1500;
    parameter integer LONG      = 0;
    parameter integer SEED      = 1;

    // Clocks
    reg clk_dsp = 0, clk_eng = 0, clk_mem = 0;
    always #4.8828 clk_dsp = !clk_dsp;
    always #6.5104 clk_eng = !clk_eng;
    always #4.0690 clk_mem = !clk_mem;

    reg rst_dsp = 1, rst_eng = 1, rst_mem = 1;

    // Device
    reg          rw_valid = 0;
    wire         rw_ready;
    reg  [35:0]  rw_data = 0;
    reg  [7:0]   rw_channel = 0;
    reg  [39:0]  rw_time = 0;
    reg  [7:0]   rw_epoch = 0;
    reg          rw_first = 0, rw_last = 0;

    wire         pos_eng_update, pos_mem_update;
    wire [39:0]  pos_eng_committed, pos_eng_valid_from, pos_mem_committed, pos_mem_valid_from;
    wire [7:0]   pos_eng_epoch, pos_mem_epoch;

    reg  [7:0]   fq_valid = 0;
    wire [7:0]   fq_ready;
    reg  [31:0]  fq_tag = 0;
    reg  [63:0]  fq_channel = 0;
    reg  [319:0] fq_time = 0;
    reg  [63:0]  fq_count = 0;
    wire [7:0]   fr_valid, fr_first, fr_last, fr_stale;
    reg  [7:0]   fr_ready = 8'hff;
    wire [31:0]  fr_tag;
    wire [287:0] fr_data;

    reg          sq_valid = 0;
    wire         sq_ready;
    reg  [7:0]   sq_channel = 0;
    reg  [39:0]  sq_time = 0;
    reg  [7:0]   sq_count = 0;
    wire         sr_valid, sr_first, sr_last, sr_stale;
    wire [35:0]  sr_data;

    wire         sram_clk, sram_ce_n, sram_we_n, sram_oe_n, sram_adsc_n;
    wire [19:0]  sram_address;
    wire [35:0]  sram_data;

    reg          rg_request = 0, rg_write = 0;
    reg  [11:0]  rg_address = 0;
    reg  [31:0]  rg_write_data = 0;
    wire         rg_reply;
    wire [31:0]  rg_read_data;

    sram_subsystem dut (
        .clk_dsp(clk_dsp), .rst_dsp(rst_dsp), .clk_eng(clk_eng), .rst_eng(rst_eng),
        .clk_mem(clk_mem), .rst_mem(rst_mem),
        .rw_valid(rw_valid), .rw_ready(rw_ready), .rw_data(rw_data), .rw_channel(rw_channel),
        .rw_time(rw_time), .rw_epoch(rw_epoch), .rw_first(rw_first), .rw_last(rw_last),
        .pos_eng_update(pos_eng_update), .pos_eng_committed(pos_eng_committed),
        .pos_eng_valid_from(pos_eng_valid_from), .pos_eng_epoch(pos_eng_epoch),
        .pos_mem_update(pos_mem_update), .pos_mem_committed(pos_mem_committed),
        .pos_mem_valid_from(pos_mem_valid_from), .pos_mem_epoch(pos_mem_epoch),
        .fq_valid(fq_valid), .fq_ready(fq_ready), .fq_tag(fq_tag), .fq_channel(fq_channel),
        .fq_time(fq_time), .fq_count(fq_count),
        .fr_valid(fr_valid), .fr_ready(fr_ready), .fr_tag(fr_tag), .fr_data(fr_data),
        .fr_first(fr_first), .fr_last(fr_last), .fr_stale(fr_stale),
        .sq_valid(sq_valid), .sq_ready(sq_ready), .sq_channel(sq_channel), .sq_time(sq_time),
        .sq_count(sq_count), .sr_valid(sr_valid), .sr_data(sr_data), .sr_first(sr_first),
        .sr_last(sr_last), .sr_stale(sr_stale),
        .rg_request(rg_request), .rg_write(rg_write), .rg_address(rg_address), .rg_write_data(rg_write_data),
        .rg_reply(rg_reply), .rg_read_data(rg_read_data),
        .sram_clk(sram_clk), .sram_address(sram_address), .sram_data(sram_data),
        .sram_ce_n(sram_ce_n), .sram_we_n(sram_we_n), .sram_oe_n(sram_oe_n), .sram_adsc_n(sram_adsc_n));

    // Board. The nominal case has outputs reaching the SRAM 2.5 ns after the
    // I/O cell and data returning in 0.2 ns. The slow and fast corners use the
    // board of the I/O budget (0.7 ns traces, tCO 3.1 ns) with the I/O and
    // tap figures at their extremes, and fold the input register's setup and
    // hold into the model's output window, so a capture outside the eye
    // returns unknown data.
    real out_delay = 2.5, back_delay = 0.2;
    reg [8*8-1:0] corner;
    initial begin
        if (!$value$plusargs("corner=%s", corner)) corner = "nominal";
        if (corner == "slow") begin
            out_delay = 5.3; back_delay = 0.7;
            sram.t_co = 3.1 + 0.5;
        end else if (corner == "fast") begin
            out_delay = 2.4; back_delay = 0.7;
            sram.t_doh = 1.5 - 0.8;
        end
        $display("corner %0s: out %0.2f ns, back %0.2f ns, tCO %0.2f ns, tDOH %0.2f ns", corner, out_delay, back_delay,
            sram.t_co, sram.t_doh);
    end

    reg         clk_board, ce_board, we_board, oe_board, adsc_board, fpga_drive_board;
    reg  [19:0] address_board;
    reg  [35:0] data_to_sram;
    wire [35:0] data_from_sram;
    wire        sram_driving;

    always @(sram_clk)     clk_board     <= #(out_delay) sram_clk;
    always @(sram_address) address_board <= #(out_delay) sram_address;
    always @(sram_ce_n)    ce_board      <= #(out_delay) sram_ce_n;
    always @(sram_we_n)    we_board      <= #(out_delay) sram_we_n;
    always @(sram_oe_n)    oe_board      <= #(out_delay) sram_oe_n;
    always @(sram_adsc_n)  adsc_board    <= #(out_delay) sram_adsc_n;
    always @(sram_data)    data_to_sram  <= #(out_delay) sram_data;
    always @(dut.pins.pin[0].tristate_q) fpga_drive_board <= #(out_delay) !dut.pins.pin[0].tristate_q;

    reg  [35:0] returned;
    reg         returned_driving;
    always @(data_from_sram) returned         <= #(back_delay) data_from_sram;
    always @(sram_driving)   returned_driving <= #(back_delay) sram_driving;
    assign sram_data = returned_driving ? returned : 36'bz;

    sram_model sram (
        .clk(clk_board), .address(address_board), .data_in(data_to_sram), .data_out(data_from_sram),
        .driving(sram_driving), .ce_n(ce_board), .we_n(we_board), .oe_n(oe_board), .adsc_n(adsc_board),
        .fpga_driving(fpga_drive_board));

    // Ring contents
    function [35:0] word_of(input [39:0] t, input [7:0] channel, input [7:0] epoch);
        word_of = {t[11:0] ^ {epoch, 4'h5}, channel, t[15:0]} ^ {t[39:16], 12'h000};
    endfunction

    integer seed = SEED;
    integer cycles = 0, ready_cycles = 0, read_cycles = 0, write_cycles = 0, wq_cycles = 0, entry_cycles = 0;
    always @(posedge clk_mem) begin
        cycles = cycles + 1;
        ready_cycles = ready_cycles + dut.controller.read_ready;
        read_cycles = read_cycles + dut.controller.do_read;
        write_cycles = write_cycles + dut.controller.do_write;
        wq_cycles = wq_cycles + dut.controller.wq_valid;
        entry_cycles = entry_cycles + (dut.controller.eq_valid != 0);
    end
    integer errors = 0;
    task fail(input [8*64-1:0] what);
        begin
            errors = errors + 1;
            if (errors < 20) $display("%t ERROR %0s", $time, what);
        end
    endtask

    // Writer: one unit of 256 words every 512 clk_dsp cycles, sent in a burst
    reg  [39:0] next_time = 40'h12_3456_7ff0;
    reg  [7:0]  epoch = 8'd3;
    integer     slot = 0;
    integer     drops = 0, drops_allowed = 0;
    reg         hold_writer = 0;
    reg  [8:0]  position;
    reg         mem_reset_recent = 1;
    real        dsp_release = 0.0;
    always @(negedge rst_dsp) dsp_release = $realtime;
    initial #1000 mem_reset_recent = 0;

    function [7:0] channel_at(input [7:0] k);
        channel_at = {k[0], k[1], k[2], k[3], k[4], k[5], k[6], k[7]};
    endfunction

    always @(posedge clk_dsp) begin
        if (rw_valid && !rw_ready) begin
            drops = drops + 1;
            if (mem_reset_recent || rst_mem || rst_dsp || $realtime - dsp_release < 100.0) drops_allowed = drops_allowed + 1;
            else if (drops - drops_allowed < 3) $display("%t drop", $time);
        end
        slot = (slot + 1) % 512;
        if (rst_dsp || hold_writer) begin
            rw_valid <= 0;
            if (rst_dsp) slot = 0;
        end else if (slot < 256) begin
            rw_valid   <= 1;
            rw_first   <= slot == 0;
            rw_last    <= slot == 255;
            rw_channel <= channel_at(slot);
            rw_time    <= next_time;
            rw_epoch   <= epoch;
            rw_data    <= word_of(next_time, channel_at(slot), epoch);
            if (slot == 255) next_time = next_time + 1;
        end else begin
            rw_valid <= 0;
            rw_first <= 0;
            rw_last  <= 0;
        end
    end

    // Engines: one outstanding fetch per port, checked word by word
    reg [3:0]  e_tag     [0:7];
    reg [7:0]  e_channel [0:7];
    reg [39:0] e_time    [0:7];
    reg [7:0]  e_count   [0:7];
    reg [7:0]  e_epoch   [0:7];
    integer    e_got     [0:7];
    reg        e_busy    [0:7];
    reg        e_safe    [0:7];
    reg        e_fresh   [0:7];
    reg [39:0] e_valid_from [0:7];
    real       e_start   [0:7];
    reg        e_disturbed [0:7];
    integer    fetches_done = 0, fetches_timed_out = 0, words_good = 0, words_stale = 0, false_stale = 0;
    integer    safe_done = 0;
    reg        engines_on = 0;
    reg        engines_flat_out = 1;
    reg        positions_fresh = 0;
    reg        disturbing = 0;
    always @(posedge clk_eng) if (pos_eng_update && !disturbing) positions_fresh = 1;
    integer    p;
    reg [39:0] pick;
    reg [7:0]  count_pick;
    reg [39:0] span;

    initial for (p = 0; p < 8; p = p + 1) begin
        e_tag[p] = 0; e_busy[p] = 0; e_got[p] = 0; e_disturbed[p] = 0; e_safe[p] = 0;
    end

    always @(posedge clk_eng) begin
        fr_ready <= ($random(seed) & 15) != 0 ? 8'hff : 8'h00;
        for (p = 0; p < 8; p = p + 1) begin
            if (rst_eng) begin
                e_busy[p] = 0;
                fq_valid[p] <= 0;
            end else begin
                // Returned words
                if (fr_valid[p] && fr_ready[p]) begin
                    if (!e_busy[p] || fr_tag[4*p +: 4] != e_tag[p]) begin
                        // late or unknown word, discarded by tag
                    end else begin
                        if (fr_first[p] != (e_got[p] == 0)) begin
                            if (fr_first[p]) e_got[p] = 0;
                            else begin fail("fetch word out of order"); end
                        end
                        if (fr_stale[p]) begin
                            words_stale = words_stale + 1;
                            if (e_safe[p] && !e_disturbed[p]) begin
                                false_stale = false_stale + 1;
                                fail("stale flag on a safe fetch");
                            end
                        end else if (e_fresh[p] && e_time[p] + e_got[p] < e_valid_from[p]) begin
                            fail("word before valid-from served as valid");
                        end else if (fr_data[36*p +: 36] !== word_of(e_time[p] + e_got[p], e_channel[p], e_epoch[p])) begin
                            fail("fetched word wrong");
                            $display("    port %0d time %h channel %h got %h want %h", p, e_time[p] + e_got[p],
                                e_channel[p], fr_data[36*p +: 36], word_of(e_time[p] + e_got[p], e_channel[p], e_epoch[p]));
                        end else
                            words_good = words_good + 1;
                        e_got[p] = e_got[p] + 1;
                        if (fr_last[p] != (e_got[p] == e_count[p])) fail("last mark wrong");
                        if (fr_last[p]) begin
                            e_busy[p] = 0;
                            fetches_done = fetches_done + 1;
                            if (e_safe[p] && !e_disturbed[p]) safe_done = safe_done + 1;
                        end
                    end
                end

                // Timeout after 100 us
                if (e_busy[p] && $realtime - e_start[p] > 100000.0) begin
                    e_busy[p] = 0;
                    fetches_timed_out = fetches_timed_out + 1;
                    if (!e_disturbed[p]) fail("fetch timed out without a reset");
                end

                // New requests
                if (fq_valid[p] && fq_ready[p]) begin
                    fq_valid[p] <= 0;
                end else if (!e_busy[p] && !fq_valid[p] && engines_on && pos_eng_committed > pos_eng_valid_from + 8 &&
                             (engines_flat_out || ($random(seed) & 63) == 0)) begin
                    span       = pos_eng_committed - pos_eng_valid_from;
                    count_pick = 1 + ($random(seed) & 127);
                    if (span > count_pick + 4 && ($random(seed) & 7) != 0) begin
                        pick = pos_eng_committed - count_pick - 2 - (($random(seed) & 32'h7fffffff) % (span - count_pick - 3 > 3000 ? 3000 : span - count_pick - 3));
                        e_safe[p] = positions_fresh;
                    end else begin
                        pick = ($random(seed) & 1) ? pos_eng_committed - 3 : pos_eng_valid_from - 5;
                        e_safe[p] = 0;
                    end
                    e_tag[p]     = e_tag[p] + 1;
                    e_fresh[p]   = positions_fresh;
                    e_valid_from[p] = pos_eng_valid_from;
                    e_channel[p] = $random(seed);
                    e_time[p]    = pick;
                    e_count[p]   = count_pick;
                    e_epoch[p]   = pos_eng_epoch;
                    e_got[p]     = 0;
                    e_busy[p]    = 1;
                    e_start[p]   = $realtime;
                    e_disturbed[p] = 0;
                    fq_valid[p]  <= 1;
                    fq_tag[4*p +: 4]      <= e_tag[p];
                    fq_channel[8*p +: 8]  <= e_channel[p];
                    fq_time[40*p +: 40]   <= pick;
                    fq_count[8*p +: 8]    <= count_pick;
                end
            end
        end
    end

    // Snapshots on clk_mem
    reg         s_busy = 0, s_safe = 0, s_disturbed = 0;
    reg  [7:0]  s_channel, s_count, s_epoch;
    reg  [39:0] s_time;
    integer     s_got = 0, snap_words = 0, snaps_done = 0;
    reg         snaps_on = 0;

    always @(posedge clk_mem) begin
        if (rst_mem) begin
            s_busy   = 0;
            sq_valid <= 0;
        end else begin
            if (sr_valid) begin
                if (!s_busy) fail("snapshot word without a request");
                else begin
                    if (sr_first != (s_got == 0)) fail("snapshot first mark wrong");
                    if (sr_stale) begin
                        if (s_safe && !s_disturbed) fail("stale flag on a safe snapshot");
                    end else if (sr_data !== word_of(s_time + s_got, s_channel, s_epoch))
                        fail("snapshot word wrong");
                    s_got = s_got + 1;
                    snap_words = snap_words + 1;
                    if (sr_last != (s_got == s_count)) fail("snapshot last mark wrong");
                    if (sr_last) begin s_busy = 0; snaps_done = snaps_done + 1; end
                end
            end
            if (sq_valid && sq_ready) sq_valid <= 0;
            else if (!s_busy && !sq_valid && snaps_on && pos_mem_committed > pos_mem_valid_from + 20) begin
                s_count   = 12;
                s_channel = $random(seed);
                s_time    = pos_mem_committed - 15;
                s_epoch   = pos_mem_epoch;
                s_safe    = !disturbing;
                s_disturbed = 0;
                s_got     = 0;
                s_busy    = 1;
                sq_valid   <= 1;
                sq_channel <= s_channel;
                sq_time    <= s_time;
                sq_count   <= s_count;
            end
        end
    end

    // Reset of one domain, marking the work it disturbs
    task disturb_all;
        begin
            positions_fresh = 0;
            for (p = 0; p < 8; p = p + 1) e_disturbed[p] = 1;
            s_disturbed = 1;
        end
    endtask

    task reset_domain(input integer which, input real length);
        begin
            disturbing = 1;
            $display("%t reset of domain %0d", $time, which);
            disturb_all;
            case (which)
                0: begin @(posedge clk_dsp) rst_dsp <= 1; #(length); @(posedge clk_dsp) rst_dsp <= 0; end
                1: begin @(posedge clk_eng) rst_eng <= 1; #(length); @(posedge clk_eng) rst_eng <= 0; end
                2: begin mem_reset_recent = 1; @(posedge clk_mem) rst_mem <= 1; #(length); @(posedge clk_mem) rst_mem <= 0; end
            endcase
            #3000 disturb_all;
            disturbing = 0;
            #3000 mem_reset_recent = 0;
        end
    endtask

    // Register access to unit 3 on clk_mem, by word address
    reg [31:0] register_value;
    task register_access(input write, input [11:0] address, input [31:0] data);
        begin
            @(posedge clk_mem);
            rg_request <= 1; rg_write <= write; rg_address <= address; rg_write_data <= data;
            @(posedge clk_mem) rg_request <= 0;
            while (!rg_reply) @(posedge clk_mem);
            register_value = rg_read_data;
        end
    endtask

    task register_check(input [11:0] address, input [31:0] expected);
        begin
            register_access(0, address, 0);
            if (register_value !== expected) begin
                fail("register read wrong");
                $display("    word %0d read %h, expected %h", address, register_value, expected);
            end
        end
    endtask

    task register_sweep;
        begin
            disturbing = 1;
            disturb_all;
            hold_writer = 1;
            #20000;
            register_check(0, dut.controller.committed[31:0]);
            register_check(1, {24'd0, dut.controller.committed[39:32]});
            register_check(2, dut.controller.pos_valid_from[31:0]);
            register_check(3, {24'd0, dut.controller.pos_valid_from[39:32]});
            register_check(4, {23'd0, dut.controller.range_valid, dut.controller.epoch});
            register_check(5, dut.controller.words_written);
            register_check(8, {16'd0, dut.controller.gap_count});
            register_check(9, {25'd0, 7'd58});
            register_check(10, 0);
            hold_writer = 0;
            #3000 disturb_all;
            disturbing = 0;
        end
    endtask

    // A new tap count moves every data delay to it, and reads in the
    // meantime are marked stale.
    task tap_change(input [6:0] taps);
        begin
            disturbing = 1;
            disturb_all;
            register_access(1, 9, taps);
            #2000;
            while (dut.pins.delay_adjusting) @(posedge clk_mem);
            if (dut.pins.pin[0].delay.taps != taps || dut.pins.pin[35].delay.taps != taps)
                fail("data delay not at the written tap count");
            register_check(9, {25'd0, taps});
            #3000 disturb_all;
            disturbing = 0;
        end
    endtask

    // Watchdog, so that a stalled fetch port cannot hang the run
    initial begin
        #((RUN_US + 500) * 1000.0);
        $display("FAIL tb_sram (still running at %0d us)", RUN_US + 500);
        $finish;
    end

    real    t0;
    integer read_start, read_end;

    initial begin
        if ($test$plusargs("vcd")) begin $dumpfile("tb_sram.vcd"); $dumpvars(0, tb_sram); end
        #200;
        rst_mem = 0; rst_eng = 0; rst_dsp = 0;
        #50000 engines_on = 1; snaps_on = 1;

        // Read rate with every port busy
        #100000;
        read_start = dut.controller.words_read;
        t0 = $realtime;
        #100000;
        read_end = dut.controller.words_read;
        $display("cycles %0d: read_ready %0d, reads %0d, writes %0d, write waiting %0d, entries waiting %0d",
            cycles, ready_cycles, read_cycles, write_cycles, wq_cycles, entry_cycles);
        $display("reads %0.1f Mwords/s with writes at 51.2 Mwords/s", (read_end - read_start) / ($realtime - t0) * 1000.0);
        if ((read_end - read_start) / ($realtime - t0) * 1000.0 < 34.8) fail("read rate under 34.8 Mwords/s");

        // Short run at a timing corner: registers and a tap change, then stop
        if ($test$plusargs("short")) begin
            register_sweep;
            tap_change(7'd62);
            tap_change(7'd58);
            #20000;
            if (sram.errors != 0) fail("SRAM model errors");
            if (safe_done < 10) fail("too few fetches completed");
            $display("corner %0s: fetches %0d (%0d safe), words good %0d stale %0d, snapshots %0d", corner,
                fetches_done, safe_done, words_good, words_stale, snaps_done);
            if (errors == 0) $display("PASS tb_sram");
            else $display("FAIL tb_sram (%0d errors)", errors);
            $finish;
        end
        engines_flat_out = 0;
        #20000;
        for (p = 0; p < 8; p = p + 1) e_disturbed[p] = 1;
        #110000;
        read_start = snap_words;
        t0 = $realtime;
        #100000;
        $display("snapshot words %0.1f Mwords/s", (snap_words - read_start) / ($realtime - t0) * 1000.0);
        if ((snap_words - read_start) / ($realtime - t0) * 1000.0 > 25.5) fail("snapshot rate over 25 Mwords/s");

        register_sweep;

        // clk_mem alone during fetches and a snapshot
        while (!(s_busy && e_busy[2] && e_got[2] > 0)) @(posedge clk_mem);
        reset_domain(2, 1000.0);
        #100000;

        // clk_eng alone in mid-fetch
        while (!(e_busy[5] && e_got[5] > 3)) @(posedge clk_eng);
        reset_domain(1, 200.0);
        #100000;

        // clk_dsp alone, then a gap in the ring and an epoch change
        reset_domain(0, 10000.0);
        #100000;
        disturb_all;
        hold_writer = 1; #20000 hold_writer = 0;
        #100000;
        disturb_all;
        @(posedge clk_dsp) begin next_time = 40'd0; epoch = epoch + 1; end
        #3000 disturb_all;
        #(RUN_US * 1000.0 - 1030000.0);

        if (drops != drops_allowed) fail("ring word refused while clk_mem ran");
        if (sram.errors != 0) fail("SRAM model errors");
        if (safe_done < 100 || snaps_done < 10) fail("too few fetches completed");
        $display("fetches %0d (%0d safe), timed out %0d, words good %0d stale %0d, snapshots %0d, sram writes %0d reads %0d, drops %0d",
            fetches_done, safe_done, fetches_timed_out, words_good, words_stale, snaps_done, sram.writes, sram.reads, drops);
        if (errors == 0) $display("PASS tb_sram");
        else $display("FAIL tb_sram (%0d errors)", errors);
        $finish;
    end

endmodule
