// Status return from clk to ring_clk.
// Core events collect in pending bits. Each handshake moves the pending bits,
// the applied restart token with its valid flag and the RLS cycle count into a
// holding register, and the ring side takes the word on the synchronized
// request edge. A bit therefore leaves the core exactly once and is delivered
// as a one-cycle pulse.

module status_crossing (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [4:0] event_pulse,
  input  logic       applied_token,
  input  logic       applied_token_valid,
  input  logic [5:0] update_cycles,
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic [4:0] event_delivered,
  output logic       applied_token_ring,
  output logic       applied_token_valid_ring,
  output logic [5:0] update_cycles_ring,
  output logic       received_valid,
  output logic       received_new
);

  logic [4:0] pending_q;
  logic       load_q;
  logic       request_q;
  logic [4:0] hold_events_q;
  logic       hold_token_q;
  logic       hold_token_valid_q;
  logic [5:0] hold_cycles_q;
  logic       acknowledge_core;
  logic       request_ring;
  logic       acknowledge_q;
  logic       capture;
  logic [4:0] delivered_q;
  logic       token_q;
  logic       token_valid_q;
  logic [5:0] cycles_q;
  logic       received_valid_q;
  logic       received_new_q;

  // Core side
  sync_cell #(.WIDTH(1)) u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge_q),
    .q     (acknowledge_core)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= '0;
      load_q    <= 1'b0;
      request_q <= 1'b0;
    end else begin
      load_q <= !load_q && !request_q && !acknowledge_core;
      if (load_q) begin
        pending_q <= '0;
        request_q <= 1'b1;
      end else begin
        pending_q <= pending_q | event_pulse;
        if (acknowledge_core) begin
          request_q <= 1'b0;
        end
      end
    end
  end

  // Events of the load cycle go straight into the held word
  always_ff @(posedge clk) begin
    if (load_q) begin
      hold_events_q <= pending_q | event_pulse;
      hold_token_q       <= applied_token;
      hold_token_valid_q <= applied_token_valid;
      hold_cycles_q <= update_cycles;
    end
  end

  // Ring side
  sync_cell #(.WIDTH(1)) u_request_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (request_q),
    .q     (request_ring)
  );

  assign capture = request_ring && !acknowledge_q;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      acknowledge_q    <= 1'b0;
      delivered_q      <= '0;
      token_q          <= 1'b0;
      token_valid_q    <= 1'b0;
      cycles_q         <= '0;
      received_valid_q <= 1'b0;
      received_new_q   <= 1'b0;
    end else begin
      acknowledge_q  <= request_ring;
      delivered_q    <= capture ? hold_events_q : '0;
      received_new_q <= capture;
      if (capture) begin
        token_q          <= hold_token_q;
        token_valid_q    <= hold_token_valid_q;
        cycles_q         <= hold_cycles_q;
        received_valid_q <= 1'b1;
      end
    end
  end

  assign event_delivered    = delivered_q;
  assign applied_token_ring       = token_q;
  assign applied_token_valid_ring = token_valid_q;
  assign update_cycles_ring       = cycles_q;
  assign received_valid           = received_valid_q;
  assign received_new             = received_new_q;

endmodule
