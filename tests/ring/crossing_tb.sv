// Unit testbench of config_crossing and status_crossing with random clocks and resets

`timescale 1ns/1ps

module crossing_tb;

  realtime clk_ns  = 6.25;
  realtime ring_ns = 40.0;
  realtime slow_ns;
  realtime reset_ns;
  int      seed = 1;
  int      merge_mode = 0;
  int      short_reset = 0;
  int      debug = 0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic core_rst_n;
  logic ring_sync_rst_n;

  // Snapshot: a counter with its complement, so a torn word shows
  logic [29:0] snapshot_count = '0;
  logic [59:0] snapshot;
  logic        snapshot_valid;
  logic        copy_taken;
  logic [59:0] received;
  logic        received_valid;
  logic        received_new;

  // Status word: token, valid flag and cycle count all from one counter
  logic [4:0]  event_pulse = '0;
  logic [6:0]  core_count = '0;
  logic        applied_token;
  logic        applied_token_valid;
  logic [5:0]  update_cycles;
  logic [4:0]  event_delivered;
  logic        applied_token_ring;
  logic        applied_token_valid_ring;
  logic [5:0]  update_cycles_ring;
  logic        status_valid;
  logic        status_new;

  assign snapshot            = {snapshot_count, ~snapshot_count};
  assign applied_token       = core_count[0];
  assign applied_token_valid = core_count[0] ^ core_count[3];
  assign update_cycles       = {^core_count[5:0], core_count[5:1]};

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    clk_ns  = real'($urandom_range(2500, 60000)) / 1000.0;
    ring_ns = real'($urandom_range(2500, 80000)) / 1000.0;
    void'($value$plusargs("clk_ns=%f", clk_ns));
    void'($value$plusargs("ring_ns=%f", ring_ns));
    void'($value$plusargs("merge=%d", merge_mode));
    void'($value$plusargs("short_reset=%d", short_reset));
    void'($value$plusargs("debug=%d", debug));
    slow_ns  = (clk_ns > ring_ns) ? clk_ns : ring_ns;
    reset_ns = short_reset ? 1.5 * slow_ns : 4.0 * slow_ns;
    $display("crossing_tb: seed %0d clk %0.3f ns ring_clk %0.3f ns reset %0.3f ns merge %0d", seed, clk_ns,
             ring_ns, reset_ns, merge_mode);
  end

  initial begin
    #(real'($urandom_range(0, 1000)) / 100.0);
    forever #(clk_ns / 2.0) clk = !clk;
  end

  initial begin
    #(real'($urandom_range(0, 1000)) / 100.0);
    forever #(ring_ns / 2.0) ring_clk = !ring_clk;
  end

  reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (1'b0),
    .rst_n_sync (core_rst_n)
  );

  reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .scan_mode  (1'b0),
    .rst_n_sync (ring_sync_rst_n)
  );

  // As in the top: the snapshot waits for a status copy
  assign snapshot_valid = status_valid;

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

  status_crossing u_status (
    .clk                      (clk),
    .rst_n                    (core_rst_n),
    .event_pulse              (event_pulse),
    .applied_token            (applied_token),
    .applied_token_valid      (applied_token_valid),
    .update_cycles            (update_cycles),
    .ring_clk                 (ring_clk),
    .ring_rst_n               (ring_sync_rst_n),
    .event_delivered          (event_delivered),
    .applied_token_ring       (applied_token_ring),
    .applied_token_valid_ring (applied_token_valid_ring),
    .update_cycles_ring       (update_cycles_ring),
    .received_valid           (status_valid),
    .received_new             (status_new)
  );

  int   errors = 0;
  logic started = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) begin
      $display("ERROR %0t %s", $time, message);
    end
  endtask

  // Sources
  always @(posedge ring_clk) begin
    snapshot_count <= snapshot_count + 1'b1;
  end

  always @(posedge clk) begin
    core_count <= core_count + 1'b1;
  end

  // Holding registers stay still around every capture
  realtime config_hold_changed = -1.0e9;
  realtime config_captured     = -1.0e9;
  realtime status_hold_changed = -1.0e9;
  realtime status_captured     = -1.0e9;
  realtime status_hold_time    = 0.0;
  realtime status_capture_hold = 0.0;
  realtime delivered_hold      = 0.0;
  realtime last_delivered_hold [5];

  always @(posedge ring_clk) begin
    if (started && ring_sync_rst_n && u_config.load_q) begin
      config_hold_changed = $realtime;
      if (!status_valid) begin
        fail("config copy started before a status copy arrived");
      end
      if ($realtime - config_captured < 0.5) begin
        fail("config holding register changed right after a capture");
      end
    end
  end

  always @(posedge clk) begin
    if (started && core_rst_n && u_status.load_q) begin
      status_hold_changed = $realtime;
      status_hold_time    = $realtime;
      if ($realtime - status_captured < 0.5) begin
        fail("status holding register changed right after a capture");
      end
    end
    if (started && core_rst_n && u_config.capture) begin
      config_captured = $realtime;
      if ($realtime - config_hold_changed < clk_ns) begin
        fail($sformatf("config word taken %0.3f ns after it changed", $realtime - config_hold_changed));
      end
    end
  end

  // Config copies: whole, in order and fresh
  logic [29:0] last_received_count = '0;
  realtime     last_capture = 0.0;
  realtime     core_release = 0.0;
  realtime     ring_release = 0.0;
  realtime     max_ready = 0.0;
  realtime     max_ready_alone = 0.0;
  logic        ring_settled = 1'b0;
  realtime     max_copy_gap = 0.0;
  realtime     max_event_latency = 0.0;
  logic        core_in_reset = 1'b1;
  logic        ring_in_reset = 1'b1;
  logic        copy_gap_valid = 1'b0;
  logic        ready_pending = 1'b1;
  int          config_copies = 0;
  int          status_copies = 0;

  always @(posedge clk) begin
    logic [29:0] count;
    if (started && core_rst_n && u_config.capture) begin
      #0.01;
      count = received[59:30];
      config_copies++;
      if (core_rst_n) begin
        if (received[29:0] !== ~count) begin
          fail($sformatf("torn config word %015h", received));
        end
        if (count < last_received_count) begin
          fail("config copy went back in time");
        end
        if (!ready_pending && int'(snapshot_count - count) > int'(3.0 * clk_ns / ring_ns) + 3) begin
          fail($sformatf("config copy %0d ring cycles old", snapshot_count - count));
        end
        if (copy_gap_valid && $realtime - last_capture > max_copy_gap) begin
          max_copy_gap = $realtime - last_capture;
          if (max_copy_gap > 6.0 * clk_ns + 8.0 * ring_ns) begin
            fail($sformatf("config copies %0.1f ns apart", max_copy_gap));
          end
        end
        last_received_count = count;
        last_capture        = $realtime;
        copy_gap_valid      = !core_in_reset && !ring_in_reset && !ready_pending;
      end
    end
  end

  // Time to the first copy after a release
  always @(posedge clk) begin
    realtime since;
    #0.02;
    if (ready_pending && received_valid && !core_in_reset && !ring_in_reset) begin
      since = $realtime - ((core_release > ring_release) ? core_release : ring_release);
      if (since > max_ready) begin
        max_ready = since;
      end
      // Core reset alone, with a request waiting on the ring side
      if (ring_settled && ring_reset_at < core_reset_at && since > max_ready_alone) begin
        max_ready_alone = since;
        if (since > ((6.0 * clk_ns > ring_ns + 4.0 * clk_ns) ? 6.0 * clk_ns : ring_ns + 4.0 * clk_ns)) begin
          fail($sformatf("first copy %0.1f ns after a core reset alone", since));
        end
      end
      ready_pending = 1'b0;
    end
    if (!core_in_reset && !ring_in_reset && !received_valid &&
        $realtime - ((core_release > ring_release) ? core_release : ring_release) > 8 * ring_ns + 9 * clk_ns) begin
      fail("no config copy within 8 ring_clk + 9 clk cycles after the resets");
      ready_pending = 1'b0;
    end
  end

  // Status word fields stay together, the valid flag with its token
  always @(posedge ring_clk) begin
    #0.01;
    if (started && ring_sync_rst_n && status_valid && update_cycles_ring[5] !== ^{update_cycles_ring[4:0], applied_token_ring}) begin
      fail("torn status word");
    end
    if (started && ring_sync_rst_n && status_valid &&
        applied_token_valid_ring !== (applied_token_ring ^ update_cycles_ring[2])) begin
      fail("token valid flag not from the token's status word");
    end
    if (started && ring_sync_rst_n && !status_valid && applied_token_valid_ring !== 1'b0) begin
      fail("token valid flag set before a status copy");
    end
  end

  // Copy reports: one copy_taken for each loaded word that the core took, and none for any other
  int   load_serial = 0;
  int   taken_serial = 0;
  int   reported_serial = 0;
  logic ring_reset_since_load = 1'b0;
  int   config_loads = 0;
  int   copies_reported = 0;
  int   reports_lost_by_reset = 0;

  always @(posedge ring_clk) begin
    if (started && ring_sync_rst_n) begin
      if (copy_taken) begin
        if (reported_serial == load_serial) begin
          fail("copy_taken twice for one loaded word");
        end else if (taken_serial != load_serial) begin
          fail("copy_taken for a word that the core has not taken");
        end
        reported_serial = load_serial;
        copies_reported++;
      end
      if (u_config.load_q) begin
        if (load_serial > 0 && reported_serial != load_serial) begin
          if (ring_reset_since_load) begin
            reports_lost_by_reset++;
          end else begin
            fail("next word loaded with no copy_taken for the one before");
          end
        end
        load_serial++;
        config_loads++;
        ring_reset_since_load = 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (started && core_rst_n && u_config.capture) begin
      #0.01;
      if (received === u_config.hold_q) begin
        taken_serial = load_serial;
      end
    end
  end

  // New-copy pulses: one cycle after each capture, and received changes only with one
  logic        config_new_due = 1'b0;
  logic        status_new_due = 1'b0;
  logic [59:0] received_seen = '0;
  logic [6:0]  status_seen = '0;
  int          config_new_pulses = 0;
  int          status_new_pulses = 0;
  int          config_new_cut = 0;
  int          status_new_cut = 0;

  always @(posedge clk) begin
    config_new_due = core_rst_n && u_config.capture;
  end

  always @(negedge clk) begin
    if (started && !core_rst_n && received_new !== 1'b0) begin
      fail("config received_new set in the core reset");
    end
    config_new_cut += int'(started && !core_rst_n && config_new_due);
    if (started && core_rst_n) begin
      if (received_new !== config_new_due) begin
        fail($sformatf("config received_new %b, expected %b", received_new, config_new_due));
      end
      if (received !== received_seen && received_new !== 1'b1) begin
        fail("config copy changed with no received_new");
      end
      config_new_pulses += int'(received_new === 1'b1);
    end
    received_seen = received;
  end

  always @(posedge ring_clk) begin
    status_new_due = ring_sync_rst_n && u_status.capture;
  end

  always @(negedge ring_clk) begin
    if (started && !ring_sync_rst_n && status_new !== 1'b0) begin
      fail("status received_new set in the ring reset");
    end
    status_new_cut += int'(started && !ring_sync_rst_n && status_new_due);
    if (started && ring_sync_rst_n) begin
      if (status_new !== status_new_due) begin
        fail($sformatf("status received_new %b, expected %b", status_new, status_new_due));
      end
      if ({applied_token_ring, applied_token_valid_ring, update_cycles_ring[4:0]} !== status_seen &&
          status_new !== 1'b1) begin
        fail("status copy changed with no received_new");
      end
      if (event_delivered != '0 && status_new !== 1'b1) begin
        fail("events delivered with no received_new");
      end
      status_new_pulses += int'(status_new === 1'b1);
    end
    status_seen = {applied_token_ring, applied_token_valid_ring, update_cycles_ring[4:0]};
  end

  // Event scoreboard: every accepted event is covered by exactly one delivery.
  // A delivery covers the events accepted up to the load of its holding word.
  typedef struct {
    int      bit_index;
    realtime time_ns;
    logic    lossable;
  } event_t;

  event_t  events [$];
  int      events_accepted = 0;
  int      events_delivered = 0;
  int      events_lost_by_reset = 0;
  int      redeliveries = 0;
  realtime ring_reset_at = -1.0;
  realtime core_reset_at = -1.0;
  realtime bound_ns;

  always @(posedge clk) begin
    if (started && core_rst_n) begin
      for (int bit_index = 0; bit_index < 5; bit_index++) begin
        if (event_pulse[bit_index]) begin
          events.push_back('{bit_index, $realtime, core_reset_at == $realtime});
          events_accepted++;
        end
      end
    end
  end

  always @(posedge ring_clk) begin
    realtime hold;
    realtime latency;
    int      covered;
    hold = delivered_hold;
    if (started && ring_sync_rst_n) begin
      for (int bit_index = 0; bit_index < 5; bit_index++) begin
        if (event_delivered[bit_index]) begin
          covered = 0;
          for (int i = events.size() - 1; i >= 0; i--) begin
            if (events[i].bit_index == bit_index && events[i].time_ns <= hold) begin
              latency = $realtime - ((ring_release > events[i].time_ns) ? ring_release : events[i].time_ns);
              if (!events[i].lossable && latency > max_event_latency) begin
                max_event_latency = latency;
              end
              events.delete(i);
              covered++;
            end
          end
          events_delivered += covered;
          if (covered == 0) begin
            if (last_delivered_hold[bit_index] == hold && ring_reset_at > hold) begin
              redeliveries++;
            end else begin
              fail($sformatf("event %0d delivered with no event pending", bit_index));
            end
          end
          last_delivered_hold[bit_index] = hold;
        end
      end
      if (u_status.capture) begin
        if ($realtime - status_hold_changed < ring_ns) begin
          fail($sformatf("status word taken %0.3f ns after it changed", $realtime - status_hold_changed));
        end
        status_captured     = $realtime;
        status_capture_hold = status_hold_time;
        delivered_hold      = status_hold_time;
      end
    end
  end

  // Loss check
  always @(posedge clk) begin
    realtime start;
    for (int i = events.size() - 1; i >= 0; i--) begin
      start = (ring_release > events[i].time_ns) ? ring_release : events[i].time_ns;
      if (!ring_in_reset && $realtime - start > bound_ns) begin
        if (events[i].lossable) begin
          events_lost_by_reset++;
        end else begin
          fail($sformatf("event %0d from %0t lost", events[i].bit_index, events[i].time_ns));
        end
        events.delete(i);
      end
    end
  end

  // Event source
  logic [4:0] outstanding;
  always @(negedge clk) begin
    outstanding = '0;
    foreach (events[i]) begin
      outstanding[events[i].bit_index] = 1'b1;
    end
  end

  logic events_on = 1'b0;
  always @(negedge clk) begin
    logic [4:0] next_events;
    next_events = '0;
    if (events_on) begin
      for (int bit_index = 0; bit_index < 5; bit_index++) begin
        if ($urandom_range(0, 7) == 0 && (merge_mode != 0 || !outstanding[bit_index])) begin
          next_events[bit_index] = 1'b1;
        end
      end
    end
    event_pulse = next_events;
  end

  // Resets, with the handshake phase seen at each assertion
  int phase_hits [2][2][4];

  function automatic int config_phase();
    return {u_config.request_q, u_config.acknowledge_q};
  endfunction

  function automatic int status_phase();
    return {u_status.request_q, u_status.acknowledge_q};
  endfunction

  task automatic core_reset_mark();
    core_reset_at = $realtime;
    ring_settled  = status_valid && !ring_in_reset;
    if (debug) $display("core reset at %0t", $realtime);
    phase_hits[0][0][config_phase()]++;
    phase_hits[0][1][status_phase()]++;
    foreach (events[i]) begin
      events[i].lossable = 1'b1;
    end
  endtask

  task automatic ring_reset_mark();
    ring_reset_at         = $realtime;
    ring_reset_since_load = 1'b1;
    if (debug) $display("ring reset at %0t", $realtime);
    phase_hits[1][0][config_phase()]++;
    phase_hits[1][1][status_phase()]++;
    // A word already taken may have its pulse cut by the reset
    if (u_status.acknowledge_q) begin
      foreach (events[i]) begin
        if (events[i].time_ns <= status_capture_hold) begin
          events[i].lossable = 1'b1;
        end
      end
    end
  endtask

  task automatic core_reset(input realtime length);
    rst_n          = 1'b0;
    core_in_reset  = 1'b1;
    copy_gap_valid = 1'b0;
    core_reset_mark();
    #(length);
    rst_n         = 1'b1;
    core_in_reset = 1'b0;
    core_release  = $realtime;
    ready_pending = 1'b1;
  endtask

  task automatic ring_reset(input realtime length);
    ring_rst_n     = 1'b0;
    ring_in_reset  = 1'b1;
    copy_gap_valid = 1'b0;
    ring_reset_mark();
    #(length);
    ring_rst_n    = 1'b1;
    ring_in_reset = 1'b0;
    ring_release  = $realtime;
  endtask

  initial begin
    int kind;
    realtime length;
    #0.001;
    bound_ns = 12.0 * ring_ns + 10.0 * clk_ns;
    #(reset_ns);
    fork
      begin
        #(real'($urandom_range(0, 100)) / 100.0 * slow_ns);
        rst_n         = 1'b1;
        core_in_reset = 1'b0;
        core_release  = $realtime;
      end
      begin
        #(real'($urandom_range(0, 100)) / 100.0 * slow_ns);
        ring_rst_n    = 1'b1;
        ring_in_reset = 1'b0;
        ring_release  = $realtime;
      end
    join
    started   = 1'b1;
    events_on = 1'b1;

    for (int step = 0; step < 400; step++) begin
      #(real'($urandom_range(0, 4000)) / 100.0 * slow_ns);
      kind   = $urandom_range(0, 2);
      length = ($urandom_range(0, 3) == 0) ? reset_ns + real'($urandom_range(0, 400)) / 100.0 * slow_ns : reset_ns;
      case (kind)
        0: core_reset(length);
        1: ring_reset(length);
        default: begin
          fork
            core_reset(length);
            begin
              #(real'($urandom_range(0, 200)) / 100.0 * slow_ns);
              ring_reset(length);
            end
          join
        end
      endcase
    end

    events_on = 1'b0;
    #(2.0 * bound_ns);
    if (events.size() != 0) begin
      fail($sformatf("%0d events still pending at the end", events.size()));
    end

    for (int side = 0; side < 2; side++) begin
      for (int crossing = 0; crossing < 2; crossing++) begin
        $display("%s reset, %s crossing: phases (req,ack) 00 %0d, 01 %0d, 10 %0d, 11 %0d",
                 side ? "ring" : "core", crossing ? "status" : "config", phase_hits[side][crossing][0],
                 phase_hits[side][crossing][1], phase_hits[side][crossing][2], phase_hits[side][crossing][3]);
        for (int phase = 0; phase < 4; phase++) begin
          if (phase_hits[side][crossing][phase] == 0) begin
            fail("a handshake phase was never hit by a reset");
          end
        end
      end
    end
    $display("config copies %0d, longest gap %0.1f ns (bound 6 clk + 8 ring_clk = %0.1f ns)", config_copies,
             max_copy_gap, 6.0 * clk_ns + 8.0 * ring_ns);
    $display("first copy after reset release: worst %0.1f ns = %0.1f clk = %0.2f ring_clk cycles (bound %0.1f ns)",
             max_ready, max_ready / clk_ns, max_ready / ring_ns, 9.0 * clk_ns + 8.0 * ring_ns);
    $display("first copy after a core reset alone: worst %0.1f ns = %0.1f clk cycles (bound %0.1f ns)",
             max_ready_alone, max_ready_alone / clk_ns,
             (6.0 * clk_ns > ring_ns + 4.0 * clk_ns) ? 6.0 * clk_ns : ring_ns + 4.0 * clk_ns);
    $display("config words loaded %0d, reported taken %0d, report cut by a ring reset %0d", config_loads,
             copies_reported, reports_lost_by_reset);
    $display("new-copy pulses: config %0d, cut by a core reset %0d, status %0d, cut by a ring reset %0d",
             config_new_pulses, config_new_cut, status_new_pulses, status_new_cut);
    if (copies_reported == 0 || reports_lost_by_reset == 0) begin
      fail("copy reports were not seen both whole and cut by a ring reset");
    end
    $display("events accepted %0d, delivered %0d, dropped by a core or ring reset %0d, again after a ring reset %0d",
             events_accepted, events_delivered, events_lost_by_reset, redeliveries);
    $display("worst event latency %0.1f ns (bound 10 clk + 12 ring_clk = %0.1f ns)", max_event_latency, bound_ns);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
