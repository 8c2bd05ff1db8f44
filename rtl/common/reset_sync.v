// Reset synchronizer: asynchronous assert, synchronous release
module reset_sync #(
    parameter STAGES = 3
) (
    input  wire clk,
    input  wire arst,
    output wire rst
);

    reg [STAGES-1:0] chain;
    initial chain = {STAGES{1'b1}};

    always @(posedge clk or posedge arst)
        if (arst)
            chain <= {STAGES{1'b1}};
        else
            chain <= {chain[STAGES-2:0], 1'b0};

    assign rst = chain[STAGES-1];

endmodule
