// Behavioural PLL models behind pll_adc and pll_sys: output rates, the 90 degree TXC clock, loss and relock
`timescale 1ns/1ps
module tb_clocks;

    reg dco = 0, osc = 0, running = 1;
    always #9.765625 if (running) dco = !dco;
    always #20.0 osc = !osc;

    wire clk_dsp, clk_adc, clk_eng, clk_mem, adc_locked, clk_sys, clk_sys_90, sys_locked;
    pll_adc adc_pll (.dco(dco), .clk_dsp(clk_dsp), .clk_adc(clk_adc), .clk_eng(clk_eng), .clk_mem(clk_mem), .locked(adc_locked));
    pll_sys sys_pll (.osc(osc), .clk_sys(clk_sys), .clk_sys_90(clk_sys_90), .locked(sys_locked));

    integer n_dsp = 0, n_adc = 0, n_eng = 0, n_mem = 0, n_sys = 0;
    always @(posedge clk_dsp) n_dsp = n_dsp + 1;
    always @(posedge clk_adc) n_adc = n_adc + 1;
    always @(posedge clk_eng) n_eng = n_eng + 1;
    always @(posedge clk_mem) n_mem = n_mem + 1;
    always @(posedge clk_sys) n_sys = n_sys + 1;

    real sys_edge = 0.0, shift = -1.0;
    always @(posedge clk_sys) sys_edge = $realtime;
    always @(posedge clk_sys_90) if (sys_edge > 0.0) shift = $realtime - sys_edge;

    integer errors = 0;
    task expect_rate(input [8*8-1:0] name, input integer count, input real mhz);
        if (count < mhz * 20.0 - 1 || count > mhz * 20.0 + 1) begin
            errors = errors + 1;
            $display("%0s: %0d edges in 20 us, expected %0.1f", name, count, mhz * 20.0);
        end
    endtask

    initial begin
        #3000;
        if (!adc_locked || !sys_locked) begin errors = errors + 1; $display("no lock"); end
        n_dsp = 0; n_adc = 0; n_eng = 0; n_mem = 0; n_sys = 0;
        #20000;
        expect_rate("clk_dsp", n_dsp, 102.4);
        expect_rate("clk_adc", n_adc, 51.2);
        expect_rate("clk_eng", n_eng, 76.8);
        expect_rate("clk_mem", n_mem, 122.88);
        expect_rate("clk_sys", n_sys, 125.0);
        if (shift < 1.9 || shift > 2.1) begin errors = errors + 1; $display("TXC clock shifted %0.2f ns", shift); end

        // Loss of the DCO drops lock and stops the ADC clocks
        running = 0;
        #500;
        if (adc_locked) begin errors = errors + 1; $display("lock held without input"); end
        n_dsp = 0;
        #1000;
        if (n_dsp != 0) begin errors = errors + 1; $display("clk_dsp runs without input"); end
        running = 1;
        #2000;
        if (!adc_locked) begin errors = errors + 1; $display("no relock"); end

        if (errors == 0) $display("PASS tb_clocks");
        else $display("FAIL tb_clocks (%0d errors)", errors);
        $finish;
    end

endmodule
