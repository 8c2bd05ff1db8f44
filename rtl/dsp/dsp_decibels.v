// Q.10 octaves below full scale to 1/256 dB, three cycles
module dsp_decibels (
    input  wire        clk,
    input  wire [15:0] base,
    input  wire [15:0] octaves,
    input  wire        silent,
    output reg  [15:0] level
);

    // distance below full scale
    reg signed [17:0] distance;
    reg               silent_1;

    always @(posedge clk) begin
        distance <= $signed({2'b00, base}) - $signed({2'b00, octaves});
        silent_1 <= silent;
    end

    // 3.0103 x 256 / 1024 = 0.75254 ~ 1/2 + 1/4 + 1/512 + 1/2048
    reg [16:0] coarse;
    reg [16:0] fine;
    reg        silent_2;
    reg        below_2;

    always @(posedge clk) begin
        coarse <= {1'b0, distance[16:1]} + {2'b00, distance[16:2]};
        fine <= {9'd0, distance[16:9]} + {11'd0, distance[16:11]};
        silent_2 <= silent_1;
        below_2 <= distance <= 18'sd0;
    end

    always @(posedge clk) begin
        if (silent_2)
            level <= 16'hffff;
        else if (below_2)
            level <= 16'd0;
        else
            level <= coarse[15:0] + fine[15:0];
    end

endmodule
