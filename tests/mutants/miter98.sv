// Status return against its mutant 98 copy under the same inputs

module miter98 (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       scan_mode,
  input  logic [4:0] event_pulse,
  input  logic       applied_token,
  input  logic       applied_token_valid,
  input  logic [5:0] update_cycles
);

  logic [4:0] delivered_gold;
  logic [4:0] delivered_mutant;
  logic       token_gold;
  logic       token_mutant;
  logic       token_valid_gold;
  logic       token_valid_mutant;
  logic [5:0] cycles_gold;
  logic [5:0] cycles_mutant;
  logic       valid_gold;
  logic       valid_mutant;
  logic       new_gold;
  logic       new_mutant;

  status_unit gold (
    .clk, .rst_n, .ring_clk, .ring_rst_n, .scan_mode, .event_pulse, .applied_token, .applied_token_valid,
    .update_cycles, .event_delivered(delivered_gold), .applied_token_ring(token_gold),
    .applied_token_valid_ring(token_valid_gold), .update_cycles_ring(cycles_gold), .received_valid(valid_gold),
    .received_new(new_gold)
  );

  status_unit_m98 mutant (
    .clk, .rst_n, .ring_clk, .ring_rst_n, .scan_mode, .event_pulse, .applied_token, .applied_token_valid,
    .update_cycles, .event_delivered(delivered_mutant), .applied_token_ring(token_mutant),
    .applied_token_valid_ring(token_valid_mutant), .update_cycles_ring(cycles_mutant),
    .received_valid(valid_mutant), .received_new(new_mutant)
  );

  // scan mode
`ifdef FUNCTIONAL_MODE
  always @* assume (!scan_mode);
`endif
`ifdef SCAN_MODE
  always @* assume (scan_mode);
`endif

  // Both resets are asserted in the first step, so both copies start from one power-up state. The unreset
  // stage of the mutant starts free.
  logic started = 1'b0;
  always @($global_clock) started <= 1'b1;
  always @* if (!started) assume (!rst_n && !ring_rst_n);

  // outputs equal
  always @* if (started) begin
    assert (delivered_gold == delivered_mutant);
    assert (token_gold == token_mutant);
    assert (token_valid_gold == token_valid_mutant);
    assert (cycles_gold == cycles_mutant);
    assert (valid_gold == valid_mutant);
    assert (new_gold == new_mutant);
  end

endmodule
