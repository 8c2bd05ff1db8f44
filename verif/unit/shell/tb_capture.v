// ADC capture, sample FIFO and index reassembly, PPS latch, and resets of each side
`timescale 1ns/1ps
module tb_capture;

    reg clk_adc = 0, clk_dsp = 0;
    always #9.765625 clk_adc = !clk_adc;
    always #4.8828125 clk_dsp = !clk_dsp;
    reg rst_adc = 1, rst_dsp = 1;
    reg [7:0] epoch_sys = 8'd7;
    reg pps = 0;

    // ADC: I changes a quarter period before the rising DCO edge, Q a quarter before the falling edge
    function [11:0] i_of(input [47:0] n); i_of = n[11:0] ^ 12'ha5c; endfunction
    function [11:0] q_of(input [47:0] n); q_of = n[23:12] ^ n[11:0]; endfunction
    reg  [11:0] adc_data = 0;
    reg  [47:0] adc_n = 0;
    always @(posedge clk_adc) begin
        #4.88 adc_data = q_of(adc_n);
        #9.77 adc_n = adc_n + 1; adc_data = i_of(adc_n);
    end

    wire [11:0] sample_i, sample_q;
    adc_io pins (.clk_adc(clk_adc), .adc_data(adc_data), .sample_i(sample_i), .sample_q(sample_q));

    wire        fifo_valid, fifo_ready, read_valid;
    wire [35:0] fifo_word, read_word;
    wire        pps_valid;
    wire [87:0] pps_latch;
    wire        heartbeat;

    adc_capture capture (
        .clk(clk_adc), .rst(rst_adc), .sample_i(sample_i), .sample_q(sample_q), .epoch_sys(epoch_sys),
        .pps_pin(pps), .fifo_valid(fifo_valid), .fifo_word(fifo_word),
        .pps_valid(pps_valid), .pps_ready(1'b1), .pps_latch(pps_latch), .heartbeat(heartbeat));

    /* verilator lint_off PINCONNECTEMPTY */
    cdc_fifo #(.WIDTH(36), .DEPTH_LOG2(9)) sample_fifo (
        .wr_clk(clk_adc), .wr_rst(rst_adc), .wr_valid(fifo_valid), .wr_ready(fifo_ready), .wr_data(fifo_word),
        .rd_clk(clk_dsp), .rd_rst(rst_dsp), .rd_valid(read_valid), .rd_ready(1'b1), .rd_data(read_word));
    /* verilator lint_on PINCONNECTEMPTY */

    wire        smp_valid;
    wire [11:0] smp_i, smp_q;
    wire [47:0] smp_index;
    wire [7:0]  smp_epoch;

    sample_reader reader (
        .clk(clk_dsp), .rst(rst_dsp), .fifo_valid(read_valid), .fifo_word(read_word),
        .smp_valid(smp_valid), .smp_i(smp_i), .smp_q(smp_q), .smp_index(smp_index), .smp_epoch(smp_epoch));

    integer errors = 0, samples = 0, restarts = 0;
    reg [47:0] expect_index = 0;
    reg        expect_known = 0;
    reg [47:0] base = 0;       // ADC sample number at index zero
    reg        dsp_restart = 0;

    // Every sample carries its index and epoch, in order
    real quiet_until = 0.0;
    integer latency = -1000;
    always @(posedge clk_dsp) if (smp_valid && $realtime > quiet_until) begin
        samples = samples + 1;
        if (expect_known && smp_index != expect_index) begin
            errors = errors + 1;
            if (errors < 10) $display("%t index %0d, expected %0d", $time, smp_index, expect_index);
        end
        if (!expect_known) begin
            restarts = restarts + 1;
            if (!dsp_restart && smp_index != 0) begin
                errors = errors + 1;
                $display("%t first index after a capture reset is %0d", $time, smp_index);
            end
            if (!dsp_restart) begin
                if (latency == -1000) latency = adc_n - base;
                if (adc_n - base != latency) begin
                    errors = errors + 1;
                    $display("%t capture latency %0d, was %0d", $time, adc_n - base, latency);
                end
            end
        end
        if (smp_epoch != epoch_sys) begin errors = errors + 1; $display("%t epoch %0d", $time, smp_epoch); end
        if (smp_i != i_of(base + smp_index) || smp_q != q_of(base + smp_index)) begin
            errors = errors + 1;
            if (errors < 10) $display("%t sample %h %h, expected %h %h", $time, smp_i, smp_q,
                i_of(base + smp_index), q_of(base + smp_index));
        end
        expect_index = smp_index + 1;
        expect_known = 1;
    end

    // The PPS latch must sit a fixed number of samples after the edge
    integer pps_offset = -1000, latches = 0, pps_low = 1000, pps_high = -1000;
    reg [47:0] adc_at_edge;
    reg [31:0] expect_count = 1;
    always @(posedge pps) adc_at_edge = adc_n;
    always @(posedge clk_adc) if (pps_valid && !rst_adc && pps_latch[47:0] != 0) begin : latch
        integer offset;
        offset = pps_latch[47:0] + base - adc_at_edge;
        if (pps_offset == -1000) pps_offset = offset;
        if (offset < pps_low) pps_low = offset;
        if (offset > pps_high) pps_high = offset;
        // An edge is quantized to one sample, so two neighbouring offsets are allowed
        if (offset < pps_offset - 1 || offset > pps_offset + 1 || pps_latch[79:48] != expect_count || pps_latch[87:80] != epoch_sys) begin
            errors = errors + 1;
            $display("%t PPS latch offset %0d count %0d epoch %0d", $time, offset, pps_latch[79:48], pps_latch[87:80]);
        end
        expect_count = expect_count + 1;
        latches = latches + 1;
        wait (!pps_valid || rst_adc);
    end

    task pulse_pps; begin #(($random & 255) + 1.3) pps = 1; #200 pps = 0; end endtask

    initial begin
        #300;
        @(posedge clk_dsp) rst_dsp <= 0;
        #100 @(posedge clk_adc) rst_adc <= 0;
        @(posedge clk_adc) base = adc_n + 1;
        #20000 pulse_pps; #15000 pulse_pps; #20000 pulse_pps;

        // Capture reset: index restarts at zero with a new epoch
        @(posedge clk_adc) rst_adc <= 1;
        quiet_until = $realtime + 200.0;
        expect_known = 0; dsp_restart = 0; expect_count = 1;
        #500 epoch_sys = epoch_sys + 1;
        #500 @(posedge clk_adc) rst_adc <= 0;
        @(posedge clk_adc) base = adc_n + 1;
        #20000 pulse_pps; #20000 pulse_pps;

        // Sample reader reset alone: output resumes mid-stream
        @(posedge clk_dsp) rst_dsp <= 1;
        quiet_until = $realtime + 200.0;
        expect_known = 0; dsp_restart = 1;
        #300 @(posedge clk_dsp) rst_dsp <= 0;
        #30000 pulse_pps;
        #10000;

        if (samples < 5000 || restarts != 3 || latches != 6 || pps_high - pps_low > 1) begin
            errors = errors + 1;
            $display("samples %0d restarts %0d latches %0d", samples, restarts, latches);
        end
        if (errors == 0) $display("PASS tb_capture (%0d samples, PPS offset %0d)", samples, pps_offset);
        else $display("FAIL tb_capture (%0d errors)", errors);
        $finish;
    end

endmodule
