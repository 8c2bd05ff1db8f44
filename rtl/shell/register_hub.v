// Register bus hub on clk_sys. It sends each access of the endpoint to the
// shell's own registers or over one domain's bridge, fails it at once when
// that domain is in reset, without a clock or still holding an earlier
// request, and otherwise waits up to 2 us for the reply with its tag.
module register_hub #(
    parameter integer TIMEOUT = 250
) (
    input  wire         clk,
    input  wire         rst,

    input  wire         bus_request,
    input  wire         bus_write,
    input  wire [15:0]  bus_address,
    input  wire [31:0]  bus_write_data,
    output reg          bus_reply,
    output reg          bus_error,
    output reg  [31:0]  bus_read_data,

    // Domains by bit (adc, dsp, eng, mem, sys, rx)
    input  wire [5:0]   domain_in_reset,
    input  wire         adc_clock_good,
    output wire [5:0]   bridge_busy,

    // Shell registers (unit 0)
    output reg          local_request,
    output reg          local_write,
    output reg  [11:0]  local_address,
    output reg  [31:0]  local_write_data,
    input  wire         local_reply,
    input  wire [31:0]  local_read_data,

    // Bridges to dsp, eng, mem and sys, by bit 1 to 4
    output reg  [5:0]   send_valid,
    input  wire [5:0]   send_ready,
    output reg  [52:0]  send_word,
    input  wire [5:0]   answer_valid,
    input  wire [215:0] answer_word
);

    function [2:0] domain_of(input [3:0] unit);
        case (unit)
            4'd1, 4'd2:                        domain_of = 3'd1;
            4'd4, 4'd5, 4'd6, 4'd7, 4'd8,
            4'd10, 4'd11, 4'd12, 4'd13:        domain_of = 3'd2;
            4'd3, 4'd14:                       domain_of = 3'd3;
            4'd9:                              domain_of = 3'd4;
            default:                           domain_of = 3'd0;
        endcase
    endfunction

    localparam IDLE = 3'd0, LOCAL = 3'd1, REMOTE = 3'd2, DECODE = 3'd3, ISSUE = 3'd4;

    reg  [2:0] state;
    reg  [2:0] domain;
    reg  [3:0] tag;
    reg  [7:0] timer;

    // The access is decoded from registers one cycle after its request
    reg  [3:0] unit;
    reg  [2:0] target;
    wire       clock_ok    = adc_clock_good || target == 3'd4;
    wire       reachable   = target != 3'd0 && !domain_in_reset[target] && clock_ok && send_ready[target];
    reg        reachable_q;
    reg  [35:0] answer;
    integer d;
    always @* begin
        answer = 36'd0;
        for (d = 1; d < 5; d = d + 1)
            answer = answer | (answer_word[36*d +: 36] & {36{domain == d[2:0]}});
    end

    assign bridge_busy = (state == REMOTE) ? (6'd1 << domain) : 6'd0;

    // An answer is matched against the tag in the cycle before it is used,
    // and so are the reasons to give up on an open access.
    reg        answer_hit;
    reg [31:0] answer_data;
    reg        abandon;

    always @(posedge clk)
        if (rst) begin
            answer_hit  <= 1'b0;
            answer_data <= 32'd0;
            abandon     <= 1'b0;
        end else begin
            answer_hit  <= state == REMOTE && answer_valid[domain] && answer[35:32] == tag && !answer_hit;
            answer_data <= answer[31:0];
            abandon     <= state == REMOTE && (timer == TIMEOUT[7:0] - 8'd2 || domain_in_reset[domain] ||
                                               (!adc_clock_good && domain != 3'd4));
        end

    always @(posedge clk)
        if (rst) begin
            state            <= IDLE;
            unit             <= 4'd0;
            target           <= 3'd0;
            reachable_q      <= 1'b0;
            domain           <= 3'd0;
            tag              <= 4'd0;
            timer            <= 8'd0;
            bus_reply        <= 1'b0;
            bus_error        <= 1'b0;
            bus_read_data    <= 32'd0;
            local_request    <= 1'b0;
            local_write      <= 1'b0;
            local_address    <= 12'd0;
            local_write_data <= 32'd0;
            send_valid       <= 6'd0;
            send_word        <= 53'd0;
        end else begin
            bus_reply     <= 1'b0;
            bus_error     <= 1'b0;
            local_request <= 1'b0;
            send_valid    <= 6'd0;

            case (state)
                IDLE:
                    if (bus_request) begin
                        unit             <= bus_address[15:12];
                        target           <= domain_of(bus_address[15:12]);
                        local_write      <= bus_write;
                        local_address    <= bus_address[11:0];
                        local_write_data <= bus_write_data;
                        state            <= DECODE;
                    end

                DECODE: begin
                        reachable_q <= reachable;
                        state       <= ISSUE;
                    end

                ISSUE: begin
                        state <= IDLE;
                        if (unit == 4'd0) begin
                            local_request <= 1'b1;
                            state         <= LOCAL;
                        end else if (!reachable_q) begin
                            bus_reply     <= 1'b1;
                            bus_error     <= 1'b1;
                            bus_read_data <= 32'd0;
                        end else begin
                            domain     <= target;
                            tag        <= tag + 1'b1;
                            timer      <= 8'd0;
                            send_valid <= 6'd1 << target;
                            send_word  <= {tag + 1'b1, unit, local_write, local_address, local_write_data};
                            state      <= REMOTE;
                        end
                    end

                LOCAL:
                    if (local_reply) begin
                        bus_reply     <= 1'b1;
                        bus_read_data <= local_read_data;
                        state         <= IDLE;
                    end

                default: begin
                    timer <= timer + 1'b1;
                    if (answer_hit) begin
                        bus_reply     <= 1'b1;
                        bus_read_data <= answer_data;
                        state         <= IDLE;
                    end else if (abandon) begin
                        bus_reply     <= 1'b1;
                        bus_error     <= 1'b1;
                        bus_read_data <= 32'd0;
                        state         <= IDLE;
                    end
                end
            endcase
        end

endmodule
