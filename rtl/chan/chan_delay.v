// Fixed delay of LENGTH ticks for the FFT feedback loops.
module chan_delay #(
    parameter LENGTH = 127,
    parameter LOG    = 7,
    parameter WIDTH  = 36
) (
    input             clk,
    input             ce,
    input      [WIDTH-1:0] in,
    output     [WIDTH-1:0] out
);

    generate
        if (LENGTH >= 31) begin : g_ram
            // Block RAM with a register on each side. The read runs two ticks
            // ahead of use, so it trails the registered write by LENGTH - 3.
            localparam [31:0] LEAD = LENGTH - 3;

            (* ram_style = "block" *)
            reg [WIDTH-1:0] line [0:(1 << LOG) - 1];
            reg [LOG-1:0] write_address;
            reg [WIDTH-1:0] write_data, read_data, read_data_1;

            initial write_address = 0;

            wire [LOG-1:0] read_address = write_address - LEAD[LOG-1:0];

            always @(posedge clk) begin
                if (ce) begin
                    write_data          <= in;
                    line[write_address] <= write_data;
                    write_address       <= write_address + 1'b1;
                end
            end

            always @(posedge clk) begin
                if (ce) begin
                    read_data   <= line[read_address];
                    read_data_1 <= read_data;
                end
            end

            assign out = read_data_1;
        end else begin : g_shift
            reg [WIDTH-1:0] line [0:LENGTH - 1];
            integer k;

            always @(posedge clk) begin
                if (ce) begin
                    line[0] <= in;
                    for (k = 1; k < LENGTH; k = k + 1)
                        line[k] <= line[k - 1];
                end
            end

            assign out = line[LENGTH - 1];
        end
    endgenerate

endmodule
