// Four-tap delay line of the accepted reference samples

module reference_taps (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         shift,
  input  logic [31:0]  ref_data,
  output logic [127:0] taps
);

  logic [127:0] taps_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taps_q <= '0;
    end else if (shift) begin
      taps_q <= {taps_q[95:0], ref_data};
    end
  end

  assign taps = taps_q;

endmodule
