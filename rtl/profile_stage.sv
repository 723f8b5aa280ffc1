// Profile stage of one channel. Each sample loses the profile bin of its chirp position, and on calibration
// chirps the bin moves towards the sample by a rounded fraction 2^-shift of the difference. The bin of the next
// sample is prefetched after the write-back of the current one, and bin 0 lives in a register as well, so a sample
// at position 0 never waits for the SRAM. After the core reset the stage writes zero to all 256 bins.

module profile_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rx_valid,
  input  logic [31:0] rx_data,
  input  logic        bin0_select,
  input  logic        sample_valid,
  input  logic        sample_present,
  input  logic        sample_enable,
  input  logic        sample_cal,
  input  logic [7:0]  sample_pos,
  input  logic [7:0]  sample_next_pos,
  input  logic [3:0]  sample_shift,
  output logic [31:0] corrected,
  output logic [31:0] sample_data,
  output logic        cleared
);

  // read data straight from the SRAM pins
  logic [31:0] ram_read_data;
  logic [31:0] read_q;

  always_ff @(posedge clk) begin
    read_q <= ram_read_data;
  end

  // subtract
  logic [31:0]        bin0_q;
  logic [31:0]        profile;
  logic signed [16:0] difference_q [2];
  logic [31:0]        data_q;

  assign profile = bin0_select ? bin0_q : read_q;

  always_ff @(posedge clk) begin
    if (rx_valid) begin
      for (int part = 0; part < 2; part++) begin
        difference_q[part] <= $signed({rx_data[16*part+15], rx_data[16*part +: 16]})
                            - $signed({profile[16*part+15], profile[16*part +: 16]});
      end
      data_q <= rx_data;
    end
  end

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      if (difference_q[part] > 17'sd32767) begin
        corrected[16*part +: 16] = 16'h7fff;
      end else if (difference_q[part] < -17'sd32768) begin
        corrected[16*part +: 16] = 16'h8000;
      end else begin
        corrected[16*part +: 16] = difference_q[part][15:0];
      end
    end
  end

  assign sample_data = data_q;

  // Leaky average, rounded to nearest. p + rnd(d - p, s) is formed as (2p + ((d - p) >>> (s - 1)) + 1) >>> 1,
  // which needs one adder after the shifter instead of two.
  // The bin is not kept: p = d - (d - p) exactly, from the two registers that the subtraction already needs.
  logic [31:0]        updated;
  logic signed [16:0] bin [2];
  logic signed [16:0] scaled [2];
  logic signed [17:0] total [2];

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      bin[part] = $signed({data_q[16*part+15], data_q[16*part +: 16]}) - difference_q[part];
      scaled[part] = difference_q[part] >>> (sample_shift - 4'd1);
      total[part] = $signed({bin[part][15:0], 1'b1}) + 18'(scaled[part]);
      updated[16*part +: 16] = total[part][16:1];
    end
  end

  // clear after reset
  logic       clearing_q;
  logic [7:0] clear_address_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing_q <= 1'b1;
      clear_address_q <= 8'd0;
    end else if (clearing_q) begin
      clear_address_q <= clear_address_q + 8'd1;
      clearing_q <= clear_address_q != 8'd255;
    end
  end

  assign cleared = !clearing_q;

  // SRAM requests: write-back first, prefetch in the next cycle
  logic       write_back;
  logic       prefetch_pending_q;
  logic [7:0] prefetch_address_q;
  logic       request_enable_q;
  logic       request_write_q;
  logic       request_read_q;
  logic [7:0] request_address_q;
  logic [31:0] request_data_q;

  assign write_back = sample_valid & sample_enable & sample_present & sample_cal;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_pending_q <= 1'b0;
      request_enable_q <= 1'b0;
      request_write_q <= 1'b0;
      request_read_q <= 1'b0;
    end else begin
      prefetch_pending_q <= sample_valid & sample_enable;
      request_enable_q <= clearing_q | write_back | prefetch_pending_q;
      request_write_q <= clearing_q | write_back;
      request_read_q <= !clearing_q & prefetch_pending_q;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      prefetch_address_q <= sample_next_pos;
    end
    if (clearing_q) begin
      request_address_q <= clear_address_q;
      request_data_q <= '0;
    end else if (write_back) begin
      request_address_q <= sample_pos;
      request_data_q <= updated;
    end else if (prefetch_pending_q) begin
      request_address_q <= prefetch_address_q;
    end
  end

  // bin 0 copy
  always_ff @(posedge clk) begin
    if (clearing_q) begin
      bin0_q <= '0;
    end else if (write_back && sample_pos == 8'd0) begin
      bin0_q <= updated;
    end
  end

  // The SRAM inputs are launched on the falling edge, half a period ahead of the SRAM's clock edge, which covers
  // its long input hold without delay cells.
  logic       launch_enable_q;
  logic       launch_write_q;
  logic       launch_read_q;
  logic [7:0] launch_address_q;
  logic [31:0] launch_data_q;

  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launch_enable_q <= 1'b0;
      launch_write_q <= 1'b0;
      launch_read_q <= 1'b0;
    end else begin
      launch_enable_q <= request_enable_q;
      launch_write_q <= request_write_q;
      launch_read_q <= request_read_q;
    end
  end

  always_ff @(negedge clk) begin
    launch_address_q <= request_address_q;
    launch_data_q <= request_data_q;
  end

  profile_ram u_ram (
    .clk(clk),
    .enable(launch_enable_q),
    .write(launch_write_q),
    .read(launch_read_q),
    .address(launch_address_q),
    .write_data(launch_data_q),
    .read_data(ram_read_data)
  );

endmodule
