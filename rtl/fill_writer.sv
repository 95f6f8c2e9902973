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
  output logic [3:0]           write_enable,
  output logic [3:0][7:0]      write_row,
  output logic [3:0][63:0]     write_data,
  output logic                 done
);

  logic        running;
  logic        second_pending;
  logic        clash;
  logic        pop;
  logic        write_even;
  logic        write_odd;

  logic [6:0][2:0] even_digit;
  logic [6:0][2:0] odd_digit;
  logic [1:0]      even_bank;
  logic [1:0]      odd_bank;
  logic [7:0]      even_row;
  logic [7:0]      odd_row;
  logic [1:0]      even_rank;
  logic [1:0]      odd_rank;

  // Count even words two at a time, the odd word follows its even word
  word_counter #(.STEP(2)) u_words (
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
    .following_digit (odd_digit),
    .following_bank  (odd_bank),
    .following_row   (odd_row),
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

  // Hold the odd word for a cycle when both words fall in one bank
  assign clash = sequence_count[2] && even_bank == odd_bank;
  assign sequence_ready = running && (second_pending || !clash);
  assign pop = sequence_valid && sequence_ready;
  assign write_even = running && sequence_valid && !second_pending;
  assign write_odd = running && sequence_valid && sequence_count[2] && (second_pending || !clash);
  assign done = pop && sequence_last;

  always_ff @(posedge clk) begin
    if (unit_rst) begin
      running <= 1'b0;
      second_pending <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      second_pending <= 1'b0;
    end else if (running) begin
      if (pop) begin
        second_pending <= 1'b0;
        if (sequence_last) begin
          running <= 1'b0;
        end
      end else if (write_even && clash) begin
        second_pending <= 1'b1;
      end
    end
  end

  // Requests per bank
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic even_here;
      logic odd_here;
      even_here = write_even && even_bank == 2'(bank);
      odd_here = write_odd && odd_bank == 2'(bank);
      write_enable[bank] = even_here || odd_here;
      write_row[bank] = odd_here ? odd_row + (long_length ? 8'(odd_rank) : 8'd0)
                                 : even_row + (long_length ? 8'(even_rank) : 8'd0);
      write_data[bank] = odd_here ? sequence_data[127:64] : sequence_data[63:0];
    end
  end

endmodule
