// Status crossing with both reset synchronizers, wired as in the top

module status_unit_m98 (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       scan_mode,
  input  logic [4:0] event_pulse,
  input  logic       applied_token,
  input  logic       applied_token_valid,
  input  logic [5:0] update_cycles,
  output logic [4:0] event_delivered,
  output logic       applied_token_ring,
  output logic       applied_token_valid_ring,
  output logic [5:0] update_cycles_ring,
  output logic       received_valid,
  output logic       received_new
);

  logic core_rst_n;
  logic ring_sync_rst_n;

  reset_sync u_core_reset_sync (.clk(clk), .rst_n(rst_n), .scan_mode(scan_mode), .rst_n_sync(core_rst_n));
  reset_sync u_ring_reset_sync (.clk(ring_clk), .rst_n(ring_rst_n), .scan_mode(scan_mode), .rst_n_sync(ring_sync_rst_n));

  status_crossing_m98 u_status_crossing (
    .clk(clk), .rst_n(core_rst_n), .event_pulse(event_pulse), .applied_token(applied_token),
    .applied_token_valid(applied_token_valid), .update_cycles(update_cycles), .ring_clk(ring_clk),
    .ring_rst_n(ring_sync_rst_n), .event_delivered(event_delivered), .applied_token_ring(applied_token_ring),
    .applied_token_valid_ring(applied_token_valid_ring), .update_cycles_ring(update_cycles_ring),
    .received_valid(received_valid), .received_new(received_new)
  );

endmodule
