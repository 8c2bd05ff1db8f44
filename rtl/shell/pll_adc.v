// ADC PLL: 51.2 MHz DCO in, VCO 614.4 MHz, clk_dsp, clk_adc, clk_eng and clk_mem out
module pll_adc #(
    parameter integer ADC_COARSE = 0,
    parameter integer ADC_FINE   = 0
) (
    input  wire dco,
    output wire clk_dsp,
    output wire clk_adc,
    output wire clk_eng,
    output wire clk_mem,
    output wire locked
);

    // clk_dsp is the feedback, so the other outputs keep a fixed phase to the
    // DCO. ADC_COARSE and ADC_FINE shift clk_adc in VCO periods (1.63 ns)
    // and eighths of one.
    /* verilator lint_off PINCONNECTEMPTY */
    (* FREQUENCY_PIN_CLKI = "51.2", FREQUENCY_PIN_CLKOP = "102.4", FREQUENCY_PIN_CLKOS = "51.2",
       FREQUENCY_PIN_CLKOS2 = "76.8", FREQUENCY_PIN_CLKOS3 = "122.88", ICP_CURRENT = "12",
       LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"), .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(1), .CLKFB_DIV(2), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(6), .CLKOP_CPHASE(5), .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(12), .CLKOS_CPHASE(11 + ADC_COARSE), .CLKOS_FPHASE(ADC_FINE),
        .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(8), .CLKOS2_CPHASE(7), .CLKOS2_FPHASE(0),
        .CLKOS3_ENABLE("ENABLED"), .CLKOS3_DIV(5), .CLKOS3_CPHASE(4), .CLKOS3_FPHASE(0)
    ) pll (
        .CLKI(dco), .CLKFB(clk_dsp), .CLKOP(clk_dsp), .CLKOS(clk_adc), .CLKOS2(clk_eng), .CLKOS3(clk_mem),
        .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1),
        .PHASESTEP(1'b1), .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0), .LOCK(locked),
        .INTLOCK(), .REFCLK(), .CLKINTFB());
    /* verilator lint_on PINCONNECTEMPTY */

endmodule
