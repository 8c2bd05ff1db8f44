// RGMII receive with edge-aligned data and a delayed RXC: setup and hold at the IDDRX1F inputs, and the bytes received
`timescale 1ns/1ps
module tb_rgmii;

    // The PHY changes data within 0.5 ns of its RXC edge. RXC reaches the
    // IDDRX1F cells +insertion ps after the pin, which the testbench models by
    // delaying the clock pin itself.
    integer insertion_ps, tap_ps;
    real    insertion;
    real    setup = 0.3, hold = 0.6;
    initial begin
        if (!$value$plusargs("insertion=%d", insertion_ps)) insertion_ps = 2250;
        insertion = insertion_ps * 0.001;
        if (!$value$plusargs("tap_ps=%d", tap_ps)) tap_ps = 25;
    end

    reg reference = 0;
    always #4 reference = !reference;

    reg rgmii_rxc = 0;
    always @(reference) rgmii_rxc <= #(0.5 + insertion) reference;

    reg        rgmii_rx_ctl = 0;
    reg  [3:0] rgmii_rxd = 0;
    wire       gm_rx_dv, gm_rx_er;
    wire [7:0] gm_rx_data;
    wire       rgmii_txc, rgmii_tx_ctl;
    wire [3:0] rgmii_txd;

    rgmii_io dut (
        .clk_rx(rgmii_rxc), .clk_sys(1'b0), .clk_sys_90(1'b0),
        .rgmii_rx_ctl(rgmii_rx_ctl), .rgmii_rxd(rgmii_rxd),
        .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
        .gm_rx_dv(gm_rx_dv), .gm_rx_er(gm_rx_er), .gm_rx_data(gm_rx_data),
        .gm_tx_en(1'b0), .gm_tx_er(1'b0), .gm_tx_data(8'd0));

    // Bytes to send, low nibble on the rising edge
    integer seed = 5;
    reg [7:0] sent [0:1023];
    integer   sent_count = 0, next_byte = 0, received = 0, errors = 0, edges = 0;
    reg       rising_half = 1;
    reg [7:0] current;
    real      skew;

    // Data change 0 to 1 ns after the reference edge, which is 0.5 ns
    // before the PHY's RXC edge
    always @(reference) begin
        skew = (($random(seed) & 1) != 0) ? 1.0 : 0.0;
        if (reference) begin
            current = $random(seed);
            if (next_byte < 1024) begin
                sent[next_byte] = current;
                next_byte = next_byte + 1;
            end
            rgmii_rxd    <= #(skew) current[3:0];
            rgmii_rx_ctl <= #(skew) next_byte < 1024;
        end else begin
            rgmii_rxd    <= #(skew) current[7:4];
            rgmii_rx_ctl <= #(skew) next_byte < 1024;
        end
    end

    // Setup and hold at the capture cells, on both clock edges
    real last_clock = -100.0;
    real last_change [0:4];
    integer b;
    initial for (b = 0; b < 5; b = b + 1) last_change[b] = -100.0;

    genvar g;
    generate
        for (g = 0; g < 5; g = g + 1) begin : watch
            wire line;
            if (g == 4) begin : control
                assign line = dut.rx_control.D;
            end else begin : data
                assign line = dut.rx_pin[g].capture.D;
            end
            always @(line) begin
                last_change[g] = $realtime;
                if ($realtime - last_clock < hold && $realtime > 100.0) begin
                    errors = errors + 1;
                    if (errors < 10) $display("%t ERROR hold at input %0d: %0.3f ns after the edge", $time, g, $realtime - last_clock);
                end
            end
        end
    endgenerate

    always @(rgmii_rxc) begin
        for (b = 0; b < 5; b = b + 1)
            if ($realtime - last_change[b] < setup && $realtime > 100.0) begin
                errors = errors + 1;
                if (errors < 10) $display("%t ERROR setup at input %0d: %0.3f ns before the edge", $time, b, $realtime - last_change[b]);
            end
        last_clock = $realtime;
        edges = edges + 1;
    end

    // Received bytes in order
    reg started = 0;
    always @(posedge rgmii_rxc)
        if (gm_rx_dv) begin
            if (!started && gm_rx_data == sent[0]) started = 1;
            if (started) begin
                if (gm_rx_data !== sent[received]) begin
                    errors = errors + 1;
                    if (errors < 10) $display("%t ERROR byte %0d received %h, sent %h", $time, received, gm_rx_data, sent[received]);
                end
                received = received + 1;
            end
        end

    initial begin
        #9000;
        $display("insertion %0.2f ns, tap %0d ps: %0d bytes received, %0d edges", insertion, tap_ps,
            received, edges);
        if (errors == 0 && received > 1000) $display("PASS tb_rgmii");
        else $display("FAIL tb_rgmii (%0d errors)", errors);
        $finish;
    end

endmodule
