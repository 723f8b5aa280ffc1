// Two gated branches, an SRAM with an inverted launch register, and one ring clock register
module tiny_tree (clk, ring_clk, rx_valid, ref_valid, chirp_start, out_valid, bus_in_valid, bus_out_valid,
    ring_in_valid, ring_out_valid);
  input clk;
  input ring_clk;
  input rx_valid;
  input ref_valid;
  input chirp_start;
  output out_valid;
  input bus_in_valid;
  output bus_out_valid;
  input ring_in_valid;
  output ring_out_valid;
  wire clock_root;
  wire clock_input;
  wire clock_output;
  wire clock_output_leaf;
  wire clock_inverted;
  wire ring_leaf;
  wire high;
  wire low;
  wire rx_q;
  wire ref_q;
  wire chirp_q;
  wire sample;
  wire bus_q;
  wire address;
  wire [31:0] read_word;

  sg13g2_tiehi tie_high (.L_HI(high));
  sg13g2_tielo tie_low (.L_LO(low));

  sg13g2_buf_8 clkbuf_root (.A(clk), .X(clock_root));
  sg13g2_slgcp_1 \u_gate_input.u_cell  (.GATE(high), .SCE(low), .CLK(clock_root), .GCLK(clock_input));
  sg13g2_slgcp_1 \u_gate_output.u_cell  (.GATE(high), .SCE(low), .CLK(clock_root), .GCLK(clock_output));
  sg13g2_buf_4 clkbuf_output (.A(clock_output), .X(clock_output_leaf));
  sg13g2_inv_2 clock_invert (.A(clock_output_leaf), .Y(clock_inverted));

  sg13g2_dfrbpq_1 rx_reg (.CLK(clock_input), .RESET_B(high), .D(rx_valid), .Q(rx_q));
  sg13g2_dfrbpq_1 ref_reg (.CLK(clock_input), .RESET_B(high), .D(ref_valid), .Q(ref_q));
  sg13g2_dfrbpq_1 chirp_reg (.CLK(clock_input), .RESET_B(high), .D(chirp_start), .Q(chirp_q));
  sg13g2_dfrbpq_1 bus_in_reg (.CLK(clock_input), .RESET_B(high), .D(bus_in_valid), .Q(bus_q));
  sg13g2_and3_1 combine (.A(rx_q), .B(ref_q), .C(chirp_q), .X(sample));

  sg13g2_dfrbpq_1 out_reg (.CLK(clock_output_leaf), .RESET_B(high), .D(read_word[0]), .Q(out_valid));
  sg13g2_dfrbpq_1 bus_out_reg (.CLK(clock_output_leaf), .RESET_B(high), .D(bus_q), .Q(bus_out_valid));
  sg13g2_dfrbpq_1 launch_reg (.CLK(clock_inverted), .RESET_B(high), .D(sample), .Q(address));
  RM_IHPSG13_1P_256x32_c2_bm_bist u_sram (.A_CLK(clock_output_leaf), .A_MEN(high), .A_REN(high), .A_WEN(low),
    .A_ADDR({low, low, low, low, low, low, low, address}), .A_DOUT(read_word), .A_BIST_EN(low), .A_BIST_CLK(low));

  sg13g2_buf_2 clkbuf_ring (.A(ring_clk), .X(ring_leaf));
  sg13g2_dfrbpq_1 ring_reg (.CLK(ring_leaf), .RESET_B(high), .D(ring_in_valid), .Q(ring_out_valid));
endmodule
