// Two scan chains with an inverted-clock head, a clock gate, a lockup latch and a hold buffer
module tiny_scan (clk, ring_clk, rst_n, enable, d, q, scan_en, scan_mode, scan_in, scan_out);
  input clk;
  input ring_clk;
  input rst_n;
  input enable;
  input d;
  output q;
  input scan_en;
  input scan_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire clock_root;
  wire clock_inverted;
  wire clock_branch;
  wire clock_leaf;
  wire clock_gated;
  wire scan_head;
  wire head_q;
  wire middle_q;
  wire latch_q;
  wire held;
  wire tail_q;
  wire ring_q;
  wire high;

  sg13g2_buf_2 root_buffer (.A(clk), .X(clock_root));
  sg13g2_inv_2 clock_inverter (.A(clock_root), .Y(clock_inverted));
  sg13g2_buf_2 branch_buffer (.A(clock_root), .X(clock_branch));
  sg13g2_buf_2 leaf_buffer (.A(clock_branch), .X(clock_leaf));
  sg13g2_slgcp_1 gate (.GATE(enable), .SCE(scan_en), .CLK(clock_root), .GCLK(clock_gated));
  sg13g2_tiehi tie (.L_HI(high));

  sg13g2_buf_1 in_buffer (.A(scan_in[0]), .X(scan_head));
  sg13g2_sdfrbpq_1 head (.CLK(clock_inverted), .D(d), .SCD(scan_head), .SCE(scan_en), .RESET_B(rst_n), .Q(head_q));
  sg13g2_sdfrbpq_1 middle (.CLK(clock_leaf), .D(head_q), .SCD(head_q), .SCE(scan_en), .RESET_B(rst_n), .Q(middle_q));
  sg13g2_dllrq_1 lockup (.D(middle_q), .GATE_N(clock_leaf), .RESET_B(high), .Q(latch_q));
  sg13g2_dlygate4sd3_1 hold_buffer (.A(latch_q), .X(held));
  sg13g2_sdfrbpq_1 tail (.CLK(clock_gated), .D(middle_q), .SCD(held), .SCE(scan_en), .RESET_B(rst_n), .Q(tail_q));
  sg13g2_buf_1 out_buffer (.A(tail_q), .X(scan_out[0]));
  sg13g2_buf_1 q_buffer (.A(tail_q), .X(q));

  sg13g2_sdfrbpq_1 ring_head (.CLK(ring_clk), .D(d), .SCD(scan_in[1]), .SCE(scan_en), .RESET_B(rst_n), .Q(ring_q));
  sg13g2_sdfrbpq_1 ring_tail (.CLK(ring_clk), .D(ring_q), .SCD(ring_q), .SCE(scan_en), .RESET_B(rst_n),
    .Q(scan_out[1]));
endmodule
