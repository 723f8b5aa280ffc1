// Control outputs of a netlist stay known after reset, in a four-state simulation from X
`timescale 1ns/1ps

module xprop_tb;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [11:0] rx_valid = '0;
  logic [383:0] rx_data = 'x;
  logic ref_valid = 1'b0;
  logic [31:0] ref_data = 'x;
  logic chirp_start = 1'b0;
  logic chirp_cal = 1'b0;
  wire [11:0] out_valid;
  wire [383:0] out_data;
  logic bus_in_valid = 1'b0;
  logic bus_in_last = 1'b0;
  logic [255:0] bus_in_data = 'x;
  wire bus_out_valid;
  wire bus_out_last;
  wire [255:0] bus_out_data;
  logic ring_in_valid = 1'b0;
  logic ring_in_start = 1'b0;
  logic [15:0] ring_in_data = 'x;
  wire ring_out_valid;
  wire ring_out_start;
  wire [15:0] ring_out_data;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [16:0] scan_in = '0;
  wire [16:0] scan_out;

  rasbora_loc dut (.*);

  always #3.125 clk = ~clk;
  always #20 ring_clk = ~ring_clk;

  // Checks
  // Each control output counts the samples in which it was unknown, and the first one is reported.
  string names [6] = '{"out_valid", "bus_out_valid", "bus_out_last", "scan_out", "ring_out_valid", "ring_out_start"};
  int unknown [6] = '{default: 0};
  bit checking = 1'b0;
  int outputs_seen = 0;
  int bus_seen = 0;
  int ring_seen = 0;

  function automatic void judge(int index, logic is_unknown);
    if (is_unknown) begin
      if (unknown[index] == 0)
        $error("%s is unknown at %0t", names[index], $time);
      unknown[index]++;
    end
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      judge(0, $isunknown(out_valid));
      judge(1, $isunknown(bus_out_valid));
      judge(2, $isunknown(bus_out_last));
      judge(3, $isunknown(scan_out));
      outputs_seen += (|out_valid) === 1'b1;
      bus_seen += bus_out_valid === 1'b1;
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      judge(4, $isunknown(ring_out_valid));
      judge(5, $isunknown(ring_out_start));
      ring_seen += ring_out_valid === 1'b1;
    end
  end

  // Ring words on the falling edge
  task automatic ring_word(input logic start, input logic [15:0] word);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_start = start;
    ring_in_data = word;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_start = 1'b0;
    ring_in_data = 'x;
  endtask

  // Reference and receivers, one accepted sample
  task automatic sample(input logic start, input logic calibrate);
    @(negedge clk);
    ref_valid = 1'b1;
    ref_data = $urandom;
    rx_valid = '1;
    for (int word = 0; word < 12; word++)
      rx_data[32 * word +: 32] = $urandom;
    chirp_start = start;
    chirp_cal = calibrate;
    @(negedge clk);
    ref_valid = 1'b0;
    ref_data = 'x;
    rx_valid = '0;
    rx_data = 'x;
    chirp_start = 1'b0;
    chirp_cal = 1'b0;
    repeat (14) @(negedge clk);
  endtask

  // Pass-through bus, in bursts of eight words
  initial begin
    wait (checking);
    repeat (1100) @(negedge clk);
    repeat (48) begin
      @(negedge clk);
      bus_in_valid = $urandom_range(1);
      bus_in_last = bus_in_valid && $urandom_range(7) == 0;
      bus_in_data = bus_in_valid ? {8{$urandom}} : 'x;
    end
    @(negedge clk);
    bus_in_valid = 1'b0;
    bus_in_last = 1'b0;
    bus_in_data = 'x;
  end

  initial begin
    // Both resets for more than four cycles of each clock
    #200;
    checking = 1'b1;
    #50;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // Idle, then a read of the id register and a write of forgetting
    repeat (400) @(negedge clk);
    ring_word(1'b1, 16'h0807);
    ring_word(1'b0, 16'h0000);
    ring_word(1'b0, 16'h0000);
    ring_word(1'b1, 16'h8802);
    ring_word(1'b0, 16'hf000);
    ring_word(1'b0, 16'h0000);

    // Samples once the core is ready
    repeat (700) @(negedge clk);
    sample(1'b1, 1'b1);
    repeat (11) sample(1'b0, 1'b0);
    sample(1'b1, 1'b0);
    repeat (11) sample(1'b0, 1'b0);
    repeat (200) @(negedge clk);

    $display("xprop: out_valid in %0d cycles, bus_out_valid in %0d, ring_out_valid in %0d", outputs_seen, bus_seen,
             ring_seen);
    foreach (names[index])
      if (unknown[index] > 0)
        $display("xprop: %s unknown in %0d samples", names[index], unknown[index]);
    if (unknown.sum() == 0) begin
      $display("xprop: no control output was unknown after reset");
      $display("BENCH PASS");
    end else
      $error("xprop: control outputs unknown in %0d samples", unknown.sum());
    $finish;
  end
endmodule
