// Ring-side registers, the configuration snapshot and the status return.
// Writes come from the ring slave as one-cycle strobes and take effect at once,
// with the clamps of the register table. A restart request is kept as a pending
// bit. The snapshot carries it as a request flag beside a token, the ring
// side's own base token flipped by the request, and the core restarts only on a
// flagged copy whose token differs from its own. Unflagged copies set the core's
// token to the base, so a reset of either side can never start a restart.

module register_file #(
  parameter int LANES = 12
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [3:0]  address,
  input  logic        write,
  input  logic [15:0] write_data,
  output logic [15:0] read_data,
  output logic        read_error,
  output logic        write_error,
  output logic [59:0] snapshot,
  output logic        snapshot_valid,
  input  logic        copy_taken,
  input  logic [4:0]  event_delivered,
  input  logic        applied_token,
  input  logic        applied_token_valid,
  input  logic [5:0]  update_cycles,
  input  logic        status_valid,
  input  logic        status_new
);

  localparam logic [3:0]  ADDRESS_CONTROL       = 4'd0;
  localparam logic [3:0]  ADDRESS_LANE_ENABLE   = 4'd1;
  localparam logic [3:0]  ADDRESS_FORGETTING    = 4'd2;
  localparam logic [3:0]  ADDRESS_LEARN_RATE    = 4'd3;
  localparam logic [3:0]  ADDRESS_CHIRP_LENGTH  = 4'd4;
  localparam logic [3:0]  ADDRESS_PROFILE_SHIFT = 4'd5;
  localparam logic [3:0]  ADDRESS_STATUS        = 4'd6;
  localparam logic [3:0]  ADDRESS_ID            = 4'd7;
  localparam logic [3:0]  ADDRESS_UPDATE_CYCLES = 4'd8;
  localparam logic [15:0] BLOCK_ID              = 16'h4C01;
  localparam logic [15:0] FORGETTING_MIN        = 16'hE000;

  logic             bypass_q;
  logic             restart_pending_q;
  logic [LANES-1:0] lane_enable_q;
  logic [15:0]      forgetting_q;
  logic [15:0]      learn_rate_q;
  logic [8:0]       chirp_length_q;
  logic [3:0]       profile_shift_q;
  logic [4:0]       status_q;
  logic             base_token_q;
  logic [1:0]       sync_step_q;
  logic             synced;
  logic             request_live;
  logic             token_returned;
  logic             restart_request;
  logic [11:0]      lane_enable_field;

  // Write strobes
  logic write_control;
  logic write_lane_enable;
  logic write_forgetting;
  logic write_learn_rate;
  logic write_chirp_length;
  logic write_profile_shift;
  logic write_status;

  assign write_control       = write && (address == ADDRESS_CONTROL);
  assign write_lane_enable   = write && (address == ADDRESS_LANE_ENABLE);
  assign write_forgetting    = write && (address == ADDRESS_FORGETTING);
  assign write_learn_rate    = write && (address == ADDRESS_LEARN_RATE);
  assign write_chirp_length  = write && (address == ADDRESS_CHIRP_LENGTH);
  assign write_profile_shift = write && (address == ADDRESS_PROFILE_SHIFT);
  assign write_status        = write && (address == ADDRESS_STATUS);

  // Plain registers with clamps
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      bypass_q        <= 1'b0;
      lane_enable_q   <= '1;
      forgetting_q    <= 16'hFF00;
      learn_rate_q    <= 16'h8000;
      chirp_length_q  <= 9'd256;
      profile_shift_q <= 4'd4;
    end else begin
      if (write_control) begin
        bypass_q <= write_data[0];
      end
      if (write_lane_enable) begin
        lane_enable_q <= write_data[LANES-1:0];
      end
      if (write_forgetting) begin
        forgetting_q <= (write_data < FORGETTING_MIN) ? FORGETTING_MIN : write_data;
      end
      if (write_learn_rate) begin
        learn_rate_q <= write_data;
      end
      if (write_chirp_length) begin
        if (write_data == 16'd0) begin
          chirp_length_q <= 9'd1;
        end else if (write_data > 16'd256) begin
          chirp_length_q <= 9'd256;
        end else begin
          chirp_length_q <= write_data[8:0];
        end
      end
      if (write_profile_shift) begin
        if (write_data == 16'd0) begin
          profile_shift_q <= 4'd1;
        end else if (write_data > 16'd8) begin
          profile_shift_q <= 4'd8;
        end else begin
          profile_shift_q <= write_data[3:0];
        end
      end
    end
  end

  // Status, write one to clear
  // An event delivered in the cycle of a clearing write sets its bit again.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_q <= '0;
    end else if (write_status) begin
      status_q <= (status_q & ~write_data[4:0]) | event_delivered;
    end else begin
      status_q <= status_q | event_delivered;
    end
  end

  // Restart request
  // After a ring reset the returned tokens may predate the core's latest
  // restart, because the status word held in the crossing survives the reset and
  // the core may still apply a request of the copy it holds. So no copy carries
  // the request flag until the core has taken a copy made after the reset and
  // two status words have arrived since. The second of them was loaded after
  // the core took its token from that copy, and so is every later one.
  assign synced          = sync_step_q == 2'd3;
  assign request_live    = restart_pending_q && synced;
  assign token_returned  = synced && status_new && applied_token_valid && (applied_token != base_token_q);
  assign restart_request = write_control && write_data[1] && !restart_pending_q;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      sync_step_q <= 2'd0;
    end else if (sync_step_q == 2'd0) begin
      if (copy_taken) begin
        sync_step_q <= 2'd1;
      end
    end else if (!synced && status_new) begin
      sync_step_q <= sync_step_q + 2'd1;
    end
  end

  // The core's token differs from the base only after it applied the pending
  // request, or after a core reset met it, so that clears the request.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      restart_pending_q <= 1'b0;
      base_token_q      <= 1'b0;
    end else if (token_returned && restart_pending_q) begin
      restart_pending_q <= 1'b0;
      base_token_q      <= applied_token;
    end else if (restart_request) begin
      restart_pending_q <= 1'b1;
    end
  end

  // Read port
  always_comb begin
    read_data  = 16'h0000;
    read_error = 1'b0;
    unique case (address)
      ADDRESS_CONTROL:       read_data = {14'd0, restart_pending_q, bypass_q};
      ADDRESS_LANE_ENABLE:   read_data[LANES-1:0] = lane_enable_q;
      ADDRESS_FORGETTING:    read_data = forgetting_q;
      ADDRESS_LEARN_RATE:    read_data = learn_rate_q;
      ADDRESS_CHIRP_LENGTH:  read_data = {7'd0, chirp_length_q};
      ADDRESS_PROFILE_SHIFT: read_data = {12'd0, profile_shift_q};
      ADDRESS_STATUS:        read_data = {11'd0, status_q};
      ADDRESS_ID:            read_data = BLOCK_ID;
      ADDRESS_UPDATE_CYCLES: read_data = {10'd0, update_cycles};
      default:               read_error = 1'b1;
    endcase
  end

  assign write_error = read_error || (address == ADDRESS_ID) || (address == ADDRESS_UPDATE_CYCLES);

  // Snapshot for the core
  always_comb begin
    lane_enable_field            = '0;
    lane_enable_field[LANES-1:0] = lane_enable_q;
  end

  // Base and request change in one edge when a request is met, so the token
  // field stays the same across it.
  assign snapshot = {request_live,
                     profile_shift_q,
                     chirp_length_q,
                     learn_rate_q,
                     forgetting_q,
                     lane_enable_field,
                     base_token_q ^ request_live,
                     bypass_q};

  assign snapshot_valid = status_valid;

endmodule
