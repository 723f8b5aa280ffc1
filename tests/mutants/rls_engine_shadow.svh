
  // shadow of mutant 28
  // The shadow loads like s_partial and shows bit 24 inverted at its output, which it feeds back while it holds,
  // as the mutant register does.
  logic signed [47:0] shadow_register;
  logic signed [47:0] shadow_out;

  assign shadow_out = shadow_register ^ (48'sd1 <<< 24);

  always_ff @(posedge clk) begin
    if (count == 5'd11) begin
      shadow_register <= acc_re[0] + acc_re[1] + acc_re[2];
    end else begin
      shadow_register <= shadow_out;
    end
  end

  // start in reset
  initial assume (!rst_n);

  // shadow equals s_partial where it is read
  always @* if (count == 5'd13) assert (shadow_out == s_partial);

  // control case
`ifdef SHADOW_AT_12
  always @* if (count == 5'd12) assert (shadow_out == s_partial);
`endif
