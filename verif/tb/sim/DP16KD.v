// Behavioural DP16KD with both write modes, the output register and the INITVAL contents
module DP16KD #(
    parameter DATA_WIDTH_A = 18,
    parameter DATA_WIDTH_B = 18,
    parameter REGMODE_A = "NOREG",
    parameter REGMODE_B = "NOREG",
    parameter RESETMODE = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter WRITEMODE_A = "NORMAL",
    parameter WRITEMODE_B = "NORMAL",
    parameter CSDECODE_A = "0b000",
    parameter CSDECODE_B = "0b000",
    parameter CLKAMUX = "CLKA",
    parameter CLKBMUX = "CLKB",
    parameter GSR = "ENABLED",
    parameter INIT_DATA = "STATIC",
    parameter [319:0] INITVAL_00 = 320'd0, INITVAL_01 = 320'd0, INITVAL_02 = 320'd0, INITVAL_03 = 320'd0, INITVAL_04 = 320'd0, INITVAL_05 = 320'd0, INITVAL_06 = 320'd0, INITVAL_07 = 320'd0,
    parameter [319:0] INITVAL_08 = 320'd0, INITVAL_09 = 320'd0, INITVAL_0A = 320'd0, INITVAL_0B = 320'd0, INITVAL_0C = 320'd0, INITVAL_0D = 320'd0, INITVAL_0E = 320'd0, INITVAL_0F = 320'd0,
    parameter [319:0] INITVAL_10 = 320'd0, INITVAL_11 = 320'd0, INITVAL_12 = 320'd0, INITVAL_13 = 320'd0, INITVAL_14 = 320'd0, INITVAL_15 = 320'd0, INITVAL_16 = 320'd0, INITVAL_17 = 320'd0,
    parameter [319:0] INITVAL_18 = 320'd0, INITVAL_19 = 320'd0, INITVAL_1A = 320'd0, INITVAL_1B = 320'd0, INITVAL_1C = 320'd0, INITVAL_1D = 320'd0, INITVAL_1E = 320'd0, INITVAL_1F = 320'd0,
    parameter [319:0] INITVAL_20 = 320'd0, INITVAL_21 = 320'd0, INITVAL_22 = 320'd0, INITVAL_23 = 320'd0, INITVAL_24 = 320'd0, INITVAL_25 = 320'd0, INITVAL_26 = 320'd0, INITVAL_27 = 320'd0,
    parameter [319:0] INITVAL_28 = 320'd0, INITVAL_29 = 320'd0, INITVAL_2A = 320'd0, INITVAL_2B = 320'd0, INITVAL_2C = 320'd0, INITVAL_2D = 320'd0, INITVAL_2E = 320'd0, INITVAL_2F = 320'd0,
    parameter [319:0] INITVAL_30 = 320'd0, INITVAL_31 = 320'd0, INITVAL_32 = 320'd0, INITVAL_33 = 320'd0, INITVAL_34 = 320'd0, INITVAL_35 = 320'd0, INITVAL_36 = 320'd0, INITVAL_37 = 320'd0,
    parameter [319:0] INITVAL_38 = 320'd0, INITVAL_39 = 320'd0, INITVAL_3A = 320'd0, INITVAL_3B = 320'd0, INITVAL_3C = 320'd0, INITVAL_3D = 320'd0, INITVAL_3E = 320'd0, INITVAL_3F = 320'd0
) (
    input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
    output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
    output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    localparam integer WIDTH = DATA_WIDTH_A;

    // Both ports share one shape, the only kind the netlists hold
    initial
        if (DATA_WIDTH_A != DATA_WIDTH_B || (WIDTH != 36 && WIDTH != 18 && WIDTH != 9 && WIDTH != 4 &&
            WIDTH != 2 && WIDTH != 1) || (REGMODE_A != "NOREG" && REGMODE_A != "OUTREG") ||
            (REGMODE_B != "NOREG" && REGMODE_B != "OUTREG"))
            $fatal(1, "DP16KD %m: shape or register mode not modelled");

    wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};

    // 1024 rows of 18 bits, loaded from INITVAL as 16 rows of 20 bits each
    localparam [20479:0] CONTENTS = {INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38, INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30, INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28, INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20, INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18, INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10, INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08, INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};
    reg [17:0] rows [0:1023];
    integer k;
    initial
        for (k = 0; k < 1024; k = k + 1)
            rows[k] = CONTENTS[(k / 16) * 320 + (k % 16) * 20 +: 18];

    // A word of the shape: the row is address bits 13:4, and narrower words take their slot from bits 3:0
    function [35:0] fetch(input [13:0] address);
        case (WIDTH)
            36:      fetch = {rows[{address[13:5], 1'b1}], rows[{address[13:5], 1'b0}]};
            18:      fetch = {18'd0, rows[address[13:4]]};
            9:       fetch = {27'd0, rows[address[13:4]][address[3] * 9 +: 9]};
            4:       fetch = {32'd0, rows[address[13:4]][address[3:2] * 4 +: 4]};
            2:       fetch = {34'd0, rows[address[13:4]][address[3:1] * 2 +: 2]};
            default: fetch = {35'd0, rows[address[13:4]][address[3:0]]};
        endcase
    endfunction

    // Chip selects against the last three characters of CSDECODE
    wire select_a = {CSA2, CSA1, CSA0} == {CSDECODE_A[16], CSDECODE_A[8], CSDECODE_A[0]};
    wire select_b = {CSB2, CSB1, CSB0} == {CSDECODE_B[16], CSDECODE_B[8], CSDECODE_B[0]};

    wire clock_a = CLKAMUX == "INV" ? !CLKA : CLKA;
    wire clock_b = CLKBMUX == "INV" ? !CLKB : CLKB;
    wire async_a = RESETMODE == "ASYNC" && RSTA;
    wire async_b = RESETMODE == "ASYNC" && RSTB;

    // Writes. In the 36 bit shape port A writes DIB:DIA with byte enables on ADA[3:0], and ADA[1:0]
    // are the byte enables of the 18 bit shape.
    wire [35:0] write_a = WIDTH == 36 ? {dib, dia} : {18'd0, dia};
    wire        enable_a = CEA && WEA && select_a && (WIDTH != 18 || ada[1:0] != 2'b00) &&
                           (WIDTH != 36 || ada[3:0] != 4'd0);
    wire        enable_b = WIDTH != 36 && CEB && WEB && select_b && (WIDTH != 18 || adb[1:0] != 2'b00);

    task store(input [13:0] address, input [35:0] data, input [3:0] bytes);
        case (WIDTH)
            36: begin
                if (bytes[0]) rows[{address[13:5], 1'b0}][8:0]  <= data[8:0];
                if (bytes[1]) rows[{address[13:5], 1'b0}][17:9] <= data[17:9];
                if (bytes[2]) rows[{address[13:5], 1'b1}][8:0]  <= data[26:18];
                if (bytes[3]) rows[{address[13:5], 1'b1}][17:9] <= data[35:27];
            end
            18: begin
                if (bytes[0]) rows[address[13:4]][8:0]  <= data[8:0];
                if (bytes[1]) rows[address[13:4]][17:9] <= data[17:9];
            end
            9:       rows[address[13:4]][address[3] * 9 +: 9]   <= data[8:0];
            4:       rows[address[13:4]][address[3:2] * 4 +: 4] <= data[3:0];
            2:       rows[address[13:4]][address[3:1] * 2 +: 2] <= data[1:0];
            default: rows[address[13:4]][address[3:0]]          <= data[0];
        endcase
    endtask

    // Reads. A port that writes shows the old word in READBEFOREWRITE, the new one in WRITETHROUGH,
    // and keeps its output in NORMAL. OUTREG adds one register enabled by OCE.
    reg [35:0] latched_a = 36'd0, latched_b = 36'd0;
    reg [35:0] registered_a = 36'd0, registered_b = 36'd0;

    always @(posedge clock_a or posedge async_a)
        if (async_a) begin
            latched_a    <= 36'd0;
            registered_a <= 36'd0;
        end else if (RSTA) begin
            latched_a    <= 36'd0;
            registered_a <= 36'd0;
        end else begin
            if (enable_a)
                store(ada, write_a, ada[3:0]);
            if (CEA && select_a && WIDTH != 36) begin
                if (!enable_a || WRITEMODE_A == "READBEFOREWRITE")
                    latched_a <= fetch(ada);
                else if (WRITEMODE_A == "WRITETHROUGH")
                    latched_a <= write_a;
            end
            if (OCEA)
                registered_a <= latched_a;
        end

    always @(posedge clock_b or posedge async_b)
        if (async_b) begin
            latched_b    <= 36'd0;
            registered_b <= 36'd0;
        end else if (RSTB) begin
            latched_b    <= 36'd0;
            registered_b <= 36'd0;
        end else begin
            if (enable_b)
                store(adb, {18'd0, dib}, adb[3:0]);
            if (CEB && select_b) begin
                if (!enable_b || WRITEMODE_B == "READBEFOREWRITE")
                    latched_b <= fetch(adb);
                else if (WRITEMODE_B == "WRITETHROUGH")
                    latched_b <= {18'd0, dib};
            end
            if (OCEB)
                registered_b <= latched_b;
        end

    // The 36 bit shape reads through port B onto both output buses
    wire [35:0] out_a = REGMODE_A == "OUTREG" ? registered_a : latched_a;
    wire [35:0] out_b = REGMODE_B == "OUTREG" ? registered_b : latched_b;

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = WIDTH == 36 ? out_b[17:0] : out_a[17:0];
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = WIDTH == 36 ? out_b[35:18] : out_b[17:0];

endmodule
