// Four-state run of the image: no unknown or floating control output after reset
`timescale 1ns/1ps
module tb_fourstate;

    // Every domain leaves reset about 1.005 ms in, once the ADC clock has been good for 1 ms
    parameter real RELEASE_LIMIT_NS = 1500000.0;
    parameter real AFTER_RELEASE_NS = 50000.0;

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
    always #9.766 adc_dco = !adc_dco;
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

    // Output enables of the SRAM data pins and the values they drive
    wire [35:0] sram_tristate, sram_drive;
    genvar b;
    generate
        for (b = 0; b < 36; b = b + 1) begin : sram_pin
            assign sram_tristate[b] = dut.u_shell.sram.pins.pin[b].tristate_q;
            assign sram_drive[b]    = dut.u_shell.sram.pins.pin[b].out_q;
        end
    endgenerate

    integer changes = 0;
    integer failed_groups = 0;
    reg     finished = 1'b0;

    // Resets of the six domains
    wire [5:0] resets = {dut.u_shell.rst_adc, dut.rst_dsp, dut.rst_eng, dut.rst_mem, dut.rst_sys, dut.rst_rx};
    reg        released = 1'b0;

    always @(resets)
        if (!released && resets === 6'b000000) begin
            released = 1'b1;
            $display("fourstate: every reset released at %0.0f ns", $realtime);
        end

    // Every output pin and output enable, and what each bidirectional pin drives while enabled
    unknown_watch #("sram_clk", 1)      w_sram_clk (released, sram_clk);
    unknown_watch #("sram_address", 20) w_sram_address (released, sram_address);
    unknown_watch #("sram_ce_n", 1)     w_sram_ce_n (released, sram_ce_n);
    unknown_watch #("sram_we_n", 1)     w_sram_we_n (released, sram_we_n);
    unknown_watch #("sram_oe_n", 1)     w_sram_oe_n (released, sram_oe_n);
    unknown_watch #("sram_adsc_n", 1)   w_sram_adsc_n (released, sram_adsc_n);
    unknown_watch #("sram_data enable", 36) w_sram_enable (released, sram_tristate);
    unknown_watch #("sram_data driven", 36) w_sram_driven (released, sram_drive & ~sram_tristate);
    unknown_watch #("rgmii_txc", 1)     w_rgmii_txc (released, rgmii_txc);
    unknown_watch #("rgmii_tx_ctl", 1)  w_rgmii_tx_ctl (released, rgmii_tx_ctl);
    unknown_watch #("rgmii_txd", 4)     w_rgmii_txd (released, rgmii_txd);
    unknown_watch #("phy_mdc", 1)       w_phy_mdc (released, phy_mdc);
    unknown_watch #("phy_mdio enable", 1) w_mdio_enable (released, dut.u_shell.mdio_drive);
    unknown_watch #("phy_mdio driven", 1) w_mdio_driven (released, dut.u_shell.mdio_out & dut.u_shell.mdio_drive);
    unknown_watch #("phy_reset_n", 1)   w_phy_reset_n (released, phy_reset_n);
    unknown_watch #("adc_spi_sclk", 1)  w_adc_spi_sclk (released, adc_spi_sclk);
    unknown_watch #("adc_spi_mosi", 1)  w_adc_spi_mosi (released, adc_spi_mosi);
    unknown_watch #("adc_spi_cs_n", 1)  w_adc_spi_cs_n (released, adc_spi_cs_n);
    unknown_watch #("fe_spi_sclk", 1)   w_fe_spi_sclk (released, fe_spi_sclk);
    unknown_watch #("fe_spi_mosi", 1)   w_fe_spi_mosi (released, fe_spi_mosi);
    unknown_watch #("fe_spi_cs_n", 1)   w_fe_spi_cs_n (released, fe_spi_cs_n);
    unknown_watch #("fe_control", 8)    w_fe_control (released, fe_control);
    unknown_watch #("led", 4)           w_led (released, led);
    unknown_watch #("flash_cs_n", 1)    w_flash_cs_n (released, flash_cs_n);
    unknown_watch #("flash_mosi", 1)    w_flash_mosi (released, flash_mosi);
    unknown_watch #("flash clock", 1)   w_flash_clock (released, dut.u_shell.flash_clock_pin.mclk);

    initial begin
        #(RELEASE_LIMIT_NS);
        if (!released) begin
            $display("FAIL resets still asserted at %0.0f ns: %b", $realtime, resets);
            $fatal(1, "fourstate check failed");
        end
    end

    always #250000.0 $display("fourstate: %0.0f us", $realtime / 1000.0);

    initial begin
        wait (released);
        #(AFTER_RELEASE_NS);
        finished = 1'b1;
        #0.001;
        $display("fourstate: %0d output changes, %0d pins or groups unknown in the %0.0f ns after release",
                 changes, failed_groups, AFTER_RELEASE_NS);
        if (failed_groups != 0 || changes < 100)
            $fatal(1, "fourstate check failed");
        $display("PASSED fourstate");
        $finish;
    end

endmodule

// Reports a pin or group of pins the first time it is unknown once checking is on
module unknown_watch #(
    parameter NAME  = "",
    parameter WIDTH = 1
) (
    input wire             check,
    input wire [WIDTH-1:0] value
);

    integer unknown = 0;
    real    last_ns = 0.0;

    always @(value or check) begin
        if (check)
            tb_fourstate.changes = tb_fourstate.changes + 1;
        if (check && ^value === 1'bx) begin
            if (unknown == 0) begin
                $display("FAIL %0.0f ns: %0s unknown (%b)", $realtime, NAME, value);
                tb_fourstate.failed_groups = tb_fourstate.failed_groups + 1;
            end
            unknown = unknown + 1;
            last_ns = $realtime;
        end
    end

    always @(posedge tb_fourstate.finished)
        if (unknown != 0)
            $display("     %0s unknown at %0d of its changes, the last at %0.0f ns, now %b", NAME, unknown, last_ns, value);

endmodule
