// Sixteen add-compare-select units, one trellis step per cycle.
// State bit 0 is the newest symbol. Branch b = {oldest, next state} feeds next state b[3:0]
// from state {b[4], b[3:1]}. Metrics are 10-bit and compared modulo 1024, which holds
// because branch metrics are at most 127 and every state is reachable in four steps.
module sch_acs (
    input wire clk,
    input wire start,
    input wire [3:0] start_state,
    input wire step,
    input wire [223:0] branch,
    output reg [15:0] decision,
    output wire tail_eight
);

    reg [159:0] metric;

    genvar s;
    generate
        for (s = 0; s < 16; s = s + 1) begin : unit
            wire [9:0] from_low = metric[10 * (s >> 1) +: 10] + {3'd0, branch[7 * s +: 7]};
            wire [9:0] from_high = metric[10 * ((s >> 1) | 8) +: 10] + {3'd0, branch[7 * (s + 16) +: 7]};
            wire [9:0] difference = from_low - from_high;
            wire second = ~difference[9] & (|difference);

            always @(posedge clk) begin
                if (start) begin
                    metric[10 * s +: 10] <= (start_state == s) ? 10'd0 : 10'd128;
                end else if (step) begin
                    metric[10 * s +: 10] <= second ? from_high : from_low;
                    decision[s] <= second;
                end
            end
        end
    endgenerate

    /* verilator lint_off UNUSEDSIGNAL */
    wire [9:0] tail_difference = metric[80 +: 10] - metric[0 +: 10];
    /* verilator lint_on UNUSEDSIGNAL */
    assign tail_eight = tail_difference[9];

endmodule
