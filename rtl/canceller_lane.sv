// Canceller lane: estimates the coupling of its channels from four reference taps, subtracts it and adapts the
// weights with the shared RLS gain. One complex multiplier in the three-multiply form serves every product of the
// slot, driven by the operation codes from the gain distribution: the newest-tap product right after the sample,
// the weight changes of update n-3 in odd slots, mu times the error in even slots, and the older-tap sum of the
// next sample last, so that it already sees the weights changed in this slot.

module canceller_lane #(
  parameter int LANES = 12,
  localparam int CHANNELS = 12 / LANES
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  sample_valid,
  input  logic                  sample_enable,
  input  logic                  sample_clear,
  input  logic                  sample_bypass,
  input  logic                  sample_even,
  input  logic [CHANNELS-1:0]   sample_present,
  input  logic [32*CHANNELS-1:0] corrected,
  input  logic [32*CHANNELS-1:0] sample_data,
  input  logic [2:0]            op_kind,
  input  logic [1:0]            op_index,
  input  logic                  op_channel,
  input  logic [31:0]           op_tap,
  input  logic [35:0]           op_coef,
  output logic [CHANNELS-1:0]   out_valid,
  output logic [32*CHANNELS-1:0] out_data,
  output logic                  saturation
);

  localparam logic [2:0] OP_NONE = 3'd0;
  localparam logic [2:0] OP_NEWEST = 3'd1;
  localparam logic [2:0] OP_DELTA = 3'd2;
  localparam logic [2:0] OP_RATE = 3'd3;
  localparam logic [2:0] OP_OLDER = 3'd4;

  localparam logic [0:0] LAST_CHANNEL = 1'(CHANNELS - 1);

  typedef struct packed {
    logic [2:0] kind;
    logic [1:0] index;
    logic       channel;
  } operation_t;

  // per-channel state
  logic signed [23:0] weight_real_q [CHANNELS][4];
  logic signed [23:0] weight_imag_q [CHANNELS][4];
  logic signed [43:0] older_real_q [CHANNELS];
  logic signed [43:0] older_imag_q [CHANNELS];
  logic [31:0]        scaled_error_q [CHANNELS];
  logic [31:0]        update_error_q [CHANNELS];
  logic [31:0]        error_q [CHANNELS];
  logic [31:0]        corrected_q [CHANNELS];
  logic [31:0]        data_q [CHANNELS];
  logic [CHANNELS-1:0] present_q;
  logic               enable_q;
  logic               bypass_q;

  // sample registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      present_q <= '0;
      enable_q <= 1'b0;
      bypass_q <= 1'b0;
    end else if (sample_valid) begin
      present_q <= sample_present;
      enable_q <= sample_enable;
      bypass_q <= sample_bypass;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        corrected_q[channel] <= corrected[32*channel +: 32];
        data_q[channel] <= sample_data[32*channel +: 32];
      end
    end
  end

  // operand select
  operation_t         issue;
  logic [0:0]         issue_channel;
  logic signed [23:0] p_real;
  logic signed [23:0] p_imag;
  logic signed [15:0] q_real;
  logic signed [15:0] q_imag;

  assign issue = '{kind: op_kind, index: op_index, channel: op_channel & (CHANNELS > 1)};
  assign issue_channel = issue.channel;

  always_comb begin
    p_real = weight_real_q[issue_channel][issue.index];
    p_imag = weight_imag_q[issue_channel][issue.index];
    q_real = op_tap[15:0];
    q_imag = op_tap[31:16];
    if (issue.kind == OP_DELTA || issue.kind == OP_RATE) begin
      p_real = 24'(signed'(op_coef[17:0]));
      p_imag = 24'(signed'(op_coef[35:18]));
    end
    if (issue.kind == OP_DELTA) begin
      q_real = update_error_q[issue_channel][15:0];
      q_imag = update_error_q[issue_channel][31:16];
    end else if (issue.kind == OP_RATE) begin
      q_real = error_q[issue_channel][15:0];
      q_imag = error_q[issue_channel][31:16];
    end
  end

  // pre-adds of the three-multiply form: conj(p) q = m1 + m3 + j (m1 + m2)
  operation_t         stage_a_q;
  logic signed [24:0] p_difference_q;
  logic signed [23:0] p_real_q;
  logic signed [23:0] p_imag_q;
  logic signed [15:0] q_real_q;
  logic signed [16:0] q_difference_q;
  logic signed [16:0] q_sum_q;

  always_ff @(posedge clk) begin
    if (issue.kind != OP_NONE) begin
      p_difference_q <= 25'(p_real) - 25'(p_imag);
      p_real_q <= p_real;
      p_imag_q <= p_imag;
      q_real_q <= q_real;
      q_difference_q <= 17'(q_imag) - 17'(q_real);
      q_sum_q <= 17'(q_real) + 17'(q_imag);
    end
  end

  // products
  logic signed [40:0] product_1;
  logic signed [40:0] product_2;
  logic signed [40:0] product_3;

  lane_multiplier #(.P_WIDTH(25), .Q_WIDTH(16)) u_multiplier_1 (
    .clk(clk),
    .p(p_difference_q),
    .q(q_real_q),
    .product(product_1)
  );

  lane_multiplier #(.P_WIDTH(24), .Q_WIDTH(17)) u_multiplier_2 (
    .clk(clk),
    .p(p_real_q),
    .q(q_difference_q),
    .product(product_2)
  );

  lane_multiplier #(.P_WIDTH(24), .Q_WIDTH(17)) u_multiplier_3 (
    .clk(clk),
    .p(p_imag_q),
    .q(q_sum_q),
    .product(product_3)
  );

  // operation pipeline
  operation_t stage_b_q;
  operation_t stage_c_q;
  operation_t stage_d_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_a_q <= '0;
      stage_b_q <= '0;
      stage_c_q <= '0;
      stage_d_q <= '0;
    end else begin
      stage_a_q <= issue;
      stage_b_q <= stage_a_q;
      stage_c_q <= stage_b_q;
      stage_d_q <= stage_c_q;
    end
  end

  // Sums with a bias per operation: the rounding constant of the estimate enters with the first older tap, and the
  // imaginary weight change is formed as the complement of (m1 + m2 - 1025), which is rnd(-(m1 + m2), 11) after
  // the shift.
  logic [0:0]         sum_channel;
  logic signed [43:0] base_real;
  logic signed [43:0] base_imag;
  logic signed [43:0] sum_real;
  logic signed [43:0] sum_imag;

  assign sum_channel = stage_c_q.channel;

  always_comb begin
    base_real = older_real_q[sum_channel];
    base_imag = older_imag_q[sum_channel];
    case (stage_c_q.kind)
      OP_OLDER: begin
        if (stage_c_q.index == 2'd1) begin
          base_real = 44'sd524288;
          base_imag = 44'sd524288;
        end
      end
      OP_RATE: begin
        base_real = 44'sd32768;
        base_imag = 44'sd32768;
      end
      OP_DELTA: begin
        base_real = 44'sd1024;
        base_imag = -44'sd1025;
      end
      default: begin
      end
    endcase
    sum_real = base_real + 44'(product_1) + 44'(product_3);
    sum_imag = base_imag + 44'(product_1) + 44'(product_2);
  end

  // sum destinations
  logic signed [23:0] estimate_real_q;
  logic signed [23:0] estimate_imag_q;
  logic signed [23:0] delta_real_q;
  logic signed [23:0] delta_imag_q;
  logic [23:0]        delta_imag;

  assign delta_imag = ~sum_imag[34:11];

  always_ff @(posedge clk) begin
    if (stage_c_q.kind == OP_NEWEST) begin
      estimate_real_q <= sum_real[43:20];
      estimate_imag_q <= sum_imag[43:20];
    end
    if (stage_c_q.kind == OP_DELTA) begin
      delta_real_q <= sum_real[34:11];
      delta_imag_q <= delta_imag;
    end
  end

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (sample_valid && sample_clear) begin
        older_real_q[channel] <= '0;
        older_imag_q[channel] <= '0;
        scaled_error_q[channel] <= '0;
        update_error_q[channel] <= '0;
      end else begin
        if (sample_valid && sample_even) begin
          update_error_q[channel] <= scaled_error_q[channel];
        end
        if (sum_channel == channel[0:0] && stage_c_q.kind == OP_OLDER) begin
          older_real_q[channel] <= sum_real;
          older_imag_q[channel] <= sum_imag;
        end
        if (sum_channel == channel[0:0] && stage_c_q.kind == OP_RATE) begin
          scaled_error_q[channel] <= {sum_imag[31:16], sum_real[31:16]};
        end
      end
    end
  end

  // error and saturation
  logic [0:0]         final_channel;
  logic signed [24:0] error_real;
  logic signed [24:0] error_imag;
  logic [31:0]        error;
  logic               error_saturated;

  assign final_channel = stage_d_q.channel;

  always_comb begin
    error_real = 25'(signed'(corrected_q[final_channel][15:0])) - 25'(estimate_real_q);
    error_imag = 25'(signed'(corrected_q[final_channel][31:16])) - 25'(estimate_imag_q);
    error[15:0] = saturate_16(error_real);
    error[31:16] = saturate_16(error_imag);
    error_saturated = (error_real != 25'(signed'(error[15:0]))) || (error_imag != 25'(signed'(error[31:16])));
  end

  function automatic logic [15:0] saturate_16(logic signed [24:0] value);
    if (value > 25'sd32767) begin
      return 16'h7fff;
    end else if (value < -25'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (stage_d_q.kind == OP_NEWEST && final_channel == channel[0:0]) begin
        error_q[channel] <= present_q[channel] ? error : 32'd0;
      end
    end
  end

  // weight update
  logic signed [24:0] weight_sum_real;
  logic signed [24:0] weight_sum_imag;

  assign weight_sum_real = 25'(weight_real_q[final_channel][stage_d_q.index]) + 25'(delta_real_q);
  assign weight_sum_imag = 25'(weight_imag_q[final_channel][stage_d_q.index]) + 25'(delta_imag_q);

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int tap = 0; tap < 4; tap++) begin
        if (sample_valid && sample_clear) begin
          weight_real_q[channel][tap] <= '0;
          weight_imag_q[channel][tap] <= '0;
        end else if (stage_d_q.kind == OP_DELTA && final_channel == channel[0:0] && stage_d_q.index == tap[1:0]) begin
          weight_real_q[channel][tap] <= saturate_24(weight_sum_real);
          weight_imag_q[channel][tap] <= saturate_24(weight_sum_imag);
        end
      end
    end
  end

  function automatic logic signed [23:0] saturate_24(logic signed [24:0] value);
    if (value > 25'sd8388607) begin
      return 24'sh7fffff;
    end else if (value < -25'sd8388608) begin
      return 24'sh800000;
    end
    return value[23:0];
  endfunction

  // outputs, both channels of a lane together
  logic [CHANNELS-1:0] out_valid_q;
  logic                saturation_q;
  logic                output_step;

  assign output_step = stage_d_q.kind == OP_NEWEST && final_channel == LAST_CHANNEL;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= '0;
      saturation_q <= 1'b0;
    end else begin
      out_valid_q <= output_step ? present_q & {CHANNELS{enable_q}} : '0;
      saturation_q <= stage_d_q.kind == OP_NEWEST && present_q[final_channel] && enable_q && error_saturated;
    end
  end

  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      out_data[32*channel +: 32] = bypass_q ? data_q[channel] : error_q[channel];
    end
  end

  assign out_valid = out_valid_q;
  assign saturation = saturation_q;

endmodule
