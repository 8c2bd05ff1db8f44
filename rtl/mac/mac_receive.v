// GMII receive: finds the SFD, checks the FCS and writes each frame into
// one of four 2 KB slots of the frame buffer. A good frame is committed by
// advancing a gray-coded slot pointer that the clk_sys parser follows. A
// reset of clk_rx alone drops only the frame being received, and a reset
// of clk_sys empties the slot queue on both sides.
module mac_receive (
    input  wire        clk_rx,
    input  wire        rst_rx,
    input  wire        rst_sys,

    input  wire        gm_rx_dv,
    input  wire        gm_rx_er,
    input  wire [7:0]  gm_rx_data,

    input  wire [2:0]  read_pointer_gray,
    output reg  [2:0]  write_pointer_gray,
    output reg  [47:0] slot_lengths,

    output reg         buffer_write,
    output reg  [12:0] buffer_address,
    output reg  [7:0]  buffer_data,

    output reg         toggle_received,
    output reg         toggle_bad_fcs,
    output reg         toggle_overflow,
    output reg         toggle_length
);

    localparam WAIT_IDLE = 3'd0,
               IDLE      = 3'd1,
               PREAMBLE  = 3'd2,
               DATA      = 3'd3,
               DISCARD   = 3'd4;

    localparam [31:0] CRC_RESIDUE = 32'hDEBB20E3;

    // clk_sys reset, asserted here at once even without clk_rx
    /* verilator lint_off SYNCASYNCNET */
    reg [1:0] flush_chain;
    always @(posedge clk_rx or posedge rst_sys)
        if (rst_sys)
            flush_chain <= 2'b11;
        else
            flush_chain <= {flush_chain[0], 1'b0};

    /* verilator lint_on SYNCASYNCNET */
    wire flush = flush_chain[1];

    // rst_rx comes from the shell across the die, so the receiver takes it
    // from a register of its own, a cycle late
    wire receive_reset;
    reset_copy u_receive_reset (.clk(clk_rx), .rst_in(rst_rx), .rst_out(receive_reset));

    wire reset = receive_reset | flush;

    // Input registers, two deep so that the receiver sees the pins a cycle
    // later than before, in step with its late reset copy
    reg       dv_early, er_early, dv, er;
    reg [7:0] data_early, data;
    always @(posedge clk_rx) begin
        dv_early   <= gm_rx_dv;
        er_early   <= gm_rx_er;
        data_early <= gm_rx_data;
        dv         <= dv_early;
        er         <= er_early;
        data       <= data_early;
    end

    // read pointer from clk_sys
    (* async_reg = "true" *) reg [2:0] read_gray_meta;
    (* async_reg = "true" *) reg [2:0] read_gray;
    always @(posedge clk_rx or posedge flush)
        if (flush) begin
            read_gray_meta <= 3'd0;
            read_gray      <= 3'd0;
        end else begin
            read_gray_meta <= read_pointer_gray;
            read_gray      <= read_gray_meta;
        end

    wire [2:0] read_pointer = {read_gray[2], read_gray[2] ^ read_gray[1],
                               read_gray[2] ^ read_gray[1] ^ read_gray[0]};

    reg  [2:0] write_pointer;
    wire       full = write_pointer == {~read_pointer[2], read_pointer[1:0]};

    // frame state
    reg  [2:0]  state;
    reg  [11:0] count;
    reg  [31:0] crc;
    reg         commit;
    wire [31:0] crc_next;

    mac_crc32 u_crc (.crc_in(crc), .data(data), .crc_out(crc_next));

    always @(posedge clk_rx) begin
        buffer_write <= 1'b0;
        commit       <= 1'b0;
        if (reset) begin
            state <= WAIT_IDLE;
            count <= 12'd0;
            crc   <= 32'hFFFFFFFF;
        end else begin
            case (state)
                WAIT_IDLE:
                    if (!dv)
                        state <= IDLE;

                IDLE:
                    if (dv)
                        state <= (data == 8'h55) ? PREAMBLE : DISCARD;

                PREAMBLE:
                    if (!dv)
                        state <= IDLE;
                    else if (data == 8'hD5) begin
                        count <= 12'd0;
                        crc   <= 32'hFFFFFFFF;
                        if (full) begin
                            toggle_overflow <= ~toggle_overflow;
                            state <= DISCARD;
                        end else
                            state <= DATA;
                    end else if (data != 8'h55)
                        state <= DISCARD;

                DATA:
                    if (!dv) begin
                        state <= IDLE;
                        if (count < 12'd64)
                            toggle_length <= ~toggle_length;
                        else if (crc != CRC_RESIDUE)
                            toggle_bad_fcs <= ~toggle_bad_fcs;
                        else
                            commit <= 1'b1;
                    end else if (er) begin
                        toggle_bad_fcs <= ~toggle_bad_fcs;
                        state <= DISCARD;
                    end else if (count[11]) begin
                        toggle_length <= ~toggle_length;
                        state <= DISCARD;
                    end else begin
                        buffer_write   <= 1'b1;
                        buffer_address <= {write_pointer[1:0], count[10:0]};
                        buffer_data    <= data;
                        crc            <= crc_next;
                        count          <= count + 12'd1;
                    end

                default:
                    if (!dv)
                        state <= IDLE;
            endcase
        end
    end

    // commit a whole frame
    always @(posedge clk_rx or posedge flush)
        if (flush) begin
            write_pointer      <= 3'd0;
            write_pointer_gray <= 3'd0;
        end else if (commit) begin
            write_pointer      <= write_pointer + 3'd1;
            write_pointer_gray <= (write_pointer + 3'd1) ^ ((write_pointer + 3'd1) >> 1);
        end

    // Event toggles have no reset, so a reset never shows as an event.
    always @(posedge clk_rx)
        if (commit) begin
            case (write_pointer[1:0])
                2'd0: slot_lengths[11:0]  <= count;
                2'd1: slot_lengths[23:12] <= count;
                2'd2: slot_lengths[35:24] <= count;
                default: slot_lengths[47:36] <= count;
            endcase
            toggle_received <= ~toggle_received;
        end

    initial begin
        toggle_received = 1'b0;
        toggle_bad_fcs  = 1'b0;
        toggle_overflow = 1'b0;
        toggle_length   = 1'b0;
    end

`ifndef SYNTHESIS
    // A pointer that steps by more than one bit can be sampled as neither
    // value. A reset clears it to zero at once, so a step to zero is let pass.
    reg  [2:0] write_gray_last;
    reg        write_gray_known;
    wire [2:0] write_gray_step = write_pointer_gray ^ write_gray_last;

    initial write_gray_known = 1'b0;

    always @(posedge clk_rx) begin
        if (write_gray_known && write_pointer_gray != 3'd0 && (write_gray_step & (write_gray_step - 3'd1)) != 3'd0)
            $fatal(1, "%m: slot write pointer moved by more than one bit");
        write_gray_last  <= write_pointer_gray;
        write_gray_known <= 1'b1;
    end
`endif

endmodule
