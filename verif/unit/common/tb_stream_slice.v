`timescale 1ns/1ps
module tb;
  reg clk=0, rst=1; always #5 clk=~clk;
  reg in_valid=0; wire in_ready; reg [15:0] in_data=0;
  wire out_valid; reg out_ready=0; wire [15:0] out_data;
  stream_slice #(.WIDTH(16)) dut(.clk(clk),.rst(rst),.in_valid(in_valid),.in_ready(in_ready),.in_data(in_data),.out_valid(out_valid),.out_ready(out_ready),.out_data(out_data));
  integer sent=0, got=0, errors=0, cycle=0; integer seed=7;
  always @(posedge clk) begin
    cycle<=cycle+1;
    if (!rst) begin
      if (out_valid && out_ready) begin if (out_data!==got[15:0]) errors=errors+1; got=got+1; end
      if (in_valid && in_ready) begin sent=sent+1; end
    end
  end
  always @(negedge clk) begin
    if (!rst) begin
      if (!in_valid || in_ready) begin in_valid <= ($random(seed)%4)!=0; end
      in_data <= sent[15:0];
      out_ready <= ($random(seed)%3)!=0;
    end
  end
  initial begin
    #22 rst=0;
    #200000;
    $display("sent %0d got %0d errors %0d", sent, got, errors);
    if (errors!=0 || got < 10000) $fatal(1,"slice FAIL");
    $display("slice PASS"); $finish;
  end
endmodule
