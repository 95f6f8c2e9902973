// Output bin reader

module bin_reader (
  input  logic                 clk,
  input  logic                 unit_rst,
  input  logic                 start,
  input  logic [2:0]           stage_count,
  input  logic [6:0][2:0]      radix,
  input  logic [6:0][7:0]      weight,
  input  logic                 long_length,
  input  logic                 grid_double,
  output logic                 read_enable,
  output logic [1:0]           read_bank,
  output logic [7:0]           read_row,
  input  logic [3:0][63:0]     read_word,
  output logic                 cos_enable,
  output logic [11:0]          cos_grid,
  input  logic                 cos_valid,
  input  logic [15:0]          cos_value,
  output logic                 bin_valid,
  input  logic                 bin_ready,
  output logic [31:0]          bin_sample,
  output logic [15:0]          bin_cos,
  output logic                 bin_last,
  output logic                 done
);

  localparam int DEPTH = 5;

  logic            running;
  logic            issue;
  logic [6:0][2:0] digit;
  logic [6:0][7:0] part;
  logic [10:0]     bin;
  logic [6:0]      full;
  logic [6:0]      carry;
  logic            final_bin;
  logic [6:0]      last_digit;

  // Mark the last stage's digit and keep a local copy of each digit's weight.
  // The stage count and weights are fixed long before the output starts, so
  // registers hold them beside the counter, away from the planner's long wires.
  logic [6:0][7:0] step;

  always_ff @(posedge clk) begin
    for (int index = 0; index < 7; index++) begin
      last_digit[index] <= index == int'(stage_count) - 1;
      step[index] <= (index == int'(stage_count) - 1) ? weight[6] : weight[index];
    end
  end

  // Bin digits count up from d_0, so position P(k) follows the bin order
  always_comb begin
    logic chain;
    chain = 1'b1;
    for (int index = 0; index < 7; index++) begin
      full[index] = digit[index] + 3'd1 >= radix[index] || index >= int'(stage_count);
      carry[index] = chain;
      chain = chain & full[index];
    end
    final_bin = &full;
  end

  always_ff @(posedge clk) begin
    if (unit_rst || start) begin
      digit <= '0;
      part <= '0;
      bin <= '0;
    end else if (issue) begin
      bin <= bin + 11'd1;
      for (int index = 0; index < 7; index++) begin
        if (carry[index]) begin
          if (full[index]) begin
            digit[index] <= 3'd0;
            part[index] <= 8'd0;
          end else begin
            digit[index] <= digit[index] + 3'd1;
            if (last_digit[index] && !digit[index][0]) begin
              part[index] <= part[index];
            end else begin
              part[index] <= part[index] + step[index];
            end
          end
        end
      end
    end
  end

  // Word location of the current bin
  logic [1:0] rank;
  logic       half;

  pair_rank u_rank (
    .three_digit (digit[0]),
    .five_digit  (digit[4]),
    .rank        (rank)
  );

  always_comb begin
    logic [1:0] bank_sum;
    logic [7:0] row_sum;
    bank_sum = 2'd0;
    row_sum = long_length ? 8'(rank) : 8'd0;
    for (int index = 0; index < 7; index++) begin
      if (last_digit[index]) begin
        bank_sum = bank_sum + 2'(digit[index] >> 1);
      end else begin
        bank_sum = bank_sum + digit[index][1:0];
      end
      row_sum = row_sum + part[index];
    end
    read_bank = bank_sum;
    read_row = row_sum;
    half = 1'b0;
    for (int index = 0; index < 7; index++) begin
      half = half | (last_digit[index] & digit[index][0]);
    end
  end

  // Credits cover the FIFO and the three cycles of read latency
  logic [2:0]      stored;
  logic [2:0]      in_flight;
  logic            pop;
  logic [2:0]      pending_valid;
  logic [2:0][1:0] pending_bank;
  logic [2:0]      pending_half;
  logic [2:0]      pending_last;

  assign issue = running && (3'(stored + in_flight) < 3'(DEPTH));
  assign read_enable = issue;
  assign cos_enable = issue;
  assign cos_grid = grid_double ? {bin, 1'b0} : {1'b0, bin};
  assign pop = bin_valid && bin_ready;

  always_ff @(posedge clk) begin
    if (unit_rst) begin
      running <= 1'b0;
      pending_valid <= '0;
      in_flight <= '0;
    end else begin
      if (start) begin
        running <= 1'b1;
      end else if (issue && final_bin) begin
        running <= 1'b0;
      end
      pending_valid <= {pending_valid[1:0], issue};
      in_flight <= in_flight + 3'(issue) - 3'(pending_valid[2]);
    end
  end

  always_ff @(posedge clk) begin
    pending_bank <= {pending_bank[1:0], read_bank};
    pending_half <= {pending_half[1:0], half};
    pending_last <= {pending_last[1:0], final_bin};
  end

  // Output FIFO
  logic [48:0] queue [DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic        push;
  logic [63:0] word;

  assign push = pending_valid[2] && cos_valid;
  assign word = read_word[pending_bank[2]];

  always_ff @(posedge clk) begin
    if (push) begin
      queue[write_pointer] <= {pending_last[2], cos_value, pending_half[2] ? word[63:32] : word[31:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (unit_rst || start) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == 3'(DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 3'(DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
      end
      stored <= stored + 3'(push) - 3'(pop);
    end
  end

  assign bin_valid = stored != 3'd0;
  assign bin_sample = queue[read_pointer][31:0];
  assign bin_cos = queue[read_pointer][47:32];
  assign bin_last = queue[read_pointer][48];
  assign done = pop && bin_last;

endmodule
