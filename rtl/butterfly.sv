// Radix 2, 3, 4 and 5 butterfly

module butterfly (
  input  logic             clk,
  input  logic [2:0]       radix,
  input  logic [4:0][31:0] leg,
  output logic [4:0][37:0] result
);

  localparam int WIDTH = 36;

  typedef logic [WIDTH-1:0] row_t;

  logic radix3;
  logic radix4;
  logic radix5;

  assign radix3 = radix == 3'd3;
  assign radix4 = radix == 3'd4;
  assign radix5 = radix == 3'd5;

  // Terms enter the trees with an inverted sign bit and no sign extension.
  // Each tree's offset row restores the sign weights and the +1 of negated terms.
  function automatic row_t field(input logic [17:0] value, input int shift);
    return row_t'({~value[17], value[16:0]}) << shift;
  endfunction

  function automatic row_t offset(input int shift, input bit negative);
    return (negative ? row_t'(1) << shift : row_t'(0)) - (row_t'(1) << (17 + shift));
  endfunction

  localparam row_t A1_OFFSET = offset(15, 0) + offset(14, 1) + offset(1, 1) + offset(4, 0) + offset(7, 1)
                             + offset(11, 0) + offset(13, 0);
  localparam row_t A2_OFFSET = offset(15, 0) + offset(14, 1) + offset(1, 0) + offset(4, 1) + offset(7, 0)
                             + offset(11, 1) + offset(13, 1);
  localparam row_t B1_FIVE_OFFSET = offset(2, 1) + offset(6, 1) + offset(9, 0) + offset(11, 1) + offset(15, 0)
                                  + offset(0, 0) + offset(2, 1) + offset(6, 0) + offset(8, 1) + offset(10, 1)
                                  + offset(12, 0) + offset(14, 0);
  localparam row_t B1_THREE_OFFSET = offset(1, 0) + offset(3, 1) + offset(5, 1) + offset(8, 1) + offset(12, 1)
                                   + offset(15, 0);
  localparam row_t B2_OFFSET = offset(0, 0) + offset(2, 1) + offset(6, 0) + offset(8, 1) + offset(10, 1)
                             + offset(12, 0) + offset(14, 0) + offset(2, 0) + offset(6, 0) + offset(9, 1)
                             + offset(11, 0) + offset(15, 1);

  // Sign-extended term for the exact radix-4 path
  function automatic row_t extended(input logic signed [17:0] value, input int shift);
    return {{(WIDTH-18){value[17]}}, value} << shift;
  endfunction

  // Round half to even by 15, the trees already hold the 2^14 bias
  function automatic logic [18:0] round_sum(input row_t total);
    logic tie;
    tie = total[14:0] == 15'd0;
    return {total[33:16], total[15] & ~tie};
  endfunction

  // Per part: 0 = real, 1 = imaginary
  logic signed [18:0] zero_sum [2];
  row_t a1_sum [2];
  row_t a1_carry [2];
  row_t a2_sum [2];
  row_t a2_carry [2];
  row_t b1_sum [2];
  row_t b1_carry [2];
  row_t b2_sum [2];
  row_t b2_carry [2];

  for (genvar part = 0; part < 2; part++) begin : gen_part
    logic signed [15:0] a0;
    logic signed [15:0] a1;
    logic signed [15:0] a2;
    logic signed [15:0] a3;
    logic signed [15:0] a4;
    logic signed [15:0] first_left;
    logic signed [15:0] first_right;
    logic signed [15:0] second_left;
    logic signed [15:0] second_right;
    logic signed [16:0] sum0;
    logic signed [16:0] diff0;
    logic signed [16:0] sum1;
    logic signed [16:0] diff1;
    logic signed [17:0] spread;
    logic signed [17:0] x1;
    logic signed [17:0] y1;
    logic signed [17:0] x2;
    logic signed [17:0] y2;
    logic signed [17:0] t;
    row_t a1_rows [8];
    row_t a2_rows [8];
    row_t b1_five_rows [13];
    row_t b1_three_rows [7];
    row_t b2_rows [13];
    row_t b1_five_sum;
    row_t b1_five_carry;
    row_t b1_three_sum;
    row_t b1_three_carry;

    assign a0 = leg[0][16*part +: 16];
    assign a1 = leg[1][16*part +: 16];
    assign a2 = leg[2][16*part +: 16];
    assign a3 = leg[3][16*part +: 16];
    assign a4 = leg[4][16*part +: 16];

    // Select pre-adder legs by radix
    assign first_left = (radix5 | radix3) ? a1 : a0;
    assign first_right = radix5 ? a4 : (radix4 ? a2 : (radix3 ? a2 : a1));
    assign second_left = radix5 ? a2 : (radix4 ? a1 : 16'sd0);
    assign second_right = (radix5 | radix4) ? a3 : 16'sd0;

    assign sum0 = first_left + first_right;
    assign diff0 = first_left - first_right;
    assign sum1 = second_left + second_right;
    assign diff1 = second_left - second_right;
    assign spread = sum0 - sum1;

    assign x1 = (radix5 | radix3) ? 18'(a0) : 18'(diff0);
    assign y1 = radix5 ? 18'(sum1) : (radix3 ? 18'(sum0) : 18'sd0);
    assign x2 = radix5 ? 18'(a0) : spread;
    assign y2 = radix5 ? 18'(sum0) : 18'sd0;
    assign t = radix5 ? spread : 18'sd0;

    always_comb begin
      zero_sum[part] = 19'((radix5 | radix3) ? a0 : 16'sd0) + 19'(sum0) + 19'(sum1);
    end

    // A1 = 2^15 x1 - 2^14 y1 + 10126 t, constants as signed-digit shifts
    assign a1_rows[0] = field(x1, 15);
    assign a1_rows[1] = field(~y1, 14);
    assign a1_rows[2] = field(~t, 1);
    assign a1_rows[3] = field(t, 4);
    assign a1_rows[4] = field(~t, 7);
    assign a1_rows[5] = field(t, 11);
    assign a1_rows[6] = field(t, 13);
    assign a1_rows[7] = A1_OFFSET;

    // A2 = 2^15 x2 - 2^14 y2 - 10126 t
    assign a2_rows[0] = field(x2, 15);
    assign a2_rows[1] = field(~y2, 14);
    assign a2_rows[2] = field(t, 1);
    assign a2_rows[3] = field(~t, 4);
    assign a2_rows[4] = field(t, 7);
    assign a2_rows[5] = field(~t, 11);
    assign a2_rows[6] = field(~t, 13);
    assign a2_rows[7] = A2_OFFSET;

    // B1 = 31164 diff0 + 19261 diff1 for radix 5
    assign b1_five_rows[0] = field(~18'(diff0), 2);
    assign b1_five_rows[1] = field(~18'(diff0), 6);
    assign b1_five_rows[2] = field(18'(diff0), 9);
    assign b1_five_rows[3] = field(~18'(diff0), 11);
    assign b1_five_rows[4] = field(18'(diff0), 15);
    assign b1_five_rows[5] = field(18'(diff1), 0);
    assign b1_five_rows[6] = field(~18'(diff1), 2);
    assign b1_five_rows[7] = field(18'(diff1), 6);
    assign b1_five_rows[8] = field(~18'(diff1), 8);
    assign b1_five_rows[9] = field(~18'(diff1), 10);
    assign b1_five_rows[10] = field(18'(diff1), 12);
    assign b1_five_rows[11] = field(18'(diff1), 14);
    assign b1_five_rows[12] = B1_FIVE_OFFSET;

    // B1 = 28378 diff0 for radix 3
    assign b1_three_rows[0] = field(18'(diff0), 1);
    assign b1_three_rows[1] = field(~18'(diff0), 3);
    assign b1_three_rows[2] = field(~18'(diff0), 5);
    assign b1_three_rows[3] = field(~18'(diff0), 8);
    assign b1_three_rows[4] = field(~18'(diff0), 12);
    assign b1_three_rows[5] = field(18'(diff0), 15);
    assign b1_three_rows[6] = B1_THREE_OFFSET;

    // B2 = 19261 diff0 - 31164 diff1
    assign b2_rows[0] = field(18'(diff0), 0);
    assign b2_rows[1] = field(~18'(diff0), 2);
    assign b2_rows[2] = field(18'(diff0), 6);
    assign b2_rows[3] = field(~18'(diff0), 8);
    assign b2_rows[4] = field(~18'(diff0), 10);
    assign b2_rows[5] = field(18'(diff0), 12);
    assign b2_rows[6] = field(18'(diff0), 14);
    assign b2_rows[7] = field(18'(diff1), 2);
    assign b2_rows[8] = field(18'(diff1), 6);
    assign b2_rows[9] = field(~18'(diff1), 9);
    assign b2_rows[10] = field(18'(diff1), 11);
    assign b2_rows[11] = field(~18'(diff1), 15);
    assign b2_rows[12] = B2_OFFSET;

    carry_save_tree #(.WIDTH(WIDTH), .ROWS(8)) u_a1_tree (
      .rows  ({a1_rows[7], a1_rows[6], a1_rows[5], a1_rows[4], a1_rows[3], a1_rows[2], a1_rows[1], a1_rows[0]}),
      .sum   (a1_sum[part]),
      .carry (a1_carry[part])
    );

    carry_save_tree #(.WIDTH(WIDTH), .ROWS(8)) u_a2_tree (
      .rows  ({a2_rows[7], a2_rows[6], a2_rows[5], a2_rows[4], a2_rows[3], a2_rows[2], a2_rows[1], a2_rows[0]}),
      .sum   (a2_sum[part]),
      .carry (a2_carry[part])
    );

    carry_save_tree #(.WIDTH(WIDTH), .ROWS(13)) u_b1_five_tree (
      .rows  ({b1_five_rows[12], b1_five_rows[11], b1_five_rows[10], b1_five_rows[9], b1_five_rows[8], b1_five_rows[7],
               b1_five_rows[6], b1_five_rows[5], b1_five_rows[4], b1_five_rows[3], b1_five_rows[2], b1_five_rows[1],
               b1_five_rows[0]}),
      .sum   (b1_five_sum),
      .carry (b1_five_carry)
    );

    carry_save_tree #(.WIDTH(WIDTH), .ROWS(7)) u_b1_three_tree (
      .rows  ({b1_three_rows[6], b1_three_rows[5], b1_three_rows[4], b1_three_rows[3], b1_three_rows[2], b1_three_rows[1],
               b1_three_rows[0]}),
      .sum   (b1_three_sum),
      .carry (b1_three_carry)
    );

    carry_save_tree #(.WIDTH(WIDTH), .ROWS(13)) u_b2_tree (
      .rows  ({b2_rows[12], b2_rows[11], b2_rows[10], b2_rows[9], b2_rows[8], b2_rows[7], b2_rows[6], b2_rows[5],
               b2_rows[4], b2_rows[3], b2_rows[2], b2_rows[1], b2_rows[0]}),
      .sum   (b2_sum[part]),
      .carry (b2_carry[part])
    );

    // Radix 4 passes the difference of legs 1 and 3 exactly
    always_comb begin
      if (radix5) begin
        b1_sum[part] = b1_five_sum;
        b1_carry[part] = b1_five_carry;
      end else if (radix3) begin
        b1_sum[part] = b1_three_sum;
        b1_carry[part] = b1_three_carry;
      end else if (radix4) begin
        b1_sum[part] = extended(18'(diff1), 15);
        b1_carry[part] = '0;
      end else begin
        b1_sum[part] = '0;
        b1_carry[part] = '0;
      end
    end
  end

  // Stage 1: sums and constant networks in carry-save form
  logic signed [18:0] stage1_zero_real;
  logic signed [18:0] stage1_zero_imag;
  row_t stage1_a1_sum [2];
  row_t stage1_a1_carry [2];
  row_t stage1_a2_sum [2];
  row_t stage1_a2_carry [2];
  row_t stage1_b1_sum [2];
  row_t stage1_b1_carry [2];
  row_t stage1_b2_sum [2];
  row_t stage1_b2_carry [2];
  logic stage1_radix3;
  logic stage1_radix4;

  always_ff @(posedge clk) begin
    stage1_radix3 <= radix3;
    stage1_radix4 <= radix4;
    stage1_zero_real <= zero_sum[0];
    stage1_zero_imag <= zero_sum[1];
    stage1_a1_sum <= a1_sum;
    stage1_a1_carry <= a1_carry;
    stage1_a2_sum <= a2_sum;
    stage1_a2_carry <= a2_carry;
    stage1_b1_sum <= b1_sum;
    stage1_b1_carry <= b1_carry;
    for (int part = 0; part < 2; part++) begin
      stage1_b2_sum[part] <= radix5 ? b2_sum[part] : '0;
      stage1_b2_carry[part] <= radix5 ? b2_carry[part] : '0;
    end
  end

  // Stage 2: A + B and A - B with B crossed between parts, then round
  logic [18:0] plus1 [2];
  logic [18:0] minus1 [2];
  logic [18:0] plus2 [2];
  logic [18:0] minus2 [2];

  localparam row_t HALF = row_t'(1) << 14;

  // Real: A_re + B_im and A_re - B_im. Imaginary: A_im - B_re and A_im + B_re.
  for (genvar pair = 0; pair < 2; pair++) begin : gen_output
    for (genvar part = 0; part < 2; part++) begin : gen_side
      row_t a_sum;
      row_t a_carry;
      row_t b_sum;
      row_t b_carry;
      row_t add_sum;
      row_t add_carry;
      row_t subtract_sum;
      row_t subtract_carry;
      logic [18:0] added;
      logic [18:0] subtracted;

      assign a_sum = (pair == 0) ? stage1_a1_sum[part] : stage1_a2_sum[part];
      assign a_carry = (pair == 0) ? stage1_a1_carry[part] : stage1_a2_carry[part];
      assign b_sum = (pair == 0) ? stage1_b1_sum[1-part] : stage1_b2_sum[1-part];
      assign b_carry = (pair == 0) ? stage1_b1_carry[1-part] : stage1_b2_carry[1-part];

      carry_save_tree #(.WIDTH(WIDTH), .ROWS(5)) u_add_tree (
        .rows  ({HALF, b_carry, b_sum, a_carry, a_sum}),
        .sum   (add_sum),
        .carry (add_carry)
      );

      carry_save_tree #(.WIDTH(WIDTH), .ROWS(5)) u_subtract_tree (
        .rows  ({HALF + row_t'(2), ~b_carry, ~b_sum, a_carry, a_sum}),
        .sum   (subtract_sum),
        .carry (subtract_carry)
      );

      assign added = round_sum(add_sum + add_carry);
      assign subtracted = round_sum(subtract_sum + subtract_carry);

      if (pair == 0) begin : gen_first
        assign plus1[part] = (part == 0) ? added : subtracted;
        assign minus1[part] = (part == 0) ? subtracted : added;
      end else begin : gen_second
        assign plus2[part] = (part == 0) ? added : subtracted;
        assign minus2[part] = (part == 0) ? subtracted : added;
      end
    end
  end

  logic [37:0] stage2_result [5];

  always_ff @(posedge clk) begin
    stage2_result[0] <= {stage1_zero_imag, stage1_zero_real};
    stage2_result[1] <= {plus1[1], plus1[0]};
    stage2_result[2] <= stage1_radix3 ? {minus1[1], minus1[0]} : {plus2[1], plus2[0]};
    stage2_result[3] <= stage1_radix4 ? {minus1[1], minus1[0]} : {minus2[1], minus2[0]};
    stage2_result[4] <= {minus1[1], minus1[0]};
  end

  for (genvar index = 0; index < 5; index++) begin : gen_result
    assign result[index] = stage2_result[index];
  end

endmodule
