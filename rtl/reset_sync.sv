// Reset synchronizer: asynchronous assertion, release after two clock edges

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // Scan drives the reset pin directly so that every reset is controllable
  assign rst_n_sync = scan_mode ? rst_n : stage2_q;

endmodule
