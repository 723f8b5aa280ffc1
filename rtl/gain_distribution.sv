// Gain distribution: carries reference taps, RLS gains and the learn rate to the lanes in two register stages,
// one operand per cycle. A sequencer steps through the lane slot after each accepted sample and sends an operation
// code along with the operands, so all lanes run the same schedule without counters of their own. One copy of the
// gain is taken at every update start, when the engine still holds the gain of the update before, so the lanes
// read the gain of update n in slots n+2 and n+3 even after the gain of update n+2 has arrived.

module gain_distribution #(
  parameter int LANES = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sample_accept,
  input  logic [31:0]  ref_data,
  input  logic [127:0] taps,
  input  logic         sample_valid,
  input  logic [1:0]   sample_index,
  input  logic [15:0]  sample_mu,
  input  logic         gain_valid,
  input  logic [143:0] gain,
  output logic [2:0]   north_op_kind,
  output logic [1:0]   north_op_index,
  output logic         north_op_channel,
  output logic         north_op_part,
  output logic [35:0]  north_operand,
  output logic [2:0]   south_op_kind,
  output logic [1:0]   south_op_index,
  output logic         south_op_channel,
  output logic         south_op_part,
  output logic [35:0]  south_operand
);

  localparam int CHANNELS_PER_LANE = 12 / LANES;
  localparam int NEWEST_STEPS = 2 * CHANNELS_PER_LANE;
  localparam int LAST_STEP = 16 * CHANNELS_PER_LANE - 1;

  localparam logic [2:0] OP_NONE = 3'd0;
  localparam logic [2:0] OP_NEWEST = 3'd1;
  localparam logic [2:0] OP_DELTA = 3'd2;
  localparam logic [2:0] OP_RATE = 3'd3;
  localparam logic [2:0] OP_OLDER = 3'd4;

  logic sample_even;

  assign sample_even = !sample_index[0];

  // Gain of update n, taken from the engine's output register when update n+2 starts. The engine delivers a gain
  // 24 cycles after its start and updates start at least 32 cycles apart, so the register then still holds the
  // gain of update n, and the next copy comes only after the last read of it in slot n+3.
  logic [143:0] held_gain_q;
  logic         unused_gain_valid;

  assign unused_gain_valid = gain_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_gain_q <= '0;
    end else if (sample_valid && sample_even) begin
      held_gain_q <= gain;
    end
  end

  // slot sequencer
  logic       running_q;
  logic [4:0] step_q;
  logic [4:0] step;
  logic       active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      step_q <= 5'd0;
    end else if (sample_accept) begin
      running_q <= 1'b1;
      step_q <= 5'd1;
    end else if (running_q) begin
      running_q <= step_q != 5'(LAST_STEP);
      step_q <= step_q + 5'd1;
    end
  end

  assign step = sample_accept ? 5'd0 : step_q;
  assign active = sample_accept | running_q;

  // Operation of this step, one part of a complex product per step. Even slots run the older-tap sum, mu times
  // the error and the changes of weights 1 to 3. Odd slots run the change of weight 0 and then the older-tap sum.
  logic [2:0]  kind;
  logic [1:0]  index;
  logic        channel;
  logic        part;
  logic [31:0] tap;
  logic [35:0] coef;
  int          offset;

  always_comb begin
    kind = OP_NONE;
    index = 2'd0;
    channel = 1'b0;
    part = step[0];
    tap = ref_data;
    coef = {20'd0, sample_mu};
    offset = 0;
    if (!active) begin
      kind = OP_NONE;
    end else if (int'(step) < NEWEST_STEPS) begin
      kind = OP_NEWEST;
      channel = step[1] & (CHANNELS_PER_LANE > 1);
      tap = (step == 5'd0) ? ref_data : taps[31:0];
    end else if (sample_even) begin
      offset = int'(step) - NEWEST_STEPS;
      if (offset < 6 * CHANNELS_PER_LANE) begin
        kind = OP_OLDER;
        channel = offset >= 6;
        index = 2'((offset % 6) / 2 + 1);
        tap = taps[32 * ((offset % 6) / 2) +: 32];
      end else if (offset < 8 * CHANNELS_PER_LANE) begin
        offset = offset - 6 * CHANNELS_PER_LANE;
        kind = OP_RATE;
        channel = offset >= 2;
      end else begin
        offset = offset - 8 * CHANNELS_PER_LANE;
        kind = OP_DELTA;
        channel = offset >= 6;
        index = 2'((offset % 6) / 2 + 1);
        coef = held_gain_q[36 * ((offset % 6) / 2 + 1) +: 36];
      end
    end else begin
      offset = int'(step) - NEWEST_STEPS;
      if (offset < 2 * CHANNELS_PER_LANE) begin
        kind = OP_DELTA;
        channel = offset >= 2;
        coef = held_gain_q[35:0];
      end else if (offset < 8 * CHANNELS_PER_LANE) begin
        offset = offset - 2 * CHANNELS_PER_LANE;
        kind = OP_OLDER;
        channel = offset >= 6;
        index = 2'((offset % 6) / 2 + 1);
        tap = taps[32 * ((offset % 6) / 2) +: 32];
      end
    end
  end

  // An operation takes either a tap or a coefficient, never both, so one operand field carries them.
  logic [35:0] operand;

  assign operand = (kind == OP_DELTA || kind == OP_RATE) ? coef : {4'd0, tap};

  // first stage
  logic [2:0]  kind_q;
  logic [1:0]  index_q;
  logic        channel_q;
  logic        part_q;
  logic [35:0] operand_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kind_q <= OP_NONE;
      index_q <= 2'd0;
      channel_q <= 1'b0;
      part_q <= 1'b0;
      operand_q <= '0;
    end else begin
      kind_q <= kind;
      index_q <= index;
      channel_q <= channel;
      part_q <= part;
      if (kind != OP_NONE) begin
        operand_q <= operand;
      end
    end
  end

  // second stage, one copy for each half of the lanes
  logic [2:0]  north_kind_q;
  logic [1:0]  north_index_q;
  logic        north_channel_q;
  logic        north_part_q;
  logic [35:0] north_operand_q;
  logic [2:0]  south_kind_q;
  logic [1:0]  south_index_q;
  logic        south_channel_q;
  logic        south_part_q;
  logic [35:0] south_operand_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      north_kind_q <= OP_NONE;
      north_index_q <= 2'd0;
      north_channel_q <= 1'b0;
      north_part_q <= 1'b0;
      north_operand_q <= '0;
      south_kind_q <= OP_NONE;
      south_index_q <= 2'd0;
      south_channel_q <= 1'b0;
      south_part_q <= 1'b0;
      south_operand_q <= '0;
    end else begin
      north_kind_q <= kind_q;
      north_index_q <= index_q;
      north_channel_q <= channel_q;
      north_part_q <= part_q;
      south_kind_q <= kind_q;
      south_index_q <= index_q;
      south_channel_q <= channel_q;
      south_part_q <= part_q;
      if (kind_q != OP_NONE) begin
        north_operand_q <= operand_q;
        south_operand_q <= operand_q;
      end
    end
  end

  assign north_op_kind = north_kind_q;
  assign north_op_index = north_index_q;
  assign north_op_channel = north_channel_q;
  assign north_op_part = north_part_q;
  assign north_operand = north_operand_q;
  assign south_op_kind = south_kind_q;
  assign south_op_index = south_index_q;
  assign south_op_channel = south_channel_q;
  assign south_op_part = south_part_q;
  assign south_operand = south_operand_q;

endmodule
