// Engine side of the eight fetch ports on clk_eng, with their crossings to clk_mem
module fetch_ports (
    input  wire         clk_eng,
    input  wire         rst_eng,
    input  wire         clk_mem,
    input  wire         rst_mem,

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

    // Controller side on clk_mem
    output wire [7:0]   eq_valid,
    input  wire [7:0]   eq_ready,
    output wire [479:0] eq_data,
    input  wire         rr_valid,
    input  wire [45:0]  rr_word,
    output wire [4:0]   rr_level
);

    // Requests, one held word per port
    genvar p;
    generate
        for (p = 0; p < 8; p = p + 1) begin : port
            cdc_handshake #(.WIDTH(60)) order (
                .src_clk(clk_eng), .src_rst(rst_eng),
                .src_valid(fq_valid[p]), .src_ready(fq_ready[p]),
                .src_data({fq_tag[4*p +: 4], fq_channel[8*p +: 8], fq_time[40*p +: 40], fq_count[8*p +: 8]}),
                .dst_clk(clk_mem), .dst_rst(rst_mem),
                .dst_valid(eq_valid[p]), .dst_ready(eq_ready[p]), .dst_data(eq_data[60*p +: 60]));
        end
    endgenerate

    // Returned words share one FIFO and leave by port number
    wire        return_valid;
    wire [45:0] return_word;
    wire [2:0]  return_port = return_word[45:43];

    /* verilator lint_off PINCONNECTEMPTY */
    cdc_fifo_level #(.WIDTH(46), .DEPTH_LOG2(4)) returns (
        .wr_clk(clk_mem), .wr_rst(rst_mem), .wr_valid(rr_valid), .wr_ready(), .wr_data(rr_word),
        .wr_level(rr_level),
        .rd_clk(clk_eng), .rd_rst(rst_eng), .rd_valid(return_valid), .rd_ready(fr_ready[return_port]),
        .rd_data(return_word));
    /* verilator lint_on PINCONNECTEMPTY */

    generate
        for (p = 0; p < 8; p = p + 1) begin : lane
            assign fr_valid[p]          = return_valid && return_port == p;
            assign fr_tag[4*p +: 4]     = return_word[42:39];
            assign fr_first[p]          = return_word[38];
            assign fr_last[p]           = return_word[37];
            assign fr_stale[p]          = return_word[36];
            assign fr_data[36*p +: 36]  = return_word[35:0];
        end
    endgenerate

endmodule
