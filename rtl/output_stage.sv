// East-edge output registers with one transport stage ahead of them

module output_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [11:0]  lane_valid,
  input  logic [383:0] lane_data,
  output logic [11:0]  out_valid,
  output logic [383:0] out_data
);

  logic [11:0]  transport_valid_q;
  logic [383:0] transport_data_q;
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

  // data words, held between valid words
  always_ff @(posedge clk) begin
    for (int channel = 0; channel < 12; channel++) begin
      if (lane_valid[channel]) begin
        transport_data_q[32*channel +: 32] <= lane_data[32*channel +: 32];
      end
      if (transport_valid_q[channel]) begin
        port_data_q[32*channel +: 32] <= transport_data_q[32*channel +: 32];
      end
    end
  end

  assign out_valid = port_valid_q;
  assign out_data = port_data_q;

endmodule
