// RGMII pins: IDDRX1F on receive, ODDRX1F on transmit and for TXC
module rgmii_io #(
    parameter RX_DELAY = 16
) (
    input  wire       clk_rx,
    input  wire       clk_sys,
    input  wire       clk_sys_90,

    input  wire       rgmii_rx_ctl,
    input  wire [3:0] rgmii_rxd,
    output wire       rgmii_txc,
    output wire       rgmii_tx_ctl,
    output wire [3:0] rgmii_txd,

    output reg        gm_rx_dv,
    output reg        gm_rx_er,
    output reg  [7:0] gm_rx_data,
    input  wire       gm_tx_en,
    input  wire       gm_tx_er,
    input  wire [7:0] gm_tx_data
);

    // Receive: bits 3:0 and RX_DV on the rising edge, bits 7:4 and
    // RX_DV xor RX_ER on the falling edge. The PHY sends edge-aligned data,
    // and RX_DELAY taps on every data input move the eye past the RXC
    // insertion delay.
    wire [3:0] rise_data, fall_data;
    wire       rise_ctl, fall_ctl;
    wire [4:0] rx_delayed;

    genvar b;
    generate
        for (b = 0; b < 5; b = b + 1) begin : rx_delay
            DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(RX_DELAY)) delay (
                .A(b == 4 ? rgmii_rx_ctl : rgmii_rxd[b % 4]), .Z(rx_delayed[b]));
        end

        for (b = 0; b < 4; b = b + 1) begin : rx_pin
            IDDRX1F capture (.D(rx_delayed[b]), .SCLK(clk_rx), .RST(1'b0), .Q0(rise_data[b]), .Q1(fall_data[b]));
        end
    endgenerate
    IDDRX1F rx_control (.D(rx_delayed[4]), .SCLK(clk_rx), .RST(1'b0), .Q0(rise_ctl), .Q1(fall_ctl));

    always @(posedge clk_rx) begin
        gm_rx_dv   <= rise_ctl;
        gm_rx_er   <= rise_ctl ^ fall_ctl;
        gm_rx_data <= {fall_data, rise_data};
    end

    // Transmit from registers, and TXC from the 90 degree clock so that it
    // rises in the middle of each data bit.
    reg       tx_en_q, tx_er_q;
    reg [7:0] tx_data_q;

    always @(posedge clk_sys) begin
        tx_en_q   <= gm_tx_en;
        tx_er_q   <= gm_tx_er;
        tx_data_q <= gm_tx_data;
    end

    generate
        for (b = 0; b < 4; b = b + 1) begin : tx_pin
            ODDRX1F drive (.SCLK(clk_sys), .RST(1'b0), .D0(tx_data_q[b]), .D1(tx_data_q[b+4]), .Q(rgmii_txd[b]));
        end
    endgenerate
    ODDRX1F tx_control (.SCLK(clk_sys), .RST(1'b0), .D0(tx_en_q), .D1(tx_en_q ^ tx_er_q), .Q(rgmii_tx_ctl));
    ODDRX1F tx_clock (.SCLK(clk_sys_90), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));

endmodule
