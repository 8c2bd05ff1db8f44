// Stand-in for decode_top with the same pins, for bringing up the harness alone
`timescale 1ns/1ps
module standin_top (
    input  wire        adc_dco,
    input  wire [11:0] adc_data,

    output wire        sram_clk,
    output wire [19:0] sram_address,
    inout  wire [35:0] sram_data,
    output wire        sram_ce_n,
    output wire        sram_we_n,
    output wire        sram_oe_n,
    output wire        sram_adsc_n,

    input  wire        osc_25mhz,
    input  wire        gps_pps,

    input  wire        rgmii_rxc,
    input  wire        rgmii_rx_ctl,
    input  wire [3:0]  rgmii_rxd,
    output wire        rgmii_txc,
    output wire        rgmii_tx_ctl,
    output wire [3:0]  rgmii_txd,
    output wire        phy_mdc,
    inout  wire        phy_mdio,
    output wire        phy_reset_n,

    output wire        adc_spi_sclk,
    output wire        adc_spi_mosi,
    output wire        adc_spi_cs_n,
    input  wire        adc_spi_miso,
    output wire        fe_spi_sclk,
    output wire        fe_spi_mosi,
    output wire        fe_spi_cs_n,
    output wire [7:0]  fe_control,
    output wire [3:0]  led,

    output wire        flash_cs_n,
    output wire        flash_mosi,
    input  wire        flash_miso
);

    // Capture on the DCO itself
    wire [11:0] rise, fall;
    genvar b;
    generate
        for (b = 0; b < 12; b = b + 1) begin : adc_pin
            IDDRX1F capture (.D(adc_data[b]), .SCLK(adc_dco), .RST(1'b0), .Q0(rise[b]), .Q1(fall[b]));
        end
    endgenerate

    reg [7:0]  start = 8'd0;
    reg        running = 1'b0;
    reg [19:0] index = 20'd0;
    always @(posedge adc_dco) begin
        if (start != 8'd200)
            start <= start + 8'd1;
        running <= start == 8'd200;
        if (running)
            index <= index + 20'd1;
    end

    // Bus pattern per 8 samples: four writes, a read of a word written 64 samples ago, three idle
    wire [2:0] phase = index[2:0];
    wire       do_write = running && !index[2];
    // flash_miso low moves the read next to the writes, adc_spi_miso high reads ahead of the writes
    wire [2:0] read_phase = flash_miso ? 3'd4 : 3'd7;
    wire       do_read  = running && phase == read_phase && index >= 20'd128;
    wire [35:0] sample_word = {index[11:0], rise, fall};

    reg [35:0] history [0:63];
    reg [35:0] expect_q [0:3];
    reg [3:0]  check_q = 4'd0;
    reg        error = 1'b0;
    reg [15:0] checks = 16'd0;
    wire [35:0] read_data;

    always @(posedge adc_dco) begin
        if (do_write)
            history[index[7:2] & 6'h3f] <= sample_word;
        check_q <= {check_q[2:0], do_read};
        expect_q[0] <= history[{index[7:3], 1'b0} - 6'd16];
        expect_q[1] <= expect_q[0];
        expect_q[2] <= expect_q[1];
        expect_q[3] <= expect_q[2];
        if (check_q[2]) begin
            checks <= checks + 16'd1;
            if (read_data != expect_q[2])
                error <= 1'b1;
        end
    end

    wire [19:0] read_address = adc_spi_miso ? index + 20'd64 : {index[19:3], 3'b011} - 20'd64;
    sram_io io (
        .clk(adc_dco), .io_select(do_write || do_read), .io_write(do_write),
        .io_address(do_write ? index : read_address), .io_write_data(sample_word), .io_read_data(read_data),
        .sram_clk(sram_clk), .sram_address(sram_address), .sram_data(sram_data),
        .sram_ce_n(sram_ce_n), .sram_we_n(sram_we_n), .sram_oe_n(sram_oe_n), .sram_adsc_n(sram_adsc_n)
    );

    // RGMII echo on the receive clock
    wire [3:0] rx_low, rx_high;
    wire       rx_dv, rx_err;
    generate
        for (b = 0; b < 4; b = b + 1) begin : rx_pin
            IDDRX1F capture (.D(rgmii_rxd[b]), .SCLK(rgmii_rxc), .RST(1'b0), .Q0(rx_low[b]), .Q1(rx_high[b]));
        end
    endgenerate
    IDDRX1F capture_control (.D(rgmii_rx_ctl), .SCLK(rgmii_rxc), .RST(1'b0), .Q0(rx_dv), .Q1(rx_err));

    reg [3:0] tx_low = 4'd0, tx_high = 4'd0;
    reg       tx_en = 1'b0;
    always @(posedge rgmii_rxc) begin
        tx_low  <= rx_low;
        tx_high <= rx_high;
        tx_en   <= rx_dv;
    end
    generate
        for (b = 0; b < 4; b = b + 1) begin : tx_pin
            ODDRX1F drive (.SCLK(rgmii_rxc), .RST(1'b0), .D0(tx_low[b]), .D1(tx_high[b]), .Q(rgmii_txd[b]));
        end
    endgenerate
    ODDRX1F drive_control (.SCLK(rgmii_rxc), .RST(1'b0), .D0(tx_en), .D1(tx_en), .Q(rgmii_tx_ctl));
    ODDRX1F drive_clock (.SCLK(rgmii_rxc), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));

    assign phy_mdc = 1'b0;
    assign phy_mdio = 1'bz;
    assign phy_reset_n = running;
    assign led = {checks[15], running, 1'b0, error};
    assign adc_spi_sclk = 1'b0;
    assign adc_spi_mosi = 1'b0;
    assign adc_spi_cs_n = 1'b1;
    assign fe_spi_sclk = 1'b0;
    assign fe_spi_mosi = 1'b0;
    assign fe_spi_cs_n = 1'b1;
    assign fe_control = 8'd0;
    assign flash_cs_n = 1'b1;
    assign flash_mosi = 1'b0;

endmodule
