// Shell registers (unit 0) on clk_sys, with the SPI, MDIO and flash engines
module shell_registers (
    input  wire        clk,
    input  wire        rst,

    input  wire        request,
    input  wire        write,
    input  wire [11:0] address,
    input  wire [31:0] write_data,
    output reg         reply,
    output reg  [31:0] read_data,

    // Reset controller and monitors
    output reg         reset_command,
    output wire [5:0]  reset_mask,
    output reg  [15:0] reset_length,
    input  wire [5:0]  reset_state,
    input  wire        adc_clock_good,
    input  wire        adc_lock,
    input  wire        pps_good,
    input  wire [7:0]  epoch,
    input  wire [15:0] adc_losses,
    input  wire [31:0] boot_number,
    input  wire [87:0] pps_latch,
    input  wire        boot_ready,

    // Pins
    output wire [3:0]  led,
    output reg  [7:0]  fe_control,
    output reg         phy_reset_request,
    output wire        adc_spi_sclk,
    output wire        adc_spi_mosi,
    output wire        adc_spi_cs_n,
    input  wire        adc_spi_miso,
    output wire        fe_spi_sclk,
    output wire        fe_spi_mosi,
    output wire        fe_spi_cs_n,
    output wire        phy_mdc,
    output wire        phy_mdio_out,
    output wire        phy_mdio_drive,
    input  wire        phy_mdio_in,
    output wire        flash_clock,
    output wire        flash_cs_n,
    output wire        flash_mosi,
    input  wire        flash_miso
);

    localparam [31:0] IDENTITY = 32'h5348454c;

    // Accesses are registered, then decoded into one strobe or select per
    // word, and the read data are taken from those registers, so no path
    // runs from the address through a decode into an engine or the hub.
    reg        request_q, write_q;
    reg [11:0] address_q;
    reg [31:0] data_q;

    always @(posedge clk or posedge rst)
        if (rst)
            request_q <= 1'b0;
        else
            request_q <= request;

    always @(posedge clk) begin
        write_q   <= write;
        address_q <= address;
        data_q    <= write_data;
    end

    // Decode, by word address
    reg [25:0] strobe;
    reg [25:0] select;
    reg        decoded;
    reg [31:0] wdata;

    integer k;
    always @(posedge clk or posedge rst)
        if (rst) begin
            strobe  <= 26'd0;
            select  <= 26'd0;
            decoded <= 1'b0;
        end else begin
            decoded <= request_q;
            for (k = 0; k < 26; k = k + 1) begin
                strobe[k] <= request_q && write_q && address_q == k[11:0];
                select[k] <= request_q && !write_q && address_q == k[11:0];
            end
        end

    always @(posedge clk)
        wdata <= data_q;

    reg  [3:0] led_register;
    reg  [5:0] adc_spi_bits;
    reg  [5:0] fe_spi_bits;

    assign reset_mask = wdata[5:0];
    assign led = {led_register[3:2], led_register[1] | pps_good, led_register[0] | adc_clock_good};

    // Engines
    wire        adc_spi_busy, fe_spi_busy, mdio_busy, flash_busy, flash_refused, flash_open;
    wire [31:0] adc_spi_rx, flash_rx;
    wire [15:0] mdio_rx;

    /* verilator lint_off PINCONNECTEMPTY */
    spi_master #(.HALF_PERIOD(8)) adc_spi (
        .clk(clk), .rst(rst), .start(strobe[12]), .bits(adc_spi_bits), .hold(1'b0),
        .release_cs(1'b0), .tx(wdata), .busy(adc_spi_busy), .rx(adc_spi_rx),
        .sclk(adc_spi_sclk), .mosi(adc_spi_mosi), .cs_n(adc_spi_cs_n), .miso(adc_spi_miso));

    spi_master #(.HALF_PERIOD(8)) fe_spi (
        .clk(clk), .rst(rst), .start(strobe[13]), .bits(fe_spi_bits), .hold(1'b0),
        .release_cs(1'b0), .tx(wdata), .busy(fe_spi_busy), .rx(),
        .sclk(fe_spi_sclk), .mosi(fe_spi_mosi), .cs_n(fe_spi_cs_n), .miso(1'b0));
    /* verilator lint_on PINCONNECTEMPTY */

    mdio_master mdio (
        .clk(clk), .rst(rst), .start(strobe[16]),
        .read(wdata[28]), .phy(wdata[25:21]), .register(wdata[20:16]), .write_data(wdata[15:0]),
        .busy(mdio_busy), .read_data(mdio_rx),
        .mdc(phy_mdc), .mdio_out(phy_mdio_out), .mdio_drive(phy_mdio_drive), .mdio_in(phy_mdio_in));

    flash_access flash (
        .clk(clk), .rst(rst),
        .command(strobe[20] || strobe[21]), .with_address(strobe[20]),
        .command_word(strobe[20] ? wdata : {wdata[7:0], 24'd0}),
        .data(strobe[22] || strobe[23]),
        .data_bytes(strobe[22] ? 3'd1 : 3'd4), .data_word(wdata),
        .release_cs(strobe[24]), .clear(strobe[25]),
        .busy(flash_busy), .refused(flash_refused), .open(flash_open), .received(flash_rx),
        .flash_clock(flash_clock), .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi), .flash_miso(flash_miso));

    // Register file
    always @(posedge clk or posedge rst)
        if (rst) begin
            reply             <= 1'b0;
            reset_command     <= 1'b0;
            reset_length      <= 16'd64;
            led_register      <= 4'd0;
            fe_control        <= 8'd0;
            phy_reset_request <= 1'b0;
            adc_spi_bits      <= 6'd24;
            fe_spi_bits       <= 6'd32;
        end else begin
            reply         <= decoded;
            reset_command <= request_q && write_q && address_q == 12'd2;
            if (strobe[3])  reset_length      <= wdata[15:0];
            if (strobe[9])  led_register      <= wdata[3:0];
            if (strobe[10]) fe_control        <= wdata[7:0];
            if (strobe[11]) phy_reset_request <= wdata[0];
            if (strobe[14]) adc_spi_bits      <= wdata[5:0];
            if (strobe[15]) fe_spi_bits       <= wdata[5:0];
        end

    // Read data as an OR of selected words
    always @(posedge clk)
        read_data <=
            ({32{select[0]}}  & IDENTITY) |
            ({32{select[1]}}  & {10'd0, reset_state, epoch, 4'd0, boot_ready, adc_lock, pps_good, adc_clock_good}) |
            ({32{select[3]}}  & {16'd0, reset_length}) |
            ({32{select[4]}}  & {16'd0, adc_losses}) |
            ({32{select[5]}}  & pps_latch[79:48]) |
            ({32{select[6]}}  & pps_latch[31:0]) |
            ({32{select[7]}}  & {8'd0, pps_latch[87:80], pps_latch[47:32]}) |
            ({32{select[8]}}  & boot_number) |
            ({32{select[9]}}  & {28'd0, led_register}) |
            ({32{select[10]}} & {24'd0, fe_control}) |
            ({32{select[11]}} & {31'd0, phy_reset_request}) |
            ({32{select[12]}} & {adc_spi_busy, 7'd0, adc_spi_rx[23:0]}) |
            ({32{select[13]}} & {fe_spi_busy, 31'd0}) |
            ({32{select[14]}} & {26'd0, adc_spi_bits}) |
            ({32{select[15]}} & {26'd0, fe_spi_bits}) |
            ({32{select[16]}} & {mdio_busy, 15'd0, mdio_rx}) |
            ({32{select[22]}} & {24'd0, flash_rx[7:0]}) |
            ({32{select[23]}} & flash_rx) |
            ({32{select[25]}} & {29'd0, flash_open, flash_refused, flash_busy});

    wire unused = &{1'b0, adc_spi_rx[31:24], strobe[2], select[2], select[24:17], strobe[8:4], strobe[1:0], strobe[19:17]};

endmodule
