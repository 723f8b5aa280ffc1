// Formal harness of the restart request path across both resets and both clocks

module restart_proof #(
  parameter int RESET_CLK_EDGES = 4,
  parameter int RESET_RING_EDGES = 4,
  parameter int LIVE_COPIES = 5,
  parameter bit LATER_CORE_RESETS = 1'b1,
  parameter bit LATER_RING_RESETS = 1'b1
) (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        clk_tick,
  input  logic        ring_tick,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        write,
  input  logic [1:0]  write_data,
  input  logic        chirp_start,
  input  logic        chirp_cal,
  input  logic        ref_valid,
  input  logic [11:0] rx_valid,
  input  logic        profile_cleared,
  input  logic        saturation_event,
  input  logic        rls_bound_event
);

  // Resets
  logic core_rst_n;
  logic ring_sync_rst_n;

  reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(1'b0),
    .rst_n_sync(core_rst_n)
  );

  reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .scan_mode(1'b0),
    .rst_n_sync(ring_sync_rst_n)
  );

`ifdef TOKEN_ONLY_SNAPSHOT
  // Earlier RTL with a 59-bit snapshot and no request flag
  localparam int SNAPSHOT_WIDTH = 59;
`else
  localparam int SNAPSHOT_WIDTH = 60;
`endif

  // Register file
  // Only control is written. The other registers take no part in the restart path, and with the address held at
  // zero the read port shows the pending bit in every cycle.
  logic [15:0]               read_data;
  logic                      read_error;
  logic                      write_error;
  logic [SNAPSHOT_WIDTH-1:0] snapshot;
  logic                      snapshot_valid;
  logic                      copy_taken;
  logic [4:0]                events_ring;
  logic                      applied_token_ring;
  logic                      applied_token_valid_ring;
  logic [5:0]                update_cycles_ring;
  logic                      status_valid_ring;
  logic                      status_new_ring;
  logic                      pending;

  register_file #(.LANES(12)) u_register_file (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_sync_rst_n),
    .address(4'd0),
    .write(write),
    .write_data({14'd0, write_data}),
    .read_data(read_data),
    .read_error(read_error),
    .write_error(write_error),
    .snapshot(snapshot),
    .snapshot_valid(snapshot_valid),
`ifndef TOKEN_ONLY_SNAPSHOT
    .copy_taken(copy_taken),
    .applied_token_valid(applied_token_valid_ring),
    .status_new(status_new_ring),
`endif
    .event_delivered(events_ring),
    .applied_token(applied_token_ring),
    .update_cycles(update_cycles_ring),
    .status_valid(status_valid_ring)
  );

  assign pending = read_data[1];

  // Configuration crossing
  logic [SNAPSHOT_WIDTH-1:0] config_received;
  logic                      config_received_valid;
  logic                      config_received_new;

  config_crossing #(.WIDTH(SNAPSHOT_WIDTH)) u_config_crossing (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_sync_rst_n),
    .snapshot(snapshot),
    .snapshot_valid(snapshot_valid),
`ifndef TOKEN_ONLY_SNAPSHOT
    .copy_taken(copy_taken),
    .received_new(config_received_new),
`endif
    .clk(clk),
    .rst_n(core_rst_n),
    .received(config_received),
    .received_valid(config_received_valid)
  );

  // Status crossing
  logic [4:0] event_pulse;
  logic       applied_token;
  logic       applied_token_valid;
  logic [5:0] update_cycles;

  assign update_cycles = 6'd0;

  status_crossing u_status_crossing (
    .clk(clk),
    .rst_n(core_rst_n),
    .event_pulse(event_pulse),
    .applied_token(applied_token),
`ifndef TOKEN_ONLY_SNAPSHOT
    .applied_token_valid(applied_token_valid),
    .applied_token_valid_ring(applied_token_valid_ring),
    .received_new(status_new_ring),
