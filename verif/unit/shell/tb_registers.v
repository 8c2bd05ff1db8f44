// Shell registers (unit 0): every word of the register table read and written by word address
`timescale 1ns/1ps
module tb_registers;

    reg clk = 0;
    always #4 clk = !clk;
    reg rst = 1;

    reg         request = 0, write = 0;
    reg  [11:0] address = 0;
    reg  [31:0] write_data = 0;
    wire        reply;
    wire [31:0] read_data;

    wire        reset_command;
    wire [5:0]  reset_mask;
    wire [15:0] reset_length;
    wire [3:0]  led;
    wire [7:0]  fe_control;
    wire        phy_reset_request;
    wire        adc_spi_sclk, adc_spi_mosi, adc_spi_cs_n, fe_spi_sclk, fe_spi_mosi, fe_spi_cs_n;
    wire        phy_mdc, phy_mdio_out, phy_mdio_drive, flash_clock, flash_cs_n, flash_mosi;

    localparam [87:0] PPS = {8'h2a, 32'h0000_0007, 48'h1234_5678_9abc};

    shell_registers dut (
        .clk(clk), .rst(rst),
        .request(request), .write(write), .address(address), .write_data(write_data),
        .reply(reply), .read_data(read_data),
        .reset_command(reset_command), .reset_mask(reset_mask), .reset_length(reset_length),
        .reset_state(6'h05), .adc_clock_good(1'b1), .adc_lock(1'b1), .pps_good(1'b0), .epoch(8'h2a),
        .adc_losses(16'd3), .boot_number(32'hb007_0001), .pps_latch(PPS), .boot_ready(1'b1),
        .led(led), .fe_control(fe_control), .phy_reset_request(phy_reset_request),
        .adc_spi_sclk(adc_spi_sclk), .adc_spi_mosi(adc_spi_mosi), .adc_spi_cs_n(adc_spi_cs_n), .adc_spi_miso(1'b1),
        .fe_spi_sclk(fe_spi_sclk), .fe_spi_mosi(fe_spi_mosi), .fe_spi_cs_n(fe_spi_cs_n),
        .phy_mdc(phy_mdc), .phy_mdio_out(phy_mdio_out), .phy_mdio_drive(phy_mdio_drive), .phy_mdio_in(1'b1),
        .flash_clock(flash_clock), .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi), .flash_miso(1'b0));

    integer errors = 0;
    reg [31:0] value;
    reg        command_seen = 0;
    reg [5:0]  command_mask;
    always @(posedge clk)
        if (reset_command) begin
            command_seen <= 1;
            command_mask <= reset_mask;
        end

    task access(input is_write, input [11:0] word, input [31:0] data);
        integer wait_cycles;
        begin
            @(posedge clk);
            request <= 1; write <= is_write; address <= word; write_data <= data;
            @(posedge clk) request <= 0;
            wait_cycles = 0;
            while (!reply && wait_cycles < 32) begin @(posedge clk); wait_cycles = wait_cycles + 1; end
            if (!reply) begin errors = errors + 1; $display("ERROR no reply at word %0d", word); end
            value = read_data;
            repeat (2) @(posedge clk);
        end
    endtask

    task check(input [11:0] word, input [31:0] expected);
        begin
            access(0, word, 0);
            if (value !== expected) begin
                errors = errors + 1;
                $display("ERROR word %0d (0x%03h) read %h, expected %h", word, word, value, expected);
            end
        end
    endtask

    integer k;
    initial begin
        #100 rst = 0;
        #100;

        // Read-only words and reset values
        check(0, 32'h5348454c);
        check(1, {10'd0, 6'h05, 8'h2a, 4'd0, 1'b1, 1'b1, 1'b0, 1'b1});
        check(3, 32'd64);
        check(4, 32'd3);
        check(5, 32'd7);
        check(6, 32'h5678_9abc);
        check(7, {8'd0, 8'h2a, 16'h1234});
        check(8, 32'hb007_0001);
        check(14, 32'd24);
        check(15, 32'd32);
        check(25, 32'd0);

        // Read and write words
        access(1, 3, 32'd200);    check(3, 32'd200);
        access(1, 9, 32'h5);      check(9, 32'h5);
        if (led !== 4'b0101) begin errors = errors + 1; $display("ERROR LEDs %b", led); end
        access(1, 10, 32'ha5);    check(10, 32'ha5);
        if (fe_control !== 8'ha5) begin errors = errors + 1; $display("ERROR front-end control %h", fe_control); end
        access(1, 11, 32'h1);     check(11, 32'h1);
        access(1, 14, 32'd16);    check(14, 32'd16);
        access(1, 15, 32'd8);     check(15, 32'd8);

        // Reset command with its mask
        access(1, 2, 32'h06);
        if (!command_seen || command_mask !== 6'h06) begin errors = errors + 1; $display("ERROR reset command"); end

        // Unused words read zero, and so do the old byte offsets of unused words
        for (k = 26; k < 40; k = k + 1) check(k, 32'd0);
        check(12'h044, 32'd0);
        check(12'h100, 32'd0);

        if (errors == 0) $display("PASS tb_registers");
        else $display("FAIL tb_registers (%0d errors)", errors);
        $finish;
    end

endmodule
