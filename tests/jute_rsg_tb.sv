// Jute-RSG top-level testbench

`timescale 1ns / 1ps

module jute_rsg_tb;

  localparam int STIMULUS_DEPTH = 1 << 14;
  localparam int EXPECTED_DEPTH = 1 << 15;
  localparam int FAILURE_LIMIT = 10;
  localparam longint ERROR_DELAY = 8;
  localparam int IDLE_DELAY = 32;
  localparam longint FIRST_ACCESS_DELAY = 3;

  // Stimulus record codes, as written by tests/make_cases.py
  localparam bit [7:0] OP_END = 8'h00;
  localparam bit [7:0] OP_WORD = 8'h01;
  localparam bit [7:0] OP_GAP = 8'h02;
  localparam bit [7:0] OP_RESET = 8'h03;
  localparam bit [7:0] OP_WAIT_IDLE = 8'h04;
  localparam bit [7:0] OP_WAIT_BEATS = 8'h05;
  localparam bit [7:0] OP_READY = 8'h06;
  localparam bit [7:0] OP_GAPS = 8'h07;
  localparam bit [7:0] OP_PRINT = 8'h08;
  localparam bit [7:0] OP_FIGURES = 8'h09;
  localparam bit [7:0] OP_CHECK = 8'h0A;
  localparam bit [7:0] OP_LIMIT = 8'h0B;

  localparam int WORD_LAST = 0;
  localparam int WORD_MEASURE = 1;
  localparam int WORD_MUST_WAIT = 2;
  localparam int WORD_MAY_DROP = 3;

  localparam int RESET_WORD_AT_EDGE = 0;
  localparam int RESET_WORD_AFTER_EDGE = 1;
  localparam int RESET_FIRST_ACCESS = 2;
  localparam int RESET_WORD_LAST = 3;

  localparam int CHECK_SET_VALID = 0;
  localparam int CHECK_IDLE = 1;

  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_AFTER_VALID = 3;

  localparam bit [7:0] SEGMENT_END = 8'hFF;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [31:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  wire s_axis_tready;
  wire [127:0] m_axis_tdata;
  wire [15:0] m_axis_tkeep;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire [7:0] m_axis_tuser;
  logic m_axis_tready = 1'b0;
  wire stat_idle;
  wire stat_error;
  wire [2:0] stat_error_code;
  wire [1:0] stat_set_valid;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  jute_rsg dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tready(m_axis_tready),
    .stat_idle(stat_idle),
    .stat_error(stat_error),
    .stat_error_code(stat_error_code),
    .stat_set_valid(stat_set_valid),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Case files
  logic [95:0] stimulus [STIMULUS_DEPTH];
  logic [175:0] expected [EXPECTED_DEPTH];
  string test_name = "";
  longint cycle_limit = 0;
  longint stall_limit = 0;

  // Checker state
  longint cycle = 0;
  int failures = 0;
  int segment = 0;
  int expect_index = 0;
  int beats_in_segment = 0;
  int pilots_in_segment = 0;
  int beats_checked = 0;
  int pilots_checked = 0;
  int errors_checked = 0;
  int beats_skipped = 0;
  longint last_progress = 0;

  // Reset windows
  bit rst_sampled = 1'b1;
  int resets_seen = 0;
  bit window_open = 1'b0;
  longint window_start = 0;
  longint window_end = -1;
  longint switch_edge = -1;
  longint first_access_edge = -1;
  bit first_access_wanted = 1'b0;
  longint checks_from = 64'h7FFF_FFFF_FFFF_FFFF;

  // Word in flight
  bit s_took = 1'b0;
  bit [3:0] word_code = '0;
  int word_not_before = 0;
  bit word_measure = 1'b0;

  // Expected error pulses
  int pending_code [$];
  longint pending_edge [$];
  int stale_errors = 0;
  longint stale_until = 0;

  // Output stall tracking
  bit held_valid = 1'b0;
  bit [127:0] held_data = '0;
  bit [15:0] held_keep = '0;
  bit held_last = 1'b0;
  bit [7:0] held_user = '0;

  // Ready and gap control
  int ready_mode = READY_LOW;
  int ready_percent = 100;
  longint ready_stop_at = 64'hFFFF_FFFF;
  longint ready_release = 0;
  int valid_age = 0;
  int ready_delay = 0;
  int gap_percent = 0;
  int gap_longest = 1;
  bit [31:0] random_state = 32'h1234_5678;

  // Measured pilots
  bit measuring = 1'b0;
  longint measure_start = 0;
  bit [7:0] measure_tag = '0;
  int measure_length = 0;
  longint cycles_1620 = -1;
  longint cycles_max = -1;
  int slowest_length = 0;
  int measured_count = 0;

  string message = "";

  function automatic bit [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic finish_bench();
    $display("[%0d] %s: %0d beats in %0d pilots checked, %0d error pulses, %0d beats cut by reset",
             cycle, test_name, beats_checked, pilots_checked, errors_checked, beats_skipped);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%s: %0d mismatches", test_name, failures);
    end
    $finish;
  endtask

  task automatic fail(input string text);
    failures++;
    $display("[%0d] FAIL %s: %s", cycle, test_name, text);
    if (failures >= FAILURE_LIMIT) begin
      finish_bench();
    end
  endtask

  function automatic bit blocked(input longint edge_index);
    return (edge_index <= window_end) || (window_open && edge_index >= window_start);
  endfunction

  function automatic bit [7:0] expected_segment();
    return expected[expect_index][175:168];
  endfunction

  // Clock
  initial begin
    real period_ns;
    real half_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.889;
    end
    half_ns = period_ns / 2.0;
    forever begin
      #(half_ns) clk = ~clk;
    end
  end

  // Watchdogs
  always @(posedge clk) begin
    if (cycle_limit != 0 && cycle > cycle_limit) begin
      $display("BENCH FAIL");
      $fatal(1, "%s: watchdog, %0d cycles exceed the limit of this case", test_name, cycle);
    end
    if (stall_limit != 0 && cycle - last_progress > stall_limit) begin
      $display("BENCH FAIL");
      if (ready_mode == READY_AFTER_VALID) begin
        $display("m_axis_tready waits for m_axis_tvalid here, so the block may be waiting for tready");
      end
      $fatal(1, "%s: watchdog, no transfer for %0d cycles (expected beat %0d of segment %0d)",
             test_name, cycle - last_progress, beats_in_segment, segment);
    end
  end

  // Monitor at every edge
  always @(posedge clk) begin
    longint edge_index;
    cycle++;
    edge_index = cycle;

    // Track reset edges and releases
    if (!rst_n && rst_sampled) begin
      resets_seen++;
      window_open = 1'b1;
      window_start = edge_index + 2;
      switch_edge = resets_seen > 1 ? edge_index + 1 : -1;
      first_access_edge = -1;
    end
    if (rst_n && !rst_sampled) begin
      window_open = 1'b0;
      window_end = edge_index + 2;
      if (first_access_wanted) begin
        first_access_edge = edge_index + FIRST_ACCESS_DELAY;
      end
      if (resets_seen == 1) begin
        checks_from = edge_index + FIRST_ACCESS_DELAY;
      end
    end
    rst_sampled = rst_n;

    // Ports held during reset
    if (blocked(edge_index)) begin
      if (s_axis_tready === 1'b1) begin
        fail("s_axis_tready high while in reset");
      end
      if (m_axis_tvalid === 1'b1) begin
        fail("m_axis_tvalid high while in reset");
      end
    end
    if (edge_index == first_access_edge) begin
      first_access_wanted = 1'b0;
      if (s_axis_tready !== 1'b1 || s_axis_tvalid !== 1'b1) begin
        fail($sformatf("first access after reset not accepted (tready %b)", s_axis_tready));
      end
      if (stat_set_valid !== 2'b00) begin
        fail($sformatf("stat_set_valid %b after reset", stat_set_valid));
      end
    end

    // Input word
    s_took = 1'b0;
    if (s_axis_tvalid && s_axis_tready === 1'b1) begin
      s_took = 1'b1;
      last_progress = edge_index;
      if (word_code != 0) begin
        pending_code.push_back(int'(word_code));
        pending_edge.push_back(edge_index);
      end
      if (pilots_in_segment < word_not_before) begin
        fail($sformatf("word %08h accepted after %0d pilots, must wait for %0d",
                       s_axis_tdata, pilots_in_segment, word_not_before));
      end
      if (word_measure) begin
        measuring = 1'b1;
        measure_start = edge_index;
        measure_tag = s_axis_tdata[27:20];
        measure_length = int'(s_axis_tdata[10:0]);
      end
    end

    if (edge_index >= checks_from) begin

      // Output payload rules
      if (m_axis_tvalid !== 1'b1) begin
        if (m_axis_tvalid !== 1'b0 || m_axis_tdata !== '0 || m_axis_tkeep !== '0 ||
            m_axis_tlast !== 1'b0 || m_axis_tuser !== '0) begin
          fail($sformatf("m_axis not zero while tvalid is low: tvalid %b tkeep %h tlast %b tuser %h",
                         m_axis_tvalid, m_axis_tkeep, m_axis_tlast, m_axis_tuser));
        end
      end else if (stat_idle !== 1'b0) begin
        fail("stat_idle high while a beat waits on m_axis");
      end
      if (held_valid && !blocked(edge_index)) begin
        if (m_axis_tvalid !== 1'b1 || m_axis_tdata !== held_data || m_axis_tkeep !== held_keep ||
            m_axis_tlast !== held_last || m_axis_tuser !== held_user) begin
          fail("m_axis beat changed while stalled");
        end
      end

      // Output beat
      if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
        last_progress = edge_index;
        if (expected_segment() != segment[7:0]) begin
          fail($sformatf("unexpected beat: tuser %h tlast %b tdata %h", m_axis_tuser, m_axis_tlast,
                         m_axis_tdata));
        end else begin
          logic [175:0] want;
          want = expected[expect_index];
          if (m_axis_tdata !== want[127:0] || m_axis_tkeep !== want[143:128] ||
              m_axis_tlast !== want[152] || m_axis_tuser !== want[167:160]) begin
            fail($sformatf("beat %0d of segment %0d (pilot %0d): expected tuser %h tlast %b tkeep %h tdata %h, got tuser %h tlast %b tkeep %h tdata %h",
                           beats_in_segment, segment, pilots_in_segment, want[167:160], want[152],
                           want[143:128], want[127:0], m_axis_tuser, m_axis_tlast, m_axis_tkeep,
                           m_axis_tdata));
          end
          expect_index++;
          beats_in_segment++;
          beats_checked++;
          if (want[152]) begin
            pilots_in_segment++;
            pilots_checked++;
          end
        end

        // Time an isolated pilot
        if (m_axis_tlast === 1'b1 && measuring && m_axis_tuser == measure_tag) begin
          longint cycles;
          cycles = edge_index - measure_start;
          measuring = 1'b0;
          measured_count++;
          $display("[%0d] length %0d: %0d cycles", cycle, measure_length, cycles);
          if (measure_length == 1620) begin
            cycles_1620 = cycles;
          end
          if (cycles > cycles_max) begin
            cycles_max = cycles;
            slowest_length = measure_length;
          end
        end
      end
      held_valid = m_axis_tvalid === 1'b1 && !m_axis_tready;
      held_data = m_axis_tdata;
      held_keep = m_axis_tkeep;
      held_last = m_axis_tlast;
      held_user = m_axis_tuser;

      // Error pulses
      if (stat_error === 1'b1) begin
        last_progress = edge_index;
        if (pending_code.size() != 0) begin
          errors_checked++;
          if (stat_error_code !== 3'(pending_code[0])) begin
            fail($sformatf("stat_error_code %0d, expected %0d", stat_error_code, pending_code[0]));
          end
          if (edge_index - 1 - pending_edge[0] > ERROR_DELAY) begin
            fail($sformatf("stat_error %0d cycles after its word", edge_index - 1 - pending_edge[0]));
          end
          void'(pending_code.pop_front());
          void'(pending_edge.pop_front());
        end else if (stale_errors != 0 && edge_index <= stale_until) begin
          stale_errors--;
        end else begin
          fail($sformatf("unexpected stat_error, code %0d", stat_error_code));
        end
      end else begin
        if (stat_error !== 1'b0 || stat_error_code !== 3'd0) begin
          fail($sformatf("stat_error %b with code %0d", stat_error, stat_error_code));
        end
      end
      if (pending_edge.size() != 0 && edge_index - 1 - pending_edge[0] > ERROR_DELAY) begin
        fail($sformatf("no stat_error within %0d cycles for code %0d", ERROR_DELAY, pending_code[0]));
        void'(pending_code.pop_front());
        void'(pending_edge.pop_front());
      end
    end else begin
      held_valid = 1'b0;
    end

    // Age of the waiting beat, for a sink that answers tvalid
    if (ready_mode == READY_AFTER_VALID) begin
      if (m_axis_tvalid === 1'b1 && !m_axis_tready) begin
        valid_age++;
      end else begin
        valid_age = 0;
        ready_delay = int'(next_random() % 4);
      end
    end

    // Start a new segment after the transfers that count before the reset
    if (edge_index == switch_edge) begin
      int skipped;
      skipped = 0;
      while (expected_segment() == segment[7:0]) begin
        expect_index++;
        skipped++;
      end
      beats_skipped += skipped;
      $display("[%0d] reset %0d: %0d beats and %0d pilots out, %0d beats cut", cycle, resets_seen - 1,
               beats_in_segment, pilots_in_segment, skipped);
      segment++;
      beats_in_segment = 0;
      pilots_in_segment = 0;
      stale_errors = pending_code.size();
      stale_until = edge_index + 1;
      pending_code.delete();
      pending_edge.delete();
      measuring = 1'b0;
      held_valid = 1'b0;
    end
  end

  // Output ready
  always @(negedge clk) begin
    logic ready;
    if (ready_release != 0 && cycle >= ready_release) begin
      ready_mode = READY_HIGH;
      ready_release = 0;
    end
    case (ready_mode)
      READY_HIGH: ready = 1'b1;
      READY_RANDOM: ready = (next_random() % 100) < 32'(ready_percent);
      READY_AFTER_VALID: ready = m_axis_tvalid === 1'b1 && valid_age >= ready_delay;
      default: ready = 1'b0;
    endcase
    if (longint'(beats_in_segment) >= ready_stop_at) begin
      ready = 1'b0;
    end
    m_axis_tready = ready;
  end

  // Present a word with its checks
  task automatic present(input logic [95:0] record);
    s_axis_tdata = record[31:0];
    s_axis_tlast = record[80 + WORD_LAST];
    s_axis_tvalid = 1'b1;
    word_code = record[67:64];
    word_not_before = int'(record[63:32]);
    word_measure = record[80 + WORD_MEASURE];
  endtask

  task automatic present_loose(input logic [31:0] data, input bit last);
    s_axis_tdata = data;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    word_code = '0;
    word_not_before = 0;
    word_measure = 1'b0;
  endtask

  task automatic idle_input();
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = '0;
  endtask

  task automatic send_word(input logic [95:0] record, input bit first_access);
    int hold;
    int waited;
    bit dropped;
    hold = int'(record[79:68]);
    waited = 0;
    dropped = 1'b0;

    // Leave a random gap
    if (gap_percent != 0 && !first_access && (next_random() % 100) < 32'(gap_percent)) begin
      idle_input();
      repeat (1 + next_random() % 32'(gap_longest)) @(negedge clk);
    end

    present(record);
    forever begin
      @(negedge clk);
      if (s_took) begin
        break;
      end
      waited++;
      if (record[80 + WORD_MAY_DROP] && waited >= hold) begin
        dropped = 1'b1;
        break;
      end
    end
    if (dropped) begin
      $display("[%0d] word %08h not taken within %0d cycles, left out", cycle, record[31:0], hold);
    end
    if (record[80 + WORD_MUST_WAIT] && waited < hold) begin
      fail($sformatf("word %08h taken after %0d cycles, must wait at least %0d", record[31:0], waited,
                     hold));
    end
    idle_input();
  endtask

  task automatic apply_reset(input logic [95:0] record, input logic [95:0] next);
    int low_cycles;
    low_cycles = int'(record[79:64]);
    first_access_wanted = record[80 + RESET_FIRST_ACCESS];

    // Assert rst_n, optionally with a word at the reset edge
    rst_n = 1'b0;
    if (record[80 + RESET_WORD_AT_EDGE]) begin
      present_loose(record[31:0], record[80 + RESET_WORD_LAST]);
    end else begin
      idle_input();
    end
    @(negedge clk);
    if (record[80 + RESET_WORD_AFTER_EDGE]) begin
      present_loose(record[31:0], record[80 + RESET_WORD_LAST]);
    end else begin
      idle_input();
    end
    @(negedge clk);

    // Hold the next word through the reset
    if (next[95:88] == OP_WORD) begin
      present(next);
    end else begin
      idle_input();
      if (first_access_wanted) begin
        fail("case file: first access after reset is not a word");
      end
    end
    repeat (low_cycles - 2) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_idle(input int beats, input bit check_valid, input bit [1:0] valid);
    int waited;
    idle_input();
    while ((beats < 0 ? expected_segment() != SEGMENT_END : expect_index < beats) ||
           pending_code.size() != 0) begin
      @(negedge clk);
    end
    waited = 0;
    while (stat_idle !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > IDLE_DELAY) begin
        fail($sformatf("stat_idle low %0d cycles after the last beat", IDLE_DELAY));
        break;
      end
    end
    if (check_valid && stat_set_valid !== valid) begin
      fail($sformatf("stat_set_valid %b, expected %b", stat_set_valid, valid));
    end
  endtask

  task automatic check_status(input logic [95:0] record);
    if (record[80 + CHECK_SET_VALID] && stat_set_valid !== record[65:64]) begin
      fail($sformatf("stat_set_valid %b, expected %b", stat_set_valid, record[65:64]));
    end
    if (record[80 + CHECK_IDLE] && stat_idle !== record[68]) begin
      fail($sformatf("stat_idle %b, expected %b", stat_idle, record[68]));
    end
  endtask

  task automatic print_text(input logic [95:0] record);
    for (int position = 3; position >= 0; position--) begin
      byte character;
      character = byte'(record[8 * position +: 8]);
      if (character != 0) begin
        message = $sformatf("%s%c", message, character);
      end
    end
    if (record[80]) begin
      $display("[%0d] %s: %s", cycle, test_name, message);
      message = "";
    end
  endtask

  function automatic logic [95:0] following(input int index);
    int position;
    position = index + 1;
    while (stimulus[position][95:88] == OP_PRINT) begin
      position++;
    end
    return stimulus[position];
  endfunction

  task automatic print_figures();
    if (cycles_1620 < 0 || measured_count == 0) begin
      fail("no pilot of length 1620 was timed");
      return;
    end
    $display("slowest of %0d timed lengths: M = %0d", measured_count, slowest_length);
    $display("FIGURE pilot_cycles_1620 %0d", cycles_1620);
    $display("FIGURE pilot_cycles_max %0d", cycles_max);
  endtask

  // Run the case
  initial begin
    int index;
    int seed;
    logic [95:0] record;
    bit first_access;
    bit done;
    done = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL");
      $fatal(1, "no +test=NAME given");
    end
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'(seed) * 32'h9E37_79B9 + 32'h6D2B_79F5;
      if (random_state == 0) begin
        random_state = 32'h1234_5678;
      end
    end
    $readmemh({"tests/cases/", test_name, "_stimulus.hex"}, stimulus);
    $readmemh({"tests/cases/", test_name, "_expected.hex"}, expected);
    if (stimulus[0][95:88] !== OP_LIMIT) begin
      $display("BENCH FAIL");
      $fatal(1, "cannot read tests/cases/%s_stimulus.hex", test_name);
    end
    cycle_limit = longint'(stimulus[0][63:32]);
    stall_limit = longint'(stimulus[0][31:0]);
    $display("[0] %s: cycle limit %0d", test_name, cycle_limit);

    // Power-on reset
    record = following(0);
    apply_reset({OP_RESET, 8'(record[95:88] == OP_WORD) << RESET_FIRST_ACCESS, 16'd4, 64'd0}, record);
    ready_mode = READY_HIGH;
    first_access = 1'b1;

    index = 1;
    while (!done) begin
      record = stimulus[index];
      case (record[95:88])
        OP_WORD: begin
          send_word(record, first_access);
          first_access = 1'b0;
        end
        OP_GAP: begin
          idle_input();
          repeat (int'(record[63:32])) @(negedge clk);
          check_status(record);
        end
        OP_RESET: begin
          apply_reset(record, following(index));
          first_access = 1'b1;
        end
        OP_WAIT_IDLE: begin
          wait_idle(int'(record[63:32]), record[80 + CHECK_SET_VALID], record[65:64]);
        end
        OP_WAIT_BEATS: begin
          idle_input();
          while (beats_in_segment < int'(record[63:32])) begin
            @(negedge clk);
          end
        end
        OP_READY: begin
          ready_mode = int'(record[65:64]);
          ready_percent = int'(record[79:72]);
          ready_stop_at = longint'(record[63:32]);
          ready_release = record[31:0] != 0 ? cycle + longint'(record[31:0]) : 0;
        end
        OP_GAPS: begin
          gap_percent = int'(record[79:64]);
          gap_longest = int'(record[63:32]);
        end
        OP_PRINT: begin
          print_text(record);
        end
        OP_FIGURES: begin
          print_figures();
        end
        OP_CHECK: begin
          check_status(record);
        end
        OP_END: begin
          wait_idle(-1, 1'b0, 2'b00);
          repeat (200) @(negedge clk);
          finish_bench();
          done = 1'b1;
        end
        default: begin
          $display("BENCH FAIL");
          $fatal(1, "bad record %0d in the case file: %h", index, record);
        end
      endcase
      index++;
    end
  end

endmodule
