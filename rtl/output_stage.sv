// East-edge output registers, with the valid flags delayed by one transport stage

module output_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [11:0]  lane_valid,
  input  logic [383:0] lane_data,
  output logic [11:0]  out_valid,
  output logic [383:0] out_data
);

  logic [11:0]  transport_valid_q;
  logic [11:0]  port_valid_q;
  logic [383:0] port_data_q;

  // valid flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transport_valid_q <= '0;
      port_valid_q <= '0;
    end else begin
      transport_valid_q <= lane_valid;
      port_valid_q <= transport_valid_q;
    end
  end

  // Data words are registered without enables and without a transport stage: the lanes hold each word from its
  // valid cycle until the next sample's estimate, at least 14 cycles, so the word is still there one cycle later.
  always_ff @(posedge clk) begin
    port_data_q <= lane_data;
  end

  assign out_valid = port_valid_q;
  assign out_data = port_data_q;

endmodule
