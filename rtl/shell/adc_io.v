// ADC pins: one IDDRX1F per pair, I from the rising DCO edge and Q from the falling edge
module adc_io (
    input  wire        clk_adc,
    input  wire [11:0] adc_data,
    output wire [11:0] sample_i,
    output wire [11:0] sample_q
);

    genvar b;
    generate
        for (b = 0; b < 12; b = b + 1) begin : pair
            IDDRX1F capture (.D(adc_data[b]), .SCLK(clk_adc), .RST(1'b0), .Q0(sample_i[b]), .Q1(sample_q[b]));
        end
    endgenerate

endmodule
