// Complex multiply-accumulate unit of the RLS engine
module rls_mac (
  input  logic               clk,
  input  logic               valid,
  input  logic               conj_mode,
  input  logic               clear,
  input  logic [1:0]         preload_select,
  input  logic signed [23:0] a_re,
  input  logic signed [23:0] a_im,
  input  logic signed [19:0] b_re,
  input  logic signed [19:0] b_im,
  output logic signed [47:0] acc_re,
  output logic signed [47:0] acc_im
);

  // Three real products per complex product: k1 = br (ar +- ai), k2 = ar (bi - br), k3 = ai (br + bi), and then
  // re = k1 -+ k3 and im = k1 + k2, with the lower signs for conj(a) b. The sums of the operands are formed ahead
  // of the operand registers, where the select path has room for them.
  logic signed [24:0] a_sum;
  logic signed [20:0] b_difference;
  logic signed [20:0] b_sum;

  assign a_sum = conj_mode ? 25'(a_re) - 25'(a_im) : 25'(a_re) + 25'(a_im);
  assign b_difference = 21'(b_im) - 21'(b_re);
  assign b_sum = 21'(b_re) + 21'(b_im);

  // operand registers
  logic signed [24:0] op_a_sum;
  logic signed [23:0] op_a_re;
  logic signed [23:0] op_a_im;
  logic signed [19:0] op_b_re;
  logic signed [20:0] op_b_difference;
  logic signed [20:0] op_b_sum;
  logic               op_valid;
  logic               op_conj;
  logic               op_clear;
  logic [1:0]         op_preload;

  always_ff @(posedge clk) begin
    op_a_sum <= a_sum;
    op_a_re <= a_re;
    op_a_im <= a_im;
    op_b_re <= b_re;
    op_b_difference <= b_difference;
    op_b_sum <= b_sum;
    op_valid <= valid;
    op_conj <= conj_mode;
    op_clear <= clear;
    op_preload <= preload_select;
  end

  // partial products, B split into a signed high and an unsigned low part of ten bits
  logic signed [35:0] first_low;
  logic signed [34:0] first_high;
  logic signed [35:0] second_low;
  logic signed [34:0] second_high;
  logic signed [35:0] third_low;
  logic signed [34:0] third_high;
  logic               pp_valid;
  logic               pp_conj;
  logic               pp_clear;
  logic [1:0]         pp_preload;

  always_ff @(posedge clk) begin
    first_low <= op_a_sum * $signed({1'b0, op_b_re[9:0]});
    first_high <= op_a_sum * $signed(op_b_re[19:10]);
    second_low <= 36'(op_a_re * $signed({1'b0, op_b_difference[9:0]}));
    second_high <= 35'(op_a_re * $signed(op_b_difference[20:10]));
    third_low <= 36'(op_a_im * $signed({1'b0, op_b_sum[9:0]}));
    third_high <= 35'(op_a_im * $signed(op_b_sum[20:10]));
    pp_valid <= op_valid;
    pp_conj <= op_conj;
    pp_clear <= op_clear;
    pp_preload <= op_preload;
  end

  // combine and accumulate
  logic signed [47:0] product_first;
  logic signed [47:0] product_second;
  logic signed [47:0] product_third;
  logic signed [47:0] base_re;
  logic signed [47:0] base_im;

  assign product_first = 48'(first_low) + (48'(first_high) <<< 10);
  assign product_second = 48'(second_low) + (48'(second_high) <<< 10);
  assign product_third = 48'(third_low) + (48'(third_high) <<< 10);
  // rounding constant for the shift that follows the sum
  logic signed [47:0] preload;

  always_comb begin
    case (pp_preload)
      2'd1: preload = 48'sd1 <<< 14;
      2'd2: preload = 48'sd1 <<< 15;
      2'd3: preload = 48'sd1 <<< 17;
      default: preload = 48'sd0;
    endcase
  end

  assign base_re = pp_clear ? preload : acc_re;
  assign base_im = pp_clear ? preload : acc_im;

  always_ff @(posedge clk) begin
    if (pp_valid) begin
      acc_re <= pp_conj ? base_re + product_first + product_third : base_re + product_first - product_third;
      acc_im <= base_im + product_first + product_second;
    end
  end

endmodule
