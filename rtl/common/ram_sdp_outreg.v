// Simple dual-port block RAM with the DP16KD output register in use
//
// A read takes two read-clock cycles. The address is taken on an edge where
// rd_enable is high, and the word reaches rd_data on the next edge where
// rd_output_enable is high. The output register takes the clock-to-output
// delay of the RAM array (about 5 ns) off the fabric path. A read and a write
// of one address in the same cycle return an undefined word.
module ram_sdp_outreg #(
    parameter WIDTH      = 36,
    parameter DEPTH_LOG2 = 9
) (
    input  wire                  wr_clk,
    input  wire                  wr_enable,
    input  wire [DEPTH_LOG2-1:0] wr_address,
    input  wire [WIDTH-1:0]      wr_data,

    input  wire                  rd_clk,
    input  wire                  rd_enable,
    input  wire                  rd_output_enable,
    input  wire [DEPTH_LOG2-1:0] rd_address,
    output wire [WIDTH-1:0]      rd_data
);

    // The primitive is chosen on YOSYS rather than SYNTHESIS, because the
    // image lint defines SYNTHESIS and has no DP16KD model.
`ifdef YOSYS

    // Block shape: 512 x 36 up to 16K x 1, tiled across the width
    localparam BLOCK_LOG2  = DEPTH_LOG2 < 9 ? 9 : DEPTH_LOG2;
    localparam BLOCK_WIDTH = BLOCK_LOG2 == 9  ? 36 :
                             BLOCK_LOG2 == 10 ? 18 :
                             BLOCK_LOG2 == 11 ? 9  :
                             BLOCK_LOG2 == 12 ? 4  :
                             BLOCK_LOG2 == 13 ? 2  : 1;
    localparam BLOCKS      = (WIDTH + BLOCK_WIDTH - 1) / BLOCK_WIDTH;
    localparam SHIFT       = 14 - BLOCK_LOG2;

    initial begin
        if (DEPTH_LOG2 > 14) begin
            $display("ram_sdp_outreg: DEPTH_LOG2 %0d is above 14", DEPTH_LOG2);
            $finish;
        end
    end

    wire [BLOCK_LOG2-1:0] wr_block_address = {{BLOCK_LOG2-DEPTH_LOG2{1'b0}}, wr_address};
    wire [BLOCK_LOG2-1:0] rd_block_address = {{BLOCK_LOG2-DEPTH_LOG2{1'b0}}, rd_address};

    // The low address bits of the write port are byte enables in the 36 and
    // 18 bit shapes, so they carry the write enable there.
    wire [13:0] ada;
    wire [13:0] adb;
    generate
        if (SHIFT == 0) begin : address_full
            assign ada = wr_block_address;
            assign adb = rd_block_address;
        end else if (BLOCK_WIDTH == 36) begin : address_36
            assign ada = {wr_block_address, 1'b0, {4{wr_enable}}};
            assign adb = {rd_block_address, 5'b0};
        end else if (BLOCK_WIDTH == 18) begin : address_18
            assign ada = {wr_block_address, 2'b0, 2'b11};
            assign adb = {rd_block_address, 4'b0};
        end else begin : address_narrow
            assign ada = {wr_block_address, {SHIFT{1'b0}}};
            assign adb = {rd_block_address, {SHIFT{1'b0}}};
        end
    endgenerate

    wire [BLOCKS*BLOCK_WIDTH-1:0] wr_padded = {{BLOCKS*BLOCK_WIDTH-WIDTH{1'b0}}, wr_data};
    wire [BLOCKS*BLOCK_WIDTH-1:0] rd_padded;
    assign rd_data = rd_padded[WIDTH-1:0];

    genvar b;
    generate
        for (b = 0; b < BLOCKS; b = b + 1) begin : block
            wire [35:0] din = {{36-BLOCK_WIDTH{1'b0}}, wr_padded[b*BLOCK_WIDTH +: BLOCK_WIDTH]};
            wire [17:0] dia = din[17:0];
            wire [17:0] dib = BLOCK_WIDTH == 36 ? din[35:18] : 18'd0;
            wire [17:0] doa;
            wire [17:0] dob;
            wire [35:0] dout = BLOCK_WIDTH == 36 ? {dob, doa} : {18'd0, dob};
            assign rd_padded[b*BLOCK_WIDTH +: BLOCK_WIDTH] = dout[BLOCK_WIDTH-1:0];

            // Port A writes and port B reads. In the 36 bit shape both output
            // halves belong to the read port, so both register modes are set.
            DP16KD #(
                .DATA_WIDTH_A(BLOCK_WIDTH), .DATA_WIDTH_B(BLOCK_WIDTH),
                .REGMODE_A("OUTREG"), .REGMODE_B("OUTREG"),
                .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"),
                .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
                .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
                .GSR("DISABLED")
            ) ram (
                .CLKA(wr_clk), .CEA(1'b1), .OCEA(rd_output_enable), .RSTA(1'b0),
                .WEA(BLOCK_WIDTH == 36 ? 1'b1 : wr_enable),
                .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
                .ADA13(ada[13]), .ADA12(ada[12]), .ADA11(ada[11]), .ADA10(ada[10]),
                .ADA9(ada[9]), .ADA8(ada[8]), .ADA7(ada[7]), .ADA6(ada[6]), .ADA5(ada[5]),
                .ADA4(ada[4]), .ADA3(ada[3]), .ADA2(ada[2]), .ADA1(ada[1]), .ADA0(ada[0]),
                .DIA17(dia[17]), .DIA16(dia[16]), .DIA15(dia[15]), .DIA14(dia[14]),
                .DIA13(dia[13]), .DIA12(dia[12]), .DIA11(dia[11]), .DIA10(dia[10]),
                .DIA9(dia[9]), .DIA8(dia[8]), .DIA7(dia[7]), .DIA6(dia[6]), .DIA5(dia[5]),
                .DIA4(dia[4]), .DIA3(dia[3]), .DIA2(dia[2]), .DIA1(dia[1]), .DIA0(dia[0]),
                .DOA17(doa[17]), .DOA16(doa[16]), .DOA15(doa[15]), .DOA14(doa[14]),
                .DOA13(doa[13]), .DOA12(doa[12]), .DOA11(doa[11]), .DOA10(doa[10]),
                .DOA9(doa[9]), .DOA8(doa[8]), .DOA7(doa[7]), .DOA6(doa[6]), .DOA5(doa[5]),
                .DOA4(doa[4]), .DOA3(doa[3]), .DOA2(doa[2]), .DOA1(doa[1]), .DOA0(doa[0]),

                .CLKB(rd_clk), .CEB(rd_enable), .OCEB(rd_output_enable), .RSTB(1'b0),
                .WEB(1'b0),
                .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
                .ADB13(adb[13]), .ADB12(adb[12]), .ADB11(adb[11]), .ADB10(adb[10]),
                .ADB9(adb[9]), .ADB8(adb[8]), .ADB7(adb[7]), .ADB6(adb[6]), .ADB5(adb[5]),
                .ADB4(adb[4]), .ADB3(adb[3]), .ADB2(adb[2]), .ADB1(adb[1]), .ADB0(adb[0]),
                .DIB17(dib[17]), .DIB16(dib[16]), .DIB15(dib[15]), .DIB14(dib[14]),
                .DIB13(dib[13]), .DIB12(dib[12]), .DIB11(dib[11]), .DIB10(dib[10]),
                .DIB9(dib[9]), .DIB8(dib[8]), .DIB7(dib[7]), .DIB6(dib[6]), .DIB5(dib[5]),
                .DIB4(dib[4]), .DIB3(dib[3]), .DIB2(dib[2]), .DIB1(dib[1]), .DIB0(dib[0]),
                .DOB17(dob[17]), .DOB16(dob[16]), .DOB15(dob[15]), .DOB14(dob[14]),
                .DOB13(dob[13]), .DOB12(dob[12]), .DOB11(dob[11]), .DOB10(dob[10]),
                .DOB9(dob[9]), .DOB8(dob[8]), .DOB7(dob[7]), .DOB6(dob[6]), .DOB5(dob[5]),
                .DOB4(dob[4]), .DOB3(dob[3]), .DOB2(dob[2]), .DOB1(dob[1]), .DOB0(dob[0]));
        end
    endgenerate

`else

    // Behavioural model
    reg [WIDTH-1:0] memory [0:(1<<DEPTH_LOG2)-1];
    reg [WIDTH-1:0] latched;
    reg [WIDTH-1:0] registered;

    always @(posedge wr_clk)
        if (wr_enable)
            memory[wr_address] <= wr_data;

    always @(posedge rd_clk) begin
        if (rd_enable)
            latched <= memory[rd_address];
        if (rd_output_enable)
            registered <= latched;
    end

    assign rd_data = registered;

`endif

endmodule
