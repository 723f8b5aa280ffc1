// Two-stage pass-through of the range FFT result bus

module bus_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic         in_last,
  input  logic [255:0] in_data,
  output logic         out_valid,
  output logic         out_last,
  output logic [255:0] out_data
);

  // The floorplan places the north_* registers along the north edge and the
  // south_* registers along the south edge, so keep these names.
  logic         north_valid_q;
  logic         north_last_q;
  logic [255:0] north_data_q;
  logic         south_valid_q;
  logic         south_last_q;
  logic [255:0] south_data_q;

  // Valid and last
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      north_valid_q <= 1'b0;
      north_last_q  <= 1'b0;
      south_valid_q <= 1'b0;
      south_last_q  <= 1'b0;
    end else begin
      north_valid_q <= in_valid;
      north_last_q  <= in_last;
      south_valid_q <= north_valid_q;
      south_last_q  <= north_last_q;
    end
  end

  // Data
  always_ff @(posedge clk) begin
    north_data_q <= in_data;
    south_data_q <= north_data_q;
  end

  assign out_valid = south_valid_q;
  assign out_last  = south_last_q;
  assign out_data  = south_data_q;

endmodule
