// SRAM pins: every output, enable and input register sits in an I/O cell
module sram_io #(
    parameter [6:0] DATA_DELAY = 7'd58
) (
    input  wire        clk,
    input  wire        rst,

    // Input delay of the read data in taps, and a flag while it moves
    input  wire [6:0]  delay_taps,
    output reg         delay_adjusting,

    input  wire        io_select,
    input  wire        io_write,
    input  wire [19:0] io_address,
    input  wire [35:0] io_write_data,
    output wire [35:0] io_read_data,

    output wire        sram_clk,
    output wire [19:0] sram_address,
    inout  wire [35:0] sram_data,
    output wire        sram_ce_n,
    output wire        sram_we_n,
    output wire        sram_oe_n,
    output wire        sram_adsc_n
);

    // The clock leaves inverted, so the SRAM samples half a cycle after
    // the I/O registers launch.
    ODDRX1F clock_out (.SCLK(clk), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sram_clk));

    // Every pin has its own I/O register primitive. Plain registers with
    // syn_useioff would do, but yosys merges the 36 identical output enables
    // (and CE with ADSC) into one flip-flop, which no I/O cell can take.
    // nextpnr fails rather than place any of these in the fabric.
    // Output enable low for the two cycles in which read data returns
    reg [1:0] reading;
    initial reading = 2'b00;
    always @(posedge clk)
        reading <= {reading[0], io_select && !io_write};

    wire [23:0] control_next = {!io_select, !io_select, !(io_select && io_write), !(reading[0] || reading[1]), io_address};
    wire [23:0] control_pin;
    assign {sram_ce_n, sram_adsc_n, sram_we_n, sram_oe_n, sram_address} = control_pin;

    // Delay stepper. LOADN is held low in reset, so every delay line starts
    // from DATA_DELAY, and the taps then move one step at a time towards
    // delay_taps. DELAYF steps on the rising edge of MOVE, so DIRECTION is
    // settled a cycle before it, and the flag covers every read whose data
    // could pass the delay while it moves.
    reg       delay_loadn;
    reg       delay_move;
    reg       delay_direction;
    reg [6:0] applied;
    reg [3:0] settle;

    always @(posedge clk or posedge rst)
        if (rst) begin
            delay_loadn     <= 1'b0;
            delay_move      <= 1'b0;
            delay_direction <= 1'b0;
            delay_adjusting <= 1'b0;
            applied         <= DATA_DELAY;
            settle          <= 4'd0;
        end else begin
            delay_loadn <= 1'b1;
            if (!delay_adjusting || settle != 4'd0)
                delay_direction <= delay_taps < applied;

            if (delay_move) begin
                delay_move <= 1'b0;
                applied    <= delay_direction ? applied - 1'b1 : applied + 1'b1;
                settle     <= 4'd15;
            end else if (settle != 4'd0) begin
                settle <= settle - 1'b1;
            end else if (applied != delay_taps) begin
                if (delay_adjusting)
                    delay_move <= 1'b1;
                else begin
                    delay_adjusting <= 1'b1;
                    settle          <= 4'd15;
                end
            end else begin
                delay_adjusting <= 1'b0;
            end
        end

    genvar b;
    generate
        for (b = 0; b < 20; b = b + 1) begin : address
            OFS1P3DX register (.D(control_next[b]), .SCLK(clk), .SP(1'b1), .CD(1'b0), .Q(control_pin[b]));
        end

        // The active-low controls and the output enables come up high at
        // configuration, so neither side drives the data bus before clk_mem
        // runs.
        for (b = 20; b < 24; b = b + 1) begin : control
            OFS1P3BX register (.D(control_next[b]), .SCLK(clk), .SP(1'b1), .PD(1'b0), .Q(control_pin[b]));
        end

        // Data pins, read through an adjustable input delay
        for (b = 0; b < 36; b = b + 1) begin : pin
            wire out_q, tristate_q, pad_in, delayed;
            OFS1P3DX data_out (.D(io_write_data[b]), .SCLK(clk), .SP(1'b1), .CD(1'b0), .Q(out_q));
            OFS1P3BX tristate (.D(!(io_select && io_write)), .SCLK(clk), .SP(1'b1), .PD(1'b0), .Q(tristate_q));
            TRELLIS_IO #(.DIR("BIDIR")) pad (.B(sram_data[b]), .I(out_q), .T(tristate_q), .O(pad_in));
            /* verilator lint_off PINCONNECTEMPTY */
            DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(DATA_DELAY)) delay (
                .A(pad_in), .LOADN(delay_loadn), .MOVE(delay_move), .DIRECTION(delay_direction),
                .Z(delayed), .CFLAG());
            /* verilator lint_on PINCONNECTEMPTY */
            IFS1P3DX capture (.D(delayed), .SCLK(clk), .SP(1'b1), .CD(1'b0), .Q(io_read_data[b]));
        end
    endgenerate

endmodule
