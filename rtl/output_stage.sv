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

  // Data words are registered without enables: the lanes hold each word for the whole slot, and a word is only
  // defined while its valid flag is set.
  always_ff @(posedge clk) begin
    transport_data_q <= lane_data;
    port_data_q <= transport_data_q;
  end

  assign out_valid = port_valid_q;
  assign out_data = port_data_q;

endmodule
