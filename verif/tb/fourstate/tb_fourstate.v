// Four-state run of the image: no unknown or floating control output once reset is over
`timescale 1ns/1ps
module tb_fourstate;

    parameter real SETTLED_NS = 20000.0;
    parameter real END_NS     = 40000.0;

    reg         adc_dco = 1'b0;
    reg  [11:0] adc_data = 12'd0;
    reg         osc_25mhz = 1'b0;
    reg         gps_pps = 1'b0;
    reg         rgmii_rxc = 1'b0;
    reg         rgmii_rx_ctl = 1'b0;
    reg  [3:0]  rgmii_rxd = 4'd0;
    wire [35:0] sram_data;
    wire        phy_mdio;
    wire        sram_clk, sram_ce_n, sram_we_n, sram_oe_n, sram_adsc_n;
    wire [19:0] sram_address;
    wire        rgmii_txc, rgmii_tx_ctl;
    wire [3:0]  rgmii_txd;
    wire        phy_mdc, phy_reset_n;
    wire        adc_spi_sclk, adc_spi_mosi, adc_spi_cs_n;
    wire        fe_spi_sclk, fe_spi_mosi, fe_spi_cs_n;
    wire [7:0]  fe_control;
    wire [3:0]  led;
    wire        flash_cs_n, flash_mosi;

    // Board clocks and noise on the ADC pins, changing away from the DCO edges
    always #9.765625 adc_dco = !adc_dco;
    always #20.0 osc_25mhz = !osc_25mhz;
    always #4.0 rgmii_rxc = !rgmii_rxc;
    always @(adc_dco) adc_data <= #4.0 $random;
    initial begin
        #1000.0 gps_pps = 1'b1;
        #100.0 gps_pps = 1'b0;
    end
    pullup (phy_mdio);

    // SRAM: 4K words are enough for a short run
    reg  [35:0] memory [0:4095];
    reg  [35:0] stage_1, stage_2;
    reg         read_1 = 1'b0, read_2 = 1'b0;
    integer     k;
    initial for (k = 0; k < 4096; k = k + 1) memory[k] = 36'd0;
    always @(posedge sram_clk) begin
        read_1 <= 1'b0;
        if (!sram_ce_n && !sram_adsc_n) begin
            if (!sram_we_n)
                memory[sram_address[11:0]] <= sram_data;
            else begin
                read_1 <= 1'b1;
                stage_1 <= memory[sram_address[11:0]];
            end
        end
        read_2 <= read_1;
        stage_2 <= stage_1;
    end
    assign #3.0 sram_data = (!sram_oe_n && read_2) ? stage_2 : 36'bz;

    decode_top dut (
        .adc_dco(adc_dco), .adc_data(adc_data),
        .sram_clk(sram_clk), .sram_address(sram_address), .sram_data(sram_data),
        .sram_ce_n(sram_ce_n), .sram_we_n(sram_we_n), .sram_oe_n(sram_oe_n), .sram_adsc_n(sram_adsc_n),
        .osc_25mhz(osc_25mhz), .gps_pps(gps_pps),
        .rgmii_rxc(rgmii_rxc), .rgmii_rx_ctl(rgmii_rx_ctl), .rgmii_rxd(rgmii_rxd),
        .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
        .phy_mdc(phy_mdc), .phy_mdio(phy_mdio), .phy_reset_n(phy_reset_n),
        .adc_spi_sclk(adc_spi_sclk), .adc_spi_mosi(adc_spi_mosi), .adc_spi_cs_n(adc_spi_cs_n),
        .adc_spi_miso(1'b0),
        .fe_spi_sclk(fe_spi_sclk), .fe_spi_mosi(fe_spi_mosi), .fe_spi_cs_n(fe_spi_cs_n),
        .fe_control(fe_control), .led(led),
        .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi), .flash_miso(1'b1)
    );

    // Control outputs, with the address and transmit data only while they are used
    wire [31:0] controls = {sram_clk, sram_ce_n, sram_we_n, sram_oe_n, sram_adsc_n, rgmii_txc, rgmii_tx_ctl,
                            phy_mdc, phy_reset_n, adc_spi_sclk, adc_spi_cs_n, fe_spi_sclk, fe_spi_cs_n,
                            flash_cs_n, led, fe_control, 6'd0};
    wire [23:0] qualified = {sram_ce_n ? 20'd0 : sram_address, rgmii_tx_ctl === 1'b0 ? 4'd0 : rgmii_txd};
    integer unknown = 0;
    integer changes = 0;

    always @(controls or qualified) begin
        changes = changes + 1;
        if ($realtime >= SETTLED_NS && (^controls === 1'bx || ^qualified === 1'bx)) begin
            unknown = unknown + 1;
            if (unknown <= 10)
                $display("FAIL %0t ns: unknown control output %b %b", $realtime, controls, qualified);
        end
    end

    initial begin
        #(END_NS);
        $display("fourstate: %0d control output changes, %0d unknown after %0.0f ns", changes, unknown, SETTLED_NS);
        if (unknown != 0 || changes < 100)
            $fatal(1, "fourstate check failed");
        $display("PASSED fourstate");
        $finish;
    end

endmodule
