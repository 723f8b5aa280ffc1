// Rasbora-LOC: LO leakage and coupling canceller for twelve receive channels

module rasbora_loc #(
  parameter int         LANES = 12,
  parameter logic [3:0] RING_NODE = 4'd1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [11:0]  rx_valid,
  input  logic [383:0] rx_data,
  input  logic         ref_valid,
  input  logic [31:0]  ref_data,
  input  logic         chirp_start,
  input  logic         chirp_cal,
  output logic [11:0]  out_valid,
  output logic [383:0] out_data,
  input  logic         bus_in_valid,
  input  logic         bus_in_last,
  input  logic [255:0] bus_in_data,
  output logic         bus_out_valid,
  output logic         bus_out_last,
  output logic [255:0] bus_out_data,
  input  logic         ring_in_valid,
  input  logic         ring_in_start,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_start,
  output logic [15:0]  ring_out_data,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  localparam int CHANNELS_PER_LANE = 12 / LANES;
  localparam int NORTH_LANES = LANES / 2;

  // Lane count
  // Only 12 and 6 lanes share the twelve channels evenly, so elaboration stops on any other value.
  if (LANES != 12 && LANES != 6) begin : g_lanes_check
    $fatal(1, "rasbora_loc: LANES is %0d, but only 12 and 6 are supported", LANES);
  end

  // clock gates of the free-running units
  logic clk_reset;
  logic clk_input;
  logic clk_taps;
  logic clk_distribution;
  logic clk_rls;
  logic clk_output;
  logic clk_bus;
  logic clk_config;
  logic clk_status;

  clock_gate u_gate_reset (.clk(clk), .enable(1'b1), .scan_en(scan_en), .clk_gated(clk_reset));
  clock_gate u_gate_input (.clk(clk), .enable(1'b1), .scan_en(scan_en), .clk_gated(clk_input));
  clock_gate u_gate_taps (.clk(clk), .enable(1'b1), .scan_en(scan_en), .clk_gated(clk_taps));
  clock_gate u_gate_distribution (.clk(clk), .enable(1'b1), .scan_en(scan_en), .clk_gated(clk_distribution));
  clock_gate u_gate_rls (.clk(clk), .enable(1'b1), .scan_en(scan_en), .clk_gated(clk_rls));
  clock_gate u_gate_output (.clk(clk), .enable(1'b1), .scan_en(scan_en), .clk_gated(clk_output));
  clock_gate u_gate_bus (.clk(clk), .enable(1'b1), .scan_en(scan_en), .clk_gated(clk_bus));
  clock_gate u_gate_config (.clk(clk), .enable(1'b1), .scan_en(scan_en), .clk_gated(clk_config));
  clock_gate u_gate_status (.clk(clk), .enable(1'b1), .scan_en(scan_en), .clk_gated(clk_status));

  // resets
  logic core_rst_n;
  logic ring_sync_rst_n;

  reset_sync u_core_reset_sync (
    .clk(clk_reset),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .rst_n_sync(core_rst_n)
  );

  reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .scan_mode(scan_mode),
    .rst_n_sync(ring_sync_rst_n)
  );

  // register ring
  logic [3:0]  reg_address;
  logic        reg_write;
  logic [15:0] reg_write_data;
  logic [15:0] reg_read_data;
  logic        reg_read_error;
  logic        reg_write_error;
  logic [59:0] config_snapshot;
  logic        config_snapshot_valid;
  logic        config_copy_taken;
  logic [4:0]  status_events_ring;
  logic        applied_token_ring;
  logic        applied_token_valid_ring;
  logic [5:0]  update_cycles_ring;
  logic        status_valid_ring;
  logic        status_new_ring;

  ring_slave #(.RING_NODE(RING_NODE)) u_ring_slave (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_sync_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_start(ring_in_start),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_start(ring_out_start),
    .ring_out_data(ring_out_data),
    .reg_address(reg_address),
    .reg_write(reg_write),
    .reg_write_data(reg_write_data),
    .reg_read_data(reg_read_data),
    .reg_read_error(reg_read_error),
    .reg_write_error(reg_write_error)
  );

  register_file #(.LANES(LANES)) u_register_file (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_sync_rst_n),
    .address(reg_address),
    .write(reg_write),
    .write_data(reg_write_data),
    .read_data(reg_read_data),
    .read_error(reg_read_error),
    .write_error(reg_write_error),
    .snapshot(config_snapshot),
    .snapshot_valid(config_snapshot_valid),
    .copy_taken(config_copy_taken),
    .event_delivered(status_events_ring),
    .applied_token(applied_token_ring),
    .applied_token_valid(applied_token_valid_ring),
    .update_cycles(update_cycles_ring),
    .status_valid(status_valid_ring),
    .status_new(status_new_ring)
  );

  // crossings
  logic [59:0] config_received;
  logic        config_received_valid;
  logic        config_received_new;
  logic [4:0]  event_pulse;
  logic        applied_token;
  logic        applied_token_valid;
  logic [5:0]  update_cycles;

  config_crossing #(.WIDTH(60)) u_config_crossing (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_sync_rst_n),
    .snapshot(config_snapshot),
    .snapshot_valid(config_snapshot_valid),
    .copy_taken(config_copy_taken),
    .clk(clk_config),
    .rst_n(core_rst_n),
    .received(config_received),
    .received_valid(config_received_valid),
    .received_new(config_received_new)
  );

  status_crossing u_status_crossing (
    .clk(clk_status),
    .rst_n(core_rst_n),
    .event_pulse(event_pulse),
    .applied_token(applied_token),
    .applied_token_valid(applied_token_valid),
    .update_cycles(update_cycles),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_sync_rst_n),
    .event_delivered(status_events_ring),
    .applied_token_ring(applied_token_ring),
    .applied_token_valid_ring(applied_token_valid_ring),
    .update_cycles_ring(update_cycles_ring),
    .received_valid(status_valid_ring),
    .received_new(status_new_ring)
  );

  // input stage
  logic [11:0]      port_rx_valid;
  logic [383:0]     port_rx_data;
  logic [31:0]      port_ref_data;
  logic             sample_accept;
  logic             bin0_select;
  logic             sample_valid;
  logic             sample_even;
  logic [1:0]       sample_index;
  logic [7:0]       sample_pos;
  logic [7:0]       sample_next_pos;
  logic             sample_cal;
  logic [3:0]       sample_shift;
  logic             sample_bypass;
  logic             sample_restart;
  logic [15:0]      sample_lambda;
  logic [15:0]      sample_mu;
  logic [11:0]      sample_present;
  logic [LANES-1:0] sample_lane_enable;
  logic [LANES-1:0] sample_lane_clear;
  logic [LANES-1:0] lane_clock_enable;
  logic             ready;
  logic [11:0]      profile_cleared;
  logic [LANES-1:0] lane_saturation;
  logic             rls_bound_event;

  input_stage #(.LANES(LANES)) u_input_stage (
    .clk(clk_input),
    .rst_n(core_rst_n),
    .rx_valid(rx_valid),
    .rx_data(rx_data),
    .ref_valid(ref_valid),
    .ref_data(ref_data),
    .chirp_start(chirp_start),
    .chirp_cal(chirp_cal),
    .config_received(config_received),
    .config_received_valid(config_received_valid),
    .config_received_new(config_received_new),
    .profile_cleared(&profile_cleared),
    .saturation_event(|lane_saturation),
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
    .applied_token_valid(applied_token_valid),
    .event_pulse(event_pulse)
  );

  // reference taps and RLS engine
  logic [127:0] taps;
  logic         gain_valid;
  logic [143:0] gain;

  reference_taps u_reference_taps (
    .clk(clk_taps),
    .rst_n(core_rst_n),
    .shift(sample_accept),
    .ref_data(port_ref_data),
    .taps(taps)
  );

  rls_engine u_rls_engine (
    .clk(clk_rls),
    .rst_n(core_rst_n),
    .update_start(sample_valid & sample_even),
    .taps(taps),
    .restart(sample_valid & sample_restart),
    .lambda(sample_lambda),
    .gain_valid(gain_valid),
    .gain(gain),
    .bound_event(rls_bound_event),
    .update_cycles(update_cycles)
  );

  // gain distribution
  logic [2:0]  north_op_kind;
  logic [1:0]  north_op_index;
  logic        north_op_channel;
  logic        north_op_part;
  logic [35:0] north_operand;
  logic [2:0]  south_op_kind;
  logic [1:0]  south_op_index;
  logic        south_op_channel;
  logic        south_op_part;
  logic [35:0] south_operand;

  gain_distribution #(.LANES(LANES)) u_gain_distribution (
    .clk(clk_distribution),
    .rst_n(core_rst_n),
    .sample_accept(sample_accept),
    .ref_data(port_ref_data),
    .taps(taps),
    .sample_valid(sample_valid),
    .sample_index(sample_index),
    .sample_mu(sample_mu),
    .gain_valid(gain_valid),
    .gain(gain),
    .north_op_kind(north_op_kind),
    .north_op_index(north_op_index),
    .north_op_channel(north_op_channel),
    .north_op_part(north_op_part),
    .north_operand(north_operand),
    .south_op_kind(south_op_kind),
    .south_op_index(south_op_index),
    .south_op_channel(south_op_channel),
    .south_op_part(south_op_part),
    .south_operand(south_operand)
  );

  // lanes: a gate for the profile stages and one for the canceller, both on the lane enable
  logic [LANES-1:0] clk_profile;
  logic [LANES-1:0] clk_lane;
  logic [383:0]     corrected;
  logic [383:0]     sample_data;
  logic [11:0]      lane_valid;
  logic [383:0]     lane_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    clock_gate u_gate_profile (
      .clk(clk),
      .enable(lane_clock_enable[lane]),
      .scan_en(scan_en),
      .clk_gated(clk_profile[lane])
    );

    clock_gate u_gate_lane (
      .clk(clk),
      .enable(lane_clock_enable[lane]),
      .scan_en(scan_en),
      .clk_gated(clk_lane[lane])
    );

    for (genvar member = 0; member < CHANNELS_PER_LANE; member++) begin : g_channel
      localparam int CHANNEL = CHANNELS_PER_LANE * lane + member;

      profile_stage u_profile_stage (
        .clk(clk_profile[lane]),
        .rst_n(core_rst_n),
        .rx_valid(port_rx_valid[CHANNEL] & sample_accept),
        .rx_data(port_rx_data[32*CHANNEL +: 32]),
        .bin0_select(bin0_select),
        .sample_valid(sample_valid),
        .sample_present(sample_present[CHANNEL]),
        .sample_enable(sample_lane_enable[lane]),
        .sample_cal(sample_cal),
        .sample_pos(sample_pos),
        .sample_next_pos(sample_next_pos),
        .sample_shift(sample_shift),
        .corrected(corrected[32*CHANNEL +: 32]),
        .sample_data(sample_data[32*CHANNEL +: 32]),
        .cleared(profile_cleared[CHANNEL])
      );
    end

    localparam int FIRST = CHANNELS_PER_LANE * lane;
    localparam bit NORTH = lane < NORTH_LANES;

    canceller_lane #(.LANES(LANES)) u_canceller_lane (
      .clk(clk_lane[lane]),
      .rst_n(core_rst_n),
      .sample_valid(sample_valid),
      .sample_enable(sample_lane_enable[lane]),
      .sample_clear(sample_lane_clear[lane]),
      .sample_bypass(sample_bypass),
      .sample_even(sample_even),
      .sample_present(sample_present[FIRST +: CHANNELS_PER_LANE]),
      .corrected(corrected[32*FIRST +: 32*CHANNELS_PER_LANE]),
      .sample_data(sample_data[32*FIRST +: 32*CHANNELS_PER_LANE]),
      .op_kind(NORTH ? north_op_kind : south_op_kind),
      .op_index(NORTH ? north_op_index : south_op_index),
      .op_channel(NORTH ? north_op_channel : south_op_channel),
      .op_part(NORTH ? north_op_part : south_op_part),
      .op_operand(NORTH ? north_operand : south_operand),
      .out_valid(lane_valid[FIRST +: CHANNELS_PER_LANE]),
      .out_data(lane_data[32*FIRST +: 32*CHANNELS_PER_LANE]),
      .saturation(lane_saturation[lane])
    );
  end

  // output stage
  output_stage u_output_stage (
    .clk(clk_output),
    .rst_n(core_rst_n),
    .lane_valid(lane_valid),
    .lane_data(lane_data),
    .out_valid(out_valid),
    .out_data(out_data)
  );

  // pass-through bus
  bus_pipe u_bus_pipe (
    .clk(clk_bus),
    .rst_n(core_rst_n),
    .in_valid(bus_in_valid),
    .in_last(bus_in_last),
    .in_data(bus_in_data),
    .out_valid(bus_out_valid),
    .out_last(bus_out_last),
    .out_data(bus_out_data)
  );

  // Scan outputs are tied off here and connected by the scan stitch of the layout flow
  logic unused_scan;

  assign unused_scan = ^{scan_in, ready};
  assign scan_out = '0;

endmodule
