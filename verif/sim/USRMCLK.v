// Behavioural USRMCLK: the configuration clock pin is visible here as mclk
module USRMCLK (
    input wire USRMCLKI,
    input wire USRMCLKTS
);

    wire mclk = USRMCLKTS ? 1'bz : USRMCLKI;

endmodule
