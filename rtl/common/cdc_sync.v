// Level synchronizer of STAGES flops, one per bit
module cdc_sync #(
    parameter WIDTH  = 1,
    parameter STAGES = 2
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    (* async_reg = "true" *) reg [WIDTH-1:0] chain [0:STAGES-1];

    integer i;
    initial
        for (i = 0; i < STAGES; i = i + 1)
            chain[i] = {WIDTH{1'b0}};

    always @(posedge clk) begin
        chain[0] <= d;
        for (i = 1; i < STAGES; i = i + 1)
            chain[i] <= chain[i-1];
    end

    assign q = chain[STAGES-1];

endmodule
