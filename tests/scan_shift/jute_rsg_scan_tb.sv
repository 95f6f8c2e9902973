// Scan shift testbench

`timescale 1ns / 1ps

module jute_rsg_scan_tb;

  localparam real PERIOD = 10.0;
  localparam int CHAINS = 16;
  localparam int MARGIN = 16;
  localparam int RANDOM_BITS = 64;
  localparam int REPORT_LIMIT = 4;
  localparam int MAX_SHIFTS = 16384;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire s_axis_tready;
  wire [127:0] m_axis_tdata;
  wire [15:0] m_axis_tkeep;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire [7:0] m_axis_tuser;
  wire stat_idle;
  wire stat_error;
  wire [2:0] stat_error_code;
  wire [1:0] stat_set_valid;

  jute_rsg dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(32'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tready(1'b0),
    .stat_idle(stat_idle),
    .stat_error(stat_error),
    .stat_error_code(stat_error_code),
    .stat_set_valid(stat_set_valid),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Chain lengths from the stitch order, one hex value per line
  integer length [CHAINS];
  integer longest;
  integer shortest;
  integer span;
  integer shifts;

  // Per-chain stimulus: a walking one, then a short pseudo-random sequence
  // The random part is kept short because every flop toggles with it, which
  // makes the gate-level simulation slow.
  bit stimulus [CHAINS][MAX_SHIFTS];
  integer mismatches [CHAINS];
  integer checked [CHAINS];
  integer first_bad [CHAINS];

  always #(PERIOD / 2.0) clk = ~clk;

  function automatic bit [31:0] step(input bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    string file;
    integer stream;
    integer chain;
    integer failed;
    bit [31:0] state;

    // Read the chain lengths
    if (!$value$plusargs("lengths=%s", file)) begin
      $display("SCAN-SHIFT FAIL: no +lengths=FILE given");
      $finish;
    end
    stream = $fopen(file, "r");
    if (stream == 0) begin
      $display("SCAN-SHIFT FAIL: cannot read %s", file);
      $finish;
    end
    longest = 0;
    shortest = MAX_SHIFTS;
    for (chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(stream, "%d\n", length[chain]) != 1 || length[chain] < 1) begin
        $display("SCAN-SHIFT FAIL: no length for chain %0d in %s", chain, file);
        $finish;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      if (length[chain] < shortest) begin
        shortest = length[chain];
      end
    end
    $fclose(stream);

    // Build each chain's sequence
    span = longest + MARGIN;
    shifts = span + RANDOM_BITS + longest;
    if (shifts > MAX_SHIFTS) begin
      $display("SCAN-SHIFT FAIL: chains of %0d flops need more than %0d shifts", longest, MAX_SHIFTS);
      $finish;
    end
    for (chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9E37_79B9 ^ (32'(chain) << 20) ^ 32'(chain + 1);
      for (int cycle = 0; cycle < shifts; cycle++) begin
        if (cycle < span) begin
          stimulus[chain][cycle] = cycle == chain + 1;
        end else if (cycle < span + RANDOM_BITS) begin
          state = step(state);
          stimulus[chain][cycle] = state[7];
        end else begin
          stimulus[chain][cycle] = 1'b0;
        end
      end
      mismatches[chain] = 0;
      checked[chain] = 0;
      first_bad[chain] = -1;
    end
    $display("shifting %0d cycles at %0.1f ns through %0d chains of %0d to %0d flops, scan_en and test_mode high",
             shifts, PERIOD, CHAINS, shortest, longest);

    // Shift: drive scan_in between edges, check scan_out before the next edge
    @(negedge clk);
    for (int cycle = 0; cycle < shifts + 1; cycle++) begin
      for (chain = 0; chain < CHAINS; chain++) begin
        integer source;
        bit want;
        source = cycle - length[chain];
        if (source >= 0 && source < shifts) begin
          want = stimulus[chain][source] ^ (length[chain] % 2 == 1);
          checked[chain]++;
          if (scan_out[chain] !== want) begin
            mismatches[chain]++;
            if (first_bad[chain] < 0) begin
              first_bad[chain] = cycle;
            end
            if (mismatches[chain] <= REPORT_LIMIT) begin
              $display("chain %0d, shift %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], want);
            end
          end
        end
        if (cycle < shifts) begin
          scan_in[chain] = stimulus[chain][cycle];
        end
      end
      if (cycle % 500 == 0 && cycle > 0) begin
        $display("%0d of %0d shifts", cycle, shifts);
      end
      @(negedge clk);
    end

    // Report each chain
    failed = 0;
    for (chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0 || checked[chain] == 0) begin
        failed++;
        $display("chain %0d (%0d flops): FAIL, %0d of %0d bits wrong from shift %0d", chain, length[chain],
                 mismatches[chain], checked[chain], first_bad[chain]);
      end else begin
        $display("chain %0d (%0d flops): %0d bits as expected", chain, length[chain], checked[chain]);
      end
    end
    if (failed == 0) begin
      $display("SCAN-SHIFT PASS");
    end else begin
      $display("SCAN-SHIFT FAIL (%0d chains)", failed);
    end
    $finish;
  end

endmodule
