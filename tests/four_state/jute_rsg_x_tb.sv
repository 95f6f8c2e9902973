// Four-state reset testbench

`timescale 1ns / 1ps

module jute_rsg_x_tb;

  localparam real PERIOD = 0.889;
  localparam int RESET_CYCLES = 4;
  localparam int CHECK_FROM = 3;
  localparam int LENGTH = 30;
  localparam int GRID = 2 * LENGTH;
  localparam int ENTRIES = GRID / 8 + 1;
  localparam int TABLE_WORDS = (ENTRIES + 1) / 2;
  localparam int BEATS = (LENGTH + 3) / 4;
  localparam bit [7:0] TAG = 8'h5A;
  localparam int TIMEOUT = 4000;
  localparam int REPORT_LIMIT = 10;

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
  logic m_axis_tready = 1'b1;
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

  integer edges = 0;
  integer release_edge = -1;
  integer cycles_checked = 0;
  integer unknown_cycles = 0;
  integer failures = 0;
  integer beats = 0;
  integer data_unknown = 0;
  bit [9:0] unknown_seen = '0;
  bit pilot_done = 1'b0;
  bit [15:0] random_state = 16'hACE1;

  // Clock
  always #(PERIOD / 2.0) clk = ~clk;

  // Count edges and find the first one that samples rst_n high
  always @(posedge clk) begin
    edges = edges + 1;
    if (rst_n === 1'b1 && release_edge < 0) begin
      release_edge = edges;
    end
  end

  task automatic fail(input string text);
    failures = failures + 1;
    if (failures <= REPORT_LIMIT) begin
      $display("[%0d] FAIL %s", edges, text);
    end
  endtask

  // Check the control outputs between edges
  always @(negedge clk) begin
    if (release_edge >= 0 && edges >= release_edge + CHECK_FROM - 1) begin
      cycles_checked = cycles_checked + 1;
      if ((^{s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tkeep, m_axis_tuser, stat_idle,
             stat_error, stat_error_code, stat_set_valid, scan_out}) === 1'bx) begin
        unknown_cycles = unknown_cycles + 1;
        unknown_seen = unknown_seen | {(^s_axis_tready) === 1'bx, (^m_axis_tvalid) === 1'bx,
                                       (^m_axis_tlast) === 1'bx, (^m_axis_tkeep) === 1'bx,
                                       (^m_axis_tuser) === 1'bx, (^stat_idle) === 1'bx,
                                       (^stat_error) === 1'bx, (^stat_error_code) === 1'bx,
                                       (^stat_set_valid) === 1'bx, (^scan_out) === 1'bx};
        fail($sformatf({"unknown control output: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b ",
                        "m_axis_tkeep %h m_axis_tuser %h stat_idle %b stat_error %b ",
                        "stat_error_code %b stat_set_valid %b scan_out %h"},
                       s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tkeep, m_axis_tuser,
                       stat_idle, stat_error, stat_error_code, stat_set_valid, scan_out));
      end
      if (stat_error === 1'b1) begin
        fail($sformatf("stat_error with code %0d", stat_error_code));
      end
    end
  end

  // Take beats and check their framing
  always @(posedge clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      beats = beats + 1;
      if ((^m_axis_tdata) === 1'bx) begin
        data_unknown = data_unknown + 1;
      end
      if (m_axis_tuser !== TAG) begin
        fail($sformatf("beat %0d: tuser %h, expected %h", beats, m_axis_tuser, TAG));
      end
      if (m_axis_tlast !== (beats == BEATS)) begin
        fail($sformatf("beat %0d: tlast %b", beats, m_axis_tlast));
      end
      if (m_axis_tkeep !== ((beats == BEATS && LENGTH % 4 != 0) ? 16'h00FF : 16'hFFFF)) begin
        fail($sformatf("beat %0d: tkeep %h", beats, m_axis_tkeep));
      end
      if (m_axis_tlast === 1'b1) begin
        pilot_done = 1'b1;
        $display("[%0d] last beat of the pilot, %0d beats", edges, beats);
      end
    end
  end

  // Stall the output now and then
  always @(negedge clk) begin
    random_state = {random_state[14:0], random_state[15] ^ random_state[13] ^ random_state[12] ^ random_state[10]};
    m_axis_tready = random_state[1:0] != 2'b00;
  end

  // Present one word and wait until it is taken
  task automatic send(input logic [31:0] data, input bit last);
    integer waited;
    s_axis_tdata = data;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    waited = 0;
    @(posedge clk);
    while (s_axis_tready !== 1'b1) begin
      waited = waited + 1;
      if (waited > TIMEOUT) begin
        fail($sformatf("word %h not taken within %0d cycles", data, TIMEOUT));
        finish();
      end
      @(posedge clk);
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = '0;
  endtask

  // Twiddle entry i of the set as the model's table generator makes it
  function automatic logic [31:0] entry(input integer index);
    real angle;
    integer cosine;
    integer sine;
    angle = 2.0 * 3.14159265358979 * index / GRID;
    cosine = $rtoi($floor(32767.0 * $cos(angle) + 0.5));
    sine = $rtoi($floor(32767.0 * $sin(angle) + 0.5));
    return {sine[15:0], cosine[15:0]};
  endfunction

  function automatic string output_name(input integer index);
    case (index)
      9: return "s_axis_tready";
      8: return "m_axis_tvalid";
      7: return "m_axis_tlast";
      6: return "m_axis_tkeep";
      5: return "m_axis_tuser";
      4: return "stat_idle";
      3: return "stat_error";
      2: return "stat_error_code";
      1: return "stat_set_valid";
      default: return "scan_out";
    endcase
  endfunction

  task automatic finish();
    string names;
    names = "";
    for (int output_index = 9; output_index >= 0; output_index--) begin
      if (unknown_seen[output_index]) begin
        names = {names, " ", output_name(output_index)};
      end
    end
    if (names != "") begin
      $display("outputs found unknown:%s", names);
    end
    $display("%0d cycles checked from edge %0d, %0d with an unknown control output, %0d beats (%0d with unknown data)",
             cycles_checked, release_edge + CHECK_FROM, unknown_cycles, beats, data_unknown);
    if (failures == 0 && cycles_checked > 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL (%0d failures)", failures);
    end
    $finish;
  endtask

  initial begin
    integer waited;

    // Hold reset for the minimum length
    @(negedge clk);
    $display("reset low for %0d cycles, control outputs at the start: s_axis_tready %b m_axis_tvalid %b stat_idle %b",
             RESET_CYCLES, s_axis_tready, m_axis_tvalid, stat_idle);
    repeat (RESET_CYCLES - 1) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (CHECK_FROM) @(negedge clk);
    $display("[%0d] reset released at edge %0d, control outputs checked from edge %0d", edges, release_edge,
             release_edge + CHECK_FROM);

    // Load the twiddle set
    send({4'h2, 17'd0, 11'(LENGTH)}, 1'b0);
    for (int word = 0; word < TABLE_WORDS; word++) begin
      send(entry(2 * word), 1'b0);
      send(2 * word + 1 < ENTRIES ? entry(2 * word + 1) : 32'd0, word == TABLE_WORDS - 1);
    end
    $display("[%0d] twiddle set for M = %0d loaded", edges, LENGTH);
    repeat (8) @(negedge clk);
    if (stat_set_valid !== 2'b01) begin
      fail($sformatf("stat_set_valid %b after the load", stat_set_valid));
    end

    // Request one pilot
    send({4'h1, TAG, 9'd0, 11'(LENGTH)}, 1'b0);
    send(32'h1234_5678, 1'b0);
    send(32'h0000_000B, 1'b0);
    send({16'sd4096, 16'sd16384}, 1'b1);
    $display("[%0d] request for M = %0d sent", edges, LENGTH);

    // Wait for the pilot and for stat_idle
    waited = 0;
    while (!pilot_done && waited < TIMEOUT) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (!pilot_done) begin
      fail($sformatf("pilot not complete within %0d cycles (%0d beats)", TIMEOUT, beats));
    end
    waited = 0;
    while (stat_idle !== 1'b1 && waited < 64) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (stat_idle !== 1'b1) begin
      fail("stat_idle low after the pilot");
    end
    repeat (16) @(negedge clk);
    finish();
  end

endmodule
