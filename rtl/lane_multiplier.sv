// Signed multiplier with one register stage on the product

module lane_multiplier #(
  parameter int P_WIDTH = 24,
  parameter int Q_WIDTH = 16
) (
  input  logic                              clk,
  input  logic signed [P_WIDTH-1:0]         p,
  input  logic signed [Q_WIDTH-1:0]         q,
  output logic signed [P_WIDTH+Q_WIDTH-1:0] product
);

  logic signed [P_WIDTH+Q_WIDTH-1:0] product_q;

  always_ff @(posedge clk) begin
    product_q <= p * q;
  end

  assign product = product_q;

endmodule
