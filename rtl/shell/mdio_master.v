// MDIO master for clause 22 reads and writes, MDC at clk_sys / 64 (1.95 MHz)
module mdio_master (
    input  wire        clk,
    input  wire        rst,
    input  wire        start,
    input  wire        read,
    input  wire [4:0]  phy,
    input  wire [4:0]  register,
    input  wire [15:0] write_data,
    output wire        busy,
    output reg  [15:0] read_data,
    output reg         mdc,
    output wire        mdio_out,
    output wire        mdio_drive,
    input  wire        mdio_in
);

    // 32 preamble bits, then start, opcode, addresses, turnaround and data
    reg [63:0] frame;
    reg [6:0]  bit_count;
    reg [5:0]  phase;
    reg        active;
    reg        reading;

    assign busy       = active;
    assign mdio_out   = frame[63];
    assign mdio_drive = active && !(reading && bit_count >= 7'd46);

    always @(posedge clk or posedge rst)
        if (rst) begin
            frame     <= 64'd0;
            bit_count <= 7'd0;
            phase     <= 6'd0;
            active    <= 1'b0;
            reading   <= 1'b0;
            read_data <= 16'd0;
            mdc       <= 1'b0;
        end else if (!active) begin
            mdc <= 1'b0;
            if (start) begin
                frame     <= {32'hffffffff, 2'b01, read ? 2'b10 : 2'b01, phy, register,
                              read ? 2'b11 : 2'b10, read ? 16'hffff : write_data};
                bit_count <= 7'd0;
                phase     <= 6'd0;
                active    <= 1'b1;
                reading   <= read;
            end
        end else begin
            phase <= phase + 1'b1;
            // The PHY changes a read bit up to 300 ns after a rising MDC
            // edge, so each bit is taken at the next rising edge, 512 ns on.
            if (phase == 6'd31) begin
                mdc <= 1'b1;
                if (reading && bit_count >= 7'd48)
                    read_data <= {read_data[14:0], mdio_in};
            end else if (phase == 6'd63) begin
                mdc       <= 1'b0;
                frame     <= {frame[62:0], 1'b1};
                bit_count <= bit_count + 1'b1;
                if (bit_count == 7'd63)
                    active <= 1'b0;
            end
        end

endmodule
