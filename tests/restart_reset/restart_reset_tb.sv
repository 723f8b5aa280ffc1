`timescale 1ns / 1ps

// RLS restart requests across a reset of one side: directed sweeps and random resets
//
// A restart is counted as a sample bundle of the input stage with sample_restart set, read through the hierarchy.
// The ports give no sound signature: the weights stay at zero for the first samples after a restart, until the
// first gain reaches the lanes, so a second restart within that time leaves the outputs exactly as they are.
module restart_reset_tb;

  localparam real CLK_PERIOD = 6.25;
  localparam real NOMINAL_RING_PERIOD = 40.0;
  localparam int SPACING = 16;
  localparam int READY_CYCLES = 1024;
  localparam logic [3:0] NODE = 4'd1;
  localparam logic [3:0] ADDR_CONTROL = 4'd0;

  // Inputs change this long after a clock edge, so that no drive races with the flops
  localparam real DRIVE_DELAY = 1.0;

  // ports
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

  rasbora_loc #(.LANES(12)) dut (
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

  int error_count = 0;
  bit trace = 1'b0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) begin
      $display("ERROR at %0t: %s", $realtime, message);
    end
  endfunction

  // ---------------------------------------------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------------------------------------------

  // The ring period may change between half periods, which gives no glitch.
  real ring_period = NOMINAL_RING_PERIOD;
  real ring_edge_time = 0.0;
  longint cycle = 0;

  initial begin
    forever begin
      #(CLK_PERIOD / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(7.0);
    forever begin
      #(ring_period / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
  end

  always @(posedge ring_clk) begin
    ring_edge_time = $realtime;
  end

  function automatic real edge_time(longint clock_edge);
    return (real'(clock_edge) - 0.5) * CLK_PERIOD;
  endfunction

  // first clk edge after a time
  function automatic longint edge_after(real moment);
    longint clock_edge;
    clock_edge = longint'($floor(moment / CLK_PERIOD + 0.5)) + 1;
    while (edge_time(clock_edge - 1) > moment) begin
      clock_edge--;
    end
    while (edge_time(clock_edge) <= moment) begin
      clock_edge++;
    end
    return clock_edge;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  task automatic wait_until(real moment);
    if (moment > $realtime) begin
      #(moment - $realtime);
    end
  endtask

  // Copy bounds of the plan (Configuration copy) in ns
  function automatic real copy_bound();
    return 10.0 * CLK_PERIOD + 8.0 * ring_period;
  endfunction

  function automatic real first_copy_bound();
    return 8.0 * ring_period + 9.0 * CLK_PERIOD;
  endfunction

  // Resynchronization after a ring reset
  // The ring side flags no copy until the core has taken a copy made after the reset and two status words have
  // come back since. This bound is the bench's own sum of the handshake figures of the plan (Configuration copy,
  // Status return): the first copy, the ring side's view of its acknowledge (3 Tr) and two status words of
  // 6 Tr + 8 Tc each, with a ring cycle for the last capture.
  function automatic real resync_bound();
    return first_copy_bound() + 3.0 * ring_period + 2.0 * (6.0 * ring_period + 8.0 * CLK_PERIOD) + ring_period;
  endfunction

  // ---------------------------------------------------------------------------------------------------------------
  // Restart monitor
  // ---------------------------------------------------------------------------------------------------------------

  int restart_count = 0;
  real restart_times[$];

  // The bundle lasts one clk cycle, so the falling edge sees each one once.
  always @(negedge clk) begin
    if (dut.u_input_stage.sample_valid === 1'b1 && dut.u_input_stage.sample_restart === 1'b1) begin
      restart_count++;
      restart_times.push_back($realtime);
      if (trace) begin
        $display("trace %0t: restart", $realtime);
      end
      random_restart_seen();
    end
  end

  // Crossing words and the pending bit, only for the trace
  logic pending_seen = 1'b0;

  always @(negedge clk) begin
    if (trace && rst_n && dut.u_config_crossing.capture === 1'b1) begin
      $display("trace %0t: core takes a copy, token %b, request flag %b", $realtime,
               dut.u_config_crossing.hold_q[1], |(dut.u_config_crossing.hold_q >> 59));
    end
  end

  always @(negedge ring_clk) begin
    if (trace && dut.u_status_crossing.capture === 1'b1 && dut.ring_sync_rst_n === 1'b1) begin
      $display("trace %0t: ring side takes a status word, token %b", $realtime,
               dut.u_status_crossing.hold_token_q);
    end
    if (trace && dut.u_register_file.restart_pending_q !== pending_seen) begin
      $display("trace %0t: pending bit %b", $realtime, dut.u_register_file.restart_pending_q);
    end
    pending_seen = dut.u_register_file.restart_pending_q;
  end

  // First copy after a ring reset
  // The ring side loads no copy after a ring reset until the status crossing has delivered a word (Specification,
  // Configuration copy). The check watches the status capture itself, not the valid flag that it sets.
  bit status_taken = 1'b0;

  always @(negedge ring_clk) begin
    if (dut.ring_sync_rst_n !== 1'b1) begin
      status_taken = 1'b0;
    end else begin
      if (dut.u_config_crossing.load_q === 1'b1 && !status_taken) begin
        fail("a copy was loaded after a ring reset before the status crossing delivered a word");
      end
      if (dut.u_status_crossing.capture === 1'b1) begin
        status_taken = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // Sample stream
  // ---------------------------------------------------------------------------------------------------------------

  // Samples on every channel, every SPACING cycles while the stream is on. A chirp_start comes with the first
  // sample driven at or after chirp_from and then with every chirp_every-th sample (0 for none), the second one
  // after chirp_first_gap samples where that is set. With chirp_random the count to the next chirp is random.
  bit stream_on = 1'b0;
  longint next_drive = 0;
  longint last_drive = -1000;
  longint chirp_from = -1;
  int chirp_every = 0;
  int chirp_countdown = -1;
  int chirp_first_gap = 0;
  bit chirp_random = 1'b0;
  int chirp_random_max = 6;
  real chirp_times[$];

  always @(posedge clk) begin : sample_stream
    bit chirp;
    #(DRIVE_DELAY);
    ref_valid <= 1'b0;
    rx_valid <= '0;
    chirp_start <= 1'b0;
    if (stream_on && cycle >= next_drive) begin
      chirp = 1'b0;
      if (chirp_from >= 0 && cycle >= chirp_from) begin
        chirp = 1'b1;
        chirp_from = -1;
      end else if (chirp_countdown == 0) begin
        chirp = 1'b1;
      end
      if (chirp) begin
        chirp_countdown = chirp_random ? $urandom_range(chirp_random_max, 0) : chirp_every - 1;
        if (chirp_first_gap > 0) begin
          chirp_countdown = chirp_first_gap - 1;
          chirp_first_gap = 0;
        end
      end else if (chirp_countdown > 0) begin
        chirp_countdown--;
      end
      ref_valid <= 1'b1;
      ref_data <= $urandom;
      rx_valid <= 12'hFFF;
      for (int channel = 0; channel < 12; channel++) begin
        rx_data[32*channel +: 32] <= $urandom;
      end
      chirp_start <= chirp;
      if (chirp) begin
        chirp_times.push_back(edge_time(cycle + 1));
        random_chirp_driven(edge_time(cycle + 1));
        if (trace) begin
          $display("trace %0t: chirp_start with a sample, taken at %0t", $realtime, edge_time(cycle + 1));
        end
      end
      last_drive = cycle;
      next_drive = cycle + SPACING;
    end
  end

  task automatic stream_start();
    chirp_from = -1;
    chirp_every = 0;
    chirp_countdown = -1;
    chirp_first_gap = 0;
    chirp_random = 1'b0;
    next_drive = cycle + 1;
    stream_on = 1'b1;
  endtask

  // Move the sample grid so that a sample is taken at a given clk edge. Only the gap before the next sample
  // grows (to at most 2 * SPACING - 1 cycles).
  function automatic void aim_sample(longint clock_edge, bit chirp);
    longint drive;
    longint earliest;
    drive = clock_edge - 1;
    earliest = (last_drive + SPACING > cycle + 1) ? last_drive + SPACING : cycle + 1;
    if (drive < earliest) begin
      fail($sformatf("sample at edge %0d cannot be placed", clock_edge));
      return;
    end
    next_drive = drive - SPACING * ((drive - earliest) / SPACING);
    if (chirp) begin
      chirp_from = drive;
    end
  endfunction

  // ---------------------------------------------------------------------------------------------------------------
  // Register ring master
  // ---------------------------------------------------------------------------------------------------------------

  typedef struct packed {
    logic start;
    logic [15:0] data;
  } ring_word_t;

  ring_word_t ring_seen[$];
  real ring_done_time = 0.0;

  // A request of the random run counts from the cycle in which its data1 comes back with done.
  bit request_in_flight = 1'b0;
  bit request_recorded = 1'b0;

  task automatic ring_wait(int edges);
    repeat (edges) @(posedge ring_clk);
    #(DRIVE_DELAY);
  endtask

  task automatic ring_slot(bit valid, bit start, logic [15:0] data);
    ring_in_valid <= valid;
    ring_in_start <= start;
    ring_in_data <= data;
    ring_wait(1);
    if (ring_out_valid === 1'b1) begin
      ring_seen.push_back({ring_out_start, ring_out_data});
      if (ring_seen.size() == 3) begin
        ring_done_time = $realtime;
        if (request_in_flight && ring_out_data[15] && !ring_out_data[14]) begin
          random_request_done($realtime);
          request_recorded = 1'b1;
        end
        request_in_flight = 1'b0;
      end
    end
  endtask

  // One frame; complete says whether all three words came back, done whether data1 came back with done.
  task automatic ring_access(bit write, logic [3:0] address, logic [15:0] value, output logic [15:0] read_value,
                             output bit complete, output bit done);
    logic [15:0] header;
    header = {write, NODE, 7'($urandom), address};
    ring_seen.delete();
    ring_slot(1'b0, 1'b0, 16'h0000);
    ring_slot(1'b1, 1'b1, header);
    ring_slot(1'b1, 1'b0, value);
    ring_slot(1'b1, 1'b0, {2'b00, 14'($urandom)});
    ring_slot(1'b0, 1'b0, 16'h0000);
    ring_slot(1'b0, 1'b0, 16'h0000);
    complete = ring_seen.size() == 3 && ring_seen[0].start && ring_seen[0].data == header;
    done = complete && ring_seen[2].data[15] && !ring_seen[2].data[14];
    read_value = complete ? ring_seen[1].data : 16'h0000;
  endtask

  task automatic ring_write(logic [3:0] address, logic [15:0] value);
    logic [15:0] read_value;
    bit complete;
    bit done;
    ring_access(1'b1, address, value, read_value, complete, done);
    if (!done) begin
      fail($sformatf("write of %h to register %0d came back without done", value, address));
    end
    if (trace) begin
      $display("trace %0t: write of %h done", ring_done_time, value);
    end
  endtask

  task automatic ring_read(logic [3:0] address, output logic [15:0] value);
    bit complete;
    bit done;
    ring_access(1'b0, address, 16'h0000, value, complete, done);
    if (!done) begin
      fail($sformatf("read of register %0d came back without done", address));
    end
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------------------------------------------

  real ring_release_sync_time = 0.0;
  real core_release_time = 0.0;

  // Resets are asserted at a given moment, moved off any ring edge, and released a quarter period after an edge.
  function automatic real off_ring_edge(real moment);
    real phase;
    phase = moment - ring_edge_time;
    while (phase >= ring_period) begin
      phase -= ring_period;
    end
    if (phase < 0.5 || ring_period - phase < 0.5 || (phase > ring_period / 2.0 - 0.5
        && phase < ring_period / 2.0 + 0.5)) begin
      return moment + 1.0;
    end
    return moment;
  endfunction

  task automatic ring_reset_assert_at(real moment);
    wait_until(moment);
    #(off_ring_edge($realtime) - $realtime);
    ring_rst_n = 1'b0;
    random_ring_reset_asserted();
    if (trace) begin
      $display("trace %0t: ring_rst_n low", $realtime);
    end
  endtask

  // Release after the given number of ring edges; the synchronized release comes two edges later.
  task automatic ring_reset_release(int edges);
    repeat (edges) @(posedge ring_clk);
    #(ring_period / 4.0);
    ring_rst_n = 1'b1;
    ring_release_sync_time = ring_edge_time + 2.0 * ring_period;
    random_ring_reset_released(ring_release_sync_time);
    if (trace) begin
      $display("trace %0t: ring_rst_n high, synchronized release due at %0t", $realtime, ring_release_sync_time);
    end
  endtask

  task automatic core_reset_assert_at(real moment);
    wait_until(moment);
    @(posedge clk);
    #(CLK_PERIOD / 4.0);
    rst_n = 1'b0;
    random_core_reset_asserted();
    if (trace) begin
      $display("trace %0t: rst_n low", $realtime);
    end
  endtask

  task automatic core_reset_release(int cycles);
    repeat (cycles) @(posedge clk);
    #(CLK_PERIOD / 4.0);
    rst_n = 1'b1;
    core_release_time = $realtime;
    random_core_reset_released($realtime);
    if (trace) begin
      $display("trace %0t: rst_n high", $realtime);
    end
  endtask

  // Shortest reset: four cycles of the slower clock
  function automatic int ring_reset_edges(int factor);
    return (ring_period >= CLK_PERIOD) ? factor : int'($ceil(factor * CLK_PERIOD / ring_period));
  endfunction

  function automatic int core_reset_cycles(int factor);
    return (ring_period <= CLK_PERIOD) ? factor : int'($ceil(factor * ring_period / CLK_PERIOD));
  endfunction

  // Both sides from reset, with a new ring period, then wait until the core is ready.
  task automatic full_reset(real new_ring_period);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    random_core_reset_asserted();
    random_ring_reset_asserted();
    ring_in_valid <= 1'b0;
    ring_period = new_ring_period;
    repeat (4) @(posedge ring_clk);
    fork
      ring_reset_release(ring_reset_edges(5));
      core_reset_release(core_reset_cycles(5));
    join
    stream_start();
    wait_cycles(READY_CYCLES);
    wait_until(ring_release_sync_time + first_copy_bound() + 256.0 * CLK_PERIOD);
    restart_count = 0;
    restart_times.delete();
    chirp_times.delete();
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Directed sweeps
  // ---------------------------------------------------------------------------------------------------------------

  int points_run = 0;
  int points_failed = 0;

  function automatic void point_result(string label, int seen, int low, int high, string extra);
    string expected;
    points_run++;
    expected = (low == high) ? $sformatf("%0d", low) : $sformatf("%0d to %0d", low, high);
    $display("%s: restarts %0d, expected %s%s", label, seen, expected, extra);
    if (seen < low || seen > high) begin
      points_failed++;
      fail($sformatf("%s: %0d restarts, expected %s", label, seen, expected));
    end
  endfunction

  // Each case also steps a phase against the crossings, to reach the windows where a status word or a copy is in
  // flight. In case A the core side of the status crossing waits out the ring reset and starts again from the
  // release, so the phase there is that of the chirp grid instead.

  // Case A: a ring reset while the core holds a copy with a request. The first chirp_start is taken offset clk
  // edges after the first clk edge that follows the synchronized release, the second one phase samples later
  // (1 to 4, as for a grid of every fourth sample), and then every fourth sample.
  task automatic case_a(int phase, int offset);
    real assert_time;
    real release_sync;
    longint chirp_edge;
    string label;
    string extra;
    label = $sformatf("case A phase %0d offset %0d", phase, offset);
    full_reset(NOMINAL_RING_PERIOD);
    ring_write(ADDR_CONTROL, 16'h0002);
    wait_until(ring_done_time + copy_bound());
    @(posedge ring_clk);
    assert_time = $realtime + ring_period / 4.0;
    release_sync = $realtime + 6.0 * ring_period;
    chirp_edge = edge_after(release_sync) + offset;
    aim_sample(chirp_edge, 1'b1);
    chirp_every = 4;
    chirp_first_gap = phase;
    ring_reset_assert_at(assert_time);
    ring_reset_release(4);
    if (ring_release_sync_time != release_sync) begin
      fail($sformatf("%s: synchronized release at %0t, aimed at %0t", label, ring_release_sync_time, release_sync));
    end
    wait_until(release_sync + 1600.0 * CLK_PERIOD);
    extra = "";
    if (restart_count > 0) begin
      if (restart_times[0] > edge_time(chirp_edge) && restart_times[0] < edge_time(chirp_edge + 3)) begin
        extra = ", held request at the first chirp_start";
      end else begin
        extra = ", first restart not at the first chirp_start";
        fail($sformatf("%s: the first restart came %0.2f ns after the first chirp_start", label,
                       restart_times[0] - edge_time(chirp_edge)));
      end
    end
    point_result(label, restart_count, 0, 1, extra);
  endtask

  // Case B: a ring reset just after a requested restart. The restarting sample is taken 16 + phase clk edges
  // after the copy bound, and the reset is asserted offset clk cycles after it.
  task automatic case_b(int phase, int offset);
    real sample_time;
    string label;
    string extra;
    label = $sformatf("case B phase %0d offset %0d", phase, offset);
    full_reset(NOMINAL_RING_PERIOD);
    ring_write(ADDR_CONTROL, 16'h0002);
    wait_until(ring_done_time + copy_bound());
    aim_sample(edge_after($realtime) + SPACING + phase, 1'b1);
    chirp_every = 0;
    wait (chirp_times.size() == 1);
    sample_time = chirp_times[0];
    ring_reset_assert_at(sample_time + offset * CLK_PERIOD + CLK_PERIOD / 4.0);
    ring_reset_release(4);
    chirp_from = cycle;
    chirp_every = 1;
    wait_until(ring_release_sync_time + 1600.0 * CLK_PERIOD);
    extra = "";
    if (restart_count == 0 || restart_times[0] > sample_time + 3.0 * CLK_PERIOD) begin
      fail($sformatf("%s: the requested restart did not come with its sample", label));
      extra = ", requested restart missing";
    end
    point_result(label, restart_count, 1, 1, extra);
  endtask

  // Case C: a core reset after a completed request, at a slow ring clock. The reset is asserted phase eighths of
  // a status word period after control[1] reads 0.
  task automatic case_c(real period, int phase);
    logic [15:0] value;
    int reads;
    int restarts_before;
    string label;
    label = $sformatf("case C ring_clk %0.0f ns phase %0d", period, phase);
    full_reset(period);
    ring_write(ADDR_CONTROL, 16'h0002);
    wait_until(ring_done_time + copy_bound());
    chirp_from = cycle;
    chirp_every = 0;
    wait (chirp_times.size() == 1);
    reads = 0;
    do begin
      ring_read(ADDR_CONTROL, value);
      reads++;
    end while (value[1] && reads < 40);
    if (value[1]) begin
      fail($sformatf("%s: control[1] still reads 1 after %0d reads", label, reads));
    end
    restarts_before = restart_count;
    core_reset_assert_at($realtime + phase * (6.0 * ring_period + 8.0 * CLK_PERIOD) / 8.0);
    core_reset_release(int'($ceil(4.0 * ring_period / CLK_PERIOD)));
    chirp_from = cycle;
    chirp_every = 3;
    wait_cycles(READY_CYCLES);
    wait_until(core_release_time + READY_CYCLES * CLK_PERIOD + 40.0 * ring_period);
    point_result(label, restart_count, 1, 1, $sformatf(", %0d before the core reset and %0d after it",
                 restarts_before, restart_count - restarts_before));
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Random resets
  // ---------------------------------------------------------------------------------------------------------------

  // Requests accepted by the bench: a write of control[1] = 1 that came back with done after a read of 0.
  // A normal request is due at the first chirp_start taken more than the copy bound after its done (and after the
  // resynchronization that follows a ring reset), and must restart the core there. A ring reset drops a request,
  // but the core may still apply the copy that it holds, once, until the first copy after the reset replaces it.
  // A request that meets a core reset may be met by the core's start without a restart, or applied once at the
  // first chirp_start after the core is ready.
  typedef enum int {REQUEST_NORMAL, REQUEST_CORE_RESET, REQUEST_RING_RESET} request_kind_t;

  typedef struct {
    int number;
    request_kind_t kind;
    real done;
    real due;
    real expiry;
    real restart_time;
    bit open;
  } request_t;

  bit random_on = 1'b0;
  request_t requests[$];
  int request_number = 0;
  real resync_end = 0.0;
  real core_ready_time = 0.0;
  bit core_in_reset = 1'b0;

  int stat_requests = 0;
  int stat_applied = 0;
  int stat_due_checked = 0;
  int stat_core_met = 0;
  int stat_ring_dropped = 0;
  int stat_held_applied = 0;
  int stat_ring_resets = 0;
  int stat_core_resets = 0;
  int stat_both_resets = 0;
  int stat_cut_frames = 0;
  int stat_unchecked = 0;
  int stat_reassigned = 0;
  int stat_periods = 0;
  int stat_fast_periods = 0;
  real worst_apply = 0.0;

  function automatic string kind_name(request_kind_t kind);
    case (kind)
      REQUEST_NORMAL: return "normal";
      REQUEST_CORE_RESET: return "met by a core reset";
      default: return "dropped by a ring reset";
    endcase
  endfunction

  function automatic void random_restart_seen();
    int index;
    if (!random_on) begin
      return;
    end
    expire_requests();
    index = -1;
    foreach (requests[i]) begin
      if (index < 0 && requests[i].open) begin
        index = i;
      end
    end
    if (index < 0) begin
      fail("restart without an outstanding request");
      return;
    end
    requests[index].open = 1'b0;
    requests[index].restart_time = $realtime;
    stat_applied++;
    if (requests[index].kind == REQUEST_RING_RESET) begin
      stat_held_applied++;
    end
    if (requests[index].kind == REQUEST_NORMAL && $realtime - requests[index].done > worst_apply) begin
      worst_apply = $realtime - requests[index].done;
    end
    if (trace) begin
      $display("trace %0t: restart taken by request %0d (%s)", $realtime, requests[index].number,
               kind_name(requests[index].kind));
    end
  endfunction

  // The restart of a due request shows in the sample bundle within three cycles of the chirp_start.
  real chirps_to_check[$];

  function automatic void random_chirp_driven(real taken);
    if (random_on) begin
      chirps_to_check.push_back(taken);
    end
  endfunction

  always @(negedge clk) begin
    while (chirps_to_check.size() > 0 && chirps_to_check[0] + 3.0 * CLK_PERIOD < $realtime) begin
      random_chirp_check(chirps_to_check.pop_front());
    end
  end

  // A restart taken by a request without a duty (met by a core reset or dropped by a ring reset) passes to a
  // normal request that was done before it, so that an ambiguous match never fails a request that was applied.
  function automatic bit reassign_restart(int normal);
    foreach (requests[i]) begin
      if (requests[i].kind != REQUEST_NORMAL && requests[i].restart_time > requests[normal].done) begin
        requests[normal].open = 1'b0;
        requests[normal].restart_time = requests[i].restart_time;
        requests[i].restart_time = -1.0;
        stat_reassigned++;
        if (requests[i].kind == REQUEST_RING_RESET) begin
          stat_held_applied--;
        end
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void random_chirp_check(real chirp_time);
    expire_requests();
    foreach (requests[i]) begin
      if (requests[i].open && requests[i].kind == REQUEST_NORMAL && requests[i].due < chirp_time
          && !reassign_restart(i)) begin
        fail($sformatf("request %0d (done at %0t) not applied at the chirp_start at %0t", requests[i].number,
                       requests[i].done, chirp_time));
        requests[i].open = 1'b0;
      end else if (!requests[i].open && requests[i].kind == REQUEST_NORMAL && requests[i].due < chirp_time) begin
        requests[i].due = 1.0e30;
        stat_due_checked++;
      end else if (requests[i].open && requests[i].kind == REQUEST_CORE_RESET && requests[i].due < chirp_time) begin
        // the core took a copy at ready and has had one chirp_start since
        requests[i].open = 1'b0;
        stat_core_met++;
      end
    end
  endfunction

  // A dropped request whose copy the core may still hold stays open until the first copy after the release.
  function automatic void expire_requests();
    foreach (requests[i]) begin
      if (requests[i].open && requests[i].kind == REQUEST_RING_RESET && requests[i].expiry < $realtime) begin
        requests[i].open = 1'b0;
      end
    end
  endfunction

  function automatic void random_ring_reset_asserted();
    if (!random_on) begin
      return;
    end
    expire_requests();
    foreach (requests[i]) begin
      if (requests[i].open) begin
        if (requests[i].kind != REQUEST_RING_RESET) begin
          stat_ring_dropped++;
        end
        requests[i].kind = REQUEST_RING_RESET;
        requests[i].expiry = 1.0e30;
      end
    end
  endfunction

  function automatic void random_ring_reset_released(real release_sync);
    if (!random_on) begin
      return;
    end
    foreach (requests[i]) begin
      if (requests[i].open && requests[i].kind == REQUEST_RING_RESET && requests[i].expiry > 1.0e29) begin
        requests[i].expiry = release_sync + first_copy_bound() + 4.0 * CLK_PERIOD;
      end
    end
    resync_end = release_sync + resync_bound();
  endfunction

  function automatic void random_core_reset_asserted();
    core_in_reset = 1'b1;
    if (!random_on) begin
      return;
    end
    foreach (requests[i]) begin
      if (requests[i].open && requests[i].kind == REQUEST_NORMAL) begin
        requests[i].kind = REQUEST_CORE_RESET;
        requests[i].due = 1.0e30;
      end
    end
  endfunction

  // A core reset inside the resynchronization after a ring reset moves its end, since the ring side waits for a
  // copy taken after both releases.
  function automatic void random_core_reset_released(real release_time);
    core_in_reset = 1'b0;
    core_ready_time = release_time + READY_CYCLES * CLK_PERIOD;
    if (!random_on) begin
      return;
    end
    if (resync_end > release_time || ring_rst_n !== 1'b1) begin
      resync_end = release_time + resync_bound();
    end
    foreach (requests[i]) begin
      if (requests[i].open && requests[i].kind == REQUEST_CORE_RESET) begin
        requests[i].due = core_ready_time + copy_bound();
      end
    end
  endfunction

  function automatic void random_request_done(real done);
    request_t request;
    request.number = request_number++;
    request.done = done;
    request.open = 1'b1;
    request.expiry = 1.0e30;
    request.restart_time = -1.0;
    if (core_in_reset || done < core_ready_time) begin
      request.kind = REQUEST_CORE_RESET;
      request.due = core_in_reset ? 1.0e30 : core_ready_time + copy_bound();
    end else begin
      request.kind = REQUEST_NORMAL;
      request.due = ((done > resync_end) ? done : resync_end) + copy_bound();
    end
    requests.push_back(request);
    stat_requests++;
    if (trace) begin
      $display("trace %0t: request %0d accepted (%s), due after %0t", done, request.number, kind_name(request.kind),
               request.due);
    end
  endfunction

  // A read of 0 means the ring side holds no request, so an open normal request was lost, and a request that
  // met a core reset was met at the core's start.
  function automatic void random_read_zero(real read_time);
    foreach (requests[i]) begin
      if (requests[i].open && requests[i].done < read_time) begin
        if (requests[i].kind == REQUEST_NORMAL) begin
          fail($sformatf("request %0d (done at %0t) reads as cleared without a restart", requests[i].number,
                         requests[i].done));
          requests[i].open = 1'b0;
        end else if (requests[i].kind == REQUEST_CORE_RESET) begin
          requests[i].open = 1'b0;
          stat_core_met++;
        end
      end
    end
  endfunction

  function automatic real random_ring_period();
    int pick;
    real period;
    pick = $urandom_range(99, 0);
    if (pick < 8) begin
      period = 5.0;
    end else if (pick < 12) begin
      period = 4.1;
    end else if (pick < 22) begin
      period = 40.0;
    end else begin
      period = 40.0 + $urandom_range(3600, 0) / 10.0;
    end
    stat_periods++;
    if (period < CLK_PERIOD) begin
      stat_fast_periods++;
    end
    return period;
  endfunction

  // A request: read control and write the request only when it reads 0. A ring reset may cut the frames.
  task automatic random_request();
    logic [15:0] value;
    bit complete;
    bit done;
    real read_time;
    ring_access(1'b0, ADDR_CONTROL, 16'h0000, value, complete, done);
    read_time = ring_done_time;
    if (!done) begin
      stat_cut_frames++;
      return;
    end
    if (value[1]) begin
      return;
    end
    random_read_zero(read_time);
    request_in_flight = 1'b1;
    request_recorded = 1'b0;
    ring_access(1'b1, ADDR_CONTROL, 16'h0002, value, complete, done);
    request_in_flight = 1'b0;
    if (!done && request_recorded) begin
      fail("request recorded from a frame that did not come back complete");
    end
    if (!done) begin
      // The write may have taken effect just before a ring reset cut the frame, so it counts as dropped.
      stat_cut_frames++;
      random_request_done($realtime);
      requests[$].kind = REQUEST_RING_RESET;
      requests[$].expiry = (ring_rst_n === 1'b1) ? ring_release_sync_time + first_copy_bound() + 4.0 * CLK_PERIOD
                                                 : 1.0e30;
    end
  endtask

  // A new period is taken while the ring side is held, and the reset then lasts four cycles of the slower of the
  // old and new periods and the clk period.
  task automatic random_ring_reset(bit new_period);
    int hold;
    real old_period;
    ring_reset_assert_at($realtime + $urandom_range(40, 0));
    old_period = ring_period;
    if (new_period) begin
      ring_period = random_ring_period();
    end
    hold = ring_reset_edges($urandom_range(8, 4));
    if (hold < int'($ceil(4.0 * old_period / ring_period))) begin
      hold = int'($ceil(4.0 * old_period / ring_period));
    end
    ring_reset_release(hold);
    stat_ring_resets++;
  endtask

  task automatic random_core_reset();
    core_reset_assert_at($realtime + $urandom_range(40, 0));
    core_reset_release(core_reset_cycles($urandom_range(8, 4)));
    stat_core_resets++;
  endtask

  task automatic random_both_resets();
    int lead;
    lead = $urandom_range(3, 0);
    fork
      begin
        if (lead == 1) begin
          wait_cycles($urandom_range(60, 1));
        end
        random_ring_reset(1'b1);
      end
      begin
        if (lead == 2) begin
          wait_cycles($urandom_range(60, 1));
        end
        // the core reset covers four cycles of the slowest ring clock that the ring reset may pick
        core_reset_assert_at($realtime);
        core_reset_release(core_reset_cycles(4) + $urandom_range(300, 257));
      end
    join
    stat_both_resets++;
  endtask

  task automatic run_random(int actions);
    int pick;
    real final_time;
    random_on = 1'b1;
    full_reset(random_ring_period());
    resync_end = ring_release_sync_time + resync_bound();
    chirp_random = 1'b1;
    chirp_countdown = $urandom_range(chirp_random_max, 0);
    $display("random run: ring_clk %0.1f ns at the start", ring_period);
    for (int action = 0; action < actions; action++) begin
      pick = $urandom_range(99, 0);
      if (trace) begin
        $display("trace %0t: action %0d pick %0d ring_clk %0.1f ns", $realtime, action, pick, ring_period);
      end
      if (pick < 40) begin
        random_request();
      end else if (pick < 48) begin
        fork
          random_request();
          begin
            wait_cycles($urandom_range(200, 0));
            random_core_reset();
          end
        join
      end else if (pick < 56) begin
        fork
          random_request();
          begin
            #($urandom_range(8, 0) * ring_period);
            random_ring_reset($urandom_range(1, 0));
          end
        join
      end else if (pick < 64) begin
        random_ring_reset($urandom_range(1, 0));
      end else if (pick < 71) begin
        random_core_reset();
      end else if (pick < 77) begin
        random_both_resets();
      end else begin
        wait_cycles($urandom_range(1500, 10));
      end
    end

    // let every open request reach a chirp_start after its due time
    final_time = $realtime + READY_CYCLES * CLK_PERIOD + resync_bound() + copy_bound();
    foreach (requests[i]) begin
      if (requests[i].open && requests[i].due < 1.0e29 && requests[i].due + 2000.0 * CLK_PERIOD > final_time) begin
        final_time = requests[i].due + 2000.0 * CLK_PERIOD;
      end
    end
    wait_until(final_time);
    foreach (requests[i]) begin
      if (requests[i].open && requests[i].kind == REQUEST_NORMAL) begin
        stat_unchecked++;
      end
    end
    random_on = 1'b0;
    $display("random run: %0d requests, %0d restarts, %0d applied at a due chirp_start, %0d met by a core reset,",
             stat_requests, restart_count, stat_due_checked, stat_core_met);
    $display("random run: %0d dropped by a ring reset (%0d of them applied from the held copy), %0d cut frames,",
             stat_ring_dropped, stat_held_applied, stat_cut_frames);
    $display("random run: %0d ring resets, %0d core resets, %0d both, %0d requests left unchecked,",
             stat_ring_resets, stat_core_resets, stat_both_resets, stat_unchecked);
    $display("random run: %0d ring periods picked, %0d of them faster than clk, %0d restarts matched again",
             stat_periods, stat_fast_periods, stat_reassigned);
    $display("random run: longest time from a done to its restart %0.1f ns, %0.1f us simulated", worst_apply,
             $realtime / 1000.0);
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------------------------------------------

  real watchdog_us = 40000.0;

  initial begin : watchdog
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : main
    string test_name;
    string case_name;
    int unsigned seed;
    int first;
    int last;
    int only_phase;
    int actions;
    real periods[5] = '{400.0, 40.0, 240.0, 280.0, 320.0};

    test_name = "sweep";
    case_name = "ABC";
    seed = 1;
    actions = 400;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("actions=%d", actions));
    trace = $test$plusargs("trace");
    $timeformat(-9, 3, " ns", 0);
    void'($urandom(seed));

    if (test_name == "sweep") begin
      for (int i = 0; i < case_name.len(); i++) begin
        first = 0;
        last = (case_name[i] == "A") ? 100 : 110;
        void'($value$plusargs("first=%d", first));
        void'($value$plusargs("last=%d", last));
        if (case_name[i] == "A") begin
          for (int phase = 1; phase <= 4; phase++) begin
            if (!$value$plusargs("phase=%d", only_phase) || only_phase == phase) begin
              for (int offset = first; offset <= last; offset += 2) begin
                case_a(phase, offset);
              end
            end
          end
        end else if (case_name[i] == "B") begin
          for (int phase = 0; phase < 39; phase += 3) begin
            if (!$value$plusargs("phase=%d", only_phase) || only_phase == phase) begin
              for (int offset = first; offset <= last; offset += 3) begin
                case_b(phase, offset);
              end
            end
          end
        end else if (case_name[i] == "C") begin
          foreach (periods[p]) begin
            for (int phase = 0; phase < 8; phase++) begin
              if (!$value$plusargs("phase=%d", only_phase) || only_phase == phase) begin
                case_c(periods[p], phase);
              end
            end
          end
        end
      end
      $display("%0d sweep points, %0d failed", points_run, points_failed);
    end else if (test_name == "random") begin
      $display("random run: seed %0d, %0d actions", seed, actions);
      run_random(actions);
    end else begin
      fail({"unknown test ", test_name});
    end

    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
