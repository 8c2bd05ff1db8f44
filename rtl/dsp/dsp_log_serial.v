// log2 in Q.10 octaves of a 48-bit value, one bit of normalization per cycle
module dsp_log_serial (
    input  wire        clk,
    input  wire        rst,
    input  wire        start,
    input  wire [47:0] value,
    output reg         done,
    output reg  [15:0] octaves,
    output reg         zero
);

    reg [47:0] shifted;
    reg [5:0]  exponent;
    reg        busy;

    // round(1024 (log2(1 + (k + 0.5) / 32) - (k + 0.5) / 32))
    reg [6:0] correction;
    always @(*) begin
        case (shifted[46:42])
            5'd0:  correction = 7'd7;
            5'd1:  correction = 7'd20;
            5'd2:  correction = 7'd31;
            5'd3:  correction = 7'd41;
            5'd4:  correction = 7'd50;
            5'd5:  correction = 7'd58;
            5'd6:  correction = 7'd65;
            5'd7:  correction = 7'd71;
            5'd8:  correction = 7'd76;
            5'd9:  correction = 7'd80;
            5'd10: correction = 7'd83;
            5'd11: correction = 7'd86;
            5'd12: correction = 7'd87;
            5'd13: correction = 7'd88;
            5'd14: correction = 7'd88;
            5'd15: correction = 7'd88;
            5'd16: correction = 7'd86;
            5'd17: correction = 7'd84;
            5'd18: correction = 7'd82;
            5'd19: correction = 7'd79;
            5'd20: correction = 7'd75;
            5'd21: correction = 7'd71;
            5'd22: correction = 7'd67;
            5'd23: correction = 7'd61;
            5'd24: correction = 7'd56;
            5'd25: correction = 7'd50;
            5'd26: correction = 7'd43;
            5'd27: correction = 7'd36;
            5'd28: correction = 7'd29;
            5'd29: correction = 7'd21;
            5'd30: correction = 7'd13;
            default: correction = 7'd4;
        endcase
    end

    // The value shifts on every cycle after start, busy or not, so that the
    // stop test drives no enable across the 48-bit register.
    always @(posedge clk) begin
        if (start) begin
            shifted <= value;
            exponent <= 6'd47;
            zero <= value == 48'd0;
        end else begin
            shifted <= {shifted[46:0], 1'b0};
            exponent <= exponent - 6'd1;
        end
    end

    always @(posedge clk) begin
        done <= 1'b0;
        if (rst) begin
            busy <= 1'b0;
        end else if (start) begin
            busy <= 1'b1;
        end else if (busy && (shifted[47] || zero)) begin
            busy <= 1'b0;
            done <= 1'b1;
            octaves <= {exponent, shifted[46:37]} + {9'd0, correction};
        end
    end

endmodule
