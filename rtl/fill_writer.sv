// Sequence fill writer

module fill_writer (
  input  logic                 clk,
  input  logic                 unit_rst,
  input  logic                 start,
  input  logic [6:0][2:0]      counter_radix,
  input  logic [6:0][7:0]      weight,
  input  logic                 long_length,
  input  logic                 sequence_valid,
  output logic                 sequence_ready,
  input  logic [127:0]         sequence_data,
  input  logic [2:0]           sequence_count,
  input  logic                 sequence_last,
  output logic                 writing,
  output logic [3:0]           write_enable,
  output logic [3:0][7:0]      write_row,
  output logic [3:0][63:0]     write_data,
  output logic                 done
);

  logic            running;
  logic            pop;
  logic            split_pair;

  logic [6:0][2:0] even_digit;
  logic [6:0][2:0] odd_digit;
  logic [1:0]      even_bank;
  logic [1:0]      odd_bank;
  logic [7:0]      even_row;
  logic [7:0]      odd_row;
  logic [1:0]      even_rank;
  logic [1:0]      odd_rank;

  // Count even and odd words, two at a time each
  word_counter #(.STEP(2), .START_WORD(0)) u_even_words (
    .clk             (clk),
    .unit_rst        (unit_rst),
    .clear           (start),
    .advance         (pop),
    .advance_single  (1'b0),
    .split           (3'd0),
    .radix           (counter_radix),
    .weight          (weight),
    .digit           (even_digit),
    .bank            (even_bank),
    .row             (even_row),
    .following_digit (),
    .following_bank  (),
    .following_row   (),
    .inner_first     (),
    .inner_last      (),
    .final_word      ()
  );

  word_counter #(.STEP(2), .START_WORD(1)) u_odd_words (
    .clk             (clk),
    .unit_rst        (unit_rst),
    .clear           (start),
    .advance         (pop),
    .advance_single  (1'b0),
    .split           (3'd0),
    .radix           (counter_radix),
    .weight          (weight),
    .digit           (odd_digit),
    .bank            (odd_bank),
    .row             (odd_row),
    .following_digit (),
    .following_bank  (),
    .following_row   (),
    .inner_first     (),
    .inner_last      (),
    .final_word      ()
  );

  pair_rank u_even_rank (
    .three_digit (even_digit[0]),
    .five_digit  (even_digit[4]),
    .rank        (even_rank)
  );

  pair_rank u_odd_rank (
    .three_digit (odd_digit[0]),
    .five_digit  (odd_digit[4]),
    .rank        (odd_rank)
  );

  // Register both words with their locations, so that the bank requests leave
  // from flops. The requests reach the buffer a cycle after the pop.
  logic        request_even;
  logic        request_odd;
  logic [1:0]  request_even_bank;
  logic [1:0]  request_odd_bank;
  logic [7:0]  request_even_row;
  logic [7:0]  request_odd_row;
  logic [63:0] request_even_data;
  logic [63:0] request_odd_data;

  // Split a registered pair that falls in one bank: the even word is written
  // first and the odd word waits a cycle, during which nothing is taken.
  assign split_pair = request_even && request_odd && request_even_bank == request_odd_bank;
  assign sequence_ready = running && !split_pair;
  assign pop = sequence_valid && sequence_ready;
  assign done = pop && sequence_last;

  always_ff @(posedge clk) begin
    if (unit_rst) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (pop && sequence_last) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (unit_rst) begin
      request_even <= 1'b0;
      request_odd <= 1'b0;
    end else if (split_pair) begin
      request_even <= 1'b0;
    end else begin
      request_even <= pop;
      request_odd <= pop && sequence_count[2];
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      request_even_bank <= even_bank;
      request_odd_bank <= odd_bank;
      request_even_row <= even_row + (long_length ? 8'(even_rank) : 8'd0);
      request_odd_row <= odd_row + (long_length ? 8'(odd_rank) : 8'd0);
      request_even_data <= sequence_data[63:0];
      request_odd_data <= sequence_data[127:64];
    end
  end

  // Requests per bank
  assign writing = request_even || request_odd;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic even_here;
      logic odd_here;
      even_here = request_even && request_even_bank == 2'(bank);
      odd_here = request_odd && !split_pair && request_odd_bank == 2'(bank);
      write_enable[bank] = even_here || odd_here;
      write_row[bank] = odd_here ? request_odd_row : request_even_row;
      write_data[bank] = odd_here ? request_odd_data : request_even_data;
    end
  end

endmodule
