// Continuous copy of the register snapshot from ring_clk to clk.
// The ring side loads a holding register and raises a request; the core side
// takes the held word on the synchronized request edge and acknowledges. The
// four-phase handshake then starts again at once, so the core's copy is never
// more than two handshakes old.

module config_crossing #(
  parameter int WIDTH = 59
) (
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic [WIDTH-1:0] snapshot,
  input  logic             snapshot_valid,
  input  logic             clk,
  input  logic             rst_n,
  output logic             copy_taken,
  output logic [WIDTH-1:0] received,
  output logic             received_valid,
  output logic             received_new
);

  logic             load_q;
  logic             request_q;
  logic [WIDTH-1:0] hold_q;
  logic             acknowledge_ring;
  logic             request_core;
  logic             acknowledge_q;
  logic             capture;
  logic [WIDTH-1:0] received_q;
  logic             received_valid_q;
  logic             received_new_q;

  // Ring side
  sync_cell #(.WIDTH(1)) u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge_q),
    .q     (acknowledge_ring)
  );

  // The holding register loads only on load_q, a flop that the reset can only
  // clear, so a reset of this side never disturbs a word being taken.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      load_q    <= 1'b0;
      request_q <= 1'b0;
    end else begin
      load_q <= snapshot_valid && !load_q && !request_q && !acknowledge_ring;
      if (load_q) begin
        request_q <= 1'b1;
      end else if (acknowledge_ring) begin
        request_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (load_q) begin
      hold_q <= snapshot;
    end
  end

  // The core has taken the held word
  assign copy_taken = request_q && acknowledge_ring;

  // Core side
  sync_cell #(.WIDTH(1)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_q),
    .q     (request_core)
  );

  assign capture = request_core && !acknowledge_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge_q    <= 1'b0;
      received_q       <= '0;
      received_valid_q <= 1'b0;
      received_new_q   <= 1'b0;
    end else begin
      acknowledge_q  <= request_core;
      received_new_q <= capture;
      if (capture) begin
        received_q       <= hold_q;
        received_valid_q <= 1'b1;
      end
    end
  end

  assign received       = received_q;
  assign received_valid = received_valid_q;
  assign received_new   = received_new_q;

endmodule
