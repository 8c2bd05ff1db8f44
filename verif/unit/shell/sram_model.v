// Pipelined single-cycle-deselect burst SRAM, 1M x 36, with checks on bus use
`timescale 1ns/1ps
module sram_model #(
    parameter real T_CO   = 3.0,
    parameter real T_DOH  = 1.5,
    parameter real T_OEHZ = 3.5,
    parameter real T_OELZ = 0.5
) (
    input  wire        clk,
    input  wire [19:0] address,
    input  wire [35:0] data_in,
    output wire [35:0] data_out,
    output wire        driving,
    input  wire        ce_n,
    input  wire        we_n,
    input  wire        oe_n,
    input  wire        adsc_n,
    input  wire        fpga_driving
);

    // Output timing, which a testbench may set for its corner
    real t_co, t_doh;
    initial begin
        t_co  = T_CO;
        t_doh = T_DOH;
    end

    reg [35:0] memory [0:(1<<20)-1];
    reg [35:0] out_q;
    reg        read_q;
    reg [19:0] read_address;
    reg        out_enable;
    integer    errors;
    integer    writes;
    integer    reads;

    initial begin
        errors     = 0;
        writes     = 0;
        reads      = 0;
        read_q     = 1'b0;
        out_enable = 1'b0;
        out_q      = 36'bx;
    end

    // ADSC starts a single cycle. A write takes address, controls and data on
    // one edge, and a read returns its word after the following edge.
    always @(posedge clk) begin
        if (read_q) begin
            out_q <= #(t_doh) 36'bx;
            out_q <= #(t_co) memory[read_address];
        end
        read_q <= 1'b0;
        if (!ce_n && !adsc_n) begin
            if (!we_n) begin
                if (^data_in === 1'bx) begin
                    errors = errors + 1;
                    $display("%t sram: write of undriven data to %h", $time, address);
                end
                memory[address] <= data_in;
                writes = writes + 1;
            end else begin
                read_q       <= 1'b1;
                read_address <= address;
                reads = reads + 1;
            end
        end
        if (^{ce_n, adsc_n, we_n} === 1'bx) begin
            errors = errors + 1;
            $display("%t sram: unknown control", $time);
        end
    end

    always @(oe_n)
        if (oe_n)
            out_enable <= #(T_OEHZ) 1'b0;
        else
            out_enable <= #(T_OELZ) 1'b1;

    assign driving  = out_enable;
    assign data_out = out_enable ? out_q : 36'bz;

    // Both ends driving the data bus at once
    always @(driving or fpga_driving)
        if (driving && fpga_driving) begin
            errors = errors + 1;
            $display("%t sram: bus contention", $time);
        end

endmodule
