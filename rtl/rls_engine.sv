// The RLS engine updates the 4x4 Hermitian inverse correlation matrix P once per two reference samples and
// delivers the gain vector k = P x / (lambda + x^H P x) to the lanes. A cycle counter drives a fixed schedule over
// three complex multiply-accumulate units and one pipelined reciprocal, which first gives 1/lambda and later
// 1/alpha. P is rewritten in place, first as P/lambda and then as P/lambda - k (pi/lambda)^H, and the bound rules
// reload it with delta I. The gain leaves 24 cycles after update_start, and P is final 6 cycles later.
module rls_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         update_start,
  input  logic [127:0] taps,
  input  logic         restart,
  input  logic [15:0]  lambda,
  output logic         gain_valid,
  output logic [143:0] gain,
  output logic         bound_event,
  output logic [5:0]   update_cycles
);

  localparam logic signed [23:0] DELTA = 24'sh100000;
  localparam logic [4:0] LAST_CYCLE = 5'd30;

  // source codes of the operand selects
  localparam logic [1:0] ROUND_NONE = 2'd0;
  localparam logic [1:0] ROUND_15 = 2'd1;
  localparam logic [1:0] ROUND_16 = 2'd2;
  localparam logic [1:0] ROUND_18 = 2'd3;

  localparam logic [2:0] B_X0 = 3'd0;
  localparam logic [2:0] B_X1 = 3'd1;
  localparam logic [2:0] B_X2 = 3'd2;
  localparam logic [2:0] B_X3 = 3'd3;
  localparam logic [2:0] B_RECIP = 3'd4;
  localparam logic [2:0] B_KA = 3'd5;
  localparam logic [2:0] B_KB = 3'd6;

  // cycle counter
  logic [4:0] count;
  logic [4:0] count_next;
  logic       accept;

  assign accept = update_start && (restart || count == 5'd0);

  always_comb begin
    if (accept) begin
      count_next = 5'd1;
    end else if (restart || count == 5'd0 || count == LAST_CYCLE) begin
      count_next = 5'd0;
    end else begin
      count_next = count + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 5'd0;
    end else begin
      count <= count_next;
    end
  end

  // Taps and lambda are read where they are held. Both change only at an accepted sample, at least 16 cycles after
  // the start of an update, and the update reads the taps up to cycle 11 and lambda up to cycle 13.
  logic signed [15:0] x_re [4];
  logic signed [15:0] x_im [4];
  logic [15:0]        lambda_held;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      x_re[i] = taps[32*i +: 16];
      x_im[i] = taps[32*i+16 +: 16];
    end
  end

  assign lambda_held = lambda;

  // saturation
  function automatic logic signed [23:0] clamp24(input logic signed [47:0] value);
    if (value > 48'sd8388607) begin
      clamp24 = 24'sd8388607;
    end else if (value < -48'sd8388608) begin
      clamp24 = -24'sd8388608;
    end else begin
      clamp24 = 24'(value);
    end
  endfunction

  function automatic logic signed [19:0] clamp20(input logic signed [47:0] value);
    if (value > 48'sd524287) begin
      clamp20 = 20'sd524287;
    end else if (value < -48'sd524288) begin
      clamp20 = -20'sd524288;
    end else begin
      clamp20 = 20'(value);
    end
  endfunction

  function automatic logic signed [17:0] clamp18(input logic signed [47:0] value);
    if (value > 48'sd131071) begin
      clamp18 = 18'sd131071;
    end else if (value < -48'sd131072) begin
      clamp18 = -18'sd131072;
    end else begin
      clamp18 = 18'(value);
    end
  endfunction

  function automatic logic clipped24(input logic signed [47:0] value);
    clipped24 = value > 48'sd8388607 || value < -48'sd8388608;
  endfunction

  function automatic logic clipped20(input logic signed [47:0] value);
    clipped20 = value > 48'sd524287 || value < -48'sd524288;
  endfunction

  function automatic logic clipped18(input logic signed [47:0] value);
    clipped18 = value > 48'sd131071 || value < -48'sd131072;
  endfunction

  // operand selects, registered one cycle ahead of the operand registers
  logic [4:0] slot;

  assign slot = count_next + 5'd1;

  logic [3:0] a_select_next [3];
  logic [2:0] b_select_next [3];
  logic       valid_next [3];
  logic       conj_next [3];
  logic       clear_next [3];
  logic [1:0] round_next [3];

  always_comb begin
    for (int unit = 0; unit < 3; unit++) begin
      a_select_next[unit] = 4'd0;
      b_select_next[unit] = B_X0;
      valid_next[unit] = 1'b0;
      conj_next[unit] = 1'b0;
      clear_next[unit] = 1'b0;
      round_next[unit] = ROUND_NONE;
    end

    // unit 0: A sources P00 P01 P02 P03 pi0 pi3 (P22,P33) P23 pil0 pil1 pil3
    valid_next[0] = 1'b1;
    case (slot)
      5'd2: begin
        a_select_next[0] = 4'd0;
        b_select_next[0] = B_X0;
        clear_next[0] = 1'b1;
        round_next[0] = ROUND_15;
      end
      5'd3: begin
        a_select_next[0] = 4'd1;
        b_select_next[0] = B_X1;
      end
      5'd4: begin
        a_select_next[0] = 4'd2;
        b_select_next[0] = B_X2;
      end
      5'd5: begin
        a_select_next[0] = 4'd3;
        b_select_next[0] = B_X3;
      end
      5'd9: begin
        a_select_next[0] = 4'd4;
        b_select_next[0] = B_X0;
        conj_next[0] = 1'b1;
        clear_next[0] = 1'b1;
      end
      5'd10: begin
        a_select_next[0] = 4'd4;
        b_select_next[0] = B_RECIP;
        clear_next[0] = 1'b1;
        round_next[0] = ROUND_18;
      end
      5'd11: begin
        a_select_next[0] = 4'd5;
        b_select_next[0] = B_X3;
        conj_next[0] = 1'b1;
        clear_next[0] = 1'b1;
      end
      5'd12: begin
        a_select_next[0] = 4'd6;
        b_select_next[0] = B_RECIP;
        clear_next[0] = 1'b1;
        round_next[0] = ROUND_18;
      end
      5'd13: begin
        a_select_next[0] = 4'd3;
        b_select_next[0] = B_RECIP;
        clear_next[0] = 1'b1;
        round_next[0] = ROUND_18;
      end
      5'd14: begin
        a_select_next[0] = 4'd7;
        b_select_next[0] = B_RECIP;
        clear_next[0] = 1'b1;
        round_next[0] = ROUND_18;
      end
      5'd20: begin
        a_select_next[0] = 4'd4;
        b_select_next[0] = B_RECIP;
        clear_next[0] = 1'b1;
        round_next[0] = ROUND_18;
      end
      5'd21: begin
        a_select_next[0] = 4'd5;
        b_select_next[0] = B_RECIP;
        clear_next[0] = 1'b1;
        round_next[0] = ROUND_18;
      end
      5'd24: begin
        a_select_next[0] = 4'd9;
        b_select_next[0] = B_KA;
        conj_next[0] = 1'b1;
        clear_next[0] = 1'b1;
        round_next[0] = ROUND_16;
      end
      5'd25: begin
        a_select_next[0] = 4'd8;
        b_select_next[0] = B_KA;
        conj_next[0] = 1'b1;
        clear_next[0] = 1'b1;
        round_next[0] = ROUND_16;
      end
      5'd26: begin
        a_select_next[0] = 4'd10;
        b_select_next[0] = B_KA;
        conj_next[0] = 1'b1;
        clear_next[0] = 1'b1;
        round_next[0] = ROUND_16;
      end
      5'd27: begin
        a_select_next[0] = 4'd10;
        b_select_next[0] = B_KB;
        conj_next[0] = 1'b1;
        clear_next[0] = 1'b1;
        round_next[0] = ROUND_16;
      end
      default: begin
        valid_next[0] = 1'b0;
      end
    endcase

    // unit 1: A sources P01 P11 P12 P13 P03 pi1 pi3 pil1 pil2 pil3
    valid_next[1] = 1'b1;
    case (slot)
      5'd2: begin
        a_select_next[1] = 4'd0;
        b_select_next[1] = B_X0;
        conj_next[1] = 1'b1;
        clear_next[1] = 1'b1;
        round_next[1] = ROUND_15;
      end
      5'd3: begin
        a_select_next[1] = 4'd1;
        b_select_next[1] = B_X1;
      end
      5'd4: begin
        a_select_next[1] = 4'd2;
        b_select_next[1] = B_X2;
      end
      5'd5: begin
        a_select_next[1] = 4'd3;
        b_select_next[1] = B_X3;
      end
      5'd6: begin
        a_select_next[1] = 4'd4;
        b_select_next[1] = B_X0;
        conj_next[1] = 1'b1;
        clear_next[1] = 1'b1;
        round_next[1] = ROUND_15;
      end
      5'd7: begin
        a_select_next[1] = 4'd3;
        b_select_next[1] = B_X1;
        conj_next[1] = 1'b1;
      end
      5'd9: begin
        a_select_next[1] = 4'd5;
        b_select_next[1] = B_X1;
        conj_next[1] = 1'b1;
        clear_next[1] = 1'b1;
      end
      5'd10: begin
        a_select_next[1] = 4'd5;
        b_select_next[1] = B_RECIP;
        clear_next[1] = 1'b1;
        round_next[1] = ROUND_18;
      end
      5'd11: begin
        a_select_next[1] = 4'd6;
        b_select_next[1] = B_RECIP;
        clear_next[1] = 1'b1;
        round_next[1] = ROUND_18;
      end
      5'd12: begin
        a_select_next[1] = 4'd0;
        b_select_next[1] = B_RECIP;
        clear_next[1] = 1'b1;
        round_next[1] = ROUND_18;
      end
      5'd13: begin
        a_select_next[1] = 4'd2;
        b_select_next[1] = B_RECIP;
        clear_next[1] = 1'b1;
        round_next[1] = ROUND_18;
      end
      5'd20: begin
        a_select_next[1] = 4'd5;
        b_select_next[1] = B_RECIP;
        clear_next[1] = 1'b1;
        round_next[1] = ROUND_18;
      end
      5'd24: begin
        a_select_next[1] = 4'd8;
        b_select_next[1] = B_KA;
        conj_next[1] = 1'b1;
        clear_next[1] = 1'b1;
        round_next[1] = ROUND_16;
      end
      5'd25: begin
        a_select_next[1] = 4'd7;
        b_select_next[1] = B_KB;
        conj_next[1] = 1'b1;
        clear_next[1] = 1'b1;
        round_next[1] = ROUND_16;
      end
      5'd26: begin
        a_select_next[1] = 4'd9;
        b_select_next[1] = B_KB;
        conj_next[1] = 1'b1;
        clear_next[1] = 1'b1;
        round_next[1] = ROUND_16;
      end
      default: begin
        valid_next[1] = 1'b0;
      end
    endcase

    // unit 2: A sources P02 P12 P22 P23 P33 pi2 (P00,P11) P13 pil2 pil3
    valid_next[2] = 1'b1;
    case (slot)
      5'd2: begin
        a_select_next[2] = 4'd0;
        b_select_next[2] = B_X0;
        conj_next[2] = 1'b1;
        clear_next[2] = 1'b1;
        round_next[2] = ROUND_15;
      end
      5'd3: begin
        a_select_next[2] = 4'd1;
        b_select_next[2] = B_X1;
        conj_next[2] = 1'b1;
      end
      5'd4: begin
        a_select_next[2] = 4'd2;
        b_select_next[2] = B_X2;
      end
      5'd5: begin
        a_select_next[2] = 4'd3;
        b_select_next[2] = B_X3;
      end
      5'd6: begin
        a_select_next[2] = 4'd3;
        b_select_next[2] = B_X2;
        conj_next[2] = 1'b1;
        clear_next[2] = 1'b1;
      end
      5'd7: begin
        a_select_next[2] = 4'd4;
        b_select_next[2] = B_X3;
      end
      5'd9: begin
        a_select_next[2] = 4'd5;
        b_select_next[2] = B_X2;
        conj_next[2] = 1'b1;
        clear_next[2] = 1'b1;
      end
      5'd10: begin
        a_select_next[2] = 4'd5;
        b_select_next[2] = B_RECIP;
        clear_next[2] = 1'b1;
        round_next[2] = ROUND_18;
      end
      5'd11: begin
        a_select_next[2] = 4'd6;
        b_select_next[2] = B_RECIP;
        clear_next[2] = 1'b1;
        round_next[2] = ROUND_18;
      end
      5'd12: begin
        a_select_next[2] = 4'd0;
        b_select_next[2] = B_RECIP;
        clear_next[2] = 1'b1;
        round_next[2] = ROUND_18;
      end
      5'd13: begin
        a_select_next[2] = 4'd7;
        b_select_next[2] = B_RECIP;
        clear_next[2] = 1'b1;
        round_next[2] = ROUND_18;
      end
      5'd20: begin
        a_select_next[2] = 4'd5;
        b_select_next[2] = B_RECIP;
        clear_next[2] = 1'b1;
        round_next[2] = ROUND_18;
      end
      5'd24: begin
        a_select_next[2] = 4'd8;
        b_select_next[2] = B_KA;
        conj_next[2] = 1'b1;
        clear_next[2] = 1'b1;
        round_next[2] = ROUND_16;
      end
      5'd25: begin
        a_select_next[2] = 4'd8;
        b_select_next[2] = B_KB;
        conj_next[2] = 1'b1;
        clear_next[2] = 1'b1;
        round_next[2] = ROUND_16;
      end
      5'd26: begin
        a_select_next[2] = 4'd9;
        b_select_next[2] = B_KB;
        conj_next[2] = 1'b1;
        clear_next[2] = 1'b1;
        round_next[2] = ROUND_16;
      end
      default: begin
        valid_next[2] = 1'b0;
      end
    endcase
  end

  logic [3:0] a_select [3];
  logic [2:0] b_select [3];
  logic       mac_valid [3];
  logic       conj_mode [3];
  logic       clear [3];
  logic [1:0] round_select [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int unit = 0; unit < 3; unit++) begin
        a_select[unit] <= 4'd0;
        b_select[unit] <= B_X0;
        mac_valid[unit] <= 1'b0;
        conj_mode[unit] <= 1'b0;
        clear[unit] <= 1'b0;
        round_select[unit] <= ROUND_NONE;
      end
    end else begin
      for (int unit = 0; unit < 3; unit++) begin
        a_select[unit] <= a_select_next[unit];
        b_select[unit] <= b_select_next[unit];
        mac_valid[unit] <= valid_next[unit];
        conj_mode[unit] <= conj_next[unit];
        clear[unit] <= clear_next[unit];
        round_select[unit] <= round_next[unit];
      end
    end
  end

  // matrix P: diagonal and upper triangle (01 02 03 12 13 23)
  logic signed [23:0] p_diag [4];
  logic signed [23:0] p_re [6];
  logic signed [23:0] p_im [6];

  // vectors pi, pi / lambda and the internal gain
  logic signed [23:0] pi_re [4];
  logic signed [23:0] pi_im [4];
  logic signed [23:0] pil_re [4];
  logic signed [23:0] pil_im [4];
  logic signed [19:0] k_re [4];
  logic signed [19:0] k_im [4];

  logic [18:0] recip_value;

  // operand multiplexers
  logic signed [23:0] a_re [3];
  logic signed [23:0] a_im [3];
  logic signed [19:0] b_re [3];
  logic signed [19:0] b_im [3];

  always_comb begin
    case (a_select[0])
      4'd0: begin
        a_re[0] = p_diag[0];
        a_im[0] = 24'sd0;
      end
      4'd1: begin
        a_re[0] = p_re[0];
        a_im[0] = p_im[0];
      end
      4'd2: begin
        a_re[0] = p_re[1];
        a_im[0] = p_im[1];
      end
      4'd3: begin
        a_re[0] = p_re[2];
        a_im[0] = p_im[2];
      end
      4'd4: begin
        a_re[0] = pi_re[0];
        a_im[0] = pi_im[0];
      end
      4'd5: begin
        a_re[0] = pi_re[3];
        a_im[0] = pi_im[3];
      end
      4'd6: begin
        a_re[0] = p_diag[2];
        a_im[0] = p_diag[3];
      end
      4'd7: begin
        a_re[0] = p_re[5];
        a_im[0] = p_im[5];
      end
      4'd8: begin
        a_re[0] = pil_re[0];
        a_im[0] = pil_im[0];
      end
      4'd9: begin
        a_re[0] = pil_re[1];
        a_im[0] = pil_im[1];
      end
      default: begin
        a_re[0] = pil_re[3];
        a_im[0] = pil_im[3];
      end
    endcase

    case (a_select[1])
      4'd0: begin
        a_re[1] = p_re[0];
        a_im[1] = p_im[0];
      end
      4'd1: begin
        a_re[1] = p_diag[1];
        a_im[1] = 24'sd0;
      end
      4'd2: begin
        a_re[1] = p_re[3];
        a_im[1] = p_im[3];
      end
      4'd3: begin
        a_re[1] = p_re[4];
        a_im[1] = p_im[4];
      end
      4'd4: begin
        a_re[1] = p_re[2];
        a_im[1] = p_im[2];
      end
      4'd5: begin
        a_re[1] = pi_re[1];
        a_im[1] = pi_im[1];
      end
      4'd6: begin
        a_re[1] = pi_re[3];
        a_im[1] = pi_im[3];
      end
      4'd7: begin
        a_re[1] = pil_re[1];
        a_im[1] = pil_im[1];
      end
      4'd8: begin
        a_re[1] = pil_re[2];
        a_im[1] = pil_im[2];
      end
      default: begin
        a_re[1] = pil_re[3];
        a_im[1] = pil_im[3];
      end
    endcase

    case (a_select[2])
      4'd0: begin
        a_re[2] = p_re[1];
        a_im[2] = p_im[1];
      end
      4'd1: begin
        a_re[2] = p_re[3];
        a_im[2] = p_im[3];
      end
      4'd2: begin
        a_re[2] = p_diag[2];
        a_im[2] = 24'sd0;
      end
      4'd3: begin
        a_re[2] = p_re[5];
        a_im[2] = p_im[5];
      end
      4'd4: begin
        a_re[2] = p_diag[3];
        a_im[2] = 24'sd0;
      end
      4'd5: begin
        a_re[2] = pi_re[2];
        a_im[2] = pi_im[2];
      end
      4'd6: begin
        a_re[2] = p_diag[0];
        a_im[2] = p_diag[1];
      end
      4'd7: begin
        a_re[2] = p_re[4];
        a_im[2] = p_im[4];
      end
      4'd8: begin
        a_re[2] = pil_re[2];
        a_im[2] = pil_im[2];
      end
      default: begin
        a_re[2] = pil_re[3];
        a_im[2] = pil_im[3];
      end
    endcase

    // B: the taps, the reciprocal, and two gain entries per unit
    for (int unit = 0; unit < 3; unit++) begin
      case (b_select[unit])
        B_X0: begin
          b_re[unit] = 20'(x_re[0]);
          b_im[unit] = 20'(x_im[0]);
        end
        B_X1: begin
          b_re[unit] = 20'(x_re[1]);
          b_im[unit] = 20'(x_im[1]);
        end
        B_X2: begin
          b_re[unit] = 20'(x_re[2]);
          b_im[unit] = 20'(x_im[2]);
        end
        B_X3: begin
          b_re[unit] = 20'(x_re[3]);
          b_im[unit] = 20'(x_im[3]);
        end
        B_RECIP: begin
          b_re[unit] = $signed({1'b0, recip_value});
          b_im[unit] = 20'sd0;
        end
        B_KA: begin
          b_re[unit] = unit == 2 ? k_re[1] : k_re[0];
          b_im[unit] = unit == 2 ? k_im[1] : k_im[0];
        end
        default: begin
          b_re[unit] = k_re[unit == 0 ? 3 : unit];
          b_im[unit] = k_im[unit == 0 ? 3 : unit];
        end
      endcase
    end
  end

  // multiply-accumulate units
  logic signed [47:0] acc_re [3];
  logic signed [47:0] acc_im [3];

  for (genvar unit = 0; unit < 3; unit++) begin : g_mac
    rls_mac u_mac (
      .clk           (clk),
      .valid         (mac_valid[unit]),
      .conj_mode     (conj_mode[unit]),
      .clear         (clear[unit]),
      .preload_select(round_select[unit]),
      .a_re          (a_re[unit]),
      .a_im          (a_im[unit]),
      .b_re          (b_re[unit]),
      .b_im          (b_im[unit]),
      .acc_re        (acc_re[unit]),
      .acc_im        (acc_im[unit])
    );
  end

  // reciprocal: 1/lambda at cycle 6, 1/alpha at cycle 19
  logic        recip_start;
  logic [43:0] recip_input;
  logic [43:0] alpha;
  logic signed [47:0] s_partial;
  logic signed [47:0] s_total;

  assign s_total = s_partial + acc_re[0];
  assign alpha = 44'({lambda_held, 15'd0}) + 44'(s_total);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recip_start <= 1'b0;
    end else begin
      recip_start <= accept || (!restart && count == 5'd13);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      recip_input <= {13'd0, lambda, 15'd0};
    end else if (count == 5'd13) begin
      recip_input <= alpha;
    end
  end

  rls_reciprocal u_reciprocal (
    .clk      (clk),
    .rst_n    (rst_n),
    .flush    (restart),
    .in_valid (recip_start),
    .in_value (recip_input),
    .out_value(recip_value)
  );

  // pi = P x
  logic signed [47:0] row3_re;
  logic signed [47:0] row3_im;

  assign row3_re = (acc_re[1] + acc_re[2]) >>> 15;
  assign row3_im = (acc_im[1] + acc_im[2]) >>> 15;

  always_ff @(posedge clk) begin
    if (count == 5'd7) begin
      for (int unit = 0; unit < 3; unit++) begin
        pi_re[unit] <= clamp24(acc_re[unit] >>> 15);
        pi_im[unit] <= clamp24(acc_im[unit] >>> 15);
      end
    end
    if (count == 5'd9) begin
      pi_re[3] <= clamp24(row3_re);
      pi_im[3] <= clamp24(row3_im);
    end
  end

  // x^H pi, three terms first
  always_ff @(posedge clk) begin
    if (count == 5'd11) begin
      s_partial <= acc_re[0] + acc_re[1] + acc_re[2];
    end
  end

  // pi / lambda
  always_ff @(posedge clk) begin
    if (count == 5'd12) begin
      for (int unit = 0; unit < 3; unit++) begin
        pil_re[unit] <= clamp24(acc_re[unit] >>> 18);
        pil_im[unit] <= clamp24(acc_im[unit] >>> 18);
      end
    end
    if (count == 5'd13) begin
      pil_re[3] <= clamp24(acc_re[1] >>> 18);
      pil_im[3] <= clamp24(acc_im[1] >>> 18);
    end
  end

  // internal gain
  always_ff @(posedge clk) begin
    if (count == 5'd22) begin
      for (int unit = 0; unit < 3; unit++) begin
        k_re[unit] <= clamp20(acc_re[unit] >>> 18);
        k_im[unit] <= clamp20(acc_im[unit] >>> 18);
      end
    end
    if (count == 5'd23) begin
      k_re[3] <= clamp20(acc_re[0] >>> 18);
      k_im[3] <= clamp20(acc_im[0] >>> 18);
    end
  end

  // P updates: P/lambda in cycles 13 to 16, less k (pi/lambda)^H in cycles 26 to 29
  logic signed [47:0] scaled_re [3];
  logic signed [47:0] scaled_im [3];
  logic signed [47:0] less_re [3];
  logic signed [47:0] less_im [3];
  logic signed [23:0] old_re [3];
  logic signed [23:0] old_im [3];

  always_comb begin
    for (int unit = 0; unit < 3; unit++) begin
      old_re[unit] = 24'sd0;
      old_im[unit] = 24'sd0;
    end
    case (count)
      5'd26: begin
        old_re[0] = p_re[0];
        old_im[0] = p_im[0];
        old_re[1] = p_re[1];
        old_im[1] = p_im[1];
        old_re[2] = p_re[3];
        old_im[2] = p_im[3];
      end
      5'd27: begin
        old_re[0] = p_diag[0];
        old_re[1] = p_diag[1];
        old_re[2] = p_diag[2];
      end
      5'd28: begin
        old_re[0] = p_re[2];
        old_im[0] = p_im[2];
        old_re[1] = p_re[4];
        old_im[1] = p_im[4];
        old_re[2] = p_re[5];
        old_im[2] = p_im[5];
      end
      default: begin
        old_re[0] = p_diag[3];
      end
    endcase
    for (int unit = 0; unit < 3; unit++) begin
      scaled_re[unit] = acc_re[unit] >>> 18;
      scaled_im[unit] = acc_im[unit] >>> 18;
      less_re[unit] = 48'(old_re[unit]) - (acc_re[unit] >>> 16);
      less_im[unit] = 48'(old_im[unit]) - (acc_im[unit] >>> 16);
    end
  end

  logic bound_hit;
  logic positive_lost;
  logic negative_s;
  logic discard;
  logic clipped;
  logic clipped_now;

  assign discard = positive_lost || negative_s;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        p_diag[i] <= DELTA;
      end
      for (int i = 0; i < 6; i++) begin
        p_re[i] <= 24'sd0;
        p_im[i] <= 24'sd0;
      end
    end else if (restart) begin
      for (int i = 0; i < 4; i++) begin
        p_diag[i] <= DELTA;
      end
      for (int i = 0; i < 6; i++) begin
        p_re[i] <= 24'sd0;
        p_im[i] <= 24'sd0;
      end
    end else begin
      case (count)
        5'd13: begin
          p_diag[0] <= clamp24(scaled_re[2]);
          p_diag[1] <= clamp24(scaled_im[2]);
        end
        5'd14: begin
          p_diag[2] <= clamp24(scaled_re[0]);
          p_diag[3] <= clamp24(scaled_im[0]);
          p_re[0] <= clamp24(scaled_re[1]);
          p_im[0] <= clamp24(scaled_im[1]);
          p_re[1] <= clamp24(scaled_re[2]);
          p_im[1] <= clamp24(scaled_im[2]);
        end
        5'd15: begin
          p_re[2] <= clamp24(scaled_re[0]);
          p_im[2] <= clamp24(scaled_im[0]);
          p_re[3] <= clamp24(scaled_re[1]);
          p_im[3] <= clamp24(scaled_im[1]);
          p_re[4] <= clamp24(scaled_re[2]);
          p_im[4] <= clamp24(scaled_im[2]);
        end
        5'd16: begin
          p_re[5] <= clamp24(scaled_re[0]);
          p_im[5] <= clamp24(scaled_im[0]);
        end
        5'd26: begin
          p_re[0] <= clamp24(less_re[0]);
          p_im[0] <= clamp24(less_im[0]);
          p_re[1] <= clamp24(less_re[1]);
          p_im[1] <= clamp24(less_im[1]);
          p_re[3] <= clamp24(less_re[2]);
          p_im[3] <= clamp24(less_im[2]);
        end
        5'd27: begin
          p_diag[0] <= clamp24(less_re[0]);
          p_diag[1] <= clamp24(less_re[1]);
          p_diag[2] <= clamp24(less_re[2]);
        end
        5'd28: begin
          p_re[2] <= clamp24(less_re[0]);
          p_im[2] <= clamp24(less_im[0]);
          p_re[4] <= clamp24(less_re[1]);
          p_im[4] <= clamp24(less_im[1]);
          p_re[5] <= clamp24(less_re[2]);
          p_im[5] <= clamp24(less_im[2]);
        end
        5'd29: begin
          p_diag[3] <= clamp24(less_re[0]);
        end
        LAST_CYCLE: begin
          if (bound_hit || discard) begin
            for (int i = 0; i < 4; i++) begin
              p_diag[i] <= DELTA;
            end
            for (int i = 0; i < 6; i++) begin
              p_re[i] <= 24'sd0;
              p_im[i] <= 24'sd0;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // bound rules and events

  logic not_positive;

  always_comb begin
    not_positive = 1'b0;
    for (int i = 0; i < 4; i++) begin
      not_positive |= p_diag[i] <= 24'sd0;
    end
  end

  always_comb begin
    clipped_now = 1'b0;
    case (count)
      5'd7: begin
        for (int unit = 0; unit < 3; unit++) begin
          clipped_now |= clipped24(acc_re[unit] >>> 15);
          clipped_now |= clipped24(acc_im[unit] >>> 15);
        end
      end
      5'd9: begin
        clipped_now = clipped24(row3_re) || clipped24(row3_im);
      end
      5'd12: begin
        for (int unit = 0; unit < 3; unit++) begin
          clipped_now |= clipped24(scaled_re[unit]);
          clipped_now |= clipped24(scaled_im[unit]);
        end
      end
      5'd13: begin
        clipped_now = clipped24(scaled_re[1]) || clipped24(scaled_im[1]);
        clipped_now |= clipped24(scaled_re[2]) || clipped24(scaled_im[2]);
      end
      5'd14, 5'd15: begin
        for (int unit = 0; unit < 3; unit++) begin
          clipped_now |= clipped24(scaled_re[unit]);
          clipped_now |= clipped24(scaled_im[unit]);
        end
      end
      5'd16: begin
        clipped_now = clipped24(scaled_re[0]) || clipped24(scaled_im[0]);
      end
      5'd22: begin
        for (int unit = 0; unit < 3; unit++) begin
          clipped_now |= clipped18(acc_re[unit] >>> 18);
          clipped_now |= clipped18(acc_im[unit] >>> 18);
        end
      end
      5'd23: begin
        clipped_now = clipped18(acc_re[0] >>> 18) || clipped18(acc_im[0] >>> 18);
      end
      5'd26, 5'd28: begin
        for (int unit = 0; unit < 3; unit++) begin
          clipped_now |= clipped24(less_re[unit]);
          clipped_now |= clipped24(less_im[unit]);
        end
      end
      5'd27: begin
        for (int unit = 0; unit < 3; unit++) begin
          clipped_now |= clipped24(less_re[unit]);
        end
      end
      5'd29: begin
        clipped_now = clipped24(less_re[0]);
      end
      default: begin
      end
    endcase
  end

  function automatic logic over_bound(input logic signed [47:0] value);
    over_bound = value >= 48'sh400000;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      positive_lost <= 1'b0;
      negative_s <= 1'b0;
      clipped <= 1'b0;
      bound_hit <= 1'b0;
    end else if (accept) begin
      positive_lost <= 1'b0;
      negative_s <= 1'b0;
      clipped <= 1'b0;
      bound_hit <= 1'b0;
    end else begin
      if (count == 5'd1) begin
        positive_lost <= not_positive;
      end
      if (count == 5'd13) begin
        negative_s <= s_total < 48'sd0;
      end
      clipped <= clipped || clipped_now;
      if (count == 5'd27) begin
        bound_hit <= over_bound(less_re[0]) || over_bound(less_re[1]) || over_bound(less_re[2]);
      end
      if (count == 5'd29) begin
        bound_hit <= bound_hit || over_bound(less_re[0]);
      end
    end
  end

  // gain output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain <= '0;
    end else if (count == 5'd23 && !restart) begin
      for (int i = 0; i < 3; i++) begin
        gain[36*i +: 18] <= discard ? 18'sd0 : clamp18(48'(k_re[i]));
        gain[36*i+18 +: 18] <= discard ? 18'sd0 : clamp18(48'(k_im[i]));
      end
      gain[108 +: 18] <= discard ? 18'sd0 : clamp18(acc_re[0] >>> 18);
      gain[126 +: 18] <= discard ? 18'sd0 : clamp18(acc_im[0] >>> 18);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_valid <= 1'b0;
      bound_event <= 1'b0;
      update_cycles <= 6'd0;
    end else begin
      gain_valid <= count == 5'd23 && !restart;
      bound_event <= count == LAST_CYCLE && !restart && (clipped || bound_hit || discard);
      if (gain_valid) begin
        update_cycles <= 6'(count);
      end
    end
  end

endmodule
