// Signed multiplier in two register stages: the low byte and the high part of q, then their sum

module lane_multiplier #(
  parameter int P_WIDTH = 24,
  parameter int Q_WIDTH = 17
) (
  input  logic                              clk,
  input  logic signed [P_WIDTH-1:0]         p,
  input  logic signed [Q_WIDTH-1:0]         q,
  output logic signed [P_WIDTH+Q_WIDTH-1:0] product
);

  logic signed [P_WIDTH+8:0]         low_q;
  logic signed [P_WIDTH+Q_WIDTH-9:0] high_q;
  logic signed [P_WIDTH+Q_WIDTH-1:0] product_q;

  // partial products
  always_ff @(posedge clk) begin
    low_q <= p * $signed({1'b0, q[7:0]});
    high_q <= p * $signed(q[Q_WIDTH-1:8]);
  end

  // sum
  always_ff @(posedge clk) begin
    product_q <= $signed({high_q, 8'd0}) + (P_WIDTH+Q_WIDTH)'(low_q);
  end

  assign product = product_q;

endmodule
