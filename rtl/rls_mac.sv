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

  // operand registers
  logic signed [23:0] op_a_re;
  logic signed [23:0] op_a_im;
  logic signed [19:0] op_b_re;
  logic signed [19:0] op_b_im;
  logic               op_valid;
  logic               op_conj;
  logic               op_clear;
  logic [1:0]         op_preload;

  always_ff @(posedge clk) begin
    op_a_re <= a_re;
    op_a_im <= a_im;
    op_b_re <= b_re;
    op_b_im <= b_im;
    op_valid <= valid;
    op_conj <= conj_mode;
    op_clear <= clear;
    op_preload <= preload_select;
  end

  // partial products, B split into a signed high and an unsigned low half
  logic signed [10:0] b_re_low;
  logic signed [10:0] b_im_low;
  logic signed [9:0]  b_re_high;
  logic signed [9:0]  b_im_high;

  assign b_re_low = $signed({1'b0, op_b_re[9:0]});
  assign b_im_low = $signed({1'b0, op_b_im[9:0]});
  assign b_re_high = op_b_re[19:10];
  assign b_im_high = op_b_im[19:10];

  logic signed [34:0] rr_low;
  logic signed [33:0] rr_high;
  logic signed [34:0] ii_low;
  logic signed [33:0] ii_high;
  logic signed [34:0] ri_low;
  logic signed [33:0] ri_high;
  logic signed [34:0] ir_low;
  logic signed [33:0] ir_high;
  logic               pp_valid;
  logic               pp_conj;
  logic               pp_clear;
  logic [1:0]         pp_preload;

  always_ff @(posedge clk) begin
    rr_low <= op_a_re * b_re_low;
    rr_high <= op_a_re * b_re_high;
    ii_low <= op_a_im * b_im_low;
    ii_high <= op_a_im * b_im_high;
    ri_low <= op_a_re * b_im_low;
    ri_high <= op_a_re * b_im_high;
    ir_low <= op_a_im * b_re_low;
    ir_high <= op_a_im * b_re_high;
    pp_valid <= op_valid;
    pp_conj <= op_conj;
    pp_clear <= op_clear;
    pp_preload <= op_preload;
  end

  // combine and accumulate
  logic signed [47:0] product_rr;
  logic signed [47:0] product_ii;
  logic signed [47:0] product_ri;
  logic signed [47:0] product_ir;
  logic signed [47:0] base_re;
  logic signed [47:0] base_im;

  assign product_rr = 48'(rr_low) + (48'(rr_high) <<< 10);
  assign product_ii = 48'(ii_low) + (48'(ii_high) <<< 10);
  assign product_ri = 48'(ri_low) + (48'(ri_high) <<< 10);
  assign product_ir = 48'(ir_low) + (48'(ir_high) <<< 10);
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
      if (pp_conj) begin
        acc_re <= base_re + product_rr + product_ii;
        acc_im <= base_im + product_ri - product_ir;
      end else begin
        acc_re <= base_re + product_rr - product_ii;
        acc_im <= base_im + product_ri + product_ir;
      end
    end
  end

endmodule
