`timescale 1ns / 1ps

// Directed test for the bound checkers: a chirp_start that applies a new forgetting factor inside an RLS update,
// and a stray rx_valid inside the lanes' read window
module rls_hold_tb;

  localparam real PERIOD = 6.25;
  localparam real RING_PERIOD = 40.0;
  localparam real DRIVE_DELAY = 1.0;
  localparam int SPACING = 16;
  localparam int READY_CYCLES = 1024;
  localparam int COPY_CYCLES = 200;
  localparam logic [3:0] ADDR_FORGETTING = 4'd2;

  // The chirp_start reaches the applied settings two cycles after the port, so at 6 cycles after the sample's
  // strobe it lands in update cycle 6 of an even sample. The stray rx_valid comes 4 cycles after a strobe.
  localparam int CHIRP_DELAY = 6;
  localparam int STRAY_DELAY = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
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

  rasbora_loc dut (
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

  always #(PERIOD / 2.0) clk = ~clk;

  initial begin
    #(RING_PERIOD / 3.0);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    $display("ERROR at %0t: %s", $time, message);
  endfunction

  task automatic next_cycle();
    @(posedge clk);
    #(DRIVE_DELAY);
    ref_valid <= 1'b0;
    rx_valid <= '0;
    chirp_start <= 1'b0;
  endtask

  task automatic ring_write(logic [3:0] address, logic [15:0] value);
    logic [15:0] words [3];
    words[0] = {1'b1, 4'd1, 7'h00, address};
    words[1] = value;
    words[2] = 16'h0000;
    @(posedge ring_clk);
    #(DRIVE_DELAY);
    for (int i = 0; i < 5; i++) begin
      ring_in_valid <= i < 3;
      ring_in_start <= i == 0;
      ring_in_data <= (i < 3) ? words[i] : 16'h0000;
      @(posedge ring_clk);
      #(DRIVE_DELAY);
    end
  endtask

  int samples = 0;

  task automatic drive_sample(int gap);
    ref_valid <= 1'b1;
    ref_data <= $urandom;
    rx_valid <= 12'hFFF;
    for (int c = 0; c < 12; c++) begin
      rx_data[32*c +: 32] <= $urandom;
    end
    next_cycle();
    samples++;
    repeat (gap - 1) next_cycle();
  endtask

  // The case must really fall inside an update, or the test proves nothing.
  logic [15:0] lambda_before;
  int          update_cycle;

  initial begin : main
    repeat (8) @(posedge ring_clk);
    #(RING_PERIOD / 4.0);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    ring_write(ADDR_FORGETTING, 16'hFF00);
    @(posedge clk);
    #(PERIOD / 4.0);
    rst_n = 1'b1;
    repeat (READY_CYCLES + COPY_CYCLES) next_cycle();
    if (dut.u_input_stage.ready !== 1'b1) begin
      fail("core not ready");
    end

    // traffic, then a new forgetting factor that waits in the received copy
    repeat (8) drive_sample(SPACING);
    ring_write(ADDR_FORGETTING, 16'hE800);
    repeat (COPY_CYCLES) next_cycle();

    // even sample, then chirp_start inside its update
    if (samples % 2 != 0) begin
      drive_sample(SPACING);
    end
    lambda_before = dut.u_input_stage.applied_q[29:14];
    drive_sample(CHIRP_DELAY);
    chirp_start <= 1'b1;
    next_cycle();
    next_cycle();
    update_cycle = dut.u_rls_engine.count;
    if (dut.u_input_stage.applied_q[29:14] == lambda_before || update_cycle < 1 || update_cycle > 13) begin
      fail($sformatf("new forgetting factor %h applied in update cycle %0d, outside cycles 1 to 13",
                     dut.u_input_stage.applied_q[29:14], update_cycle));
    end
    repeat (SPACING - CHIRP_DELAY - 2) next_cycle();

    // stray rx_valid inside the read window of the sample before it
    drive_sample(STRAY_DELAY);
    rx_valid <= 12'hFFF;
    for (int c = 0; c < 12; c++) begin
      rx_data[32*c +: 32] <= $urandom;
    end
    next_cycle();
    repeat (SPACING - STRAY_DELAY - 1) next_cycle();
    repeat (8) drive_sample(SPACING);
    repeat (64) next_cycle();

    if (samples < 18) begin
      fail("too few samples");
    end
    if (error_count == 0) begin
      $display("samples %0d, forgetting factor applied in update cycle %0d", samples, update_cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(2ms);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
