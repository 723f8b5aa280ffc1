// Input stage of the core: west port registers, sample acceptance and the settings of each sample.
// A reference sample is accepted when the core is ready and the previous accepted one lies at least
// MIN_SPACING cycles back. The received configuration is applied at every chirp_start and once at ready,
// and each accepted sample leaves a one-cycle bundle of its position, settings and lane enables. A received
// copy whose request flag is set restarts the RLS at chirp_start if its token differs from the applied one.

module input_stage #(
  parameter int LANES = 12
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [11:0]      rx_valid,
  input  logic [383:0]     rx_data,
  input  logic             ref_valid,
  input  logic [31:0]      ref_data,
  input  logic             chirp_start,
  input  logic             chirp_cal,
  input  logic [59:0]      config_received,
  input  logic             config_received_valid,
  input  logic             config_received_new,
  input  logic             profile_cleared,
  input  logic             saturation_event,
  input  logic             rls_bound_event,
  output logic [11:0]      port_rx_valid,
  output logic [383:0]     port_rx_data,
  output logic [31:0]      port_ref_data,
  output logic             sample_accept,
  output logic             bin0_select,
  output logic             sample_valid,
  output logic             sample_even,
  output logic [1:0]       sample_index,
  output logic [7:0]       sample_pos,
  output logic [7:0]       sample_next_pos,
  output logic             sample_cal,
  output logic [3:0]       sample_shift,
  output logic             sample_bypass,
  output logic             sample_restart,
  output logic [15:0]      sample_lambda,
  output logic [15:0]      sample_mu,
  output logic [11:0]      sample_present,
  output logic [LANES-1:0] sample_lane_enable,
  output logic [LANES-1:0] sample_lane_clear,
  output logic [LANES-1:0] lane_clock_enable,
  output logic             ready,
  output logic             applied_token,
  output logic             applied_token_valid,
  output logic [4:0]       event_pulse
);

  localparam int CHANNELS_PER_LANE = 12 / LANES;
  localparam int MIN_SPACING = 16 * CHANNELS_PER_LANE;

  // port registers
  logic [11:0]  rx_valid_q;
  logic [383:0] rx_data_q;
  logic         ref_valid_q;
  logic [31:0]  ref_data_q;
  logic         chirp_start_q;
  logic         chirp_cal_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_valid_q <= '0;
      ref_valid_q <= 1'b0;
      chirp_start_q <= 1'b0;
      chirp_cal_q <= 1'b0;
    end else begin
      rx_valid_q <= rx_valid;
      ref_valid_q <= ref_valid;
      chirp_start_q <= chirp_start;
      chirp_cal_q <= chirp_cal;
    end
  end

  always_ff @(posedge clk) begin
    rx_data_q <= rx_data;
    ref_data_q <= ref_data;
  end

  // core state
  logic             ready_q;
  logic [58:0]      applied_q;
  logic             zero_next_q;
  logic             restart_pending_q;
  logic             cal_flag_q;
  logic [7:0]       next_pos_q;
  logic [5:0]       since_q;
  logic [1:0]       index_q;
  logic [LANES-1:0] enable_last_q;
  logic [LANES-1:0] enable_before_q;

  // acceptance
  logic spacing_ok;
  logic accept;
  logic chirp_now;
  logic becoming_ready;

  assign spacing_ok = since_q >= 6'(MIN_SPACING);
  assign accept = ref_valid_q & ready_q & spacing_ok;
  assign chirp_now = chirp_start_q & ready_q;
  assign becoming_ready = !ready_q & profile_cleared & config_received_valid;

  // settings in effect for a sample of this cycle
  logic [58:0]      effective;
  logic             restart_now;
  logic             pos_zero;
  logic [7:0]       position;
  logic [8:0]       length;
  logic [7:0]       following;
  logic [LANES-1:0] lane_enable;
  logic [11:0]      channel_enable;

  assign effective = chirp_now ? config_received[58:0] : applied_q;
  assign restart_now = restart_pending_q | (chirp_now & config_received[59] & (effective[1] != applied_q[1]));
  assign pos_zero = chirp_now | zero_next_q;
  assign position = pos_zero ? 8'd0 : next_pos_q;
  assign length = effective[54:46];
  assign following = ({1'b0, position} + 9'd1 >= length) ? 8'd0 : position + 8'd1;
  assign lane_enable = effective[2 +: LANES];

  // enable bits above the lane count are zero
  if (LANES < 12) begin : g_spare_enables
    logic unused_enables;
    assign unused_enables = ^effective[13:2+LANES];
  end

  always_comb begin
    for (int channel = 0; channel < 12; channel++) begin
      channel_enable[channel] = lane_enable[channel / CHANNELS_PER_LANE];
    end
  end

  // chirp and ready bookkeeping
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      applied_q <= '0;
      zero_next_q <= 1'b1;
      restart_pending_q <= 1'b0;
      cal_flag_q <= 1'b0;
    end else if (becoming_ready) begin
      ready_q <= 1'b1;
      applied_q <= config_received[58:0];
      zero_next_q <= 1'b1;
    end else if (ready_q) begin
      if (chirp_now) begin
        applied_q <= config_received[58:0];
        cal_flag_q <= chirp_cal_q;
      end else if (config_received_new & !config_received[59]) begin
        // A copy without a request brings the ring side's token at once
        applied_q[1] <= config_received[1];
      end
      zero_next_q <= accept ? following == 8'd0 : chirp_now | zero_next_q;
      restart_pending_q <= !accept & restart_now;
    end
  end

  // sample counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_q <= '1;
      index_q <= 2'd0;
      next_pos_q <= 8'd0;
      enable_last_q <= '0;
      enable_before_q <= '0;
    end else if (accept) begin
      since_q <= 6'd1;
      index_q <= index_q + 2'd1;
      next_pos_q <= following;
      enable_last_q <= lane_enable;
      enable_before_q <= enable_last_q;
    end else if (since_q != '1) begin
      since_q <= since_q + 6'd1;
    end
  end

  // sample bundle
  logic             sample_valid_q;
  logic [1:0]       sample_index_q;
  logic [7:0]       sample_pos_q;
  logic [7:0]       sample_next_pos_q;
  logic             sample_cal_q;
  logic [3:0]       sample_shift_q;
  logic             sample_bypass_q;
  logic             sample_restart_q;
  logic [11:0]      sample_present_q;
  logic [LANES-1:0] sample_lane_enable_q;
  logic [LANES-1:0] sample_lane_clear_q;
  logic [15:0]      sample_lambda_q;
  logic [15:0]      sample_mu_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid_q <= 1'b0;
      sample_index_q <= 2'd0;
      sample_pos_q <= 8'd0;
      sample_next_pos_q <= 8'd0;
      sample_cal_q <= 1'b0;
      sample_shift_q <= 4'd1;
      sample_bypass_q <= 1'b0;
      sample_restart_q <= 1'b0;
      sample_present_q <= '0;
      sample_lane_enable_q <= '0;
      sample_lane_clear_q <= '0;
    end else begin
      sample_valid_q <= accept;
      if (accept) begin
        sample_index_q <= index_q;
        sample_pos_q <= position;
        sample_next_pos_q <= following;
        sample_cal_q <= chirp_now ? chirp_cal_q : cal_flag_q;
        sample_shift_q <= effective[58:55];
        sample_bypass_q <= effective[0];
        sample_restart_q <= restart_now;
        sample_present_q <= rx_valid_q;
        sample_lane_enable_q <= lane_enable;
        sample_lane_clear_q <= lane_enable & (~enable_last_q | {LANES{restart_now}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      sample_lambda_q <= effective[29:14];
      sample_mu_q <= effective[45:30];
    end
  end

  // Lane gates stay open from the core reset until every profile stage has cleared its bins, so that the
  // stages see clock edges while their reset is asserted.
  logic clearing_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing_q <= 1'b1;
    end else begin
      clearing_q <= !profile_cleared;
    end
  end

  // status events
  logic       alignment;
  logic [4:0] event_q;

  assign alignment = (|rx_valid_q & !accept) | (accept & |(channel_enable & ~rx_valid_q));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_q <= '0;
    end else begin
      event_q[0] <= ref_valid_q & ready_q & !spacing_ok;
      event_q[1] <= alignment;
      event_q[2] <= saturation_event;
      event_q[3] <= rls_bound_event;
      event_q[4] <= ref_valid_q & !ready_q;
    end
  end

  // Lane gates open for a received enable before it is applied, so that an enable at chirp_start finds the
  // lane clocked, and stay open for 48 cycles after the last sample of an enabled lane, which covers the weight
  // changes that an even slot leaves in flight. A lane that was enabled at the previous sample also takes the
  // bundle of the sample that disables it. Without that edge its canceller keeps the old enable, and a received
  // enable that opens the gate in the middle of a later slot gives an output from stale data.
  assign lane_clock_enable = {LANES{clearing_q}} | config_received[2 +: LANES] | applied_q[2 +: LANES]
                           | (enable_last_q & {LANES{since_q < 6'd48}})
                           | (enable_before_q & {LANES{sample_valid_q}});

  assign port_rx_valid = rx_valid_q;
  assign port_rx_data = rx_data_q;
  assign port_ref_data = ref_data_q;
  assign sample_accept = accept;
  // A strobe before ready gives no accepted sample, so the profile stages may select bin 0 without ready
  assign bin0_select = chirp_start_q | zero_next_q;
  assign sample_valid = sample_valid_q;
  assign sample_even = !sample_index_q[0];
  assign sample_index = sample_index_q;
  assign sample_pos = sample_pos_q;
  assign sample_next_pos = sample_next_pos_q;
  assign sample_cal = sample_cal_q;
  assign sample_shift = sample_shift_q;
  assign sample_bypass = sample_bypass_q;
  assign sample_restart = sample_restart_q;
  assign sample_lambda = sample_lambda_q;
  assign sample_mu = sample_mu_q;
  assign sample_present = sample_present_q;
  assign sample_lane_enable = sample_lane_enable_q;
  assign sample_lane_clear = sample_lane_clear_q;
  assign ready = ready_q;
  assign applied_token = applied_q[1];
  assign applied_token_valid = ready_q;
  assign event_pulse = event_q;

endmodule
