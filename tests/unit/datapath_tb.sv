`timescale 1ns / 1ps

// Drives the block from a stimulus file and logs every accepted input and every output word

module datapath_tb #(
  parameter int LANES = 12
);

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [11:0]  rx_valid = '0;
  logic [383:0] rx_data = '0;
  logic         ref_valid = 1'b0;
  logic [31:0]  ref_data = '0;
  logic         chirp_start = 1'b0;
  logic         chirp_cal = 1'b0;
  logic [11:0]  out_valid;
  logic [383:0] out_data;
  logic         bus_out_valid;
  logic         bus_out_last;
  logic [255:0] bus_out_data;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_start = 1'b0;
  logic [15:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic         ring_out_start;
  logic [15:0]  ring_out_data;
  logic [16:0]  scan_out;

  always #3.125 clk = ~clk;
  always #20 ring_clk = ~ring_clk;

  rasbora_loc #(.LANES(LANES)) dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .rx_valid(rx_valid),
    .rx_data(rx_data),
    .ref_valid(ref_valid),
    .ref_data(ref_data),
    .chirp_start(chirp_start),
    .chirp_cal(chirp_cal),
    .out_valid(out_valid),
    .out_data(out_data),
    .bus_in_valid(1'b0),
    .bus_in_last(1'b0),
    .bus_in_data(256'd0),
    .bus_out_valid(bus_out_valid),
    .bus_out_last(bus_out_last),
    .bus_out_data(bus_out_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_start(ring_in_start),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_start(ring_out_start),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(17'd0),
    .scan_out(scan_out)
  );

  int cycle = 0;
  int log_file;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (dut.event_pulse != '0 && cycle > 2) begin
      $fdisplay(log_file, "E %0d %0d", cycle, dut.event_pulse);
    end
    for (int channel = 0; channel < 12; channel++) begin
      if (out_valid[channel] && cycle > 2) begin
        $fdisplay(log_file, "O %0d %0d %08x", cycle, channel, out_data[32*channel +: 32]);
      end
    end
  end

  // arrival of every new configuration copy in the core
  // The request flag (bit 59) is left out, because it also falls when a request is met, with no new setting.
  logic [58:0] received_last = '0;

  always @(negedge clk) begin
    if (log_file != 0 && dut.config_received[58:0] != received_last) begin
      $fdisplay(log_file, "G %0d", cycle);
      received_last = dut.config_received[58:0];
    end
  end

  task automatic ring_write(input logic [3:0] address, input logic [15:0] value);
    logic [15:0] words [3];
    words[0] = {1'b1, 4'd1, 7'd0, address};
    words[1] = value;
    words[2] = 16'd0;
    for (int word = 0; word < 3; word++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_start = word == 0;
      ring_in_data = words[word];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_start = 1'b0;
    repeat (4) @(negedge ring_clk);
  endtask

  initial begin
    string stimulus_path;
    string log_path;
    int stimulus;
    int count;
    string kind;
    int address;
    int value;
    int gap;
    int start;
    int cal;
    int mask;
    logic [31:0] reference;
    logic [31:0] word;
    bit core_released = 1'b0;

    if (!$value$plusargs("stimulus=%s", stimulus_path)) begin
      $fatal(1, "no stimulus");
    end
    if (!$value$plusargs("log=%s", log_path)) begin
      log_path = "datapath.log";
    end
    stimulus = $fopen(stimulus_path, "r");
    log_file = $fopen(log_path, "w");

    repeat (8) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);

    while (!$feof(stimulus)) begin
      count = $fscanf(stimulus, "%s", kind);
      if (count != 1) begin
        break;
      end
      if (kind == "C") begin
        count = $fscanf(stimulus, "%h %h", address, value);
        ring_write(address[3:0], value[15:0]);
        if (core_released) begin
          repeat (2000) @(negedge clk);
        end
      end else if (kind == "B") begin
        // write beside the traffic, so that the copy reaches the core at any point of a sample slot
        count = $fscanf(stimulus, "%h %h", address, value);
        fork
          ring_write(address[3:0], value[15:0]);
        join_none
      end else if (kind == "R") begin
        // core reset alone, once the outputs of the last sample are out
        repeat (40) @(negedge clk);
        rst_n = 1'b0;
        repeat (30) @(negedge clk);
        rst_n = 1'b1;
        repeat (1024) @(negedge clk);
        core_released = 1'b1;
        $fdisplay(log_file, "R %0d", cycle);
      end else if (kind == "K" || kind == "A") begin
        if (!core_released) begin
          @(negedge clk);
          rst_n = 1'b1;
          repeat (1024) @(negedge clk);
          core_released = 1'b1;
        end
        count = $fscanf(stimulus, "%d %h", gap, mask);
        repeat (gap - 1) @(negedge clk);
        @(negedge clk);
        if (kind == "K") begin
          chirp_start = 1'b1;
          chirp_cal = mask[0];
        end else begin
          rx_valid = mask[11:0];
        end
        $fdisplay(log_file, "%s %0d", kind, cycle);
        @(negedge clk);
        chirp_start = 1'b0;
        chirp_cal = 1'b0;
        rx_valid = '0;
      end else if (kind == "S") begin
        if (!core_released) begin
          @(negedge clk);
          rst_n = 1'b1;
          repeat (1024) @(negedge clk);
          core_released = 1'b1;
        end
        count = $fscanf(stimulus, "%d %d %d %h %h", gap, start, cal, mask, reference);
        for (int channel = 0; channel < 12; channel++) begin
          count = $fscanf(stimulus, "%h", word);
          rx_data[32*channel +: 32] = word;
        end
        repeat (gap - 1) @(negedge clk);
        @(negedge clk);
        ref_valid = 1'b1;
        ref_data = reference;
        rx_valid = mask[11:0];
        chirp_start = start[0];
        chirp_cal = cal[0];
        $fdisplay(log_file, "I %0d", cycle);
        @(negedge clk);
        ref_valid = 1'b0;
        rx_valid = '0;
        chirp_start = 1'b0;
        chirp_cal = 1'b0;
      end
    end

    repeat (100) @(negedge clk);
    $fclose(log_file);
    $finish;
  end

endmodule
