// One clock buffer driving two flip-flops
module tiny (clk, rst_n, d, q);
  input clk;
  input rst_n;
  input d;
  output q;
  wire clock_local;
  wire middle;

  sg13g2_buf_1 buffer (.A(clk), .X(clock_local));
  sg13g2_dfrbpq_1 first (.CLK(clock_local), .RESET_B(rst_n), .D(d), .Q(middle));
  sg13g2_dfrbpq_1 second (.CLK(clock_local), .RESET_B(rst_n), .D(middle), .Q(q));
endmodule
