// Canceller lane: estimates the coupling of its channels from four reference taps, subtracts it and adapts the
// weights with the gain of the RLS engine. Two real multipliers form one part of a complex product per cycle, real
// part first, driven by the operation codes from the gain distribution: the newest-tap product right after the
// sample, then the older-tap sum of the next sample, mu times the error and the changes of weights 1 to 3 in even
// slots, and the change of weight 0 before the older-tap sum in odd slots.

module canceller_lane #(
  parameter int LANES = 12,
  localparam int CHANNELS = 12 / LANES
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   sample_valid,
  input  logic                   sample_enable,
  input  logic                   sample_clear,
  input  logic                   sample_bypass,
  input  logic                   sample_even,
  input  logic [CHANNELS-1:0]    sample_present,
  input  logic [32*CHANNELS-1:0] corrected,
  input  logic [32*CHANNELS-1:0] sample_data,
  input  logic [2:0]             op_kind,
  input  logic [1:0]             op_index,
  input  logic                   op_channel,
  input  logic                   op_part,
  input  logic [35:0]            op_operand,
  output logic [CHANNELS-1:0]    out_valid,
  output logic [32*CHANNELS-1:0] out_data,
  output logic                   saturation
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
    logic       part;
  } operation_t;

  // per-channel state, parts indexed 0 = I, 1 = Q
  logic signed [23:0] weight_q [CHANNELS][4][2];
  logic signed [43:0] older_q [CHANNELS][2];
  logic [15:0]        scaled_error_q [CHANNELS][2];
  logic [15:0]        update_error_q [CHANNELS][2];
  logic [15:0]        error_q [CHANNELS][2];
  logic [CHANNELS-1:0] present_q;
  logic               enable_q;
  logic               bypass_q;
  logic               flush;

  assign flush = sample_valid & sample_clear;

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

  // The profile stage holds c and d of the sample until the next accepted one, at least 16 cycles, which covers
  // the error steps and the output, so the lane reads them there instead of keeping copies.
  logic [31:0] corrected_q [CHANNELS];
  logic [31:0] data_q [CHANNELS];

  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      corrected_q[channel] = corrected[32*channel +: 32];
      data_q[channel] = sample_data[32*channel +: 32];
    end
  end

  // operand select
  operation_t         operation;
  logic [0:0]         operand_channel;
  logic signed [23:0] p_real;
  logic signed [23:0] p_imag;
  logic signed [15:0] q_real;
  logic signed [15:0] q_imag;

  assign operation = '{kind: op_kind, index: op_index, channel: op_channel & (CHANNELS > 1), part: op_part};
  assign operand_channel = operation.channel & (CHANNELS > 1);

  always_comb begin
    p_real = weight_q[operand_channel][operation.index][0];
    p_imag = weight_q[operand_channel][operation.index][1];
    q_real = op_operand[15:0];
    q_imag = op_operand[31:16];
    if (operation.kind == OP_DELTA || operation.kind == OP_RATE) begin
      p_real = 24'(signed'(op_operand[17:0]));
      p_imag = 24'(signed'(op_operand[35:18]));
    end
    if (operation.kind == OP_DELTA) begin
      q_real = update_error_q[operand_channel][0];
      q_imag = update_error_q[operand_channel][1];
    end else if (operation.kind == OP_RATE) begin
      q_real = error_q[operand_channel][0];
      q_imag = error_q[operand_channel][1];
    end
  end

  // real part: pr qr and pi qi, imaginary part: pr qi and pi qr
  operation_t         stage_a_q;
  logic signed [23:0] a_p_q;
  logic signed [15:0] a_q_q;
  logic signed [23:0] b_p_q;
  logic signed [15:0] b_q_q;

  always_ff @(posedge clk) begin
    if (operation.kind != OP_NONE) begin
      a_p_q <= p_real;
      a_q_q <= operation.part ? q_imag : q_real;
      b_p_q <= p_imag;
      b_q_q <= operation.part ? q_real : q_imag;
    end
  end

  // products
  logic signed [39:0] product_a;
  logic signed [39:0] product_b;

  lane_multiplier #(.P_WIDTH(24), .Q_WIDTH(16)) u_multiplier_a (
    .clk(clk),
    .p(a_p_q),
    .q(a_q_q),
    .product(product_a)
  );

  lane_multiplier #(.P_WIDTH(24), .Q_WIDTH(16)) u_multiplier_b (
    .clk(clk),
    .p(b_p_q),
    .q(b_q_q),
    .product(product_b)
  );

  // operation pipeline, emptied by a weight clear so that no change from before it lands
  operation_t stage_c_q;
  operation_t stage_d_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_a_q <= '0;
      stage_c_q <= '0;
      stage_d_q <= '0;
    end else if (flush) begin
      stage_a_q <= '0;
      stage_c_q <= '0;
      stage_d_q <= '0;
    end else begin
      stage_a_q <= operation;
      stage_c_q <= stage_a_q;
      stage_d_q <= stage_c_q;
    end
  end

  // Sum of one part with a bias: the rounding constant of the estimate enters with the first older tap. The
  // imaginary part subtracts pi qr for conj(w) x, and pr qi for the weight change k conj(me).
  logic [0:0]         sum_channel;
  logic               sum_part;
  logic signed [43:0] base;
  logic               negate_a;
  logic               negate_b;
  logic signed [43:0] term_a;
  logic signed [43:0] term_b;
  logic signed [43:0] sum;

  assign sum_channel = stage_c_q.channel & (CHANNELS > 1);
  assign sum_part = stage_c_q.part;
  assign negate_a = sum_part && stage_c_q.kind == OP_DELTA;
  assign negate_b = sum_part && stage_c_q.kind != OP_DELTA;
  assign term_a = 44'(product_a) ^ {44{negate_a}};
  assign term_b = 44'(product_b) ^ {44{negate_b}};

  always_comb begin
    base = older_q[sum_channel][sum_part];
    case (stage_c_q.kind)
      OP_OLDER: begin
        if (stage_c_q.index == 2'd1) begin
          base = 44'sd524288;
        end
      end
      OP_RATE: begin
        base = 44'sd32768;
      end
      OP_DELTA: begin
        base = 44'sd1024;
      end
      default: begin
      end
    endcase
    sum = base + term_a + term_b + 44'(negate_a) + 44'(negate_b);
  end

  // estimate or weight change, whichever the next stage needs
  logic signed [23:0] result_q;

  always_ff @(posedge clk) begin
    if (stage_c_q.kind == OP_NEWEST) begin
      result_q <= sum[43:20];
    end else if (stage_c_q.kind == OP_DELTA) begin
      result_q <= sum[34:11];
    end
  end

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int part = 0; part < 2; part++) begin
        if (flush) begin
          older_q[channel][part] <= '0;
          scaled_error_q[channel][part] <= '0;
          update_error_q[channel][part] <= '0;
        end else begin
          if (sample_valid && sample_even) begin
            update_error_q[channel][part] <= scaled_error_q[channel][part];
          end
          if (sum_channel == channel[0:0] && sum_part == part[0] && stage_c_q.kind == OP_OLDER) begin
            older_q[channel][part] <= sum;
          end
          if (sum_channel == channel[0:0] && sum_part == part[0] && stage_c_q.kind == OP_RATE) begin
            scaled_error_q[channel][part] <= sum[31:16];
          end
        end
      end
    end
  end

  // error and saturation
  logic [0:0]         final_channel;
  logic               final_part;
  logic signed [24:0] error_wide;
  logic [15:0]        error;
  logic               error_saturated;

  assign final_channel = stage_d_q.channel & (CHANNELS > 1);
  assign final_part = stage_d_q.part;

  always_comb begin
    error_wide = 25'(signed'(corrected_q[final_channel][16*final_part +: 16])) - 25'(result_q);
    if (error_wide > 25'sd32767) begin
      error = 16'h7fff;
    end else if (error_wide < -25'sd32768) begin
      error = 16'h8000;
    end else begin
      error = error_wide[15:0];
    end
    error_saturated = error_wide != 25'(signed'(error));
  end

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int part = 0; part < 2; part++) begin
        if (stage_d_q.kind == OP_NEWEST && final_channel == channel[0:0] && final_part == part[0]) begin
          error_q[channel][part] <= present_q[channel] ? error : 16'd0;
        end
      end
    end
  end

  // weight update
  logic signed [24:0] weight_sum;
  logic signed [23:0] weight_new;

  assign weight_sum = 25'(weight_q[final_channel][stage_d_q.index][final_part]) + 25'(result_q);

  always_comb begin
    if (weight_sum > 25'sd8388607) begin
      weight_new = 24'sh7fffff;
    end else if (weight_sum < -25'sd8388608) begin
      weight_new = 24'sh800000;
    end else begin
      weight_new = weight_sum[23:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int tap = 0; tap < 4; tap++) begin
        for (int part = 0; part < 2; part++) begin
          if (flush) begin
            weight_q[channel][tap][part] <= '0;
          end else if (stage_d_q.kind == OP_DELTA && final_channel == channel[0:0] && stage_d_q.index == tap[1:0]
                       && final_part == part[0]) begin
            weight_q[channel][tap][part] <= weight_new;
          end
        end
      end
    end
  end

  // outputs, both channels of a lane together
  logic [CHANNELS-1:0] out_valid_q;
  logic [CHANNELS-1:0] out_valid_late_q;
  logic                saturation_q;
  logic                output_step;

  assign output_step = stage_d_q.kind == OP_NEWEST && final_channel == LAST_CHANNEL && final_part;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= '0;
      out_valid_late_q <= '0;
      saturation_q <= 1'b0;
    end else begin
      out_valid_late_q <= out_valid_q;
      out_valid_q <= output_step ? present_q & {CHANNELS{enable_q}} : '0;
      saturation_q <= stage_d_q.kind == OP_NEWEST && present_q[final_channel] && enable_q && error_saturated;
    end
  end

  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      out_data[32*channel +: 32] = bypass_q ? data_q[channel] : {error_q[channel][1], error_q[channel][0]};
    end
  end

  // The products take a single register stage, so the valid flags wait a cycle to keep the port latency at
  // 11 cycles.
  assign out_valid = out_valid_late_q;
  assign saturation = saturation_q;

endmodule
