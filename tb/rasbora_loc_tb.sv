`timescale 1ns / 1ps

// Vector files written by the model
package rasbora_loc_vectors;

  typedef string token_queue[$];

  class VectorItem;
    byte kind;
    int line_number;
    logic [3:0] address;
    logic [15:0] value;
    bit chirp_start;
    bit chirp_cal;
    logic [11:0] rx_mask;
    logic [11:0] out_mask;
    logic [31:0] reference;
    logic [383:0] rx_words;
    logic [383:0] expect_words;
    bit sent_early;
  endclass

  class VectorFile;
    VectorItem items[$];
    int bad_lines;
    int end_status = -1;

    static function token_queue split(string line);
      token_queue tokens;
      int first;
      byte character;
      bit blank;
      first = -1;
      for (int i = 0; i <= line.len(); i++) begin
        character = (i < line.len()) ? line.getc(i) : 8'd32;
        blank = character == 8'd32 || character == 8'd9 || character == 8'd10 || character == 8'd13;
        if (!blank && first < 0) begin
          first = i;
        end
        if (blank && first >= 0) begin
          tokens.push_back(line.substr(first, i - 1));
          first = -1;
        end
      end
      return tokens;
    endfunction

    function void parse_line(string line, int number);
      token_queue tokens;
      VectorItem item;
      string body;
      int hash;
      int value;
      hash = -1;
      for (int i = 0; i < line.len(); i++) begin
        if (hash < 0 && line.getc(i) == "#") begin
          hash = i;
        end
      end
      body = line;
      if (hash >= 0) begin
        if ($sscanf(line.substr(hash + 1, line.len() - 1), " status at the end: %h", value) == 1) begin
          end_status = value;
        end
        body = (hash > 0) ? line.substr(0, hash - 1) : "";
      end
      tokens = split(body);
      if (tokens.size() == 0) begin
        return;
      end
      item = new();
      item.line_number = number;
      item.kind = tokens[0].getc(0);
      if ((tokens[0] == "C" || tokens[0] == "W") && tokens.size() == 3) begin
        item.address = tokens[1].atohex();
        item.value = tokens[2].atohex();
      end else if ((tokens[0] == "R" || tokens[0] == "Q") && tokens.size() == 1) begin
        item.address = 0;
      end else if (tokens[0] == "S" && tokens.size() == 30) begin
        item.chirp_start = tokens[1].atohex() != 0;
        item.chirp_cal = tokens[2].atohex() != 0;
        item.rx_mask = tokens[3].atohex();
        item.out_mask = tokens[4].atohex();
        item.reference = tokens[5].atohex();
        for (int c = 0; c < 12; c++) begin
          item.rx_words[32*c +: 32] = tokens[6 + c].atohex();
          item.expect_words[32*c +: 32] = tokens[18 + c].atohex();
        end
      end else begin
        bad_lines++;
        return;
      end
      items.push_back(item);
    endfunction

    function bit load(string file_path);
      int descriptor;
      int number;
      string line;
      descriptor = $fopen(file_path, "r");
      if (descriptor == 0) begin
        return 0;
      end
      number = 0;
      while ($fgets(line, descriptor) > 0) begin
        number++;
        parse_line(line, number);
      end
      $fclose(descriptor);
      return 1;
    endfunction
  endclass

endpackage

// Self-checking testbench of rasbora_loc at its ports
module rasbora_loc_tb;
  import rasbora_loc_vectors::*;

  localparam int CHANNELS = 12;
  localparam int MIN_SPACING = 16;
  localparam int MAX_LATENCY = 14;
  localparam logic [3:0] NODE = 4'd1;
  localparam logic [15:0] ID_VALUE = 16'h4C01;

  // Waits in clk cycles. A write reaches the core within 62 cycles of its done and an event reaches status within 87,
  // while the vector files ask for 2000 cycles after a write.
  localparam int READY_CYCLES = 1024;
  localparam int APPLY_CYCLES = 2000;
  localparam int COPY_CYCLES = 62;
  localparam int STATUS_CYCLES = 88;

  // Either reset must be held for four cycles of the slower clock.
  localparam int CORE_RESET_CYCLES = 26;
  localparam int RING_RESET_CYCLES = 4;
  localparam real RING_PERIOD = 40.0;

  // Inputs change this long after a clock edge. A process that resumes at the edge and drives there races with the
  // flops in one of our simulators, so no drive is made at an edge.
  localparam real DRIVE_DELAY = 1.0;

  // The reset synchronizers release after two edges, so registers behind them take their first input on the third
  // edge after the reset port rises.
  localparam int FIRST_ACTIVE_EDGE = 3;

  // register addresses
  localparam logic [3:0] ADDR_CONTROL = 4'd0;
  localparam logic [3:0] ADDR_LANE_ENABLE = 4'd1;
  localparam logic [3:0] ADDR_FORGETTING = 4'd2;
  localparam logic [3:0] ADDR_LEARN_RATE = 4'd3;
  localparam logic [3:0] ADDR_CHIRP_LENGTH = 4'd4;
  localparam logic [3:0] ADDR_PROFILE_SHIFT = 4'd5;
  localparam logic [3:0] ADDR_STATUS = 4'd6;
  localparam logic [3:0] ADDR_ID = 4'd7;
  localparam logic [3:0] ADDR_UPDATE_CYCLES = 4'd8;

  // status bits
  localparam logic [4:0] STATUS_SPACING = 5'b00001;
  localparam logic [4:0] STATUS_ALIGNMENT = 5'b00010;
  localparam logic [4:0] STATUS_SATURATION = 5'b00100;
  localparam logic [4:0] STATUS_RLS_BOUND = 5'b01000;
  localparam logic [4:0] STATUS_DROPPED = 5'b10000;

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
  logic bus_in_valid = 1'b0;
  logic bus_in_last = 1'b0;
  logic [255:0] bus_in_data = '0;
  wire bus_out_valid;
  wire bus_out_last;
  wire [255:0] bus_out_data;
  logic ring_in_valid = 1'b0;
  logic ring_in_start = 1'b0;
  logic [15:0] ring_in_data = '0;
  wire ring_out_valid;
  wire ring_out_start;
  wire [15:0] ring_out_data;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [16:0] scan_in = '0;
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
    .bus_in_valid(bus_in_valid),
    .bus_in_last(bus_in_last),
    .bus_in_data(bus_in_data),
    .bus_out_valid(bus_out_valid),
    .bus_out_last(bus_out_last),
    .bus_out_data(bus_out_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_start(ring_in_start),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_start(ring_out_start),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  real period_ns = 6.25;
  real ring_phase_ns = 7.0;
  int unsigned seed = 1;
  string test_name = "workload";
  string case_folder = "tests/cases";

  // error reporting
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 30) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endfunction

  // cycle counts
  longint cycle = 0;
  int core_up_edges = 0;
  int ring_up_edges = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    core_up_edges <= (rst_n === 1'b1) ? core_up_edges + 1 : 0;
  end

  always @(posedge ring_clk) begin
    ring_up_edges <= (ring_rst_n === 1'b1) ? ring_up_edges + 1 : 0;
  end

  // ---------------------------------------------------------------------------------------------------------------
  // Pass-through bus
  // ---------------------------------------------------------------------------------------------------------------

  bit bus_checking = 1'b0;
  int bus_transfers = 0;
  logic bus_valid_history [2] = '{1'b0, 1'b0};
  logic bus_last_history [2] = '{1'b0, 1'b0};
  logic [255:0] bus_data_history [2];
  int bus_up_history [2] = '{0, 0};

  always @(posedge clk) begin : bus_driver
    bus_in_valid <= ($urandom % 4) != 0;
    bus_in_last <= ($urandom % 8) == 0;
    for (int word = 0; word < 8; word++) begin
      bus_in_data[32*word +: 32] <= $urandom;
    end
  end

  always @(posedge clk) begin : bus_checker
    int up_now;
    logic expect_valid;
    up_now = (rst_n === 1'b1) ? core_up_edges + 1 : 0;
    expect_valid = 1'b0;
    if (up_now >= 1 && bus_up_history[0] >= FIRST_ACTIVE_EDGE && bus_up_history[1] >= FIRST_ACTIVE_EDGE) begin
      expect_valid = bus_valid_history[1];
    end

    if (bus_checking) begin
      if ($isunknown({bus_out_valid, bus_out_last})) begin
        fail("bus_out_valid or bus_out_last unknown");
      end else if (bus_out_valid !== expect_valid) begin
        fail($sformatf("bus_out_valid is %b, expected %b", bus_out_valid, expect_valid));
      end else if (expect_valid && bus_out_last !== bus_last_history[1]) begin
        fail("bus_out_last differs from bus_in_last two cycles before");
      end else if (expect_valid && bus_out_data !== bus_data_history[1]) begin
        fail("bus_out_data differs from bus_in_data two cycles before");
      end
      if (expect_valid) begin
        bus_transfers++;
      end
    end
    bus_valid_history[1] = bus_valid_history[0];
    bus_last_history[1] = bus_last_history[0];
    bus_data_history[1] = bus_data_history[0];
    bus_up_history[1] = bus_up_history[0];
    bus_valid_history[0] = bus_in_valid;
    bus_last_history[0] = bus_in_last;
    bus_data_history[0] = bus_in_data;
    bus_up_history[0] = up_now;
  end

  // ---------------------------------------------------------------------------------------------------------------
  // Sample scoreboard
  // ---------------------------------------------------------------------------------------------------------------

  typedef struct packed {
    logic [31:0] data;
    logic [31:0] input_word;
    logic [63:0] cycle;
    logic [31:0] sample;
    logic check;
    logic optional;
    logic sustained;
  } expect_t;

  // tags travel with the sample ports and tell the scoreboard what the sample must give
  logic tag_valid = 1'b0;
  logic [11:0] tag_mask = '0;
  logic [11:0] tag_optional = '0;
  logic [383:0] tag_expect = '0;
  logic tag_check = 1'b1;
  logic tag_sustained = 1'b0;
  int tag_sample = 0;

  expect_t expect_queue [CHANNELS][$];
  int optional_count [CHANNELS];
  int optional_flips [CHANNELS];
  bit optional_last [CHANNELS];
  int latency_of [CHANNELS];
  longint last_out_cycle [CHANNELS];
  int last_out_sample [CHANNELS];
  int latency_worst = 0;
  int gap_worst = 0;
  int outputs_checked = 0;
  bit scoreboard_on = 1'b0;

  initial begin
    for (int c = 0; c < CHANNELS; c++) begin
      latency_of[c] = -1;
      last_out_sample[c] = -10;
      last_out_cycle[c] = 0;
    end
  end

  // samples that may or may not give an output must switch at most once within a trial
  function automatic void log_optional(int c, bit given);
    if (optional_count[c] > 0 && given != optional_last[c]) begin
      optional_flips[c]++;
    end
    optional_last[c] = given;
    optional_count[c]++;
  endfunction

  function automatic void check_channel(int c);
    expect_t entry;
    longint due;
    int latency;
    logic [31:0] got;

    // optional samples that passed their output cycle gave no output
    while (expect_queue[c].size() > 0 && expect_queue[c][0].optional && latency_of[c] >= 0) begin
      entry = expect_queue[c][0];
      due = longint'(entry.cycle) + latency_of[c];
      if (cycle < due || (cycle == due && out_valid[c] === 1'b1)) begin
        break;
      end
      log_optional(c, 1'b0);
      void'(expect_queue[c].pop_front());
    end

    got = out_data[32*c +: 32];
    if (out_valid[c] === 1'b1) begin
      if (expect_queue[c].size() == 0) begin
        fail($sformatf("unexpected out_valid on channel %0d", c));
        return;
      end
      entry = expect_queue[c][0];
      void'(expect_queue[c].pop_front());
      latency = int'(cycle - longint'(entry.cycle));
      if (entry.optional) begin
        log_optional(c, 1'b1);
      end
      if (latency_of[c] < 0) begin
        latency_of[c] = latency;
      end else if (latency != latency_of[c]) begin
        fail($sformatf("channel %0d sample %0d: latency %0d, earlier %0d", c, entry.sample, latency, latency_of[c]));
      end
      if (latency > MAX_LATENCY) begin
        fail($sformatf("channel %0d: latency %0d over the limit", c, latency));
      end
      if (latency > latency_worst) begin
        latency_worst = latency;
      end
      if (entry.check && got !== entry.data) begin
        fail($sformatf("channel %0d sample %0d: out_data %h, expected %h, input %h", c, entry.sample, got, entry.data,
                       entry.input_word));
      end
      if (entry.sustained && last_out_sample[c] == int'(entry.sample) - 1) begin
        if (int'(cycle - last_out_cycle[c]) > gap_worst) begin
          gap_worst = int'(cycle - last_out_cycle[c]);
        end
      end
      last_out_cycle[c] = cycle;
      last_out_sample[c] = entry.sample;
      outputs_checked++;
    end else if (out_valid[c] !== 1'b0) begin
      fail($sformatf("out_valid[%0d] unknown", c));
    end else if (expect_queue[c].size() > 0 && !expect_queue[c][0].optional) begin
      entry = expect_queue[c][0];
      due = longint'(entry.cycle) + ((latency_of[c] >= 0) ? latency_of[c] : MAX_LATENCY);
      if (cycle >= due) begin
        fail($sformatf("channel %0d sample %0d: no output", c, entry.sample));
        void'(expect_queue[c].pop_front());
      end
    end
  endfunction

  function automatic void push_expected(int c);
    expect_t entry;
    if (tag_mask[c] || tag_optional[c]) begin
      entry.data = tag_expect[32*c +: 32];
      entry.input_word = rx_data[32*c +: 32];
      entry.cycle = cycle;
      entry.sample = tag_sample;
      entry.check = tag_check;
      entry.optional = tag_optional[c] && !tag_mask[c];
      entry.sustained = tag_sustained;
      expect_queue[c].push_back(entry);
    end
  endfunction

  always @(posedge clk) begin : output_monitor
    if (scoreboard_on) begin
      if (rst_n !== 1'b1) begin
        for (int c = 0; c < CHANNELS; c++) begin
          expect_queue[c].delete();
        end
        if (out_valid !== '0) begin
          fail("out_valid during core reset");
        end
      end else begin
        for (int c = 0; c < CHANNELS; c++) begin
          check_channel(c);
        end
        if (tag_valid) begin
          for (int c = 0; c < CHANNELS; c++) begin
            push_expected(c);
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // Sample driver
  // ---------------------------------------------------------------------------------------------------------------

  int spacing = MIN_SPACING;
  bit wide_spacing = 1'b0;
  longint last_accept_cycle = -100000;
  int sample_number = 0;

  // configuration that the core applied at the last chirp_start, as far as the bench knows it
  logic [11:0] applied_enable = 12'hFFF;
  bit applied_bypass = 1'b0;
  int applied_length = 256;
  int applied_shift = 4;

  // status flags that the bench caused since the last clear
  logic [4:0] status_caused = '0;

  // profiles as the bench knows them, for traffic with a zero reference
  logic [31:0] profile_bin [CHANNELS][256];
  int profile_position = 0;
  bit profile_calibrating = 1'b0;
  int zero_reference_run = 0;

  task automatic next_cycle();
    @(posedge clk);
    #(DRIVE_DELAY);
    ref_valid <= 1'b0;
    rx_valid <= '0;
    chirp_start <= 1'b0;
    chirp_cal <= 1'b0;
    tag_valid <= 1'b0;
    tag_mask <= '0;
    tag_optional <= '0;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) next_cycle();
  endtask

  task automatic drive_sample(logic [31:0] reference, logic [11:0] rx_mask, logic [383:0] rx_words, bit start,
                              bit cal, logic [11:0] out_mask, logic [11:0] optional_mask, logic [383:0] expect_words,
                              bit check);
    if (wide_spacing) begin
      spacing = $urandom_range(3 * MIN_SPACING, 2 * MIN_SPACING);
    end
    while (cycle - last_accept_cycle < spacing) begin
      next_cycle();
    end
    if (start) begin
      apply_shadow();
    end
    if ((applied_enable & ~rx_mask) != 0) begin
      status_caused |= STATUS_ALIGNMENT;
    end
    ref_valid <= 1'b1;
    ref_data <= reference;
    rx_valid <= rx_mask;
    rx_data <= rx_words;
    chirp_start <= start;
    chirp_cal <= cal;
    tag_valid <= 1'b1;
    tag_mask <= out_mask;
    tag_optional <= optional_mask;
    tag_expect <= expect_words;
    tag_check <= check;
    tag_sustained <= (cycle - last_accept_cycle == spacing);
    tag_sample <= sample_number;
    last_accept_cycle = cycle;
    sample_number++;
    next_cycle();
  endtask

  // a reference sample that the core must drop
  task automatic drive_dropped(logic [11:0] rx_mask, bit start);
    ref_valid <= 1'b1;
    ref_data <= $urandom;
    rx_valid <= rx_mask;
    for (int c = 0; c < CHANNELS; c++) begin
      rx_data[32*c +: 32] <= $urandom;
    end
    chirp_start <= start;
    next_cycle();
  endtask

  task automatic drive_chirp_start(bit cal);
    apply_shadow();
    chirp_start <= 1'b1;
    chirp_cal <= cal;
    next_cycle();
  endtask

  // wait for every expected output and check that none is left over
  task automatic drain();
    expect_t entry;
    wait_cycles(MAX_LATENCY + 4);
    for (int c = 0; c < CHANNELS; c++) begin
      while (expect_queue[c].size() > 0) begin
        entry = expect_queue[c][0];
        void'(expect_queue[c].pop_front());
        if (entry.optional) begin
          log_optional(c, 1'b0);
        end else begin
          fail($sformatf("channel %0d sample %0d: no output after the traffic", c, entry.sample));
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Register ring: shadow registers and word monitor
  // ---------------------------------------------------------------------------------------------------------------

  logic [15:0] shadow [16];
  bit ring_monitor_on = 1'b0;

  function automatic void shadow_reset();
    for (int address = 0; address < 16; address++) begin
      shadow[address] = '0;
    end
    shadow[ADDR_LANE_ENABLE] = 16'h0FFF;
    shadow[ADDR_FORGETTING] = 16'hFF00;
    shadow[ADDR_LEARN_RATE] = 16'h8000;
    shadow[ADDR_CHIRP_LENGTH] = 16'd256;
    shadow[ADDR_PROFILE_SHIFT] = 16'd4;
    shadow[ADDR_ID] = ID_VALUE;
  endfunction

  function automatic bit is_error(logic [15:0] header);
    return header[3:0] > ADDR_UPDATE_CYCLES || (header[15] && (header[3:0] == ADDR_ID || header[3:0] == ADDR_UPDATE_CYCLES));
  endfunction

  function automatic void shadow_write(logic [3:0] address, logic [15:0] value);
    case (address)
      ADDR_CONTROL: shadow[address][0] = value[0];
      ADDR_LANE_ENABLE: shadow[address] = value & 16'h0FFF;
      ADDR_FORGETTING: shadow[address] = (value < 16'hE000) ? 16'hE000 : value;
      ADDR_LEARN_RATE: shadow[address] = value;
      ADDR_CHIRP_LENGTH: shadow[address] = (value == 0) ? 16'd1 : (value > 16'd256) ? 16'd256 : value;
      ADDR_PROFILE_SHIFT: shadow[address] = (value == 0) ? 16'd1 : (value > 16'd8) ? 16'd8 : value;
      default: begin
      end
    endcase
  endfunction

  // Read bits that depend on core timing (restart pending, status, update_cycles) are checked by the tests.
  function automatic logic [15:0] read_mask(logic [3:0] address);
    case (address)
      ADDR_CONTROL: return 16'hFFFD;
      ADDR_STATUS: return 16'hFFE0;
      ADDR_UPDATE_CYCLES: return 16'hFFC0;
      default: return 16'hFFFF;
    endcase
  endfunction

  function automatic bit shadow_at_reset();
    return shadow[ADDR_CONTROL][0] == 1'b0 && shadow[ADDR_LANE_ENABLE] == 16'h0FFF && shadow[ADDR_FORGETTING] == 16'hFF00
           && shadow[ADDR_LEARN_RATE] == 16'h8000 && shadow[ADDR_CHIRP_LENGTH] == 16'd256
           && shadow[ADDR_PROFILE_SHIFT] == 16'd4;
  endfunction

  function automatic void apply_shadow();
    applied_enable = shadow[ADDR_LANE_ENABLE][11:0];
    applied_bypass = shadow[ADDR_CONTROL][0];
    applied_length = shadow[ADDR_CHIRP_LENGTH];
    applied_shift = shadow[ADDR_PROFILE_SHIFT];
  endfunction

  initial begin
    shadow_reset();
  end

  // prediction of the word that leaves at the next edge
  logic predict_valid = 1'b0;
  logic predict_start = 1'b0;
  logic [15:0] predict_data = '0;
  logic [15:0] predict_mask = '0;
  int frame_state = 0;
  logic [15:0] frame_header = '0;
  logic [15:0] frame_data0 = '0;

  always @(posedge ring_clk) begin : ring_monitor
    int up_now;
    up_now = (ring_rst_n === 1'b1) ? ring_up_edges + 1 : 0;

    // forwarded word
    if (ring_monitor_on) begin
      if ($isunknown(ring_out_valid)) begin
        fail("ring_out_valid unknown");
      end else if (up_now == 0 && ring_out_valid) begin
        fail("ring_out_valid during ring reset");
      end else if (up_now > 0 && predict_valid) begin
        if (ring_out_valid !== 1'b1 || ring_out_start !== predict_start) begin
          fail($sformatf("ring word %h not forwarded as expected", predict_data));
        end else if (((ring_out_data ^ predict_data) & predict_mask) !== 16'h0000) begin
          fail($sformatf("ring word %h forwarded, expected %h", ring_out_data, predict_data));
        end
      end else if (up_now > 0 && ring_out_valid) begin
        fail("ring_out_valid without an input word");
      end
    end

    // input word
    predict_valid = 1'b0;
    if (up_now < FIRST_ACTIVE_EDGE) begin
      frame_state = 0;
      if (up_now == 0) begin
        shadow_reset();
      end
    end else if (ring_in_valid === 1'b1) begin
      predict_valid = 1'b1;
      predict_start = ring_in_start;
      predict_data = ring_in_data;
      predict_mask = 16'hFFFF;
      if (ring_in_start) begin
        frame_header = ring_in_data;
        frame_state = (ring_in_data[14:11] == NODE) ? 1 : 0;
      end else if (frame_state == 1) begin
        frame_data0 = ring_in_data;
        if (!frame_header[15] && frame_header[3:0] <= ADDR_UPDATE_CYCLES) begin
          predict_data = shadow[frame_header[3:0]];
          predict_mask = read_mask(frame_header[3:0]);
        end
        frame_state = 2;
      end else if (frame_state == 2) begin
        predict_data[15] = 1'b1;
        predict_data[14] = is_error(frame_header);
        if (frame_header[15] && !is_error(frame_header)) begin
          shadow_write(frame_header[3:0], frame_data0);
        end
        frame_state = 0;
      end
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // Register ring: master
  // ---------------------------------------------------------------------------------------------------------------

  typedef struct packed {
    logic valid;
    logic start;
    logic [15:0] data;
  } ring_word_t;

  bit ring_lock = 1'b0;
  ring_word_t ring_seen[$];

  task automatic ring_acquire();
    while (ring_lock) begin
      ring_wait(1);
    end
    ring_lock = 1'b1;
    ring_wait(1);
  endtask

  task automatic ring_wait(int edges);
    repeat (edges) @(posedge ring_clk);
    #(DRIVE_DELAY);
  endtask

  task automatic ring_release();
    ring_lock = 1'b0;
  endtask

  // drive one word or gap for one ring cycle and keep the word that the block forwarded at that edge
  task automatic ring_slot(bit valid, bit start, logic [15:0] data);
    ring_in_valid <= valid;
    ring_in_start <= start;
    ring_in_data <= data;
    ring_wait(1);
    if (ring_out_valid === 1'b1) begin
      ring_seen.push_back({1'b1, ring_out_start, ring_out_data});
    end
  endtask

  task automatic ring_gaps(int max_gap);
    int count;
    count = (max_gap > 0) ? $urandom_range(max_gap, 0) : 0;
    repeat (count) ring_slot(1'b0, 1'b0, 16'h0000);
  endtask

  task automatic ring_idle();
    ring_slot(1'b0, 1'b0, 16'h0000);
    ring_slot(1'b0, 1'b0, 16'h0000);
  endtask

  // one frame with optional gaps; returns the three words as they came back
  task automatic ring_frame(logic [15:0] header, logic [15:0] data0, logic [15:0] data1, int max_gap,
                            output logic [15:0] back0, output logic [15:0] back1, output bit complete);
    ring_acquire();
    ring_slot(1'b0, 1'b0, 16'h0000);
    ring_frame_now(header, data0, data1, max_gap, back0, back1, complete);
    ring_release();
  endtask

  // the header is taken at the next ring edge; the caller holds the ring
  task automatic ring_frame_now(logic [15:0] header, logic [15:0] data0, logic [15:0] data1, int max_gap,
                                output logic [15:0] back0, output logic [15:0] back1, output bit complete);
    ring_seen.delete();
    ring_slot(1'b1, 1'b1, header);
    ring_gaps(max_gap);
    ring_slot(1'b1, 1'b0, data0);
    ring_gaps(max_gap);
    ring_slot(1'b1, 1'b0, data1);
    ring_idle();
    complete = ring_seen.size() == 3;
    back0 = complete ? ring_seen[1].data : 16'h0000;
    back1 = complete ? ring_seen[2].data : 16'h0000;
    if (complete && (!ring_seen[0].start || ring_seen[0].data !== header)) begin
      fail("ring header not returned");
    end
  endtask

  task automatic ring_access(bit write, logic [3:0] address, logic [15:0] value, int max_gap,
                             output logic [15:0] read_value, output bit done, output bit error);
    logic [15:0] header;
    logic [15:0] data1;
    logic [15:0] back1;
    bit complete;
    header = {write, NODE, 7'($urandom), address};
    data1 = {2'b00, 14'($urandom)};
    ring_frame(header, value, data1, max_gap, read_value, back1, complete);
    done = complete && back1[15];
    error = back1[14];
    if (!complete) begin
      fail("ring frame did not come back");
    end else if (back1[13:0] !== data1[13:0]) begin
      fail("ring data1 low bits changed");
    end
  endtask

  task automatic ring_write(logic [3:0] address, logic [15:0] value);
    logic [15:0] read_value;
    bit done;
    bit error;
    ring_access(1'b1, address, value, 2, read_value, done, error);
    if (!done || error) begin
      fail($sformatf("ring write to register %0d: done %b error %b", address, done, error));
    end
  endtask

  task automatic ring_read(logic [3:0] address, output logic [15:0] value);
    bit done;
    bit error;
    ring_access(1'b0, address, $urandom, 2, value, done, error);
    if (!done || error) begin
      fail($sformatf("ring read of register %0d: done %b error %b", address, done, error));
    end
  endtask

  task automatic ring_expect(logic [3:0] address, logic [15:0] expected, logic [15:0] mask);
    logic [15:0] value;
    ring_read(address, value);
    if (((value ^ expected) & mask) !== 16'h0000) begin
      fail($sformatf("register %0d reads %h, expected %h", address, value, expected));
    end
  endtask

  // register writes that run beside the sample traffic
  int ring_pending = 0;
  longint ring_settled_cycle = -100000;

  task automatic ring_write_beside(logic [3:0] address, logic [15:0] value);
    ring_pending++;
    fork
      begin
        automatic logic [3:0] write_address = address;
        automatic logic [15:0] write_value = value;
        ring_write(write_address, write_value);
        ring_settled_cycle = cycle;
        ring_pending--;
      end
    join_none
  endtask

  task automatic wait_ring_settled(int cycles);
    while (ring_pending > 0 || cycle - ring_settled_cycle < cycles) begin
      next_cycle();
    end
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------------------------------------------

  // Resets change a quarter period after an edge, so that every edge sees a settled level.
  task automatic core_reset_assert();
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
  endtask

  task automatic core_reset_release(int cycles);
    repeat (cycles) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset_assert();
    @(posedge ring_clk);
    #(RING_PERIOD / 4.0);
    ring_rst_n = 1'b0;
  endtask

  task automatic ring_reset_release(int cycles);
    repeat (cycles) @(posedge ring_clk);
    #(RING_PERIOD / 4.0);
    ring_rst_n = 1'b1;
  endtask

  // after a core reset the sample numbering starts again and the core applies the registers at ready
  task automatic wait_ready();
    wait_cycles(READY_CYCLES);
    sample_number = 0;
    last_accept_cycle = -100000;
    apply_shadow();
    profile_clear();
    profile_position = -1;
    zero_reference_run = 3;
  endtask

  // both resets, register writes while the core is held, then release and wait until ready
  task automatic start_block(VectorFile file);
    if (rst_n) begin
      core_reset_assert();
    end
    if (ring_rst_n) begin
      ring_reset_assert();
    end
    repeat (CORE_RESET_CYCLES + 4) @(posedge clk);
    repeat (RING_RESET_CYCLES + 1) @(posedge ring_clk);
    scoreboard_on = 1'b1;
    bus_checking = 1'b1;
    ring_monitor_on = 1'b1;
    ring_reset_release(0);
    repeat (FIRST_ACTIVE_EDGE) @(posedge ring_clk);
    if (file != null) begin
      foreach (file.items[i]) begin
        if (file.items[i].kind == "C") begin
          ring_write(file.items[i].address, file.items[i].value);
        end
      end
    end
    core_reset_release(2);
    wait_ready();
    wait_cycles(APPLY_CYCLES - READY_CYCLES);
    status_caused = '0;
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Status register
  // ---------------------------------------------------------------------------------------------------------------

  task automatic read_status(output logic [4:0] flags);
    logic [15:0] value;
    ring_read(ADDR_STATUS, value);
    if (value[15:5] !== '0) begin
      fail("status bits above 4 set");
    end
    flags = value[4:0];
  endtask

  task automatic check_status(logic [4:0] must_set, logic [4:0] must_clear, string where);
    logic [4:0] flags;
    wait_cycles(STATUS_CYCLES);
    read_status(flags);
    if ((flags & must_set) !== must_set || (flags & must_clear) !== 5'b00000) begin
      fail($sformatf("%s: status %b, expected set %b and clear %b", where, flags, must_set, must_clear));
    end
  endtask

  task automatic clear_status(logic [4:0] flags);
    ring_write(ADDR_STATUS, {11'($urandom), flags});
    status_caused &= ~flags;
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Vector playback
  // ---------------------------------------------------------------------------------------------------------------

  bit early_chirps = 1'b0;
  bit inject_errors = 1'b0;

  function automatic VectorFile load_vectors(string name);
    VectorFile file;
    file = new();
    if (!file.load({case_folder, "/", name, ".vec"})) begin
      fail({"cannot read ", case_folder, "/", name, ".vec"});
      return null;
    end
    if (file.bad_lines > 0) begin
      fail({"unreadable lines in ", name, ".vec"});
    end
    return file;
  endfunction

  // index of the sample with a chirp_start among the next two samples, or -1
  function automatic int chirp_ahead(VectorFile file, int index);
    int seen;
    seen = 0;
    for (int i = index + 1; i < file.items.size() && seen < 2; i++) begin
      if (file.items[i].kind == "S") begin
        if (file.items[i].chirp_start) begin
          return i;
        end
        seen++;
      end else if (file.items[i].kind != "W") begin
        return -1;
      end
    end
    return -1;
  endfunction

  // core reset in mid-traffic, with a sample and a ring read in the first cycle after the release
  task automatic core_reset_in_traffic();
    wait_ring_settled(0);
    wait_cycles($urandom_range(MAX_LATENCY, 1));
    core_reset_assert();
    core_reset_release($urandom_range(CORE_RESET_CYCLES + 4, CORE_RESET_CYCLES));
    fork
      begin
        automatic logic [15:0] lanes = shadow[ADDR_LANE_ENABLE];
        ring_expect(ADDR_LANE_ENABLE, lanes, 16'hFFFF);
      end
    join_none
    drive_dropped('0, 1'b1);
    wait_cycles(MIN_SPACING + FIRST_ACTIVE_EDGE);
    drive_dropped('0, 1'b1);
    status_caused |= STATUS_DROPPED;
    wait_ready();
  endtask

  // Ring reset beside the traffic, with a read in the first accepted ring cycle after it. When the registers already
  // hold their reset values the reset changes no setting, so the next chirp_start is not held back. It then meets
  // the first copies that the ring side sends after the reset.
  task automatic ring_reset_beside(bit settings_kept);
    if (!settings_kept) begin
      ring_pending++;
    end
    fork
      begin
        automatic logic [15:0] back0;
        automatic logic [15:0] back1;
        automatic bit complete;
        ring_acquire();
        ring_wait($urandom_range(3, 0));
        ring_reset_assert();
        ring_reset_release($urandom_range(RING_RESET_CYCLES + 3, RING_RESET_CYCLES));
        ring_wait(FIRST_ACTIVE_EDGE - 1);
        ring_frame_now({1'b0, NODE, 7'h00, ADDR_LANE_ENABLE}, 16'h0000, 16'h0000, 0, back0, back1, complete);
        if (!complete || back0 !== 16'h0FFF || back1 !== 16'h8000) begin
          fail("read in the first ring cycle after the ring reset");
        end
        ring_release();
        if (!settings_kept) begin
          ring_settled_cycle = cycle;
          ring_pending--;
        end
      end
    join_none
  endtask

  task automatic play_vectors(VectorFile file, int first, int last);
    VectorItem item;
    logic [383:0] rx_words;
    int ahead;
    int checked_before;
    if (file == null) begin
      return;
    end
    checked_before = outputs_checked;
    for (int i = first; i < file.items.size() && i <= last; i++) begin
      item = file.items[i];
      case (item.kind)
        "C": begin
        end
        "W": begin
          if (!item.sent_early) begin
            ring_write_beside(item.address, item.value);
          end
        end
        "R": begin
          core_reset_in_traffic();
        end
        "Q": begin
          wait_ring_settled(0);
          ring_reset_beside(shadow_at_reset());
        end
        "S": begin

          // settle register writes two samples ahead, so that a chirp_start comes at the normal spacing
          ahead = item.chirp_start ? -1 : chirp_ahead(file, i);
          if (item.chirp_start) begin
            wait_ring_settled(APPLY_CYCLES);
          end
          if (ahead >= 0) begin
            for (int j = i + 1; j < ahead; j++) begin
              if (file.items[j].kind == "W") begin
                ring_write_beside(file.items[j].address, file.items[j].value);
                file.items[j].sent_early = 1'b1;
              end
            end
            wait_ring_settled(APPLY_CYCLES);
          end

          if (inject_errors) begin
            inject_between();
          end

          // reference late by a cycle: the channel samples before it are dropped and the sample has none
          if (inject_errors && item.rx_mask == '0 && last_accept_cycle >= 0) begin
            while (cycle - last_accept_cycle < spacing - 1) begin
              next_cycle();
            end
            rx_valid <= 12'hFFF;
            rx_data <= item.rx_words;
            next_cycle();
            status_caused |= STATUS_ALIGNMENT;
          end

          if (early_chirps && item.chirp_start && $urandom_range(1, 0) == 1) begin
            while (cycle - last_accept_cycle < spacing - 3) begin
              next_cycle();
            end
            if ($urandom_range(1, 0) == 1) begin
              drive_chirp_start(!item.chirp_cal);
            end
            drive_chirp_start(item.chirp_cal);
          end

          rx_words = item.rx_words;
          for (int c = 0; c < CHANNELS; c++) begin
            if (!item.rx_mask[c]) begin
              rx_words[32*c +: 32] = $urandom;
            end
          end
          drive_sample(item.reference, item.rx_mask, rx_words, item.chirp_start, item.chirp_cal, item.out_mask,
                       '0, item.expect_words, 1'b1);
        end
        default: begin
          fail($sformatf("unknown item on line %0d", item.line_number));
        end
      endcase
    end
    drain();
    wait_ring_settled(0);
    foreach (file.items[i]) begin
      file.items[i].sent_early = 1'b0;
    end
    if (outputs_checked == checked_before) begin
      fail("no output compared");
    end
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Error injection between accepted samples
  // ---------------------------------------------------------------------------------------------------------------

  int injection_kind = 0;

  task automatic inject_between();
    int kind;
    if (cycle - last_accept_cycle >= spacing || last_accept_cycle < 0) begin
      return;
    end
    kind = injection_kind % 4;
    injection_kind++;
    while (cycle - last_accept_cycle < 2) begin
      next_cycle();
    end
    case (kind)
      0: begin
        drive_dropped('0, 1'b0);
        status_caused |= STATUS_SPACING;
      end
      1: begin
        rx_valid <= 12'($urandom) | 12'h001;
        next_cycle();
        status_caused |= STATUS_ALIGNMENT;
      end
      default: begin
      end
    endcase
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Generated traffic with a zero reference
  // ---------------------------------------------------------------------------------------------------------------

  // With a zero reference for four samples every tap is zero, so the estimate is zero and each output is the sample
  // less its profile bin. The bench then keeps its own copy of the profiles.
  function automatic void profile_clear();
    for (int c = 0; c < CHANNELS; c++) begin
      for (int bin = 0; bin < 256; bin++) begin
        profile_bin[c][bin] = '0;
      end
    end
    profile_position = 0;
    profile_calibrating = 1'b0;
  endfunction

  function automatic logic [15:0] saturate16(int value);
    if (value > 32767) begin
      return 16'h7FFF;
    end
    if (value < -32768) begin
      return 16'h8000;
    end
    return 16'(value);
  endfunction

  function automatic logic [15:0] leak(logic [15:0] bin, logic [15:0] sample, int shift);
    int difference;
    difference = int'($signed(sample)) - int'($signed(bin));
    return 16'(int'($signed(bin)) + ((difference + (1 << (shift - 1))) >>> shift));
  endfunction

  // one accepted sample of generated traffic; returns the expected outputs
  task automatic drive_generated(logic [11:0] rx_mask, bit start, bit cal, logic [11:0] optional_mask,
                                 bit use_bypass_only);
    logic [383:0] rx_words;
    logic [383:0] expect_words;
    logic [11:0] out_mask;
    int position;
    bit check;
    logic [31:0] word;
    logic [31:0] bin;
    while (cycle - last_accept_cycle < spacing) begin
      next_cycle();
    end
    if (start) begin
      apply_shadow();
      profile_position = 0;
      profile_calibrating = cal;
    end else begin
      profile_position = (profile_position + 1) % applied_length;
    end
    position = profile_position;
    for (int c = 0; c < CHANNELS; c++) begin
      word = $urandom;
      if ($urandom_range(3, 0) == 0) begin
        word = {16'($urandom_range(65535, 0)), 16'h7FF0 + 16'($urandom_range(31, 0))};
      end
      rx_words[32*c +: 32] = word;
      bin = profile_bin[c][position];
      if (applied_bypass) begin
        expect_words[32*c +: 32] = word;
      end else begin
        expect_words[32*c +: 16] = saturate16(int'($signed(word[15:0])) - int'($signed(bin[15:0])));
        expect_words[32*c + 16 +: 16] = saturate16(int'($signed(word[31:16])) - int'($signed(bin[31:16])));
      end
      if (profile_calibrating && applied_enable[c] && rx_mask[c]) begin
        profile_bin[c][position] = {leak(bin[31:16], word[31:16], applied_shift), leak(bin[15:0], word[15:0], applied_shift)};
      end
    end
    out_mask = applied_enable & rx_mask & ~optional_mask;
    check = zero_reference_run >= 3 || (use_bypass_only && applied_bypass);
    drive_sample(32'h0000_0000, rx_mask, rx_words, start, cal, out_mask, optional_mask & rx_mask, expect_words, check);
    zero_reference_run++;
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------------------------------------------

  // flags named by the vector file's last status line, and those that the bench caused, are exactly the ones set
  task automatic status_after_vectors(VectorFile file, logic [4:0] must_set, string where);
    logic [4:0] expected;
    expected = must_set | status_caused;
    if (file != null && file.end_status >= 0) begin
      expected |= 5'(file.end_status);
      check_status(expected, ~expected, where);
    end else begin
      check_status(expected, (STATUS_SPACING | STATUS_ALIGNMENT | STATUS_DROPPED) & ~expected, where);
    end
  endtask

  task automatic run_workload();
    VectorFile file;
    logic [15:0] value;
    file = load_vectors("workload");
    start_block(file);
    play_vectors(file, 0, 1 << 30);
    status_after_vectors(file, '0, "workload");
    ring_read(ADDR_UPDATE_CYCLES, value);
    if (value == 0 || value > 32) begin
      fail("update_cycles out of range after traffic");
    end
    $display("FIGURE cycles_per_sample %0d", gap_worst);
    $display("FIGURE latency_cycles %0d", latency_worst);
    $display("FIGURE update_cycles %0d", value);
  endtask

  task automatic run_calibration();
    VectorFile file;
    file = load_vectors("calibration");
    start_block(file);
    early_chirps = 1'b1;
    play_vectors(file, 0, 1 << 30);
    status_after_vectors(file, '0, "calibration");
  endtask

  task automatic run_bound();
    VectorFile file;
    file = load_vectors("bound_zero");
    start_block(file);
    play_vectors(file, 0, 1 << 30);
    status_after_vectors(file, STATUS_RLS_BOUND, "zero reference");
    file = load_vectors("bound_tone");
    start_block(file);
    play_vectors(file, 0, 1 << 30);
    status_after_vectors(file, STATUS_RLS_BOUND, "single tone");
    file = load_vectors("weights");
    start_block(file);
    play_vectors(file, 0, 1 << 30);
    status_after_vectors(file, '0, "weight limit");
  endtask

  task automatic run_restart();
    VectorFile file;
    file = load_vectors("restart");
    start_block(file);
    play_vectors(file, 0, 1 << 30);
    status_after_vectors(file, '0, "restart");

    // request bit reads one until a chirp_start applies it
    ring_write(ADDR_CONTROL, 16'h0002);
    ring_expect(ADDR_CONTROL, 16'h0002, 16'h0002);
    ring_write(ADDR_CONTROL, 16'h0002);
    wait_cycles(COPY_CYCLES);
    ring_expect(ADDR_CONTROL, 16'h0002, 16'h0002);
    drive_chirp_start(1'b0);
    wait_cycles(STATUS_CYCLES);
    ring_expect(ADDR_CONTROL, 16'h0000, 16'h0002);
    ring_write(ADDR_CONTROL, 16'h0000);
    wait_cycles(COPY_CYCLES);
    ring_expect(ADDR_CONTROL, 16'h0000, 16'h0002);
  endtask

  task automatic run_core_reset();
    VectorFile file;
    file = load_vectors("core_reset");
    start_block(file);
    play_vectors(file, 0, 1 << 30);
    status_after_vectors(file, '0, "core reset");
  endtask

  task automatic run_ring_reset();
    VectorFile file;
    file = load_vectors("ring_reset");
    start_block(file);
    wide_spacing = 1'b1;
    play_vectors(file, 0, 1 << 30);
    wide_spacing = 1'b0;
    spacing = MIN_SPACING;
    status_after_vectors(file, '0, "ring reset");
  endtask

  // lane enable that meets the core's copy: chirp_start in every cycle, so the copy applies in the cycle it arrives
  task automatic lane_switch_trial(int channel, bit enable);
    logic [11:0] old_lanes;
    logic [11:0] new_lanes;
    logic [11:0] optional_mask;
    int gap;
    old_lanes = shadow[ADDR_LANE_ENABLE][11:0];
    new_lanes = old_lanes;
    new_lanes[channel] = enable;
    optional_count[channel] = 0;
    optional_flips[channel] = 0;
    ring_write_beside(ADDR_LANE_ENABLE, {4'h0, new_lanes});
    for (int sample = 0; sample < 24; sample++) begin
      gap = $urandom_range(MIN_SPACING + 5, MIN_SPACING);
      while (cycle - last_accept_cycle < gap) begin
        chirp_start <= 1'b1;
        chirp_cal <= 1'b0;
        next_cycle();
      end
      drive_generated(12'hFFF, 1'b1, 1'b0, old_lanes ^ new_lanes, 1'b0);
    end
    wait_ring_settled(COPY_CYCLES);
    drain();
    apply_shadow();

    // outputs stop or start once, between the first and the last sample
    if (optional_count[channel] != 24 || optional_flips[channel] > 1 || optional_last[channel] != enable) begin
      fail($sformatf("lane %0d did not switch once at a chirp_start", channel));
    end
  endtask

  task automatic run_lanes();
    int channel;
    VectorFile file;
    file = load_vectors("lanes");
    start_block(file);
    play_vectors(file, 0, 1 << 30);
    status_after_vectors(file, '0, "lanes");

    // fill bin 0 of every profile, then switch lanes while chirp_start is held high
    ring_write(ADDR_CONTROL, 16'h0000);
    ring_write(ADDR_LANE_ENABLE, 16'h0FFF);
    ring_write(ADDR_CHIRP_LENGTH, 16'd1);
    ring_write(ADDR_PROFILE_SHIFT, 16'd2);
    core_reset_assert();
    core_reset_release(CORE_RESET_CYCLES);
    wait_ready();
    profile_clear();
    zero_reference_run = 0;
    for (int sample = 0; sample < 8; sample++) begin
      drive_generated(12'hFFF, 1'b1, 1'b1, '0, 1'b0);
    end
    for (int trial = 0; trial < 6; trial++) begin
      channel = $urandom_range(CHANNELS - 1, 0);
      lane_switch_trial(channel, 1'b0);
      lane_switch_trial(channel, 1'b1);
    end

    // bypass at a chirp_start
    ring_write(ADDR_CONTROL, 16'h0001);
    wait_cycles(COPY_CYCLES);
    for (int sample = 0; sample < 6; sample++) begin
      drive_generated(12'hFFF, sample == 0, 1'b0, '0, 1'b0);
    end
    ring_write(ADDR_CONTROL, 16'h0000);
    wait_cycles(COPY_CYCLES);
    for (int sample = 0; sample < 6; sample++) begin
      drive_generated(12'hFFF, sample == 0, 1'b0, '0, 1'b0);
    end
    drain();
  endtask

  task automatic run_errors();
    VectorFile file;
    file = load_vectors("errors");
    start_block(file);

    // samples during the profile clear after a core reset
    core_reset_assert();
    core_reset_release(CORE_RESET_CYCLES);
    for (int sample = 0; sample < 12; sample++) begin
      drive_dropped(12'hFFF, sample == 0);
      wait_cycles(MIN_SPACING - 1);
    end
    wait_ready();
    check_status(STATUS_DROPPED, STATUS_SPACING | STATUS_SATURATION, "samples before ready");
    clear_status(STATUS_DROPPED | STATUS_ALIGNMENT);
    check_status('0, STATUS_DROPPED | STATUS_ALIGNMENT | STATUS_SPACING, "after clearing");

    // the vectors with spacing and alignment faults between the samples
    inject_errors = 1'b1;
    status_caused = '0;
    play_vectors(file, 0, 1 << 30);
    inject_errors = 1'b0;
    status_after_vectors(file, STATUS_SPACING | STATUS_ALIGNMENT, "errors");

    // clear one flag at a time
    clear_status(STATUS_SPACING);
    check_status(STATUS_ALIGNMENT, STATUS_SPACING | STATUS_DROPPED, "spacing cleared");
    clear_status(STATUS_ALIGNMENT);
    check_status('0, STATUS_SPACING | STATUS_ALIGNMENT | STATUS_DROPPED, "alignment cleared");
  endtask

  task automatic run_bus();
    start_block(null);
    for (int trial = 0; trial < 8; trial++) begin
      wait_cycles($urandom_range(60, 5));
      core_reset_assert();
      core_reset_release($urandom_range(CORE_RESET_CYCLES + 6, CORE_RESET_CYCLES));
    end
    wait_cycles(200);
    if (bus_transfers < 100) begin
      fail("too few bus transfers checked");
    end
  endtask

  localparam logic [15:0] LENGTH_WRITTEN [10] = '{16'd0, 16'd1, 16'd2, 16'd128, 16'd255, 16'd256, 16'd257, 16'h01FF,
                                                  16'h0200, 16'hFFFF};
  localparam logic [15:0] LENGTH_STORED [10] = '{16'd1, 16'd1, 16'd2, 16'd128, 16'd255, 16'd256, 16'd256, 16'd256,
                                                 16'd256, 16'd256};

  task automatic run_ring();
    ring_word_t last_word;
    logic [15:0] value;
    logic [15:0] back0;
    logic [15:0] back1;
    bit done;
    bit error;
    bit complete;
    start_block(null);

    // reset values
    for (int address = 0; address <= 8; address++) begin
      ring_expect(4'(address), shadow[address], 16'hFFFF);
    end

    // writes with clamps, read back
    ring_write(ADDR_LANE_ENABLE, 16'hF0A5);
    ring_expect(ADDR_LANE_ENABLE, 16'h00A5, 16'hFFFF);
    ring_write(ADDR_FORGETTING, 16'h1234);
    ring_expect(ADDR_FORGETTING, 16'hE000, 16'hFFFF);
    ring_write(ADDR_FORGETTING, 16'hDFFF);
    ring_expect(ADDR_FORGETTING, 16'hE000, 16'hFFFF);
    ring_write(ADDR_FORGETTING, 16'hE001);
    ring_expect(ADDR_FORGETTING, 16'hE001, 16'hFFFF);
    ring_write(ADDR_LEARN_RATE, 16'h0123);
    ring_expect(ADDR_LEARN_RATE, 16'h0123, 16'hFFFF);
    ring_write(ADDR_CHIRP_LENGTH, 16'd0);
    ring_expect(ADDR_CHIRP_LENGTH, 16'd1, 16'hFFFF);
    ring_write(ADDR_CHIRP_LENGTH, 16'd257);
    ring_expect(ADDR_CHIRP_LENGTH, 16'd256, 16'hFFFF);
    ring_write(ADDR_CHIRP_LENGTH, 16'd200);
    ring_expect(ADDR_CHIRP_LENGTH, 16'd200, 16'hFFFF);
    ring_write(ADDR_PROFILE_SHIFT, 16'd0);
    ring_expect(ADDR_PROFILE_SHIFT, 16'd1, 16'hFFFF);
    ring_write(ADDR_PROFILE_SHIFT, 16'd9);
    ring_expect(ADDR_PROFILE_SHIFT, 16'd8, 16'hFFFF);
    ring_write(ADDR_PROFILE_SHIFT, 16'd3);
    ring_expect(ADDR_PROFILE_SHIFT, 16'd3, 16'hFFFF);
    ring_write(ADDR_CONTROL, 16'hFFFD);
    ring_expect(ADDR_CONTROL, 16'h0001, 16'hFFFD);
    ring_write(ADDR_CONTROL, 16'h0000);

    // chirp_length around both clamps
    for (int i = 0; i < $size(LENGTH_WRITTEN); i++) begin
      ring_write(ADDR_CHIRP_LENGTH, LENGTH_WRITTEN[i]);
      ring_expect(ADDR_CHIRP_LENGTH, LENGTH_STORED[i], 16'hFFFF);
    end

    // each lane bit cleared alone and set alone, with the unused bits set
    for (int lane = 0; lane < CHANNELS; lane++) begin
      ring_write(ADDR_LANE_ENABLE, 16'hFFFF ^ (16'd1 << lane));
      ring_expect(ADDR_LANE_ENABLE, 16'h0FFF ^ (16'd1 << lane), 16'hFFFF);
      ring_write(ADDR_LANE_ENABLE, 16'hF000 | (16'd1 << lane));
      ring_expect(ADDR_LANE_ENABLE, 16'd1 << lane, 16'hFFFF);
    end
    ring_write(ADDR_LANE_ENABLE, 16'h00A5);
    ring_write(ADDR_CHIRP_LENGTH, 16'd200);

    // read-only and unknown registers
    for (int address = 7; address < 16; address++) begin
      ring_access(1'b1, 4'(address), 16'h5A5A, 1, value, done, error);
      if (!done || !error) begin
        fail($sformatf("write to register %0d: done %b error %b", address, done, error));
      end
      ring_access(1'b0, 4'(address), 16'hA55A, 1, value, done, error);
      if (!done || error != (address > 8)) begin
        fail($sformatf("read of register %0d: done %b error %b", address, done, error));
      end
      if (address > 8 && value !== 16'hA55A) begin
        fail("read of an unknown register changed data0");
      end
    end
    ring_expect(ADDR_ID, ID_VALUE, 16'hFFFF);
    ring_expect(ADDR_UPDATE_CYCLES, 16'h0000, 16'hFFFF);

    // frames for other nodes
    for (int node = 0; node < 16; node++) begin
      if (node != NODE) begin
        ring_frame({1'b1, 4'(node), 7'h00, ADDR_LANE_ENABLE}, 16'h0001, 16'h0000, 1, back0, back1, complete);
        if (!complete || back0 !== 16'h0001 || back1 !== 16'h0000) begin
          fail("frame for another node changed");
        end
        ring_frame({1'b0, 4'(node), 7'h00, ADDR_ID}, 16'h1111, 16'h2222, 0, back0, back1, complete);
        if (!complete || back0 !== 16'h1111 || back1 !== 16'h2222) begin
          fail("read frame for another node changed");
        end
      end
    end
    ring_expect(ADDR_LANE_ENABLE, 16'h00A5, 16'hFFFF);

    // data words without a header, words after data1, and frames cut by a new start in each word
    ring_acquire();
    ring_slot(1'b1, 1'b0, {1'b1, NODE, 7'h00, ADDR_LANE_ENABLE});
    ring_slot(1'b1, 1'b0, 16'h0003);
    ring_slot(1'b1, 1'b0, 16'h0000);
    ring_slot(1'b1, 1'b1, {1'b1, NODE, 7'h00, ADDR_LEARN_RATE});
    ring_slot(1'b1, 1'b0, 16'h4444);
    ring_slot(1'b1, 1'b0, 16'h0000);
    ring_slot(1'b1, 1'b0, 16'h0007);
    ring_slot(1'b1, 1'b0, 16'h0000);
    ring_slot(1'b1, 1'b1, {1'b1, NODE, 7'h00, ADDR_LANE_ENABLE});
    ring_slot(1'b1, 1'b1, {1'b1, NODE, 7'h00, ADDR_FORGETTING});
    ring_slot(1'b1, 1'b0, 16'hF000);
    ring_slot(1'b1, 1'b1, {1'b1, NODE, 7'h00, ADDR_LANE_ENABLE});
    ring_slot(1'b0, 1'b1, 16'h0000);
    ring_slot(1'b1, 1'b0, 16'h000F);
    ring_slot(1'b0, 1'b0, 16'h0000);
    ring_slot(1'b1, 1'b1, {1'b1, NODE, 7'h00, ADDR_PROFILE_SHIFT});
    ring_idle();
    ring_release();
    ring_expect(ADDR_LANE_ENABLE, 16'h00A5, 16'hFFFF);
    ring_expect(ADDR_LEARN_RATE, 16'h4444, 16'hFFFF);
    ring_expect(ADDR_FORGETTING, 16'hE001, 16'hFFFF);
    ring_expect(ADDR_PROFILE_SHIFT, 16'd3, 16'hFFFF);

    // back-to-back frames with long gaps
    for (int i = 0; i < 6; i++) begin
      ring_access(1'b1, ADDR_LEARN_RATE, 16'(i * 4099), 6, value, done, error);
      ring_access(1'b0, ADDR_LEARN_RATE, 16'h0000, 6, value, done, error);
      if (value !== 16'(i * 4099)) begin
        fail("learn_rate read after write with gaps");
      end
    end

    // frames cut by a ring reset after each word; the rest arrives without a header
    for (int cut = 0; cut < 3; cut++) begin
      ring_write(ADDR_LANE_ENABLE, 16'h0F0F);
      ring_acquire();
      ring_slot(1'b1, 1'b1, {1'b1, NODE, 7'h00, ADDR_LANE_ENABLE});
      if (cut >= 1) begin
        ring_slot(1'b1, 1'b0, 16'h0003);
      end
      if (cut >= 2) begin
        ring_slot(1'b1, 1'b0, 16'h0000);
      end
      ring_in_valid <= 1'b0;
      ring_reset_assert();
      ring_reset_release(RING_RESET_CYCLES);
      ring_wait(FIRST_ACTIVE_EDGE - 1);
      if (cut < 1) begin
        ring_slot(1'b1, 1'b0, 16'h0003);
      end
      if (cut < 2) begin
        ring_slot(1'b1, 1'b0, 16'h0000);
      end
      ring_slot(1'b1, 1'b0, 16'h0000);
      ring_idle();
      ring_release();
      ring_expect(ADDR_LANE_ENABLE, 16'h0FFF, 16'hFFFF);
    end

    // a frame sent while the reset synchronizer releases is lost, one in the first accepted cycle works
    for (int wait_edges = 0; wait_edges < FIRST_ACTIVE_EDGE; wait_edges++) begin
      ring_acquire();
      ring_reset_assert();
      ring_reset_release(RING_RESET_CYCLES);
      ring_wait(wait_edges);
      ring_seen.delete();
      ring_slot(1'b1, 1'b1, {1'b1, NODE, 7'h00, ADDR_LEARN_RATE});
      ring_slot(1'b1, 1'b0, 16'h0011);
      ring_slot(1'b1, 1'b0, 16'h0000);
      ring_idle();
      ring_release();
      if (wait_edges == FIRST_ACTIVE_EDGE - 1) begin
        last_word = (ring_seen.size() == 3) ? ring_seen[2] : '0;
        if (!last_word.data[15]) begin
          fail("write in the first cycle after the ring reset not done");
        end
        ring_expect(ADDR_LEARN_RATE, 16'h0011, 16'hFFFF);
      end else begin
        ring_expect(ADDR_LEARN_RATE, 16'h8000, 16'hFFFF);
      end
    end

    // restart request: reads one until applied, a second request merges
    ring_write(ADDR_CONTROL, 16'h0002);
    ring_expect(ADDR_CONTROL, 16'h0002, 16'h0002);
    ring_write(ADDR_CONTROL, 16'h0002);
    wait_cycles(COPY_CYCLES);
    ring_expect(ADDR_CONTROL, 16'h0002, 16'h0002);
    drive_chirp_start(1'b0);
    wait_cycles(STATUS_CYCLES);
    ring_expect(ADDR_CONTROL, 16'h0000, 16'h0002);

    // write one to clear, with events from the core
    drive_generated(12'hFFF, 1'b1, 1'b0, '0, 1'b1);
    drive_dropped('0, 1'b0);
    next_cycle();
    rx_valid <= 12'h800;
    next_cycle();
    check_status(STATUS_SPACING | STATUS_ALIGNMENT, STATUS_DROPPED, "ring status");
    ring_write(ADDR_STATUS, 16'hFFFE);
    check_status(STATUS_SPACING, STATUS_ALIGNMENT | STATUS_DROPPED, "ring status clear one");
    ring_write(ADDR_STATUS, 16'h0001);
    check_status('0, STATUS_SPACING | STATUS_ALIGNMENT | STATUS_DROPPED, "ring status clear all");
    drain();
  endtask

  // both resets at their minimum length, then each reset alone across a crossing handshake
  task automatic run_reset_min();
    logic [11:0] lanes;
    VectorFile file;
    file = load_vectors("workload");
    start_block(file);
    play_vectors(file, 0, 40);

    // both together in mid-traffic
    fork
      begin
        wait_cycles($urandom_range(40, 0));
        core_reset_assert();
        core_reset_release(RING_RESET_CYCLES * 7);
      end
      begin
        repeat ($urandom_range(6, 0)) @(posedge ring_clk);
        ring_reset_assert();
        ring_reset_release(RING_RESET_CYCLES);
      end
    join
    repeat (FIRST_ACTIVE_EDGE) @(posedge ring_clk);
    for (int address = 0; address <= 8; address++) begin
      ring_expect(4'(address), shadow[address], 16'hFFFF);
    end
    foreach (file.items[i]) begin
      if (file.items[i].kind == "C") begin
        ring_write(file.items[i].address, file.items[i].value);
      end
    end
    wait_ready();
    wait_cycles(APPLY_CYCLES);
    play_vectors(file, 0, 60);

    // core reset alone, stepped across a configuration copy that carries a new value
    ring_write(ADDR_CONTROL, 16'h0001);
    for (int offset = 0; offset < 32; offset++) begin
      lanes = 12'($urandom) | 12'h001;
      ring_write(ADDR_LANE_ENABLE, {4'h0, lanes});
      wait_cycles(offset);
      core_reset_assert();
      core_reset_release(CORE_RESET_CYCLES);
      wait_ready();
      for (int sample = 0; sample < 3; sample++) begin
        drive_generated(12'hFFF, sample == 0, 1'b0, '0, 1'b1);
      end
    end
    drain();

    // ring reset alone, stepped across a status copy
    for (int offset = 0; offset < 16; offset++) begin
      drive_dropped('0, 1'b0);
      wait_cycles(offset * 3);
      ring_reset_assert();
      ring_reset_release(RING_RESET_CYCLES);
      repeat (FIRST_ACTIVE_EDGE) @(posedge ring_clk);
      ring_expect(ADDR_CONTROL, 16'h0000, 16'hFFFD);
      ring_expect(ADDR_LANE_ENABLE, 16'h0FFF, 16'hFFFF);
      lanes = 12'($urandom) | 12'h001;
      ring_write(ADDR_CONTROL, 16'h0001);
      ring_write(ADDR_LANE_ENABLE, {4'h0, lanes});
      wait_cycles(COPY_CYCLES);
      for (int sample = 0; sample < 3; sample++) begin
        drive_generated(12'hFFF, sample == 0, 1'b0, '0, 1'b1);
      end
    end
    drain();
    drive_generated(12'hFFF, 1'b0, 1'b0, '0, 1'b1);
    drive_dropped('0, 1'b0);
    drain();
    check_status(STATUS_SPACING, STATUS_ALIGNMENT | STATUS_DROPPED, "spacing event after the ring resets");
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------------------------------------------

  initial begin : watchdog
    #(5ms);
    fail("watchdog expired");
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

  initial begin : main
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 6.25;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_folder));
    void'($urandom(seed));
    ring_phase_ns = 1.0 + ($urandom % 3800) / 100.0;

    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(ring_phase_ns);
        forever begin
          #(RING_PERIOD / 2.0);
          ring_clk = ~ring_clk;
        end
      end
    join_none

    case (test_name)
      "workload": run_workload();
      "calibration": run_calibration();
      "ring": run_ring();
      "lanes": run_lanes();
      "bound": run_bound();
      "restart": run_restart();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "reset_min": run_reset_min();
      "bus": run_bus();
      "errors": run_errors();
      default: fail({"unknown test ", test_name});
    endcase
    wait_cycles(20);

    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("bench failed");
    end
    $finish;
  end

endmodule
