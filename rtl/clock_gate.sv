// Clock gate wrapper around the kit's scan-enabled latch gate

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic clk_gated
);

  sg13g2_slgcp_1 u_cell (
    .GATE(enable),
    .SCE(scan_en),
    .CLK(clk),
    .GCLK(clk_gated)
  );

endmodule
