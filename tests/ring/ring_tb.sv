// Unit testbench of ring_slave and register_file

`timescale 1ns/1ps

module ring_tb;

  parameter int          LANES     = 12;
  localparam logic [11:0] LANE_MASK = 12'((1 << LANES) - 1);
  localparam logic [3:0] RING_NODE = 4'd1;

  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        scan_mode = 1'b0;
  logic        ring_sync_rst_n;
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
  logic        copy_taken = 1'b0;
  logic [4:0]  event_delivered = '0;
  logic        applied_token = 1'b0;
  logic        applied_token_valid = 1'b0;
  logic [5:0]  update_cycles = 6'd0;
  logic        status_valid = 1'b0;
  logic        status_new = 1'b0;

  always #20 ring_clk = !ring_clk;

  reset_sync u_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (ring_sync_rst_n)
  );

  ring_slave #(.RING_NODE(RING_NODE)) u_ring_slave (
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

  register_file #(.LANES(LANES)) u_register_file (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_sync_rst_n),
    .address         (reg_address),
    .write           (reg_write),
    .write_data      (reg_write_data),
    .read_data       (reg_read_data),
    .read_error      (reg_read_error),
    .write_error     (reg_write_error),
    .snapshot        (snapshot),
    .snapshot_valid      (snapshot_valid),
    .copy_taken          (copy_taken),
    .event_delivered     (event_delivered),
    .applied_token       (applied_token),
    .applied_token_valid (applied_token_valid),
    .update_cycles       (update_cycles),
    .status_valid        (status_valid),
    .status_new          (status_new)
  );

  // Reference model
  logic        model_bypass;
  logic        model_pending;
  logic [11:0] model_lane_enable;
  logic [15:0] model_forgetting;
  logic [15:0] model_learn_rate;
  logic [8:0]  model_chirp_length;
  logic [3:0]  model_profile_shift;
  logic [4:0]  model_status;
  int          model_frame;
  logic        model_write;
  logic [3:0]  model_address;
  logic [15:0] model_write_data;
  logic        model_base_token;
  int          model_sync_step;

  logic        expect_valid;
  logic        expect_start;
  logic [15:0] expect_data;
  logic        expect_done_seen;

  int errors = 0;
  int checks = 0;
  int done_frames = 0;
  int error_frames = 0;
  int cut_frames = 0;
  int requests_taken = 0;
  int requests_met = 0;

  task automatic model_reset();
    model_bypass        = 1'b0;
    model_pending       = 1'b0;
    model_lane_enable   = LANE_MASK;
    model_forgetting    = 16'hFF00;
    model_learn_rate    = 16'h8000;
    model_chirp_length  = 9'd256;
    model_profile_shift = 4'd4;
    model_status        = 5'd0;
    model_frame         = 0;
    model_write         = 1'b0;
    model_address       = 4'd0;
    model_base_token    = 1'b0;
    model_sync_step     = 0;
  endtask

  function automatic logic [15:0] model_read(input logic [3:0] address);
    case (address)
      4'd0:    return {14'd0, model_pending, model_bypass};
      4'd1:    return {4'd0, model_lane_enable};
      4'd2:    return model_forgetting;
      4'd3:    return model_learn_rate;
      4'd4:    return {7'd0, model_chirp_length};
      4'd5:    return {12'd0, model_profile_shift};
      4'd6:    return {11'd0, model_status};
      4'd7:    return 16'h4C01;
      4'd8:    return {10'd0, update_cycles};
      default: return 16'h0000;
    endcase
  endfunction

  function automatic logic model_error(input logic write, input logic [3:0] address);
    if (address > 4'd8) begin
      return 1'b1;
    end
    return write && (address == 4'd7 || address == 4'd8);
  endfunction

  // The request flag is raised only once the ring side has seen a copy taken and two status words after it
  function automatic logic model_request_live();
    return model_pending && model_sync_step == 3;
  endfunction

  function automatic logic [59:0] model_snapshot();
    return {model_request_live(), model_profile_shift, model_chirp_length, model_learn_rate, model_forgetting,
            model_lane_enable, model_base_token ^ model_request_live(), model_bypass};
  endfunction

  // One ring_clk edge of the model, from the values before the edge
  task automatic model_step();
    logic [4:0]  clear_bits;
    logic        restart_request;
    logic        request_met;
    clear_bits      = '0;
    restart_request = 1'b0;
    expect_valid     = ring_in_valid;
    expect_start     = ring_in_valid && ring_in_start;
    expect_data      = ring_in_data;
    expect_done_seen = 1'b0;
    if (ring_in_valid && ring_in_start) begin
      if (model_frame != 0) begin
        cut_frames++;
      end
      if (ring_in_data[14:11] == RING_NODE) begin
        model_frame   = 1;
        model_write   = ring_in_data[15];
        model_address = ring_in_data[3:0];
      end else begin
        model_frame = 0;
      end
    end else if (ring_in_valid && model_frame == 1) begin
      if (!model_write && model_address <= 4'd8) begin
        expect_data = model_read(model_address);
      end
      model_write_data = ring_in_data;
      model_frame      = 2;
    end else if (ring_in_valid && model_frame == 2) begin
      expect_data[15] = 1'b1;
      expect_data[14] = model_error(model_write, model_address);
      expect_done_seen = 1'b1;
      done_frames++;
      if (expect_data[14]) begin
        error_frames++;
      end
      if (model_write && !expect_data[14]) begin
        case (model_address)
          4'd0: begin
            model_bypass    = model_write_data[0];
            restart_request = model_write_data[1] && !model_pending;
          end
          4'd1: model_lane_enable = model_write_data[11:0] & LANE_MASK;
          4'd2: model_forgetting = (model_write_data < 16'hE000) ? 16'hE000 : model_write_data;
          4'd3: model_learn_rate = model_write_data;
          4'd4: model_chirp_length = (model_write_data == 0) ? 9'd1 :
                                     (model_write_data > 256) ? 9'd256 : model_write_data[8:0];
          4'd5: model_profile_shift = (model_write_data == 0) ? 4'd1 :
                                      (model_write_data > 8) ? 4'd8 : model_write_data[3:0];
          4'd6: clear_bits = model_write_data[4:0];
          default: ;
        endcase
      end
      model_frame = 0;
    end
    model_status = (model_status & ~clear_bits) | event_delivered;

    // A met request wins over a write in the same cycle, which is then ignored
    request_met = model_pending && model_sync_step == 3 && status_new && applied_token_valid &&
                  applied_token != model_base_token;
    if (request_met) begin
      model_pending    = 1'b0;
      model_base_token = applied_token;
      requests_met++;
    end else if (restart_request) begin
      model_pending = 1'b1;
      requests_taken++;
    end
    if (model_sync_step == 0 && copy_taken) begin
      model_sync_step = 1;
    end else if (model_sync_step > 0 && model_sync_step < 3 && status_new) begin
      model_sync_step++;
    end
  endtask

  // Checker
  always @(posedge ring_clk) begin
    logic in_reset;
    in_reset = !ring_sync_rst_n;
    if (in_reset) begin
      model_reset();
      expect_valid = 1'b0;
      expect_start = 1'b0;
    end else begin
      model_step();
    end
    #1;
    checks++;
    if (ring_out_valid !== expect_valid || ring_out_start !== expect_start ||
        (expect_valid && ring_out_data !== expect_data)) begin
      errors++;
      $display("ERROR %0t out v%0b s%0b %04h, expected v%0b s%0b %04h", $time, ring_out_valid,
               ring_out_start, ring_out_data, expect_valid, expect_start, expect_data);
    end
    if (snapshot !== model_snapshot() || snapshot_valid !== status_valid) begin
      errors++;
      $display("ERROR %0t snapshot %015h, expected %015h", $time, snapshot, model_snapshot());
    end
  end

  // Stimulus
  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_start = $urandom_range(0, 1);
      ring_in_data  = 16'($urandom);
    end
  endtask

  task automatic word(input logic start, input logic [15:0] data, input int max_gap);
    idle($urandom_range(0, max_gap));
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_start = start;
    ring_in_data  = data;
  endtask

  function automatic logic [15:0] header(input logic write, input logic [3:0] node, input logic [3:0] address);
    return {write, node, 7'($urandom), address};
  endfunction

  task automatic access(input logic write, input logic [3:0] address, input logic [15:0] data, input int max_gap);
    word(1'b1, header(write, RING_NODE, address), max_gap);
    word(1'b0, data, max_gap);
    word(1'b0, {2'($urandom), 14'($urandom)}, max_gap);
    idle(1);
  endtask

  // Read data back from the ring output
  logic [15:0] last_data0;
  logic [15:0] last_data1;
  logic        frame_seen;
  int          out_index;
  always @(posedge ring_clk) begin
    if (ring_out_valid && ring_out_start) begin
      out_index = 0;
    end else if (ring_out_valid) begin
      out_index++;
      if (out_index == 1) begin
        last_data0 = ring_out_data;
      end else if (out_index == 2) begin
        last_data1 = ring_out_data;
      end
    end
  end

  task automatic read_check(input logic [3:0] address, input logic [15:0] value, input logic error);
    access(1'b0, address, error ? value : 16'($urandom), 0);
    idle(2);
    if (last_data0 !== value || last_data1[15] !== 1'b1 || last_data1[14] !== error) begin
      errors++;
      $display("ERROR read %0d gave %04h done %0b error %0b, expected %04h error %0b", address, last_data0,
               last_data1[15], last_data1[14], value, error);
    end
  endtask

  // Asserted while the word driven last is still on the input
  task automatic ring_reset(input int cycles);
    #3;
    ring_rst_n = 1'b0;
    repeat (cycles) begin
      @(negedge ring_clk);
      ring_in_valid = 1'($urandom);
      ring_in_start = 1'($urandom);
      ring_in_data  = 16'($urandom);
    end
    #7;
    ring_rst_n = 1'b1;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    repeat (2) @(negedge ring_clk);
  endtask

  // Crossing strobes, one cycle each
  task automatic status_word(input logic token, input logic valid);
    @(negedge ring_clk);
    applied_token       = token;
    applied_token_valid = valid;
    status_new          = 1'b1;
    @(negedge ring_clk);
    status_new = 1'b0;
  endtask

  task automatic copy_report();
    @(negedge ring_clk);
    copy_taken = 1'b1;
    @(negedge ring_clk);
    copy_taken = 1'b0;
  endtask

  task automatic request_check(input logic flag, input logic token);
    @(negedge ring_clk);
    if (snapshot[59] !== flag || snapshot[1] !== token) begin
      errors++;
      $display("ERROR %0t snapshot flag %0b token %0b, expected %0b %0b", $time, snapshot[59], snapshot[1], flag,
               token);
    end
  endtask

  // Events and strobes from the crossings
  logic events_on = 1'b0;
  always @(negedge ring_clk) begin
    if (events_on) begin
      event_delivered = ($urandom_range(0, 3) == 0) ? 5'($urandom) : 5'd0;
      status_new      = $urandom_range(0, 5) == 0;
      copy_taken      = $urandom_range(0, 9) == 0;
      if ($urandom_range(0, 200) == 0) begin
        applied_token_valid = !applied_token_valid;
      end
    end
  end

  // Clamp cases
  logic [15:0] forgetting_values[5] = '{16'h0000, 16'hDFFF, 16'hE000, 16'hE001, 16'hFFFF};
  logic [15:0] length_values[6]     = '{16'd0, 16'd1, 16'd255, 16'd256, 16'd257, 16'hFFFF};
  logic [15:0] shift_values[6]      = '{16'd0, 16'd1, 16'd7, 16'd8, 16'd9, 16'hFFFF};

  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model_reset();
    repeat (5) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);

    // Reset values, id, unknown addresses
    for (int address = 0; address < 9; address++) begin
      read_check(4'(address), model_read(4'(address)), 1'b0);
    end
    for (int address = 9; address < 16; address++) begin
      read_check(4'(address), 16'h5A00 + 16'(address), 1'b1);
    end

    // Writes and read-back, with clamps
    access(1'b1, 4'd1, 16'h0A5F, 2);
    read_check(4'd1, 16'h0A5F & 16'(LANE_MASK), 1'b0);
    access(1'b1, 4'd1, 16'hFFFF, 2);
    read_check(4'd1, 16'(LANE_MASK), 1'b0);
    foreach (forgetting_values[i]) begin
      access(1'b1, 4'd2, forgetting_values[i], 3);
      read_check(4'd2, (forgetting_values[i] < 16'hE000) ? 16'hE000 : forgetting_values[i], 1'b0);
    end
    access(1'b1, 4'd3, 16'h1234, 1);
    read_check(4'd3, 16'h1234, 1'b0);
    foreach (length_values[i]) begin
      access(1'b1, 4'd4, length_values[i], 1);
      read_check(4'd4, (length_values[i] == 0) ? 16'd1 : (length_values[i] > 256) ? 16'd256 : length_values[i],
                 1'b0);
    end
    foreach (shift_values[i]) begin
      access(1'b1, 4'd5, shift_values[i], 1);
      read_check(4'd5, (shift_values[i] == 0) ? 16'd1 : (shift_values[i] > 8) ? 16'd8 : shift_values[i], 1'b0);
    end
    access(1'b1, 4'd0, 16'h0001, 0);
    read_check(4'd0, 16'h0001, 1'b0);

    // Read-only and unknown writes have no effect
    update_cycles = 6'd27;
    access(1'b1, 4'd7, 16'h0000, 0);
    read_check(4'd7, 16'h4C01, 1'b0);
    access(1'b1, 4'd8, 16'h003F, 0);
    read_check(4'd8, 16'd27, 1'b0);
    for (int address = 9; address < 16; address++) begin
      access(1'b1, 4'(address), 16'hFFFF, 1);
    end

    // Status: events set bits, write one clears, an event in the clearing cycle wins
    @(negedge ring_clk);
    event_delivered = 5'b10101;
    @(negedge ring_clk);
    event_delivered = 5'b00010;
    @(negedge ring_clk);
    event_delivered = 5'b00000;
    read_check(4'd6, 16'h0017, 1'b0);
    access(1'b1, 4'd6, 16'h0005, 0);
    read_check(4'd6, 16'h0012, 1'b0);
    word(1'b1, header(1'b1, RING_NODE, 4'd6), 0);
    word(1'b0, 16'h001F, 0);
    word(1'b0, 16'h0000, 0);
    event_delivered = 5'b01000;
    @(negedge ring_clk);
    event_delivered = 5'b00000;
    ring_in_valid = 1'b0;
    read_check(4'd6, 16'h0008, 1'b0);

    // Restart request: no flag until a copy was taken and two status words followed it
    status_valid        = 1'b1;
    applied_token       = 1'b1;
    applied_token_valid = 1'b1;
    idle(3);
    read_check(4'd0, 16'h0001, 1'b0);
    access(1'b1, 4'd0, 16'h0002, 0);
    read_check(4'd0, 16'h0002, 1'b0);
    status_word(1'b1, 1'b1);
    status_word(1'b1, 1'b1);
    request_check(1'b0, 1'b0);
    copy_report();
    status_word(1'b1, 1'b1);
    request_check(1'b0, 1'b0);
    status_word(1'b1, 1'b1);
    request_check(1'b1, 1'b1);
    read_check(4'd0, 16'h0002, 1'b0);

    // Only a valid returned token that differs from the base meets the request
    status_word(1'b1, 1'b0);
    status_word(1'b0, 1'b1);
    idle(3);
    request_check(1'b1, 1'b1);
    access(1'b1, 4'd0, 16'h0003, 0);
    read_check(4'd0, 16'h0003, 1'b0);
    status_word(1'b1, 1'b1);
    request_check(1'b0, 1'b1);
    read_check(4'd0, 16'h0001, 1'b0);
    status_word(1'b0, 1'b1);
    request_check(1'b0, 1'b1);
    read_check(4'd0, 16'h0001, 1'b0);

    // A request written in the cycle in which the previous one is met is ignored
    access(1'b1, 4'd0, 16'h0002, 0);
    request_check(1'b1, 1'b0);
    fork
      begin
        do @(negedge ring_clk); while (!(reg_write && reg_address == 4'd0));
        applied_token = 1'b0;
        status_new    = 1'b1;
        @(negedge ring_clk);
        status_new = 1'b0;
      end
      access(1'b1, 4'd0, 16'h0002, 0);
    join
    request_check(1'b0, 1'b0);
    read_check(4'd0, 16'h0000, 1'b0);

    // A ring reset drops the request and the steps
    access(1'b1, 4'd0, 16'h0002, 0);
    request_check(1'b1, 1'b1);
    ring_reset(4);
    status_valid = 1'b0;
    read_check(4'd0, 16'h0000, 1'b0);
    request_check(1'b0, 1'b0);
    access(1'b1, 4'd0, 16'h0002, 0);
    status_valid  = 1'b1;
    applied_token = 1'b1;
    status_word(1'b1, 1'b1);
    copy_report();
    status_word(1'b1, 1'b1);
    status_word(1'b1, 1'b1);
    request_check(1'b1, 1'b1);
    read_check(4'd0, 16'h0002, 1'b0);
    status_word(1'b0, 1'b1);
    read_check(4'd0, 16'h0002, 1'b0);
    status_word(1'b1, 1'b1);
    request_check(1'b0, 1'b1);
    read_check(4'd0, 16'h0000, 1'b0);
    if (requests_taken != 4 || requests_met != 3) begin
      errors++;
      $display("ERROR %0d requests taken and %0d met in the directed part, expected 4 and 3", requests_taken,
               requests_met);
    end

    // Cut by a new start in place of data0 and of data1
    access(1'b1, 4'd3, 16'h4444, 0);
    word(1'b1, header(1'b1, RING_NODE, 4'd3), 1);
    access(1'b1, 4'd1, 16'h0003, 1);
    read_check(4'd3, 16'h4444, 1'b0);
    word(1'b1, header(1'b1, RING_NODE, 4'd3), 1);
    word(1'b0, 16'h5555, 1);
    access(1'b0, 4'd3, 16'h0000, 1);
    read_check(4'd3, 16'h4444, 1'b0);
    word(1'b1, header(1'b0, RING_NODE, 4'd3), 1);
    word(1'b0, 16'h0000, 1);
    word(1'b1, header(1'b0, 4'd5, 4'd3), 1);
    word(1'b0, 16'h0000, 1);
    word(1'b0, 16'h0000, 1);
    idle(2);

    // Ring reset in each word of a write frame
    for (int position = 0; position < 3; position++) begin
      access(1'b1, 4'd3, 16'h7777, 0);
      word(1'b1, header(1'b1, RING_NODE, 4'd3), 0);
      if (position > 0) begin
        word(1'b0, 16'h1111, 0);
      end
      if (position > 1) begin
        word(1'b0, 16'h0000, 0);
      end
      ring_reset(4);
      word(1'b0, 16'h2222, 0);
      word(1'b0, 16'h0000, 0);
      idle(1);
      read_check(4'd3, 16'h8000, 1'b0);
    end

    // Data words without header, and frames for other nodes
    word(1'b0, 16'h1234, 0);
    word(1'b0, 16'h5678, 3);
    word(1'b0, 16'h9ABC, 0);
    for (int node = 0; node < 16; node++) begin
      if (node != RING_NODE) begin
        word(1'b1, header(1'($urandom), 4'(node), 4'($urandom)), 2);
        word(1'b0, 16'($urandom), 2);
        word(1'b0, 16'($urandom), 2);
        word(1'b0, 16'($urandom), 2);
      end
    end
    idle(2);
    read_check(4'd3, 16'h8000, 1'b0);

    // Random traffic
    events_on = 1'b1;
    for (int frame = 0; frame < 3000; frame++) begin
      int kind;
      kind = $urandom_range(0, 19);
      if (kind < 12) begin
        access(1'($urandom), 4'($urandom_range(0, 10)), 16'($urandom), 3);
      end else if (kind < 14) begin
        word(1'b1, header(1'($urandom), 4'($urandom), 4'($urandom)), 3);
        repeat ($urandom_range(0, 3)) word(1'b0, 16'($urandom), 3);
      end else if (kind < 16) begin
        word(1'b0, 16'($urandom), 3);
      end else if (kind < 19) begin
        word(1'b1, header(1'($urandom), RING_NODE, 4'($urandom_range(0, 9))), 3);
        repeat ($urandom_range(0, 1)) word(1'b0, 16'($urandom), 3);
      end else begin
        word(1'($urandom), 16'($urandom), 1);
        ring_reset($urandom_range(4, 6));
      end
      if ($urandom_range(0, 9) == 0) begin
        applied_token = !applied_token;
      end
    end
    events_on = 1'b0;
    event_delivered = '0;
    status_new = 1'b0;
    copy_taken = 1'b0;
    idle(4);

    // Scan bypass of the reset synchronizer
    scan_mode = 1'b1;
    #1;
    if (ring_sync_rst_n !== ring_rst_n) begin
      errors++;
      $display("ERROR scan_mode does not bypass the reset synchronizer");
    end
    scan_mode = 1'b0;

    $display("ring_tb: %0d checks, %0d frames done, %0d with error, %0d cut, %0d restart requests, %0d met",
             checks, done_frames, error_frames, cut_frames, requests_taken, requests_met);
    if (requests_met < 13) begin
      errors++;
      $display("ERROR too few restart requests met in the random traffic");
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL watchdog");
    $finish;
  end

endmodule
