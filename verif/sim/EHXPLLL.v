// Behavioural EHXPLLL: measures the CLKI period and makes each output from
// it with its divider and static phase. LOCK rises after 16 steady input
// periods and falls, with every output held low, when CLKI stops for two
// periods or its period moves by more than 1%.
`timescale 1ns/1ps
module EHXPLLL #(
    parameter integer CLKI_DIV      = 1,
    parameter integer CLKFB_DIV     = 1,
    parameter integer CLKOP_DIV     = 8,
    parameter integer CLKOS_DIV     = 8,
    parameter integer CLKOS2_DIV    = 8,
    parameter integer CLKOS3_DIV    = 8,
    parameter         CLKOP_ENABLE  = "ENABLED",
    parameter         CLKOS_ENABLE  = "DISABLED",
    parameter         CLKOS2_ENABLE = "DISABLED",
    parameter         CLKOS3_ENABLE = "DISABLED",
    parameter integer CLKOP_CPHASE  = 0,
    parameter integer CLKOS_CPHASE  = 0,
    parameter integer CLKOS2_CPHASE = 0,
    parameter integer CLKOS3_CPHASE = 0,
    parameter integer CLKOP_FPHASE  = 0,
    parameter integer CLKOS_FPHASE  = 0,
    parameter integer CLKOS2_FPHASE = 0,
    parameter integer CLKOS3_FPHASE = 0,
    parameter         FEEDBK_PATH   = "CLKOP",
    parameter         OUTDIVIDER_MUXA = "DIVA",
    parameter         OUTDIVIDER_MUXB = "DIVB",
    parameter         OUTDIVIDER_MUXC = "DIVC",
    parameter         OUTDIVIDER_MUXD = "DIVD",
    parameter         STDBY_ENABLE  = "DISABLED",
    parameter         DPHASE_SOURCE = "DISABLED",
    parameter         PLLRST_ENA    = "DISABLED",
    parameter         INTFB_WAKE    = "DISABLED"
) (
    input  wire CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
    input  wire STDBY, PLLWAKESYNC, RST, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
    output reg  CLKOP, CLKOS, CLKOS2, CLKOS3,
    output reg  LOCK,
    output wire INTLOCK, REFCLK, CLKINTFB
);

    // The feedback divider runs on the output named by FEEDBK_PATH
    localparam integer FEEDBACK_DIV = FEEDBK_PATH == "CLKOS"  ? CLKOS_DIV :
                                      FEEDBK_PATH == "CLKOS2" ? CLKOS2_DIV :
                                      FEEDBK_PATH == "CLKOS3" ? CLKOS3_DIV : CLKOP_DIV;

    real    last_edge, period, vco;
    integer steady;
    reg     running;

    initial begin
        CLKOP = 0; CLKOS = 0; CLKOS2 = 0; CLKOS3 = 0; LOCK = 0;
        last_edge = -1.0; period = 0.0; vco = 0.0; steady = 0; running = 0;
    end

    assign INTLOCK  = LOCK;
    assign REFCLK   = CLKI;
    assign CLKINTFB = 1'b0;

    always @(posedge CLKI) begin
        if (last_edge >= 0.0) begin
            if (period > 0.0 && ($realtime - last_edge > 1.01 * period || $realtime - last_edge < 0.99 * period))
                steady = 0;
            else
                steady = steady + 1;
            period = $realtime - last_edge;
        end
        last_edge = $realtime;
        if (steady >= 16 && !LOCK) begin
            vco     = period * CLKI_DIV / (CLKFB_DIV * FEEDBACK_DIV);
            running = 1;
            LOCK    = 1;
        end else if (steady < 16 && LOCK) begin
            LOCK    = 0;
            running = 0;
        end
    end

    // Loss of input
    always begin
        #(period > 0.0 ? 2.0 * period : 10.0);
        if (last_edge >= 0.0 && $realtime - last_edge > 2.0 * period && LOCK) begin
            LOCK    = 0;
            running = 0;
            steady  = 0;
        end
    end

    // Outputs: each starts at the lock edge, delayed by its phase in VCO periods
    task automatic generate_output(input integer div, input integer cphase, input integer fphase,
                                   input integer which);
        real delay;
        begin
            delay = ((cphase - (div - 1)) + fphase / 8.0) * vco;
            if (delay < 0.0) delay = delay + div * vco;
            #(delay);
            while (running) begin
                case (which)
                    0: CLKOP = 1; 1: CLKOS = 1; 2: CLKOS2 = 1; default: CLKOS3 = 1;
                endcase
                #(div * vco / 2.0);
                case (which)
                    0: CLKOP = 0; 1: CLKOS = 0; 2: CLKOS2 = 0; default: CLKOS3 = 0;
                endcase
                #(div * vco / 2.0);
            end
        end
    endtask

    always @(posedge running) if (CLKOP_ENABLE == "ENABLED")  generate_output(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE, 0);
    always @(posedge running) if (CLKOS_ENABLE == "ENABLED")  generate_output(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE, 1);
    always @(posedge running) if (CLKOS2_ENABLE == "ENABLED") generate_output(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE, 2);
    always @(posedge running) if (CLKOS3_ENABLE == "ENABLED") generate_output(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE, 3);

endmodule
