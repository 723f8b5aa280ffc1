// Four-state check: from an unknown start, no control output is unknown once the resets have acted

`timescale 1ns/1ps

module xstate_tb;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic core_rst_n;
  logic ring_sync_rst_n;

  always #3.125 clk = !clk;
  always #20 ring_clk = !ring_clk;

  logic        ring_in_valid = 1'b0;
  logic        ring_in_start = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic        ring_out_start;
  logic [15:0] ring_out_data;
  logic [3:0]  reg_address;
  logic        reg_write;
  logic [15:0] reg_write_data;
  logic [15:0] reg_read_data;
  logic        reg_read_error;
  logic        reg_write_error;
  logic [59:0] snapshot;
  logic        snapshot_valid;
  logic        copy_taken;
  logic [59:0] received;
  logic        received_valid;
  logic        received_new;
  logic [4:0]  event_pulse = '0;
  logic [4:0]  event_delivered;
  logic        applied_token_ring;
  logic        applied_token_valid_ring;
  logic [5:0]  update_cycles_ring;
  logic        status_valid;
  logic        status_new;
  logic        chirp_start = 1'b0;
  logic        core_ready;
  logic        core_token;
  int          restarts = 0;
  logic         bus_out_valid;
  logic         bus_out_last;
  logic [255:0] bus_out_data;

  reset_sync u_core_reset_sync (.clk(clk), .rst_n(rst_n), .scan_mode(1'b0), .rst_n_sync(core_rst_n));
  reset_sync u_ring_reset_sync (.clk(ring_clk), .rst_n(ring_rst_n), .scan_mode(1'b0), .rst_n_sync(ring_sync_rst_n));

  ring_slave u_ring_slave (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_sync_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_start   (ring_in_start),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_start  (ring_out_start),
    .ring_out_data   (ring_out_data),
    .reg_address     (reg_address),
    .reg_write       (reg_write),
    .reg_write_data  (reg_write_data),
    .reg_read_data   (reg_read_data),
    .reg_read_error  (reg_read_error),
    .reg_write_error (reg_write_error)
  );

  register_file u_register_file (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_sync_rst_n),
    .address         (reg_address),
    .write           (reg_write),
    .write_data      (reg_write_data),
    .read_data       (reg_read_data),
    .read_error      (reg_read_error),
    .write_error     (reg_write_error),
    .snapshot            (snapshot),
    .snapshot_valid      (snapshot_valid),
    .copy_taken          (copy_taken),
    .event_delivered     (event_delivered),
    .applied_token       (applied_token_ring),
    .applied_token_valid (applied_token_valid_ring),
    .update_cycles       (update_cycles_ring),
    .status_valid        (status_valid),
    .status_new          (status_new)
  );

  config_crossing #(.WIDTH(60)) u_config (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_sync_rst_n),
    .snapshot       (snapshot),
    .snapshot_valid (snapshot_valid),
    .copy_taken     (copy_taken),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .received       (received),
    .received_valid (received_valid),
    .received_new   (received_new)
  );

  // Core side of the token loop
  // The core takes the token of its first copy at ready and of every copy without the request flag. At a
  // chirp_start it takes the token of the copy it holds, and restarts if the copy is flagged and the token differs.
  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
      core_token <= 1'b0;
    end else if (!core_ready) begin
      if (received_valid) begin
        core_ready <= 1'b1;
        core_token <= received[1];
      end
    end else if (chirp_start) begin
      core_token <= received[1];
      if (received[59] && received[1] != core_token) begin
        restarts++;
      end
    end else if (received_new && !received[59]) begin
      core_token <= received[1];
    end
  end

  always @(posedge clk) begin
    chirp_start <= ($urandom_range(0, 39) == 0);
  end

  status_crossing u_status (
    .clk                      (clk),
    .rst_n                    (core_rst_n),
    .event_pulse              (event_pulse),
    .applied_token            (core_token),
    .applied_token_valid      (core_ready),
    .update_cycles            (6'd17),
    .ring_clk                 (ring_clk),
    .ring_rst_n               (ring_sync_rst_n),
    .event_delivered          (event_delivered),
    .applied_token_ring       (applied_token_ring),
    .applied_token_valid_ring (applied_token_valid_ring),
    .update_cycles_ring       (update_cycles_ring),
    .received_valid           (status_valid),
    .received_new             (status_new)
  );

  bus_pipe u_bus_pipe (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (1'b0),
    .in_last   (1'b0),
    .in_data   ({256{1'bx}}),
    .out_valid (bus_out_valid),
    .out_last  (bus_out_last),
    .out_data  (bus_out_data)
  );

  int errors = 0;
  logic checking = 1'b0;

  function automatic logic unknown(input logic [299:0] value);
    return (^value) === 1'bx;
  endfunction

  always @(negedge ring_clk) begin
    if (checking) begin
      if (unknown({ring_out_valid, ring_out_start, snapshot_valid, status_valid, status_new, copy_taken,
                   event_delivered})) begin
        errors++;
        $display("ERROR %0t unknown ring-side control output %b %b %b %b %b %b %b", $time, ring_out_valid,
                 ring_out_start, snapshot_valid, status_valid, status_new, copy_taken, event_delivered);
      end
      if (ring_out_valid === 1'b1 && unknown(ring_out_data)) begin
        errors++;
        $display("ERROR %0t unknown ring data while valid", $time);
      end
      if (status_valid === 1'b1 && unknown({snapshot, applied_token_ring, applied_token_valid_ring,
                                            update_cycles_ring})) begin
        errors++;
        $display("ERROR %0t unknown snapshot or status copy", $time);
      end
    end
  end

  always @(negedge clk) begin
    if (checking) begin
      if (unknown({received_valid, received_new, core_ready, bus_out_valid, bus_out_last})) begin
        errors++;
        $display("ERROR %0t unknown core-side control output %b%b%b%b%b", $time, received_valid, received_new,
                 core_ready, bus_out_valid, bus_out_last);
      end
      if (core_ready === 1'b1 && unknown(core_token)) begin
        errors++;
        $display("ERROR %0t unknown token in the core", $time);
      end
      if (received_valid === 1'b1 && unknown(received)) begin
        errors++;
        $display("ERROR %0t unknown received copy", $time);
      end
    end
  end

  task automatic ring_word(input logic start, input logic [15:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_start = start;
    ring_in_data  = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  endtask

  initial begin
    // Minimum length: four cycles of the slower clock
    #160;
    checking = 1'b1;
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    #1000;
    if (received_valid !== 1'b1 || status_valid !== 1'b1) begin
      errors++;
      $display("ERROR no copy in either direction after the resets");
    end

    // Restart request, read back, event return
    ring_word(1'b1, 16'h8800);
    ring_word(1'b0, 16'h0002);
    ring_word(1'b0, 16'h0000);
    ring_word(1'b1, 16'h0806);
    ring_word(1'b0, 16'h0000);
    ring_word(1'b0, 16'h0000);
    @(negedge clk);
    event_pulse = 5'b10001;
    @(negedge clk);
    event_pulse = 5'b00000;
    #2000;
    if (u_register_file.status_q !== 5'b10001 || u_register_file.restart_pending_q !== 1'b0 || restarts !== 1) begin
      errors++;
      $display("ERROR status %05b pending %0b restarts %0d", u_register_file.status_q,
               u_register_file.restart_pending_q, restarts);
    end

    // Each reset alone, with no restart from either
    rst_n = 1'b0;
    #160;
    rst_n = 1'b1;
    #2000;
    ring_rst_n = 1'b0;
    #160;
    ring_rst_n = 1'b1;
    #2000;
    if (restarts !== 1) begin
      errors++;
      $display("ERROR %0d restarts after the resets, expected 1", restarts);
    end

    // A request after the resets is applied once
    ring_word(1'b1, 16'h8800);
    ring_word(1'b0, 16'h0002);
    ring_word(1'b0, 16'h0000);
    #2000;
    if (u_register_file.restart_pending_q !== 1'b0 || restarts !== 2) begin
      errors++;
      $display("ERROR pending %0b restarts %0d after the second request", u_register_file.restart_pending_q,
               restarts);
    end

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