`endif
    .update_cycles(update_cycles),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_sync_rst_n),
    .event_delivered(events_ring),
    .applied_token_ring(applied_token_ring),
    .update_cycles_ring(update_cycles_ring),
    .received_valid(status_valid_ring)
  );

  // Input stage
  logic [11:0]  port_rx_valid;
  logic [383:0] port_rx_data;
  logic [31:0]  port_ref_data;
  logic         sample_accept;
  logic         bin0_select;
  logic         sample_valid;
  logic         sample_even;
  logic [1:0]   sample_index;
  logic [7:0]   sample_pos;
  logic [7:0]   sample_next_pos;
  logic         sample_cal;
  logic [3:0]   sample_shift;
  logic         sample_bypass;
  logic         sample_restart;
  logic [15:0]  sample_lambda;
  logic [15:0]  sample_mu;
  logic [11:0]  sample_present;
  logic [11:0]  sample_lane_enable;
  logic [11:0]  sample_lane_clear;
  logic [11:0]  lane_clock_enable;
  logic         ready;

  input_stage #(.LANES(12)) u_input_stage (
    .clk(clk),
    .rst_n(core_rst_n),
    .rx_valid(rx_valid),
    .rx_data(384'd0),
    .ref_valid(ref_valid),
    .ref_data(32'd0),
    .chirp_start(chirp_start),
    .chirp_cal(chirp_cal),
    .config_received(config_received),
    .config_received_valid(config_received_valid),
`ifndef TOKEN_ONLY_SNAPSHOT
    .config_received_new(config_received_new),
    .applied_token_valid(applied_token_valid),
`endif
    .profile_cleared(profile_cleared),
    .saturation_event(saturation_event),
    .rls_bound_event(rls_bound_event),
    .port_rx_valid(port_rx_valid),
    .port_rx_data(port_rx_data),
    .port_ref_data(port_ref_data),
    .sample_accept(sample_accept),
    .bin0_select(bin0_select),
    .sample_valid(sample_valid),
    .sample_even(sample_even),
    .sample_index(sample_index),
    .sample_pos(sample_pos),
    .sample_next_pos(sample_next_pos),
    .sample_cal(sample_cal),
    .sample_shift(sample_shift),
    .sample_bypass(sample_bypass),
    .sample_restart(sample_restart),
    .sample_lambda(sample_lambda),
    .sample_mu(sample_mu),
    .sample_present(sample_present),
    .sample_lane_enable(sample_lane_enable),
    .sample_lane_clear(sample_lane_clear),
    .lane_clock_enable(lane_clock_enable),
    .ready(ready),
    .applied_token(applied_token),
    .event_pulse(event_pulse)
  );

  // Probes
  // The proof script connects these to the nets of the same name in the RTL.
  logic probe_chirp_now;     // u_input_stage.chirp_now
  logic probe_restart_now;   // u_input_stage.restart_now
  logic probe_restart_held;  // u_input_stage.restart_pending_q
  logic probe_copy_load;     // u_config_crossing.load_q
  logic probe_copy_capture;  // u_config_crossing.capture
`ifdef TOKEN_ONLY_SNAPSHOT
  logic probe_synced;

  assign probe_synced = 1'b0;
`else
  logic probe_synced;        // u_register_file.synced
`endif

  // Restart at a chirp_start
  // The proofs take the input stage's expression of a restart at a chirp_start, without the part held for the next
  // sample, and P0 ties that expression to the RTL's restart_now. So the sample spacing counter stays out of the
  // other proofs.
  logic chirp_now;
  logic restart_due;

  assign chirp_now = probe_chirp_now;
`ifdef TOKEN_ONLY_SNAPSHOT
  assign restart_due = chirp_now & (config_received[1] != applied_token);
`else
  assign restart_due = chirp_now & config_received[59] & (config_received[1] != applied_token);
