// Boot number over ten power-ups with the PHY's link-up spread over one old poll period: ten distinct values
`timescale 1ns/1ps
module tb_boot;

    // The PHY reset is shortened to 100 us, so the other times are scaled to it
    defparam dut.controller.PHY_RESET_CYCLES = 12500;

    reg osc = 0, running = 1;
    always #20 if (running) osc = !osc;

    reg       rxc = 0, rx_ctl = 0;
    reg [3:0] rxd = 0;
    reg       link = 0;
    wire      phy_mdio, phy_mdc, phy_reset_n;
    wire      mdio_drive = dut.mdio_drive;

    // PHY management: every bit read back shows the link state
    assign phy_mdio = mdio_drive ? 1'bz : link;

    wire [35:0] sram_data;

    shell dut (
        .adc_dco(1'b0), .adc_data(12'd0), .sram_data(sram_data),
        .osc_25mhz(osc), .gps_pps(1'b0),
        .rgmii_rxc(rxc), .rgmii_rx_ctl(rx_ctl), .rgmii_rxd(rxd),
        .phy_mdc(phy_mdc), .phy_mdio(phy_mdio), .phy_reset_n(phy_reset_n),
        .adc_spi_miso(1'b0), .flash_miso(1'b0),
        .rw_valid(1'b0), .rw_data(36'd0), .rw_channel(8'd0), .rw_time(40'd0), .rw_epoch(8'd0),
        .rw_first(1'b0), .rw_last(1'b0),
        .fq_valid(8'd0), .fq_tag(32'd0), .fq_channel(64'd0), .fq_time(320'd0), .fq_count(64'd0), .fr_ready(8'hff),
        .sq_valid(1'b0), .sq_channel(8'd0), .sq_time(40'd0), .sq_count(8'd0),
        .rq_valid(1'b0), .rq_data(8'd0), .rq_first(1'b0), .rq_last(1'b0), .rq_good(1'b0),
        .rq_host_ip(32'd0), .rq_host_port(16'd0), .rs_ready(1'b1),
        .rg_dsp_reply(16'd0), .rg_dsp_read_data(512'd0), .rg_eng_reply(16'd0), .rg_eng_read_data(512'd0),
        .rg_mem_reply(16'd0), .rg_mem_read_data(512'd0), .rg_sys_reply(16'd0), .rg_sys_read_data(512'd0),
        .gm_tx_en(1'b0), .gm_tx_er(1'b0), .gm_tx_data(8'd0));

    // RGMII frames: RXC runs only while a frame is sent, and data change
    // 2 ns after each RXC edge
    function [31:0] crc_byte(input [31:0] crc, input [7:0] data);
        integer i;
        begin
            crc_byte = crc;
            for (i = 0; i < 8; i = i + 1)
                crc_byte = (crc_byte >> 1) ^ (32'hedb88320 & {32{crc_byte[0] ^ data[i]}});
        end
    endfunction

    task send_byte(input [7:0] value, input valid);
        begin
            rxd = value[3:0]; rx_ctl = valid;
            #2 rxc = 1;
            #2 rxd = value[7:4];
            #2 rxc = 0;
            #2;
        end
    endtask

    integer seed = 11;
    task send_frame(input good);
        integer k;
        reg [31:0] crc;
        reg [7:0]  value;
        begin
            crc = 32'hffffffff;
            for (k = 0; k < 7; k = k + 1) send_byte(8'h55, 1);
            send_byte(8'hd5, 1);
            for (k = 0; k < 60; k = k + 1) begin
                value = $random(seed);
                crc = crc_byte(crc, value);
                send_byte(value, 1);
            end
            crc = ~crc ^ (good ? 32'd0 : 32'd1);
            for (k = 0; k < 4; k = k + 1) send_byte(crc[8*k +: 8], 1);
            for (k = 0; k < 12; k = k + 1) send_byte(8'h00, 0);
        end
    endtask

    // Power-ups: the link comes up 120 to 220 us after configuration and the
    // first frames follow it within 100 us, the first of them with a bad FCS.
    reg [31:0] boot [0:9];
    integer    power_up, other, errors = 0, wait_cycles;
    real       link_delay, frame_delay;

    // Watchdog, in case a PLL never locks
    initial begin
        #10000000;
        $display("FAIL tb_boot (still running at 10 ms)");
        $finish;
    end

    initial begin
        for (power_up = 0; power_up < 10; power_up = power_up + 1) begin
            running = 0; link = 0;
            #3000 running = 1;
            wait (dut.sys_locked);
            link_delay  = 120000.0 + (($random(seed) & 32'h7fffffff) % 100000);
            frame_delay = 2000.0 + (($random(seed) & 32'h7fffffff) % 100000);
            #(link_delay) link = 1;
            #(frame_delay);
            send_frame(0);
            #(($random(seed) & 32'h7fff) * 1.0);
            send_frame(1);
            wait_cycles = 0;
            while (dut.boot_number == 32'd0 && wait_cycles < 500) begin #1000; wait_cycles = wait_cycles + 1; end
            #2000;
            boot[power_up] = dut.boot_number;
            $display("power-up %0d: link after %0.1f us, boot number %h", power_up, link_delay / 1000.0, boot[power_up]);
            if (boot[power_up] == 32'd0) begin errors = errors + 1; $display("ERROR no boot number"); end
            if (boot[power_up][11:0] != 12'd1) begin errors = errors + 1; $display("ERROR endpoint reset count"); end
            for (other = 0; other < power_up; other = other + 1)
                if (boot[other] == boot[power_up]) begin
                    errors = errors + 1;
                    $display("ERROR boot number %h repeats power-up %0d", boot[power_up], other);
                end
        end
        if (errors == 0) $display("PASS tb_boot");
        else $display("FAIL tb_boot (%0d errors)", errors);
        $finish;
    end

endmodule
