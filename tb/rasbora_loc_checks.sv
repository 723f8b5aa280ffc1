// Hold windows that the release 2.0 registers rely on, checked inside the core

// RLS engine inputs
module rls_input_hold_check (
  input logic         clk,
  input logic         rst_n,
  input logic         accept,
  input logic         restart,
  input logic [4:0]   count,
  input logic [127:0] taps,
  input logic [15:0]  lambda
);

  logic [127:0] start_taps;
  logic [15:0]  start_lambda;

  always_ff @(posedge clk) begin
    if (accept) begin
      start_taps <= taps;
      start_lambda <= lambda;
    end
  end

  always @(posedge clk) begin
    if (rst_n && !restart && count >= 5'd1 && count <= 5'd13) begin
      // The engine keeps no copy: it reads the taps up to cycle 11 and lambda at cycles 0 and 13.
      assert (taps === start_taps)
        else $error("RLS input hold: taps changed in cycle %0d of the update", count);
      assert (lambda === start_lambda)
        else $error("RLS input hold: lambda changed from %h to %h in cycle %0d of the update", start_lambda,
                    lambda, count);
    end
  end

endmodule

// Gain port of the RLS engine
module rls_gain_hold_check (
  input logic         clk,
  input logic         rst_n,
  input logic         update_start,
  input logic         restart,
  input logic         gain_valid,
  input logic [143:0] gain
);

  logic         holding;
  logic [143:0] delivered;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holding <= 1'b0;
    end else if (update_start || restart) begin
      holding <= 1'b0;
    end else if (gain_valid) begin
      holding <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (gain_valid) begin
      delivered <= gain;
    end
  end

  always @(posedge clk) begin
    if (rst_n && holding) begin
      // The gain distribution copies the port at the next update start and keeps no other copy.
      assert (gain === delivered)
        else $error("RLS gain hold: gain changed between gain_valid and the next update start");
    end
  end

endmodule

// Gain copy of the gain distribution
module gain_copy_check (
  input logic         clk,
  input logic         rst_n,
  input logic         sample_valid,
  input logic [1:0]   sample_index,
  input logic [143:0] gain,
  input logic [143:0] held_gain
);

  logic         copied;
  logic [143:0] gain_at_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copied <= 1'b0;
    end else begin
      copied <= sample_valid && !sample_index[0];
    end
  end

  always_ff @(posedge clk) begin
    gain_at_start <= gain;
  end

  always @(posedge clk) begin
    if (rst_n && copied) begin
      // Slots n+2 and n+3 read gain n from this copy, which the engine's port holds only up to update n+2's start.
      assert (held_gain === gain_at_start)
        else $error("Gain copy: the copy differs from the engine's gain at the update start");
    end
  end

endmodule

// Profile registers as the lane reads them
module lane_sample_hold_check #(
  parameter int CHANNELS = 1
) (
  input logic                   clk,
  input logic                   rst_n,
  input logic                   sample_valid,
  input logic                   sample_enable,
  input logic [CHANNELS-1:0]    out_valid,
  input logic [32*CHANNELS-1:0] corrected,
  input logic [32*CHANNELS-1:0] sample_data
);

  // The output stage loads the lane's word one cycle after the lane's valid flag, which comes 2 * CHANNELS + 5
  // cycles after sample_valid.
  localparam int LAST_READ = 2 * CHANNELS + 6;

  // A window opens only for a sample that the lane takes. The lane gate closes right after the bundle of a sample
  // that disables the lane, and a window left open there would resume at the next enable with stale data.
  int                     age;
  logic [32*CHANNELS-1:0] start_corrected;
  logic [32*CHANNELS-1:0] start_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age <= 0;
    end else if (sample_valid) begin
      age <= sample_enable ? 1 : 0;
    end else if (age > 0 && age < LAST_READ) begin
      age <= age + 1;
    end else begin
      age <= 0;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      start_corrected <= corrected;
      start_data <= sample_data;
    end
  end

  always @(posedge clk) begin
    if (rst_n && age > 0) begin
      // The lane keeps no copy of c = sat16(d - p) and d. It reads c in the error steps and d for bypass until the
      // output stage takes the word, from sample_valid through 8 cycles later at 12 lanes and 10 at 6 lanes.
      assert (corrected === start_corrected && sample_data === start_data)
        else $error("Profile hold: c or d changed %0d cycles after sample_valid, before the lane's last read at %0d",
                    age, LAST_READ);
    end
    if (rst_n && |out_valid) begin
      // The window above ends one cycle after this flag.
      assert (age == LAST_READ - 1)
        else $error("Profile hold: lane valid %0d cycles after sample_valid, expected %0d", age, LAST_READ - 1);
    end
  end

endmodule

bind rls_engine rls_input_hold_check u_input_hold_check (
  .clk(clk),
  .rst_n(rst_n),
  .accept(accept),
  .restart(restart),
  .count(count),
  .taps(taps),
  .lambda(lambda)
);

bind rls_engine rls_gain_hold_check u_gain_hold_check (
  .clk(clk),
  .rst_n(rst_n),
  .update_start(update_start),
  .restart(restart),
  .gain_valid(gain_valid),
  .gain(gain)
);

bind gain_distribution gain_copy_check u_gain_copy_check (
  .clk(clk),
  .rst_n(rst_n),
  .sample_valid(sample_valid),
  .sample_index(sample_index),
  .gain(gain),
  .held_gain(held_gain_q)
);

bind canceller_lane lane_sample_hold_check #(.CHANNELS(CHANNELS)) u_sample_hold_check (
  .clk(clk),
  .rst_n(rst_n),
  .sample_valid(sample_valid),
  .sample_enable(sample_enable),
  .out_valid(out_valid),
  .corrected(corrected),
  .sample_data(sample_data)
);
