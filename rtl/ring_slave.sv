// Register ring slave.
// Every valid word leaves on the ring output one ring_clk cycle after it came
// in. A frame is a header word marked by ring_in_start, then data0 and data1.
// For a header with our node number the slave puts the read value into data0,
// commits a write when data1 arrives, and sets done and error in data1. A new
// start or a ring reset drops the frame, so a data word is never taken as a
// header and a cut frame changes no register.

module ring_slave #(
  parameter logic [3:0] RING_NODE = 4'd1
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic        ring_in_start,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_start,
  output logic [15:0] ring_out_data,
  output logic [3:0]  reg_address,
  output logic        reg_write,
  output logic [15:0] reg_write_data,
  input  logic [15:0] reg_read_data,
  input  logic        reg_read_error,
  input  logic        reg_write_error
);

  typedef enum logic [1:0] {
    FRAME_IDLE,
    FRAME_HEADER,
    FRAME_DATA0
  } frame_state_t;

  frame_state_t state_q;
  logic         frame_write_q;
  logic [3:0]   address_q;
  logic [15:0]  write_data_q;
  logic         out_valid_q;
  logic         out_start_q;
  logic [15:0]  out_data_q;

  logic        header_word;
  logic        data0_word;
  logic        data1_word;
  logic        access_error;
  logic [15:0] out_data;

  // Word decode
  assign header_word = ring_in_valid && ring_in_start;
  assign data0_word  = ring_in_valid && !ring_in_start && (state_q == FRAME_HEADER);
  assign data1_word  = ring_in_valid && !ring_in_start && (state_q == FRAME_DATA0);

  // Frame state
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      state_q       <= FRAME_IDLE;
      frame_write_q <= 1'b0;
      address_q     <= '0;
    end else if (header_word) begin
      if (ring_in_data[14:11] == RING_NODE) begin
        state_q       <= FRAME_HEADER;
        frame_write_q <= ring_in_data[15];
        address_q     <= ring_in_data[3:0];
      end else begin
        state_q <= FRAME_IDLE;
      end
    end else if (data0_word) begin
      state_q <= FRAME_DATA0;
    end else if (data1_word) begin
      state_q <= FRAME_IDLE;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (data0_word) begin
      write_data_q <= ring_in_data;
    end
  end

  // Register access
  assign reg_address    = address_q;
  assign reg_write      = data1_word && frame_write_q;
  assign reg_write_data = write_data_q;
  assign access_error   = frame_write_q ? reg_write_error : reg_read_error;

  // Forwarded word
  always_comb begin
    out_data = ring_in_data;
    if (data0_word && !frame_write_q && !reg_read_error) begin
      out_data = reg_read_data;
    end else if (data1_word) begin
      out_data[15] = 1'b1;
      out_data[14] = access_error;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      out_valid_q <= 1'b0;
      out_start_q <= 1'b0;
    end else begin
      out_valid_q <= ring_in_valid;
      out_start_q <= header_word;
    end
  end

  always_ff @(posedge ring_clk) begin
    out_data_q <= out_data;
  end

  assign ring_out_valid = out_valid_q;
  assign ring_out_start = out_start_q;
  assign ring_out_data  = out_data_q;

endmodule