`endif

  // Values before the step
  // The model steps every register on a global tick, with clk_tick or ring_tick as the enable of its clock's
  // registers (clk and ring_clk only tell the two apart), so an edge lies between two steps. The events of an edge
  // are read from the values before it.
  logic clk_tick_past = 1'b0;
  logic ring_tick_past = 1'b0;
  logic rst_n_past = 1'b0;
  logic ring_rst_n_past = 1'b0;
  logic core_rst_n_past = 1'b0;
  logic ring_sync_rst_n_past = 1'b0;
  logic restart_due_past = 1'b0;
  logic chirp_now_past = 1'b0;
  logic stale_copy_past = 1'b0;
  logic copy_load_past = 1'b0;
  logic copy_capture_past = 1'b0;
  logic ready_past = 1'b0;
  logic write_request_past = 1'b0;
  logic pending_past = 1'b0;

  logic clk_rise;
  logic ring_rise;

  assign clk_rise = clk_tick_past;
  assign ring_rise = ring_tick_past;

  always @($global_clock) begin
    clk_tick_past <= clk_tick;
    ring_tick_past <= ring_tick;
    rst_n_past <= rst_n;
    ring_rst_n_past <= ring_rst_n;
    core_rst_n_past <= core_rst_n;
    ring_sync_rst_n_past <= ring_sync_rst_n;
    restart_due_past <= restart_due;
    chirp_now_past <= chirp_now;
    stale_copy_past <= stale_copy;
    copy_load_past <= probe_copy_load;
    copy_capture_past <= probe_copy_capture;
    ready_past <= ready;
    write_request_past <= write & write_data[1];
    pending_past <= pending;
  end

  // Edge events
  // A register takes an edge only if its reset was released in the step before as well.
  logic core_edge;
  logic ring_edge;
  logic restart;
  logic chirp;
  logic becoming_ready;
  logic accepted;
  logic pending_cleared;

  assign core_edge = clk_rise & core_rst_n & core_rst_n_past;
  assign ring_edge = ring_rise & ring_sync_rst_n & ring_sync_rst_n_past;
  assign restart = core_edge & restart_due_past;
  assign chirp = core_edge & chirp_now_past;
  assign becoming_ready = core_edge & !ready_past & ready;
  assign accepted = ring_edge & write_request_past & !pending_past;
  assign pending_cleared = ring_edge & pending_past & !pending;

  // Copies made before the latest ring reset
  // A ring reset makes every copy stale, the core's own and the one in the holding register. The holding register
  // has no reset, and it still loads at an edge that meets the reset, with the snapshot from before the reset.
  // The core's copy is as fresh as the holding register was when the core took it.
  logic hold_fresh_q = 1'b0;
  logic received_fresh_q = 1'b1;
  logic hold_fresh;
  logic received_fresh;
  logic stale_copy;

  always_comb begin
    hold_fresh = hold_fresh_q | (ring_rise & copy_load_past);
    if (!ring_sync_rst_n) begin
      hold_fresh = 1'b0;
    end
    received_fresh = received_fresh_q;
    if (core_edge && copy_capture_past) begin
      received_fresh = hold_fresh_q;
    end
    if (!ring_sync_rst_n) begin
      received_fresh = 1'b0;
    end
    if (!core_rst_n) begin
      received_fresh = 1'b1;
    end
  end

  assign stale_copy = !received_fresh;

  always @($global_clock) begin
    hold_fresh_q <= hold_fresh;
    received_fresh_q <= received_fresh;
  end

  // Requests
  // A request is owed from its acceptance until the core restarts on it. A core reset or the core's start meets it
  // as well (also the start after a request accepted before ready), but the core may still restart on it once.
  // A ring reset drops it, and if it was not yet met it leaves a credit for one restart from a copy made before the
  // reset. The credit lapses once the core takes a copy that the holding register loaded after that reset.
  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    OWED  = 2'd1,
    MAYBE = 2'd2,
    MET   = 2'd3
  } request_state_t;

  request_state_t request_q = IDLE;
  logic           stale_credit_q = 1'b0;
  logic           credit_hold_q = 1'b0;
  logic           credit_hold;
  request_state_t after_core;
  request_state_t after_ring;
  request_state_t request;
  logic           stale_after_core;
  logic           stale_credit;

  always_comb begin
    after_core = request_q;
    stale_after_core = stale_credit_q;
    if (restart && stale_copy_past) begin
      stale_after_core = 1'b0;
    end else if (restart && (request_q == OWED || request_q == MAYBE)) begin
      after_core = MET;
    end
    if (becoming_ready && after_core == OWED) begin
      after_core = MAYBE;
    end

    after_ring = after_core;
    if (pending_cleared) begin
      after_ring = IDLE;
    end
    if (accepted) begin
      after_ring = ready_past ? OWED : MAYBE;
    end

    request = after_ring;
    stale_credit = stale_after_core;
    if (core_edge && copy_capture_past && credit_hold_q) begin
      stale_credit = 1'b0;
    end
    credit_hold = credit_hold_q | (ring_rise & copy_load_past);
    if (!ring_sync_rst_n && (request == OWED || request == MAYBE)) begin
      stale_credit = 1'b1;
      credit_hold = 1'b0;
    end
    if (!ring_sync_rst_n) begin
      request = IDLE;
    end
    if (!core_rst_n) begin
      stale_credit = 1'b0;
      if (request == OWED) begin
        request = MAYBE;
      end
    end
  end

  always @($global_clock) begin
    request_q <= request;
    stale_credit_q <= stale_credit;
    credit_hold_q <= credit_hold;
  end

  // Copies since the acceptance
  // The copy that the core takes in the step of the acceptance counts, although it was made before.
  logic [2:0] copies_q = 3'd0;
  logic [2:0] copies;
  logic       accepted_synced_q = 1'b0;
  logic       synced_past = 1'b0;

  always_comb begin
    copies = accepted ? 3'd0 : copies_q;
    if (core_edge && copy_capture_past && copies != 3'd7) begin
      copies = copies + 3'd1;
    end
  end

  always @($global_clock) begin
    copies_q <= copies;
    synced_past <= probe_synced;
    if (accepted) begin
      accepted_synced_q <= synced_past;
    end
  end

  // Environment
  // Both resets start asserted, and LATER_CORE_RESETS and LATER_RING_RESETS allow them again after their first
  // release. Each is held low for at least RESET_RING_EDGES edges of ring_clk and RESET_CLK_EDGES edges of clk, and
  // some clock has an edge in every step.
  logic       first_step = 1'b1;
  logic [2:0] core_low_clk_q = 3'd0;
  logic [2:0] core_low_ring_q = 3'd0;
  logic [2:0] ring_low_clk_q = 3'd0;
  logic [2:0] ring_low_ring_q = 3'd0;

  always @($global_clock) begin
    first_step <= 1'b0;
    core_low_clk_q <= rst_n ? 3'd0 : core_low_clk_q + 3'(clk_rise && core_low_clk_q != 3'd7);
    core_low_ring_q <= rst_n ? 3'd0 : core_low_ring_q + 3'(ring_rise && core_low_ring_q != 3'd7);
    ring_low_clk_q <= ring_rst_n ? 3'd0 : ring_low_clk_q + 3'(clk_rise && ring_low_clk_q != 3'd7);
    ring_low_ring_q <= ring_rst_n ? 3'd0 : ring_low_ring_q + 3'(ring_rise && ring_low_ring_q != 3'd7);
  end

  always @* begin
    if (first_step) begin
      assume (!rst_n && !ring_rst_n);
    end else begin
      assume (clk_tick || ring_tick);
    end
    if (!LATER_CORE_RESETS && rst_n_past) begin
      assume (rst_n);
    end
    if (!LATER_RING_RESETS && ring_rst_n_past) begin
      assume (ring_rst_n);
    end
    if (rst_n && !rst_n_past) begin
      assume (core_low_clk_q >= 3'(RESET_CLK_EDGES) && core_low_ring_q >= 3'(RESET_RING_EDGES));
    end
    if (ring_rst_n && !ring_rst_n_past) begin
      assume (ring_low_clk_q >= 3'(RESET_CLK_EDGES) && ring_low_ring_q >= 3'(RESET_RING_EDGES));
    end
  end

  // Properties
  always @* begin
    if (!first_step) begin
`ifdef REACH
`elsif EXPRESSION
      // P0: without a held restart, the input stage restarts at a chirp_start exactly on the expression above
      if (chirp_now && !probe_restart_held) begin
        p0_restart_expression: assert (probe_restart_now == restart_due);
      end
`elsif LIVENESS
      // P3: an owed request is applied at a chirp_start once the core has taken two copies since its acceptance, if
      // the ring side was in step with the core at the acceptance, and LIVE_COPIES copies otherwise
      if (chirp && request_q == OWED && accepted_synced_q && copies_q >= 3'd2) begin
        p3_applied_in_step: assert (restart);
      end
      if (chirp && request_q == OWED && copies_q >= 3'(LIVE_COPIES)) begin
        p3_applied: assert (restart);
      end
`else
      // P1: every restart has a request that is owed, met only by a core start, or dropped by a ring reset after
      // its copy left
      if (restart) begin
        p1_requested: assert (stale_copy_past ? stale_credit_q : request_q != IDLE);
      end
      // P2: a request that the core has restarted on gives no second restart
      if (restart && !stale_copy_past) begin
        p2_once: assert (request_q != MET);
      end
      // P4: the pending bit clears only for a request that has been met
      if (pending_cleared) begin
        p4_cleared_when_met: assert (after_core == MAYBE || after_core == MET);
      end
`endif
    end
  end

  // Reachability
  // Each of these cases must be reached, so each of these assertions must fail.
`ifdef REACH
  always @* begin
    if (!first_step) begin
      reach_restart: assert (!restart);
      reach_restart_owed: assert (!(restart && request_q == OWED));
      reach_restart_maybe: assert (!(restart && request_q == MAYBE));
      reach_restart_stale: assert (!(restart && stale_copy_past));
      reach_cleared_met: assert (!(pending_cleared && after_core == MET));
      reach_cleared_maybe: assert (!(pending_cleared && after_core == MAYBE));
      reach_live_in_step: assert (!(chirp && request_q == OWED && accepted_synced_q && copies_q >= 3'd2));
      reach_live: assert (!(chirp && request_q == OWED && !accepted_synced_q && copies_q >= 3'(LIVE_COPIES)));
    end
  end
`endif

endmodule
