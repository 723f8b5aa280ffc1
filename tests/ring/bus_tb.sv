// Unit testbench of bus_pipe

`timescale 1ns/1ps

module bus_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         core_rst_n;
  logic         in_valid = 1'b0;
  logic         in_last = 1'b0;
  logic [255:0] in_data = '0;
  logic         out_valid;
  logic         out_last;
  logic [255:0] out_data;

  always #3.125 clk = !clk;

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (1'b0),
    .rst_n_sync (core_rst_n)
  );

  bus_pipe u_bus_pipe (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (in_valid),
    .in_last   (in_last),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_last  (out_last),
    .out_data  (out_data)
  );

  // Expected output: the inputs two edges back, zero while a reset reaches them
  logic [257:0] stage [2];
  logic [1:0]   stage_live;
  int errors = 0;
  int transfers = 0;
  int seed = 1;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage_live <= '0;
    end else begin
      stage_live <= {stage_live[0], 1'b1};
    end
  end

  always @(posedge clk) begin
    stage[1] <= stage[0];
    stage[0] <= {in_valid, in_last, in_data};
  end

  always @(negedge clk) begin
    if (stage_live[1]) begin
      if ({out_valid, out_last} !== stage[1][257:256] || (out_valid && out_data !== stage[1][255:0])) begin
        errors++;
        $display("ERROR %0t bus output %0b%0b, expected %0b%0b", $time, out_valid, out_last, stage[1][257],
                 stage[1][256]);
      end
      transfers += out_valid;
    end else if (out_valid !== 1'b0 || out_last !== 1'b0) begin
      errors++;
      $display("ERROR %0t bus valid or last high during or just after reset", $time);
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3000) begin
      @(negedge clk);
      in_valid = 1'($urandom);
      in_last  = 1'($urandom);
      in_data  = {8{$urandom}};
      if ($urandom_range(0, 150) == 0) begin
        #1;
        rst_n = 1'b0;
        repeat ($urandom_range(1, 5)) @(negedge clk);
        #1;
        rst_n = 1'b1;
      end
    end
    $display("bus_tb: %0d transfers", transfers);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
