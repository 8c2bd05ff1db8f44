// Behavioural ECP5 fabric cells of the synthesized netlist

module LUT4 #(
    parameter [15:0] INIT = 16'h0000
) (
    input  wire A, B, C, D,
    output wire Z
);

    assign Z = INIT[{D, C, B, A}];

endmodule

module PFUMX (
    input  wire ALUT, BLUT, C0,
    output wire Z
);

    assign Z = C0 ? ALUT : BLUT;

endmodule

module L6MUX21 (
    input  wire D0, D1, SD,
    output wire Z
);

    assign Z = SD ? D1 : D0;

endmodule

// Two carry-chain bits. Each half sums its LUT4 with the carry in, and the carry
// out is the carry in where the LUT4 is high and the LUT's low two inputs elsewhere.
module CCU2C #(
    parameter [15:0] INIT0 = 16'h0000,
    parameter [15:0] INIT1 = 16'h0000,
    parameter INJECT1_0 = "YES",
    parameter INJECT1_1 = "YES"
) (
    input  wire CIN,
    input  wire A0, B0, C0, D0, A1, B1, C1, D1,
    output wire S0, S1,
    output wire COUT
);

    wire lut_0 = INIT0[{D0, C0, B0, A0}];
    wire lut_1 = INIT1[{D1, C1, B1, A1}];
    wire generate_0 = INJECT1_0 == "YES" ? 1'b0 : INIT0[{B0, A0}];
    wire generate_1 = INJECT1_1 == "YES" ? 1'b0 : INIT1[{B1, A1}];

    wire carry_in_0 = INJECT1_0 == "YES" ? 1'b0 : CIN;
    wire carry_0    = lut_0 ? CIN : generate_0;
    wire carry_in_1 = INJECT1_1 == "YES" ? 1'b0 : carry_0;

    assign S0   = lut_0 ^ carry_in_0;
    assign S1   = lut_1 ^ carry_in_1;
    assign COUT = lut_1 ? carry_0 : generate_1;

endmodule

// Slice flip-flop. It starts from its set or reset value, as after configuration.
module TRELLIS_FF #(
    parameter GSR     = "ENABLED",
    parameter CEMUX   = "1",
    parameter CLKMUX  = "CLK",
    parameter LSRMUX  = "LSR",
    parameter SRMODE  = "LSR_OVER_CE",
    parameter REGSET  = "RESET",
    parameter LSRMODE = "LSR"
) (
    input  wire CLK, LSR, CE, DI, M,
    output reg  Q
);

    wire enable = CEMUX == "1" ? 1'b1 : CEMUX == "0" ? 1'b0 : CEMUX == "INV" ? !CE : CE;
    wire clock  = CLKMUX == "INV" ? !CLK : CLK;
    wire clear  = LSRMUX == "INV" ? !LSR : LSR;
    wire value  = LSRMODE == "PRLD" ? M : REGSET == "SET";

    initial Q = REGSET == "SET";

    generate
        if (SRMODE == "ASYNC") begin : asynchronous
            always @(posedge clock or posedge clear)
                if (clear)
                    Q <= value;
                else if (enable)
                    Q <= DI;
        end else begin : synchronous
            always @(posedge clock)
                if (clear)
                    Q <= value;
                else if (enable)
                    Q <= DI;
        end
    endgenerate

endmodule

// 16 x 4 distributed RAM, written on the clock and read without one
module TRELLIS_DPR16X4 #(
    parameter WCKMUX = "WCK",
    parameter WREMUX = "WRE",
    parameter [63:0] INITVAL = 64'h0000000000000000
) (
    input  wire [3:0] DI,
    input  wire [3:0] WAD,
    input  wire       WRE,
    input  wire       WCK,
    input  wire [3:0] RAD,
    output wire [3:0] DO
);

    reg [3:0] words [0:15];
    integer k;
    initial
        for (k = 0; k < 16; k = k + 1)
            words[k] = INITVAL[4 * k +: 4];

    wire clock = WCKMUX == "INV" ? !WCK : WCK;
    wire write = WREMUX == "1" ? 1'b1 : WREMUX == "0" ? 1'b0 : WREMUX == "INV" ? !WRE : WRE;

    always @(posedge clock)
        if (write)
            words[WAD] <= DI;

    assign DO = words[RAD];

endmodule
