// Register bridge from clk_sys to one domain: request and answer handshakes around the far half
module bridge #(
    parameter [15:0] UNITS = 16'h0000
) (
    input  wire         clk_sys,
    input  wire         rst_sys,
    input  wire         clk,
    input  wire         rst,

    input  wire         send_valid,
    output wire         send_ready,
    input  wire [52:0]  send_word,
    output wire         answer_valid,
    output wire [35:0]  answer_word,

    output wire [15:0]  rg_request,
    output wire         rg_write,
    output wire [11:0]  rg_address,
    output wire [31:0]  rg_write_data,
    input  wire [15:0]  rg_reply,
    input  wire [511:0] rg_read_data
);

    wire        request_valid, request_ready, far_answer_valid, far_answer_ready;
    wire [52:0] request_word;
    wire [35:0] far_answer_word;

    cdc_handshake #(.WIDTH(53)) requests (
        .src_clk(clk_sys), .src_rst(rst_sys), .src_valid(send_valid), .src_ready(send_ready), .src_data(send_word),
        .dst_clk(clk), .dst_rst(rst), .dst_valid(request_valid), .dst_ready(request_ready), .dst_data(request_word));

    bridge_far #(.UNITS(UNITS)) far (
        .clk(clk), .rst(rst),
        .request_valid(request_valid), .request_ready(request_ready), .request_word(request_word),
        .answer_valid(far_answer_valid), .answer_ready(far_answer_ready), .answer_word(far_answer_word),
        .rg_request(rg_request), .rg_write(rg_write), .rg_address(rg_address), .rg_write_data(rg_write_data),
        .rg_reply(rg_reply), .rg_read_data(rg_read_data));

    cdc_handshake #(.WIDTH(36)) answers (
        .src_clk(clk), .src_rst(rst), .src_valid(far_answer_valid), .src_ready(far_answer_ready),
        .src_data(far_answer_word),
        .dst_clk(clk_sys), .dst_rst(rst_sys), .dst_valid(answer_valid), .dst_ready(1'b1), .dst_data(answer_word));

endmodule
