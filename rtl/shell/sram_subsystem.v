// SRAM controller with its crossing FIFOs, position handshake and pins
module sram_subsystem (
    input  wire         clk_dsp,
    input  wire         rst_dsp,
    input  wire         clk_eng,
    input  wire         rst_eng,
    input  wire         clk_mem,
    input  wire         rst_mem,

    input  wire         rw_valid,
    output wire         rw_ready,
    input  wire [35:0]  rw_data,
    input  wire [7:0]   rw_channel,
    input  wire [39:0]  rw_time,
    input  wire [7:0]   rw_epoch,
    input  wire         rw_first,
    input  wire         rw_last,

    output wire         pos_eng_update,
    output wire [39:0]  pos_eng_committed,
    output wire [39:0]  pos_eng_valid_from,
    output wire [7:0]   pos_eng_epoch,
    output wire         pos_mem_update,
    output wire [39:0]  pos_mem_committed,
    output wire [39:0]  pos_mem_valid_from,
    output wire [7:0]   pos_mem_epoch,

    input  wire [7:0]   fq_valid,
    output wire [7:0]   fq_ready,
    input  wire [31:0]  fq_tag,
    input  wire [63:0]  fq_channel,
    input  wire [319:0] fq_time,
    input  wire [63:0]  fq_count,
    output wire [7:0]   fr_valid,
    input  wire [7:0]   fr_ready,
    output wire [31:0]  fr_tag,
    output wire [287:0] fr_data,
    output wire [7:0]   fr_first,
    output wire [7:0]   fr_last,
    output wire [7:0]   fr_stale,

    input  wire         sq_valid,
    output wire         sq_ready,
    input  wire [7:0]   sq_channel,
    input  wire [39:0]  sq_time,
    input  wire [7:0]   sq_count,
    output wire         sr_valid,
    output wire [35:0]  sr_data,
    output wire         sr_first,
    output wire         sr_last,
    output wire         sr_stale,

    input  wire         rg_request,
    input  wire         rg_write,
    input  wire [11:0]  rg_address,
    input  wire [31:0]  rg_write_data,
    output wire         rg_reply,
    output wire [31:0]  rg_read_data,

    output wire         sram_clk,
    output wire [19:0]  sram_address,
    inout  wire [35:0]  sram_data,
    output wire         sram_ce_n,
    output wire         sram_we_n,
    output wire         sram_oe_n,
    output wire         sram_adsc_n
);

    // Ring words
    wire        front_valid, front_ready;
    wire [70:0] front_word;
    wire        wq_valid, wq_ready;
    wire [70:0] wq_word;

    ring_write_front front (
        .clk(clk_dsp), .rst(rst_dsp),
        .rw_valid(rw_valid), .rw_ready(rw_ready), .rw_data(rw_data), .rw_channel(rw_channel),
        .rw_time(rw_time), .rw_epoch(rw_epoch), .rw_first(rw_first), .rw_last(rw_last),
        .fifo_valid(front_valid), .fifo_ready(front_ready), .fifo_word(front_word));

    cdc_fifo_block #(.WIDTH(71), .DEPTH_LOG2(9)) ring_words (
        .wr_clk(clk_dsp), .wr_rst(rst_dsp), .wr_valid(front_valid), .wr_ready(front_ready), .wr_data(front_word),
        .rd_clk(clk_mem), .rd_rst(rst_mem), .rd_valid(wq_valid), .rd_ready(wq_ready), .rd_data(wq_word));

    // Fetches
    wire [7:0]   eq_valid, eq_ready;
    wire [479:0] eq_data;
    wire         rr_valid;
    wire [45:0]  rr_word;
    wire [4:0]   rr_level;

    fetch_ports fetches (
        .clk_eng(clk_eng), .rst_eng(rst_eng), .clk_mem(clk_mem), .rst_mem(rst_mem),
        .fq_valid(fq_valid), .fq_ready(fq_ready), .fq_tag(fq_tag), .fq_channel(fq_channel),
        .fq_time(fq_time), .fq_count(fq_count),
        .fr_valid(fr_valid), .fr_ready(fr_ready), .fr_tag(fr_tag), .fr_data(fr_data),
        .fr_first(fr_first), .fr_last(fr_last), .fr_stale(fr_stale),
        .eq_valid(eq_valid), .eq_ready(eq_ready), .eq_data(eq_data),
        .rr_valid(rr_valid), .rr_word(rr_word), .rr_level(rr_level));

    // The controller drops engine work while clk_eng is in reset
    wire eng_reset;
    reset_sync eng_reset_view (.clk(clk_mem), .arst(rst_eng), .rst(eng_reset));

    // Controller
    wire        publish, publish_ready;
    wire        io_select, io_write;
    wire [19:0] io_address;
    wire [35:0] io_write_data, io_read_data;
    wire [6:0]  delay_taps;
    wire        delay_adjusting;

    sram_controller controller (
        .clk(clk_mem), .rst(rst_mem),
        .wq_valid(wq_valid), .wq_ready(wq_ready), .wq_word(wq_word),
        .eq_valid(eq_valid), .eq_ready(eq_ready), .eq_data(eq_data), .eng_reset(eng_reset),
        .rr_valid(rr_valid), .rr_word(rr_word), .rr_level(rr_level),
        .sq_valid(sq_valid), .sq_ready(sq_ready), .sq_channel(sq_channel), .sq_time(sq_time),
        .sq_count(sq_count), .sr_valid(sr_valid), .sr_data(sr_data), .sr_first(sr_first),
        .sr_last(sr_last), .sr_stale(sr_stale),
        .pos_update(pos_mem_update), .pos_committed(pos_mem_committed),
        .pos_valid_from(pos_mem_valid_from), .pos_epoch(pos_mem_epoch),
        .pos_publish(publish), .pos_publish_ready(publish_ready),
        .io_select(io_select), .io_write(io_write), .io_address(io_address),
        .io_write_data(io_write_data), .io_read_data(io_read_data),
        .delay_taps(delay_taps), .delay_adjusting(delay_adjusting),
        .rg_request(rg_request), .rg_write(rg_write), .rg_address(rg_address),
        .rg_write_data(rg_write_data), .rg_reply(rg_reply), .rg_read_data(rg_read_data));

    // Positions to clk_eng
    wire        position_valid;
    wire [87:0] position_word;

    cdc_handshake #(.WIDTH(88)) positions (
        .src_clk(clk_mem), .src_rst(rst_mem), .src_valid(publish), .src_ready(publish_ready),
        .src_data({pos_mem_epoch, pos_mem_valid_from, pos_mem_committed}),
        .dst_clk(clk_eng), .dst_rst(rst_eng), .dst_valid(position_valid), .dst_ready(1'b1),
        .dst_data(position_word));

    reg         eng_update;
    reg  [87:0] eng_position;

    always @(posedge clk_eng or posedge rst_eng)
        if (rst_eng) begin
            eng_update   <= 1'b0;
            eng_position <= 88'd0;
        end else begin
            eng_update <= position_valid;
            if (position_valid)
                eng_position <= position_word;
        end

    assign pos_eng_update     = eng_update;
    assign pos_eng_committed  = eng_position[39:0];
    assign pos_eng_valid_from = eng_position[79:40];
    assign pos_eng_epoch      = eng_position[87:80];

    // Pins
    sram_io pins (
        .clk(clk_mem), .rst(rst_mem),
        .delay_taps(delay_taps), .delay_adjusting(delay_adjusting),
        .io_select(io_select), .io_write(io_write), .io_address(io_address),
        .io_write_data(io_write_data), .io_read_data(io_read_data),
        .sram_clk(sram_clk), .sram_address(sram_address), .sram_data(sram_data),
        .sram_ce_n(sram_ce_n), .sram_we_n(sram_we_n), .sram_oe_n(sram_oe_n), .sram_adsc_n(sram_adsc_n));

endmodule
