// Mixed-radix word counter with bank and row

module word_counter #(
  parameter int STEP = 1,
  parameter int START_WORD = 0
) (
  input  logic            clk,
  input  logic            unit_rst,
  input  logic            clear,
  input  logic            advance,
  input  logic            advance_single,
  input  logic [2:0]      split,
  input  logic [6:0][2:0] radix,
  input  logic [6:0][7:0] weight,
  output logic [6:0][2:0] digit,
  output logic [1:0]      bank,
  output logic [7:0]      row,
  output logic [6:0][2:0] following_digit,
  output logic [1:0]      following_bank,
  output logic [7:0]      following_row,
  output logic            inner_first,
  output logic            inner_last,
  output logic            final_word
);

  // Digits 0 to 5 are d_0 to d_5 and digit 6 is the upper bit of the last stage digit.
  // Digits below split count fastest, last one first, then digit 6, then 5 down to split.
  // A digit of radix 1 never moves, so it drops out of the count.
  logic [6:0][7:0] part;

  typedef struct packed {
    logic [6:0][2:0] digit;
    logic [6:0][7:0] part;
  } count_t;

  function automatic logic [6:0] full_digits(input count_t count);
    logic [6:0] full;
    for (int index = 0; index < 7; index++) begin
      full[index] = count.digit[index] + 3'd1 >= radix[index];
    end
    return full;
  endfunction

  function automatic logic [6:0] carry_into(input logic [6:0] full);
    logic [6:0] carry;
    logic       chain;
    chain = 1'b1;
    carry = '0;
    for (int index = 5; index >= 0; index--) begin
      if (index < int'(split)) begin
        carry[index] = chain;
        chain = chain & full[index];
      end
    end
    carry[6] = chain;
    chain = chain & full[6];
    for (int index = 5; index >= 0; index--) begin
      if (index >= int'(split)) begin
        carry[index] = chain;
        chain = chain & full[index];
      end
    end
    return carry;
  endfunction

  function automatic count_t increment(input count_t count);
    count_t     next;
    logic [6:0] full;
    logic [6:0] carry;
    full = full_digits(count);
    carry = carry_into(full);
    next = count;
    for (int index = 0; index < 7; index++) begin
      if (carry[index]) begin
        if (full[index]) begin
          next.digit[index] = 3'd0;
          next.part[index] = 8'd0;
        end else begin
          next.digit[index] = count.digit[index] + 3'd1;
          next.part[index] = count.part[index] + weight[index];
        end
      end
    end
    return next;
  endfunction

  // Take two steps in one cycle. Each part that the second step can reach is
  // formed from the registers (part, part plus one or two weights, one weight
  // or zero), so that only the two carry chains and the selects are in series.
  function automatic count_t increment_twice(input count_t count);
    count_t     next;
    logic [6:0] first_full;
    logic [6:0] first_carry;
    logic [6:0] second_full;
    logic [6:0] second_carry;
    first_full = full_digits(count);
    first_carry = carry_into(first_full);
    for (int index = 0; index < 7; index++) begin
      if (!first_carry[index]) begin
        second_full[index] = first_full[index];
      end else if (first_full[index]) begin
        second_full[index] = radix[index] <= 3'd1;
      end else begin
        second_full[index] = count.digit[index] + 3'd2 >= radix[index];
      end
    end
    second_carry = carry_into(second_full);
    next = count;
    for (int index = 0; index < 7; index++) begin
      logic [2:0] digit_once;
      logic [7:0] part_once;
      logic [2:0] digit_up;
      logic [7:0] part_up;
      logic [7:0] one_weight;
      logic [7:0] two_weights;
      one_weight = count.part[index] + weight[index];
      two_weights = count.part[index] + {weight[index][6:0], 1'b0};
      if (!first_carry[index]) begin
        digit_once = count.digit[index];
        part_once = count.part[index];
        digit_up = count.digit[index] + 3'd1;
        part_up = one_weight;
      end else if (first_full[index]) begin
        digit_once = 3'd0;
        part_once = 8'd0;
        digit_up = 3'd1;
        part_up = weight[index];
      end else begin
        digit_once = count.digit[index] + 3'd1;
        part_once = one_weight;
        digit_up = count.digit[index] + 3'd2;
        part_up = two_weights;
      end
      if (!second_carry[index]) begin
        next.digit[index] = digit_once;
        next.part[index] = part_once;
      end else if (second_full[index]) begin
        next.digit[index] = 3'd0;
        next.part[index] = 8'd0;
      end else begin
        next.digit[index] = digit_up;
        next.part[index] = part_up;
      end
    end
    return next;
  endfunction

  count_t current;
  count_t once;
  count_t twice;
  count_t start;

  assign current.digit = digit;
  assign current.part = part;
  assign once = increment(current);

  if (STEP == 2) begin : gen_double
    assign twice = increment_twice(current);
  end else begin : gen_single
    assign twice = once;
  end

  // Clear to word 0 or word 1
  if (START_WORD == 1) begin : gen_second_word
    assign start = increment(count_t'(0));
  end else begin : gen_first_word
    assign start = count_t'(0);
  end

  always_ff @(posedge clk) begin
    if (unit_rst) begin
      digit <= '0;
      part <= '0;
    end else if (clear) begin
      digit <= start.digit;
      part <= start.part;
    end else if (advance) begin
      digit <= twice.digit;
      part <= twice.part;
    end else if (advance_single) begin
      digit <= once.digit;
      part <= once.part;
    end
  end

  // Bank and row of the current word and of the one after it
  function automatic logic [9:0] locate(input count_t count);
    logic [1:0] bank_sum;
    logic [7:0] row_sum;
    bank_sum = 2'd0;
    row_sum = 8'd0;
    for (int index = 0; index < 7; index++) begin
      bank_sum = bank_sum + count.digit[index][1:0];
      row_sum = row_sum + count.part[index];
    end
    return {bank_sum, row_sum};
  endfunction

  assign {bank, row} = locate(current);
  assign {following_bank, following_row} = locate(once);
  assign following_digit = once.digit;

  // Loop position flags
  always_comb begin
    logic [6:0] full;
    full = full_digits(current);
    inner_first = 1'b1;
    inner_last = 1'b1;
    final_word = &full;
    for (int index = 0; index < 6; index++) begin
      if (index < int'(split)) begin
        inner_first = inner_first & (digit[index] == 3'd0);
        inner_last = inner_last & full[index];
      end
    end
  end

endmodule
