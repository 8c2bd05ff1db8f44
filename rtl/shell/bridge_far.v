// Far half of a register bridge, on the served domain's clock
module bridge_far #(
    parameter [15:0] UNITS = 16'h0000
) (
    input  wire         clk,
    input  wire         rst,

    input  wire         request_valid,
    output wire         request_ready,
    input  wire [52:0]  request_word,
    output reg          answer_valid,
    input  wire         answer_ready,
    output reg  [35:0]  answer_word,

    output reg  [15:0]  rg_request,
    output reg          rg_write,
    output reg  [11:0]  rg_address,
    output reg  [31:0]  rg_write_data,
    input  wire [15:0]  rg_reply,
    input  wire [511:0] rg_read_data
);

    localparam IDLE = 2'd0, WAIT = 2'd1, ANSWER = 2'd2;

    reg [1:0] state;
    reg [3:0] unit;
    reg [3:0] tag;
    reg [5:0] timer;

    assign request_ready = state == IDLE;

    // Read data and replies of units on this bus only, so that the others
    // fold away in the shell's netlist
    reg [31:0] selected;
    reg        replied;
    integer u;
    always @* begin
        selected = 32'd0;
        replied  = 1'b0;
        for (u = 0; u < 16; u = u + 1)
            if (UNITS[u]) begin
                selected = selected | (rg_read_data[32*u +: 32] & {32{unit == u[3:0]}});
                replied  = replied | (rg_reply[u] && unit == u[3:0]);
            end
    end

    // A unit must reply within 32 of its cycles, so 63 cycles without one
    // ends the access here and the hub reports the timeout.
    always @(posedge clk or posedge rst)
        if (rst) begin
            state         <= IDLE;
            unit          <= 4'd0;
            tag           <= 4'd0;
            timer         <= 6'd0;
            rg_request    <= 16'd0;
            rg_write      <= 1'b0;
            rg_address    <= 12'd0;
            rg_write_data <= 32'd0;
            answer_valid  <= 1'b0;
            answer_word   <= 36'd0;
        end else begin
            rg_request <= 16'd0;
            case (state)
                IDLE:
                    if (request_valid) begin
                        tag           <= request_word[52:49];
                        unit          <= request_word[48:45];
                        rg_write      <= request_word[44];
                        rg_address    <= request_word[43:32];
                        rg_write_data <= request_word[31:0];
                        rg_request    <= (16'd1 << request_word[48:45]) & UNITS;
                        timer         <= 6'd0;
                        state         <= WAIT;
                    end

                WAIT: begin
                    timer <= timer + 1'b1;
                    if (replied) begin
                        answer_valid <= 1'b1;
                        answer_word  <= {tag, selected};
                        state        <= ANSWER;
                    end else if (timer == 6'd63) begin
                        state <= IDLE;
                    end
                end

                default:
                    if (answer_ready) begin
                        answer_valid <= 1'b0;
                        state        <= IDLE;
                    end
            endcase
        end

endmodule
