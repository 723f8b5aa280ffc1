`timescale 1ns / 1ps

// Six-lane build: the workload vectors at one sample every 32 cycles, with the latency of each channel
module lanes6_tb;

  localparam int CHANNELS = 12;
  localparam int SPACING = 32;
  localparam int MAX_LATENCY = 14;
  localparam int READY_CYCLES = 1024;
  localparam int APPLY_CYCLES = 2000;
  localparam real PERIOD = 6.25;
  localparam real RING_PERIOD = 40.0;
  localparam real DRIVE_DELAY = 1.0;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic [11:0] rx_valid = '0;
  logic [383:0] rx_data = '0;
  logic ref_valid = 1'b0;
  logic [31:0] ref_data = '0;
  logic chirp_start = 1'b0;
  logic chirp_cal = 1'b0;
  wire [11:0] out_valid;
  wire [383:0] out_data;
  wire bus_out_valid;
  wire bus_out_last;
  wire [255:0] bus_out_data;
  logic ring_in_valid = 1'b0;
  logic ring_in_start = 1'b0;
  logic [15:0] ring_in_data = '0;
  wire ring_out_valid;
  wire ring_out_start;
  wire [15:0] ring_out_data;
  wire [16:0] scan_out;

  rasbora_loc #(.LANES(6)) dut (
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
    .bus_in_data(256'h0),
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
    .scan_in(17'h0),
    .scan_out(scan_out)
  );

  // Both resets fall before the first clock edge, so that they act on flops that start from random values
  initial begin
    #(DRIVE_DELAY / 10.0);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
  end

  always #(PERIOD / 2.0) clk = ~clk;

  initial begin
    #(RING_PERIOD / 3.0);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  int error_count = 0;
  longint cycle = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 20) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // scoreboard, one queue per channel
  logic tag_valid = 1'b0;
  logic [11:0] tag_mask = '0;
  logic [383:0] tag_expect = '0;
  logic [31:0] expect_data [CHANNELS][$];
  longint expect_cycle [CHANNELS][$];
  int latency_of [CHANNELS];
  int outputs_checked = 0;

  initial begin
    for (int c = 0; c < CHANNELS; c++) begin
      latency_of[c] = -1;
    end
  end

  function automatic void check_channel(int c);
    int latency;
    if (out_valid[c] === 1'b1) begin
      if (expect_data[c].size() == 0) begin
        fail($sformatf("unexpected out_valid on channel %0d", c));
        return;
      end
      latency = int'(cycle - expect_cycle[c][0]);
      if (out_data[32*c +: 32] !== expect_data[c][0]) begin
        fail($sformatf("channel %0d: out_data %h, expected %h", c, out_data[32*c +: 32], expect_data[c][0]));
      end
      if (latency_of[c] < 0) begin
        latency_of[c] = latency;
      end else if (latency != latency_of[c]) begin
        fail($sformatf("channel %0d: latency %0d, earlier %0d", c, latency, latency_of[c]));
      end
      void'(expect_data[c].pop_front());
      void'(expect_cycle[c].pop_front());
      outputs_checked++;
    end else if (expect_cycle[c].size() > 0 && cycle - expect_cycle[c][0] > MAX_LATENCY) begin
      fail($sformatf("channel %0d: no output within %0d cycles", c, MAX_LATENCY));
      void'(expect_data[c].pop_front());
      void'(expect_cycle[c].pop_front());
    end
  endfunction

  function automatic void push_expected(int c);
    if (tag_mask[c]) begin
      expect_data[c].push_back(tag_expect[32*c +: 32]);
      expect_cycle[c].push_back(cycle);
    end
  endfunction

  always @(posedge clk) begin : monitor
    if (rst_n === 1'b1) begin
      for (int c = 0; c < CHANNELS; c++) begin
        check_channel(c);
      end
      if (tag_valid) begin
        for (int c = 0; c < CHANNELS; c++) begin
          push_expected(c);
        end
      end
    end
  end

  task automatic next_cycle();
    @(posedge clk);
    #(DRIVE_DELAY);
    ref_valid <= 1'b0;
    rx_valid <= '0;
    chirp_start <= 1'b0;
    chirp_cal <= 1'b0;
    tag_valid <= 1'b0;
  endtask

  // register write over the ring; the frame must come back with done
  task automatic ring_write(logic [3:0] address, logic [15:0] value);
    logic [15:0] words [3];
    bit done;
    words[0] = {1'b1, 4'd1, 7'h00, address};
    words[1] = value;
    words[2] = 16'h0000;
    done = 1'b0;
    @(posedge ring_clk);
    #(DRIVE_DELAY);
    for (int i = 0; i < 5; i++) begin
      ring_in_valid <= i < 3;
      ring_in_start <= i == 0;
      ring_in_data <= (i < 3) ? words[i] : 16'h0000;
      @(posedge ring_clk);
      #(DRIVE_DELAY);
      if (ring_out_valid === 1'b1 && ring_out_start === 1'b0 && ring_out_data[15] === 1'b1 && i == 2) begin
        done = 1'b1;
      end
    end
    if (!done) begin
      fail($sformatf("ring write to register %0d not done", address));
    end
  endtask

  // vector file, contract format
  string path = "tests/cases/workload.vec";
  int descriptor;
  string line;
  string kind;
  int address;
  int value;
  int start;
  int cal;
  int rx_mask;
  int out_mask;
  int reference;
  int words [24];
  int fields;
  int samples = 0;
  longint last_sample = -1000;
  bit config_done = 1'b0;

  initial begin : main
    void'($value$plusargs("vectors=%s", path));
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      fail({"cannot read ", path});
    end

    // resets, register writes with the core held, then ready
    repeat (8) @(posedge ring_clk);
    #(RING_PERIOD / 4.0);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    while (descriptor != 0 && $fgets(line, descriptor) > 0) begin
      if (line.len() < 2 || line.getc(0) == "#") begin
        continue;
      end
      if (line.getc(0) == "C") begin
        fields = $sscanf(line, "%s %h %h", kind, address, value);
        ring_write(4'(address), 16'(value));
        continue;
      end
      if (line.getc(0) != "S") begin
        fail("only C and S lines are played here");
        continue;
      end
      if (!config_done) begin
        @(posedge clk);
        #(PERIOD / 4.0);
        rst_n = 1'b1;
        repeat (READY_CYCLES + APPLY_CYCLES) next_cycle();
        config_done = 1'b1;
      end
      fields = $sscanf(line, "%s %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                       kind, start, cal, rx_mask, out_mask, reference,
                       words[0], words[1], words[2], words[3], words[4], words[5], words[6], words[7],
                       words[8], words[9], words[10], words[11], words[12], words[13], words[14], words[15],
                       words[16], words[17], words[18], words[19], words[20], words[21], words[22], words[23]);
      if (fields != 30) begin
        fail("unreadable sample line");
        continue;
      end
      while (cycle - last_sample < SPACING) begin
        next_cycle();
      end
      ref_valid <= 1'b1;
      ref_data <= 32'(reference);
      rx_valid <= 12'(rx_mask);
      chirp_start <= start[0];
      chirp_cal <= cal[0];
      for (int c = 0; c < CHANNELS; c++) begin
        rx_data[32*c +: 32] <= 32'(words[c]);
        tag_expect[32*c +: 32] <= 32'(words[12 + c]);
      end
      tag_valid <= 1'b1;
      tag_mask <= 12'(out_mask);
      last_sample = cycle;
      samples++;
      next_cycle();
    end
    repeat (MAX_LATENCY + 4) next_cycle();
    for (int c = 0; c < CHANNELS; c++) begin
      if (expect_data[c].size() != 0) begin
        fail($sformatf("channel %0d: outputs missing at the end", c));
      end
      $display("channel %0d latency %0d cycles", c, latency_of[c]);
      if (latency_of[c] > MAX_LATENCY || latency_of[c] < 0) begin
        fail($sformatf("channel %0d latency out of range", c));
      end
    end
    $display("samples %0d, outputs checked %0d", samples, outputs_checked);
    if (error_count == 0 && outputs_checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("six-lane simulation failed");
    end
    $finish;
  end

  initial begin : watchdog
    #(2ms);
    fail("watchdog expired");
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
