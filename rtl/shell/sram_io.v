// SRAM pins: every output, enable and input register sits in an I/O cell
module sram_io #(
    parameter DATA_DELAY = 96
) (
    input  wire        clk,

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

        // Data pins, read through a fixed input delay
        for (b = 0; b < 36; b = b + 1) begin : pin
            wire out_q, tristate_q, pad_in, delayed;
            OFS1P3DX data_out (.D(io_write_data[b]), .SCLK(clk), .SP(1'b1), .CD(1'b0), .Q(out_q));
            OFS1P3BX tristate (.D(!(io_select && io_write)), .SCLK(clk), .SP(1'b1), .PD(1'b0), .Q(tristate_q));
            TRELLIS_IO #(.DIR("BIDIR")) pad (.B(sram_data[b]), .I(out_q), .T(tristate_q), .O(pad_in));
            DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(DATA_DELAY)) delay (.A(pad_in), .Z(delayed));
            IFS1P3DX capture (.D(delayed), .SCLK(clk), .SP(1'b1), .CD(1'b0), .Q(io_read_data[b]));
        end
    endgenerate

endmodule
