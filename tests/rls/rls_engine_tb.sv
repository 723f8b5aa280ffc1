// Unit test of rls_engine against the model's gain vectors
module rls_engine_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         update_start = 1'b0;
  logic [127:0] taps = '0;
  logic         restart = 1'b0;
  logic [15:0]  lambda = 16'hFF00;
  logic         gain_valid;
  logic [143:0] gain;
  logic         bound_event;
  logic [5:0]   update_cycles;

  rls_engine dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .update_start (update_start),
    .taps         (taps),
    .restart      (restart),
    .lambda       (lambda),
    .gain_valid   (gain_valid),
    .gain         (gain),
    .bound_event  (bound_event),
    .update_cycles(update_cycles)
  );

  always #5 clk = ~clk;

  // stimulus and expectations
  localparam int MAX_ITEMS = 20000;

  string       kind [MAX_ITEMS];
  int          at_cycle [MAX_ITEMS];
  logic        item_start [MAX_ITEMS];
  logic        item_restart [MAX_ITEMS];
  logic [15:0] item_lambda [MAX_ITEMS];
  logic [127:0] item_taps [MAX_ITEMS];
  logic [23:0] item_p [MAX_ITEMS][16];
  logic [143:0] want_gain [MAX_ITEMS];
  logic        want_event [MAX_ITEMS];
  int          item_count;
  int          want_count;
  int          last_cycle;

  task automatic read_vectors();
    string path;
    int    file;
    int    items;
    int    wants;
    string tag;
    int    status;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    status = $fscanf(file, "N %d %d %d\n", items, wants, last_cycle);
    item_count = 0;
    want_count = 0;
    for (int i = 0; i < items + wants; i++) begin
      status = $fscanf(file, "%s", tag);
      if (tag == "C") begin
        kind[item_count] = tag;
        status = $fscanf(file, " %d %b %b %h %h\n", at_cycle[item_count], item_start[item_count],
                         item_restart[item_count], item_lambda[item_count], item_taps[item_count]);
        item_count++;
      end else if (tag == "P") begin
        kind[item_count] = tag;
        status = $fscanf(file, " %d", at_cycle[item_count]);
        for (int j = 0; j < 16; j++) begin
          status = $fscanf(file, " %h", item_p[item_count][j]);
        end
        item_count++;
      end else begin
        status = $fscanf(file, " %h %b\n", want_gain[want_count], want_event[want_count]);
        want_count++;
      end
    end
    $fclose(file);
  endtask

  // drive on the falling edge
  int cycle = 0;
  int next_item = 0;

  always @(negedge clk) begin
    update_start <= 1'b0;
    restart <= 1'b0;
    while (next_item < item_count && at_cycle[next_item] == cycle) begin
      if (kind[next_item] == "C") begin
        update_start <= item_start[next_item];
        restart <= item_restart[next_item];
        if (item_start[next_item]) begin
          lambda <= item_lambda[next_item];
          taps <= item_taps[next_item];
        end
      end else begin
        for (int j = 0; j < 4; j++) begin
          dut.p_diag[j] = item_p[next_item][j];
        end
        for (int j = 0; j < 6; j++) begin
          dut.p_re[j] = item_p[next_item][4 + 2 * j];
          dut.p_im[j] = item_p[next_item][5 + 2 * j];
        end
      end
      next_item++;
    end
    cycle++;
  end

  // check on the rising edge
  int seen_gains = 0;
  int errors = 0;
  int events_seen = 0;
  int event_open = 0;
  int start_cycle = 0;
  int max_latency = 0;

  always @(posedge clk) begin
    if (update_start) begin
      start_cycle = cycle;
    end
    if (gain_valid) begin
      if (event_open != 0) begin
        $display("missing bound_event before gain %0d", seen_gains);
        errors++;
      end
      if (seen_gains >= want_count) begin
        $display("unexpected gain at cycle %0d", cycle);
        errors++;
      end else begin
        if (gain !== want_gain[seen_gains]) begin
          if (errors < 10) begin
            $display("gain %0d at cycle %0d: got %h want %h", seen_gains, cycle, gain, want_gain[seen_gains]);
          end
          errors++;
        end
        event_open = want_event[seen_gains] ? 1 : 0;
      end
      seen_gains++;
    end
    if (bound_event) begin
      events_seen++;
      if (event_open == 0) begin
        $display("unexpected bound_event at cycle %0d after gain %0d", cycle, seen_gains);
        errors++;
      end
      event_open = 0;
    end
  end

  initial begin
    read_vectors();
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    wait (cycle > last_cycle);
    if (seen_gains != want_count) begin
      $display("gains: got %0d want %0d", seen_gains, want_count);
      errors++;
    end
    $display("gains %0d bound_events %0d update_cycles %0d errors %0d", seen_gains, events_seen, update_cycles,
             errors);
    if (errors == 0) begin
      $display("RLS PASS");
    end else begin
      $display("RLS FAIL");
    end
    $finish;
  end

endmodule
