// Pipelined reciprocal: table seed and one Newton step, five stages
module rls_reciprocal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        in_valid,
  input  logic [43:0] in_value,
  output logic [18:0] out_value
);

  // seed table, 1 / (1 + (index + 0.5) / 256) at 2^-12
  logic [11:0] seed_table [256];

  for (genvar index = 0; index < 256; index++) begin : g_seed
    localparam int DIVISOR = 513 + 2 * index;
    assign seed_table[index] = 12'((2 * (2 ** 21) + DIVISOR) / (2 * DIVISOR));
  end

  // stage 1: leading one and normalize
  logic [5:0] msb_next;

  always_comb begin
    msb_next = 6'd30;
    for (int bit_index = 31; bit_index < 44; bit_index++) begin
      if (in_value[bit_index]) begin
        msb_next = 6'(bit_index);
      end
    end
  end

  logic [20:0] mant_next;
  logic [4:0]  norm_shift;

  assign norm_shift = 5'(msb_next - 6'd20);
  assign mant_next = 21'(in_value >> norm_shift);

  logic [20:0] mant_1;
  logic [5:0]  msb_1;
  logic        valid_1;

  always_ff @(posedge clk) begin
    mant_1 <= mant_next;
    msb_1 <= msb_next;
  end

  // stage 2: seed
  logic [20:0] mant_2;
  logic [5:0]  msb_2;
  logic [11:0] seed_2;
  logic        valid_2;

  always_ff @(posedge clk) begin
    mant_2 <= mant_1;
    msb_2 <= msb_1;
    seed_2 <= seed_table[mant_1[19:12]];
  end

  // stage 3: error of the seed, 1 - m y0 at 2^-32
  logic signed [24:0] error_3;
  logic [5:0]         msb_3;
  logic [11:0]        seed_3;
  logic               valid_3;
  logic [33:0]        estimate;

  assign estimate = 34'(mant_2) * 34'(seed_2);

  always_ff @(posedge clk) begin
    error_3 <= 25'((34'd1 << 32) - estimate);
    msb_3 <= msb_2;
    seed_3 <= seed_2;
  end

  // stage 4: Newton step, y0 + y0 (1 - m y0) at 2^-44
  logic [43:0] refined_4;
  logic [5:0]  msb_4;
  logic        valid_4;
  logic signed [45:0] correction;

  assign correction = $signed({1'b0, seed_3}) * error_3;

  always_ff @(posedge clk) begin
    refined_4 <= 44'(({34'd0, seed_3} << 32) + 46'(correction));
    msb_4 <= msb_3;
  end

  // stage 5: scale to 2^-18 with rounding
  logic [5:0]  round_shift;
  logic [20:0] scaled;

  assign round_shift = msb_4 - 6'd6;
  assign scaled = 21'(refined_4 >> round_shift);

  always_ff @(posedge clk) begin
    if (valid_4) begin
      out_value <= 19'((scaled + 21'd1) >> 1);
    end
  end

  // valid pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
    end else if (flush) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
    end
  end

endmodule
