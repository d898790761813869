module stage_case (input wire clk, input wire d, output reg q);
  always @(posedge clk) q <= d;
endmodule
