// Complex twiddle multiplier lane

module multiplier_lane (
  input  logic               clk,
  input  logic signed [18:0] operand_real,
  input  logic signed [18:0] operand_imag,
  input  logic signed [15:0] twiddle_cos,
  input  logic signed [15:0] twiddle_sin,
  input  logic               unity,
  output logic signed [20:0] product_real,
  output logic signed [20:0] product_imag
);

  localparam int WIDTH = 36;
  localparam int ROWS = 17;

  // Sign bits of every partial product are inverted, so this constant removes
  // their 2^19 offsets. Bits 15:14 are filled in per product.
  localparam logic [WIDTH-1:0] SIGN_OFFSET = -(36'd21845 << 20);

  typedef logic [WIDTH-1:0] row_t;

  logic [7:0] cos_negative;
  logic [7:0] cos_one;
  logic [7:0] cos_two;
  logic [7:0] sin_negative;
  logic [7:0] sin_one;
  logic [7:0] sin_two;
  logic [7:0] plus_sin_negative;
  logic [7:0] minus_sin_negative;
  logic       sin_minimum;

  row_t real_rows [ROWS];
  row_t imag_rows [ROWS];
  row_t real_level [6];
  row_t imag_level [6];
  row_t real_pair [2];
  row_t imag_pair [2];
  row_t real_total;
  row_t imag_total;

  row_t stage1_real_row [6];
  row_t stage1_imag_row [6];
  row_t stage2_real_sum;
  row_t stage2_real_carry;
  row_t stage2_imag_sum;
  row_t stage2_imag_carry;
  logic signed [20:0] stage3_real;
  logic signed [20:0] stage3_imag;

  function automatic logic [2:0] booth_digit(input logic [2:0] bits);
    logic negative;
    logic one;
    logic two;
    negative = bits[2] & ~(bits[1] & bits[0]);
    one = bits[1] ^ bits[0];
    two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    return {negative, one, two};
  endfunction

  // Partial product with its sign bit inverted, 20 bits wide
  function automatic logic [19:0] partial_product(input logic signed [18:0] operand, input logic negative, input logic one, input logic two);
    logic [19:0] magnitude;
    logic [19:0] selected;
    magnitude = two ? {operand, 1'b0} : (one ? {operand[18], operand} : 20'd0);
    selected = negative ? ~magnitude : magnitude;
    return {~selected[19], selected[18:0]};
  endfunction

  function automatic row_t carry_save_sum(input row_t a, input row_t b, input row_t c);
    return a ^ b ^ c;
  endfunction

  function automatic row_t carry_save_carry(input row_t a, input row_t b, input row_t c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Round half to even by 15 after the 2^14 bias that the rows already hold
  function automatic logic signed [20:0] round_product(input row_t total);
    logic tie;
    tie = total[14:0] == 15'd0;
    return {total[35:16], total[15] & ~tie};
  endfunction

  // Recode twiddles, unity forces cos = 2^15 and sin = 0
  always_comb begin
    for (int digit = 0; digit < 8; digit++) begin
      logic [2:0] cos_bits;
      logic [2:0] sin_bits;
      logic [2:0] cos_code;
      logic [2:0] sin_code;
      cos_bits = {twiddle_cos[2*digit+1], twiddle_cos[2*digit], (digit == 0) ? 1'b0 : twiddle_cos[2*digit-1]};
      sin_bits = {twiddle_sin[2*digit+1], twiddle_sin[2*digit], (digit == 0) ? 1'b0 : twiddle_sin[2*digit-1]};
      cos_code = booth_digit(cos_bits);
      sin_code = booth_digit(sin_bits);
      if (unity) begin
        cos_code = (digit == 7) ? 3'b001 : 3'b000;
        sin_code = 3'b000;
      end
      cos_negative[digit] = cos_code[2];
      cos_one[digit] = cos_code[1];
      cos_two[digit] = cos_code[0];
      sin_negative[digit] = sin_code[2];
      sin_one[digit] = sin_code[1];
      sin_two[digit] = sin_code[0];
    end
  end

  // Sign the sine terms of W = (cos, -sin)
  // -sin wraps in 16 bits, so a sine of -32768 gives W = (cos, -32768) and both
  // sine terms take the opposite sign.
  assign sin_minimum = twiddle_sin == 16'sh8000 && !unity;
  assign plus_sin_negative = sin_minimum ? ~sin_negative : sin_negative;
  assign minus_sin_negative = sin_minimum ? sin_negative : ~sin_negative;

  // Build rows: real = x cos + y sin, imag = y cos - x sin
  always_comb begin
    for (int index = 0; index < ROWS; index++) begin
      real_rows[index] = '0;
      imag_rows[index] = '0;
    end
    for (int digit = 0; digit < 8; digit++) begin
      real_rows[digit] = row_t'(partial_product(operand_real, cos_negative[digit], cos_one[digit], cos_two[digit])) << (2 * digit);
      real_rows[8 + digit] = row_t'(partial_product(operand_imag, plus_sin_negative[digit], sin_one[digit], sin_two[digit])) << (2 * digit);
      imag_rows[digit] = row_t'(partial_product(operand_imag, cos_negative[digit], cos_one[digit], cos_two[digit])) << (2 * digit);
      imag_rows[8 + digit] = row_t'(partial_product(operand_real, minus_sin_negative[digit], sin_one[digit], sin_two[digit])) << (2 * digit);
      if (digit > 0) begin
        real_rows[digit][2*digit-2] = cos_negative[digit-1];
        real_rows[8 + digit][2*digit-2] = plus_sin_negative[digit-1];
        imag_rows[digit][2*digit-2] = cos_negative[digit-1];
        imag_rows[8 + digit][2*digit-2] = minus_sin_negative[digit-1];
      end
    end
    real_rows[16] = SIGN_OFFSET;
    real_rows[16][15] = cos_negative[7] | plus_sin_negative[7];
    real_rows[16][14] = ~(cos_negative[7] ^ plus_sin_negative[7]);
    imag_rows[16] = SIGN_OFFSET;
    imag_rows[16][15] = cos_negative[7] | minus_sin_negative[7];
    imag_rows[16][14] = ~(cos_negative[7] ^ minus_sin_negative[7]);
  end

  // Compress 17 rows to 6
  always_comb begin
    row_t level1 [12];
    row_t level2 [8];
    for (int group = 0; group < 5; group++) begin
      level1[2*group] = carry_save_sum(real_rows[3*group], real_rows[3*group+1], real_rows[3*group+2]);
      level1[2*group+1] = carry_save_carry(real_rows[3*group], real_rows[3*group+1], real_rows[3*group+2]);
    end
    level1[10] = real_rows[15];
    level1[11] = real_rows[16];
    for (int group = 0; group < 4; group++) begin
      level2[2*group] = carry_save_sum(level1[3*group], level1[3*group+1], level1[3*group+2]);
      level2[2*group+1] = carry_save_carry(level1[3*group], level1[3*group+1], level1[3*group+2]);
    end
    real_level[4] = level2[6];
    real_level[5] = level2[7];
    for (int group = 0; group < 2; group++) begin
      real_level[2*group] = carry_save_sum(level2[3*group], level2[3*group+1], level2[3*group+2]);
      real_level[2*group+1] = carry_save_carry(level2[3*group], level2[3*group+1], level2[3*group+2]);
    end
  end

  always_comb begin
    row_t level1 [12];
    row_t level2 [8];
    for (int group = 0; group < 5; group++) begin
      level1[2*group] = carry_save_sum(imag_rows[3*group], imag_rows[3*group+1], imag_rows[3*group+2]);
      level1[2*group+1] = carry_save_carry(imag_rows[3*group], imag_rows[3*group+1], imag_rows[3*group+2]);
    end
    level1[10] = imag_rows[15];
    level1[11] = imag_rows[16];
    for (int group = 0; group < 4; group++) begin
      level2[2*group] = carry_save_sum(level1[3*group], level1[3*group+1], level1[3*group+2]);
      level2[2*group+1] = carry_save_carry(level1[3*group], level1[3*group+1], level1[3*group+2]);
    end
    imag_level[4] = level2[6];
    imag_level[5] = level2[7];
    for (int group = 0; group < 2; group++) begin
      imag_level[2*group] = carry_save_sum(level2[3*group], level2[3*group+1], level2[3*group+2]);
      imag_level[2*group+1] = carry_save_carry(level2[3*group], level2[3*group+1], level2[3*group+2]);
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < 6; row++) begin
      stage1_real_row[row] <= real_level[row];
      stage1_imag_row[row] <= imag_level[row];
    end
  end

  // Compress 6 rows to 2
  always_comb begin
    row_t real_four [4];
    row_t imag_four [4];
    row_t real_three [3];
    row_t imag_three [3];
    for (int group = 0; group < 2; group++) begin
      real_four[2*group] = carry_save_sum(stage1_real_row[3*group], stage1_real_row[3*group+1], stage1_real_row[3*group+2]);
      real_four[2*group+1] = carry_save_carry(stage1_real_row[3*group], stage1_real_row[3*group+1], stage1_real_row[3*group+2]);
      imag_four[2*group] = carry_save_sum(stage1_imag_row[3*group], stage1_imag_row[3*group+1], stage1_imag_row[3*group+2]);
      imag_four[2*group+1] = carry_save_carry(stage1_imag_row[3*group], stage1_imag_row[3*group+1], stage1_imag_row[3*group+2]);
    end
    real_three[0] = carry_save_sum(real_four[0], real_four[1], real_four[2]);
    real_three[1] = carry_save_carry(real_four[0], real_four[1], real_four[2]);
    real_three[2] = real_four[3];
    imag_three[0] = carry_save_sum(imag_four[0], imag_four[1], imag_four[2]);
    imag_three[1] = carry_save_carry(imag_four[0], imag_four[1], imag_four[2]);
    imag_three[2] = imag_four[3];
    real_pair[0] = carry_save_sum(real_three[0], real_three[1], real_three[2]);
    real_pair[1] = carry_save_carry(real_three[0], real_three[1], real_three[2]);
    imag_pair[0] = carry_save_sum(imag_three[0], imag_three[1], imag_three[2]);
    imag_pair[1] = carry_save_carry(imag_three[0], imag_three[1], imag_three[2]);
  end

  always_ff @(posedge clk) begin
    stage2_real_sum <= real_pair[0];
    stage2_real_carry <= real_pair[1];
    stage2_imag_sum <= imag_pair[0];
    stage2_imag_carry <= imag_pair[1];
  end

  // Add and round
  assign real_total = stage2_real_sum + stage2_real_carry;
  assign imag_total = stage2_imag_sum + stage2_imag_carry;

  always_ff @(posedge clk) begin
    stage3_real <= round_product(real_total);
    stage3_imag <= round_product(imag_total);
  end

  assign product_real = stage3_real;
  assign product_imag = stage3_imag;

endmodule
