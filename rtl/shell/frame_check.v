// Received frame check on clk_rx: a pulse after each frame whose FCS is good
module frame_check (
    input  wire       clk,
    input  wire       rst,

    input  wire       rx_dv,
    input  wire       rx_er,
    input  wire [7:0] rx_data,

    output reg        good
);

    // CRC-32 of IEEE 802.3, least significant bit first. Run over the whole
    // frame and its FCS, it leaves the fixed residue below.
    localparam [31:0] RESIDUE = 32'hdebb20e3;

    function [31:0] crc_byte(input [31:0] crc, input [7:0] data);
        integer i;
        begin
            crc_byte = crc;
            for (i = 0; i < 8; i = i + 1)
                crc_byte = (crc_byte >> 1) ^ (32'hedb88320 & {32{crc_byte[0] ^ data[i]}});
        end
    endfunction

    reg        in_frame;
    reg        errored;
    reg [31:0] crc;
    reg        last_dv;

    always @(posedge clk or posedge rst)
        if (rst) begin
            in_frame <= 1'b0;
            errored  <= 1'b0;
            crc      <= 32'hffffffff;
            last_dv  <= 1'b0;
            good     <= 1'b0;
        end else begin
            last_dv <= rx_dv;
            good    <= last_dv && !rx_dv && in_frame && !errored && crc == RESIDUE;

            // Preamble up to the start delimiter, then the frame
            if (!rx_dv) begin
                in_frame <= 1'b0;
                errored  <= 1'b0;
                crc      <= 32'hffffffff;
            end else if (!in_frame) begin
                if (rx_data == 8'hd5)
                    in_frame <= 1'b1;
                else if (rx_data != 8'h55)
                    errored <= 1'b1;
                if (rx_er)
                    errored <= 1'b1;
            end else begin
                crc <= crc_byte(crc, rx_data);
                if (rx_er)
                    errored <= 1'b1;
            end
        end

endmodule
