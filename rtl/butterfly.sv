// Radix 2, 3, 4 and 5 butterfly

module butterfly (
  input  logic             clk,
  input  logic             radix3,
  input  logic             radix4,
  input  logic             radix5,
  input  logic             last_stage,
  input  logic             load_first,
  input  logic [1:0]       slot_b_base,
  input  logic [3:0][63:0] slot_a_word,
  input  logic [1:0][63:0] slot_b_word,
  input  logic [3:0][31:0] read_low,
  output logic [4:0][37:0] stage4_result
);

  localparam int WIDTH = 36;

  typedef logic [WIDTH-1:0] row_t;

  // Terms enter the trees with an inverted sign bit and no sign extension.
  // Each tree's offset row restores the sign weights and the +1 of negated terms.
  function automatic row_t field(input logic [17:0] value, input int shift);
    return row_t'({~value[17], value[16:0]}) << shift;
  endfunction

  function automatic row_t offset(input int shift, input bit negative);
    return (negative ? row_t'(1) << shift : row_t'(0)) - (row_t'(1) << (17 + shift));
  endfunction

  // The A offsets also carry the 2^14 rounding bias of both output sums
  localparam row_t HALF = row_t'(1) << 14;
  localparam row_t A1_OFFSET = offset(15, 0) + offset(14, 1) + offset(1, 1) + offset(4, 0) + offset(7, 1)
                             + offset(11, 0) + offset(13, 0) + HALF;
  localparam row_t A2_OFFSET = offset(15, 0) + offset(14, 1) + offset(1, 0) + offset(4, 1) + offset(7, 0)
                             + offset(11, 1) + offset(13, 1) + HALF;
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

  // Add the two rows and round half to even by 15; the rows already hold the
  // 2^14 bias. The upper bits are added for both carries out of the lower 15
  // bits, which keeps the carry chain short.
  function automatic logic [18:0] round_sum(input row_t sum, input row_t carry);
    logic [15:0] low;
    logic [18:0] high_plain;
    logic [18:0] high_carried;
    logic [18:0] high;
    logic        tie;
    low = 16'(sum[14:0]) + 16'(carry[14:0]);
    high_plain = sum[33:15] + carry[33:15];
    high_carried = sum[33:15] + carry[33:15] + 19'd1;
    high = low[15] ? high_carried : high_plain;
    tie = low[14:0] == 15'd0;
    return {high[18:1], high[0] & ~tie};
  endfunction

  // Operands of the pre-adds from legs 0 to 3: first left, first right
  // without leg 4, second left, second right and the centre leg
  function automatic logic [4:0][15:0] operands(input logic [3:0][15:0] legs);
    logic [4:0][15:0] picked;
    picked[0] = (radix5 | radix3) ? legs[1] : legs[0];
    picked[1] = (radix4 | radix3) ? legs[2] : legs[1];
    picked[2] = radix5 ? legs[2] : (radix4 ? legs[1] : 16'd0);
    picked[3] = (radix5 | radix4) ? legs[3] : 16'd0;
    picked[4] = (radix5 | radix3) ? legs[0] : 16'd0;
    return picked;
  endfunction

  // Stage 1: operands of both butterflies, per part (0 = real, 1 = imaginary).
  // Slot A gives legs 0 to 3 of both butterflies, except in the last stage,
  // where each butterfly has a slot of its own. Leg 4 of the second butterfly
  // is held from slot B.
  logic [1:0][4:0][15:0] stage1_operand;
  logic [1:0][4:0][15:0] stage1_later_operand;
  logic [1:0][15:0]      stage1_later_leg4;
  logic                  stage1_radix3;
  logic                  stage1_radix4;
  logic                  stage1_radix5;

  // Leg 4 of the first butterfly comes with slot B in its pre-add cycle, so it
  // is taken from the read register by a one-hot select registered a cycle
  // ahead, which also covers the held leg 4 and the radices without one.
  logic [3:0] stage1_right_read;
  logic       stage1_right_held;
  logic       stage1_right_kept;

  always_ff @(posedge clk) begin
    for (int base = 0; base < 4; base++) begin
      stage1_right_read[base] <= radix5 && load_first && slot_b_base == 2'(base);
    end
    stage1_right_held <= radix5 && !load_first;
    stage1_right_kept <= !radix5;
  end

  for (genvar part = 0; part < 2; part++) begin : gen_select
    logic [3:0][15:0] first_legs;
    logic [3:0][15:0] second_legs;
    logic [3:0][15:0] slot_b_legs;

    always_comb begin
      if (last_stage) begin
        first_legs[0] = slot_a_word[0][16*part +: 16];
        first_legs[1] = slot_a_word[0][32 + 16*part +: 16];
        first_legs[2] = slot_a_word[1][16*part +: 16];
        first_legs[3] = slot_a_word[1][32 + 16*part +: 16];
      end else begin
        for (int index = 0; index < 4; index++) begin
          first_legs[index] = slot_a_word[index][16*part +: 16];
        end
      end
      for (int index = 0; index < 4; index++) begin
        second_legs[index] = slot_a_word[index][32 + 16*part +: 16];
      end
      slot_b_legs[0] = slot_b_word[0][16*part +: 16];
      slot_b_legs[1] = slot_b_word[0][32 + 16*part +: 16];
      slot_b_legs[2] = slot_b_word[1][16*part +: 16];
      slot_b_legs[3] = slot_b_word[1][32 + 16*part +: 16];
    end

    always_ff @(posedge clk) begin
      if (load_first) begin
        stage1_operand[part] <= operands(first_legs);
        stage1_later_operand[part] <= operands(second_legs);
      end else if (last_stage) begin
        stage1_operand[part] <= operands(slot_b_legs);
      end else begin
        stage1_operand[part] <= stage1_later_operand[part];
      end
      stage1_later_leg4[part] <= slot_b_word[0][32 + 16*part +: 16];
    end
  end

  always_ff @(posedge clk) begin
    stage1_radix3 <= radix3;
    stage1_radix4 <= radix4;
    stage1_radix5 <= radix5;
  end

  // Stage 2: pre-adds
  logic signed [17:0] stage2_x1 [2];
  logic signed [17:0] stage2_y1 [2];
  logic signed [17:0] stage2_x2 [2];
  logic signed [17:0] stage2_y2 [2];
  logic signed [17:0] stage2_t [2];
  logic signed [16:0] stage2_diff0 [2];
  logic signed [16:0] stage2_diff1 [2];
  logic signed [18:0] stage2_zero_partial [2];
  logic signed [15:0] stage2_zero_right [2];
  logic               stage2_radix3;
  logic               stage2_radix4;
  logic               stage2_radix5;

  for (genvar part = 0; part < 2; part++) begin : gen_pre_add
    logic signed [15:0] first_right;
    logic signed [16:0] sum0;
    logic signed [16:0] diff0;
    logic signed [16:0] sum1;
    logic signed [17:0] spread;
    logic [17:0]        early_sum;
    logic [17:0]        early_carry;
    logic [17:0]        late_sum;
    logic [17:0]        late_carry;

    // Leg 4 is the first right operand of radix 5
    always_comb begin
      first_right = ({16{stage1_right_held}} & stage1_later_leg4[part])
                  | ({16{stage1_right_kept}} & stage1_operand[part][1]);
      for (int base = 0; base < 4; base++) begin
        first_right = first_right | ({16{stage1_right_read[base]}} & read_low[base][16*part +: 16]);
      end
    end

    // Pair sums. Operands 0, 2, 3 and 4 are first left, second left, second
    // right and centre.
    assign sum0 = 17'(signed'(stage1_operand[part][0])) + 17'(first_right);
    assign diff0 = 17'(signed'(stage1_operand[part][0])) - 17'(first_right);
    assign sum1 = 17'(signed'(stage1_operand[part][2])) + 17'(signed'(stage1_operand[part][3]));

    // Compress the three register operands of the spread while leg 4 is still
    // in its select, then add leg 4 in one more carry-save row. The two
    // negated operands take their +1 in the free low bits of the carry rows.
    always_comb begin
      logic [17:0] left;
      logic [17:0] second_left;
      logic [17:0] second_right;
      logic [17:0] right;
      left = 18'(signed'(stage1_operand[part][0]));
      second_left = ~18'(signed'(stage1_operand[part][2]));
      second_right = ~18'(signed'(stage1_operand[part][3]));
      right = 18'(first_right);
      early_sum = left ^ second_left ^ second_right;
      early_carry = {(left[16:0] & second_left[16:0]) | (left[16:0] & second_right[16:0])
                     | (second_left[16:0] & second_right[16:0]), 1'b1};
      late_sum = early_sum ^ early_carry ^ right;
      late_carry = {(early_sum[16:0] & early_carry[16:0]) | (early_sum[16:0] & right[16:0])
                    | (early_carry[16:0] & right[16:0]), 1'b1};
    end

    assign spread = signed'(late_sum + late_carry);

    always_ff @(posedge clk) begin
      stage2_x1[part] <= (stage1_radix5 | stage1_radix3) ? 18'(signed'(stage1_operand[part][4])) : 18'(diff0);
      stage2_y1[part] <= stage1_radix5 ? 18'(sum1) : (stage1_radix3 ? 18'(sum0) : 18'sd0);
      stage2_x2[part] <= stage1_radix5 ? 18'(signed'(stage1_operand[part][4])) : spread;
      stage2_y2[part] <= stage1_radix5 ? 18'(sum0) : 18'sd0;
      stage2_t[part] <= stage1_radix5 ? spread : 18'sd0;
      stage2_diff0[part] <= diff0;
      stage2_diff1[part] <= 17'(signed'(stage1_operand[part][2])) - 17'(signed'(stage1_operand[part][3]));
      // Leave leg 4 out of the zero output here and add it in stage 3, which
      // only carries that output.
      stage2_zero_partial[part] <= 19'(signed'(stage1_operand[part][4])) + 19'(signed'(stage1_operand[part][0]))
                                   + 19'(signed'(stage1_operand[part][2])) + 19'(signed'(stage1_operand[part][3]));
      stage2_zero_right[part] <= first_right;
    end
  end

  always_ff @(posedge clk) begin
    stage2_radix3 <= stage1_radix3;
    stage2_radix4 <= stage1_radix4;
    stage2_radix5 <= stage1_radix5;
  end

  // Stage 3: constant networks in carry-save form, indexed by output pair and part
  row_t tree_a_sum [2][2];
  row_t tree_a_carry [2][2];
  row_t tree_b_sum [2][2];
  row_t tree_b_carry [2][2];

  for (genvar part = 0; part < 2; part++) begin : gen_part
    row_t a1_rows [8];
    row_t a2_rows [8];
    row_t b1_five_rows [13];
    row_t b1_three_rows [7];
    row_t b2_rows [13];
    row_t a1_sum;
    row_t a1_carry;
    row_t a2_sum;
    row_t a2_carry;
    row_t b1_five_sum;
    row_t b1_five_carry;
    row_t b1_three_sum;
    row_t b1_three_carry;
    row_t b2_sum;
    row_t b2_carry;
    row_t b1_sum;
    row_t b1_carry;

    // A1 = 2^15 x1 - 2^14 y1 + 10126 t, constants as signed-digit shifts
    assign a1_rows[0] = field(stage2_x1[part], 15);
    assign a1_rows[1] = field(~stage2_y1[part], 14);
    assign a1_rows[2] = field(~stage2_t[part], 1);
    assign a1_rows[3] = field(stage2_t[part], 4);
    assign a1_rows[4] = field(~stage2_t[part], 7);
    assign a1_rows[5] = field(stage2_t[part], 11);
    assign a1_rows[6] = field(stage2_t[part], 13);
    assign a1_rows[7] = A1_OFFSET;

    // A2 = 2^15 x2 - 2^14 y2 - 10126 t
    assign a2_rows[0] = field(stage2_x2[part], 15);
    assign a2_rows[1] = field(~stage2_y2[part], 14);
    assign a2_rows[2] = field(stage2_t[part], 1);
    assign a2_rows[3] = field(~stage2_t[part], 4);
    assign a2_rows[4] = field(stage2_t[part], 7);
    assign a2_rows[5] = field(~stage2_t[part], 11);
    assign a2_rows[6] = field(~stage2_t[part], 13);
    assign a2_rows[7] = A2_OFFSET;

    // B1 = 31164 diff0 + 19261 diff1 for radix 5
    assign b1_five_rows[0] = field(~18'(stage2_diff0[part]), 2);
    assign b1_five_rows[1] = field(~18'(stage2_diff0[part]), 6);
    assign b1_five_rows[2] = field(18'(stage2_diff0[part]), 9);
    assign b1_five_rows[3] = field(~18'(stage2_diff0[part]), 11);
    assign b1_five_rows[4] = field(18'(stage2_diff0[part]), 15);
    assign b1_five_rows[5] = field(18'(stage2_diff1[part]), 0);
    assign b1_five_rows[6] = field(~18'(stage2_diff1[part]), 2);
    assign b1_five_rows[7] = field(18'(stage2_diff1[part]), 6);
    assign b1_five_rows[8] = field(~18'(stage2_diff1[part]), 8);
    assign b1_five_rows[9] = field(~18'(stage2_diff1[part]), 10);
    assign b1_five_rows[10] = field(18'(stage2_diff1[part]), 12);
    assign b1_five_rows[11] = field(18'(stage2_diff1[part]), 14);
    assign b1_five_rows[12] = B1_FIVE_OFFSET;

    // B1 = 28378 diff0 for radix 3
    assign b1_three_rows[0] = field(18'(stage2_diff0[part]), 1);
    assign b1_three_rows[1] = field(~18'(stage2_diff0[part]), 3);
    assign b1_three_rows[2] = field(~18'(stage2_diff0[part]), 5);
    assign b1_three_rows[3] = field(~18'(stage2_diff0[part]), 8);
    assign b1_three_rows[4] = field(~18'(stage2_diff0[part]), 12);
    assign b1_three_rows[5] = field(18'(stage2_diff0[part]), 15);
    assign b1_three_rows[6] = B1_THREE_OFFSET;

    // B2 = 19261 diff0 - 31164 diff1
    assign b2_rows[0] = field(18'(stage2_diff0[part]), 0);
    assign b2_rows[1] = field(~18'(stage2_diff0[part]), 2);
    assign b2_rows[2] = field(18'(stage2_diff0[part]), 6);
    assign b2_rows[3] = field(~18'(stage2_diff0[part]), 8);
    assign b2_rows[4] = field(~18'(stage2_diff0[part]), 10);
    assign b2_rows[5] = field(18'(stage2_diff0[part]), 12);
    assign b2_rows[6] = field(18'(stage2_diff0[part]), 14);
    assign b2_rows[7] = field(18'(stage2_diff1[part]), 2);
    assign b2_rows[8] = field(18'(stage2_diff1[part]), 6);
    assign b2_rows[9] = field(~18'(stage2_diff1[part]), 9);
    assign b2_rows[10] = field(18'(stage2_diff1[part]), 11);
    assign b2_rows[11] = field(~18'(stage2_diff1[part]), 15);
    assign b2_rows[12] = B2_OFFSET;

    carry_save_tree #(.WIDTH(WIDTH), .ROWS(8)) u_a1_tree (
      .rows  ({a1_rows[7], a1_rows[6], a1_rows[5], a1_rows[4], a1_rows[3], a1_rows[2], a1_rows[1], a1_rows[0]}),
      .sum   (a1_sum),
      .carry (a1_carry)
    );

    carry_save_tree #(.WIDTH(WIDTH), .ROWS(8)) u_a2_tree (
      .rows  ({a2_rows[7], a2_rows[6], a2_rows[5], a2_rows[4], a2_rows[3], a2_rows[2], a2_rows[1], a2_rows[0]}),
      .sum   (a2_sum),
      .carry (a2_carry)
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
      .sum   (b2_sum),
      .carry (b2_carry)
    );

    // Radix 4 passes the difference of legs 1 and 3 exactly
    always_comb begin
      if (stage2_radix5) begin
        b1_sum = b1_five_sum;
        b1_carry = b1_five_carry;
      end else if (stage2_radix3) begin
        b1_sum = b1_three_sum;
        b1_carry = b1_three_carry;
      end else if (stage2_radix4) begin
        b1_sum = extended(18'(stage2_diff1[part]), 15);
        b1_carry = '0;
      end else begin
        b1_sum = '0;
        b1_carry = '0;
      end
    end

    assign tree_a_sum[0][part] = a1_sum;
    assign tree_a_carry[0][part] = a1_carry;
    assign tree_a_sum[1][part] = a2_sum;
    assign tree_a_carry[1][part] = a2_carry;
    assign tree_b_sum[0][part] = b1_sum;
    assign tree_b_carry[0][part] = b1_carry;
    assign tree_b_sum[1][part] = stage2_radix5 ? b2_sum : '0;
    assign tree_b_carry[1][part] = stage2_radix5 ? b2_carry : '0;
  end

  // Start A + B and A - B with B crossed between parts: compress A and the
  // sum row of B, and keep the carry row of B for the next stage. A - B takes
  // the +2 of its two negated rows in the free low bits of the two carry rows.
  logic signed [18:0] stage3_zero [2];
  row_t stage3_add_sum [2][2];
  row_t stage3_add_carry [2][2];
  row_t stage3_subtract_sum [2][2];
  row_t stage3_subtract_carry [2][2];
  row_t stage3_b_carry [2][2];
  logic stage3_radix3;
  logic stage3_radix4;

  for (genvar pair = 0; pair < 2; pair++) begin : gen_start
    for (genvar part = 0; part < 2; part++) begin : gen_side
      row_t subtract_carry;

      assign subtract_carry = (((tree_a_sum[pair][part] & tree_a_carry[pair][part])
                              | (tree_a_sum[pair][part] & ~tree_b_sum[pair][1-part])
                              | (tree_a_carry[pair][part] & ~tree_b_sum[pair][1-part])) << 1) | row_t'(1);

      always_ff @(posedge clk) begin
        stage3_add_sum[pair][part] <= tree_a_sum[pair][part] ^ tree_a_carry[pair][part] ^ tree_b_sum[pair][1-part];
        stage3_add_carry[pair][part] <= ((tree_a_sum[pair][part] & tree_a_carry[pair][part])
                                       | (tree_a_sum[pair][part] & tree_b_sum[pair][1-part])
                                       | (tree_a_carry[pair][part] & tree_b_sum[pair][1-part])) << 1;
        stage3_subtract_sum[pair][part] <= tree_a_sum[pair][part] ^ tree_a_carry[pair][part] ^ ~tree_b_sum[pair][1-part];
        stage3_subtract_carry[pair][part] <= subtract_carry;
        stage3_b_carry[pair][part] <= tree_b_carry[pair][part];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      stage3_zero[part] <= stage2_zero_partial[part] + 19'(stage2_zero_right[part]);
    end
    stage3_radix3 <= stage2_radix3;
    stage3_radix4 <= stage2_radix4;
  end

  // Stage 4: finish both sums with the carry row of B, then round.
  // Real: A_re + B_im and A_re - B_im. Imaginary: A_im - B_re and A_im + B_re.
  logic [18:0] plus1 [2];
  logic [18:0] minus1 [2];
  logic [18:0] plus2 [2];
  logic [18:0] minus2 [2];

  for (genvar pair = 0; pair < 2; pair++) begin : gen_output
    for (genvar part = 0; part < 2; part++) begin : gen_side
      row_t add_sum;
      row_t add_carry;
      row_t subtract_sum;
      row_t subtract_carry;
      logic [18:0] added;
      logic [18:0] subtracted;

      always_comb begin
        add_sum = stage3_add_sum[pair][part] ^ stage3_add_carry[pair][part] ^ stage3_b_carry[pair][1-part];
        add_carry = ((stage3_add_sum[pair][part] & stage3_add_carry[pair][part])
                   | (stage3_add_sum[pair][part] & stage3_b_carry[pair][1-part])
                   | (stage3_add_carry[pair][part] & stage3_b_carry[pair][1-part])) << 1;
        subtract_sum = stage3_subtract_sum[pair][part] ^ stage3_subtract_carry[pair][part] ^ ~stage3_b_carry[pair][1-part];
        subtract_carry = ((stage3_subtract_sum[pair][part] & stage3_subtract_carry[pair][part])
                        | (stage3_subtract_sum[pair][part] & ~stage3_b_carry[pair][1-part])
                        | (stage3_subtract_carry[pair][part] & ~stage3_b_carry[pair][1-part])) << 1;
        subtract_carry[0] = 1'b1;
      end

      assign added = round_sum(add_sum, add_carry);
      assign subtracted = round_sum(subtract_sum, subtract_carry);

      if (pair == 0) begin : gen_first
        assign plus1[part] = (part == 0) ? added : subtracted;
        assign minus1[part] = (part == 0) ? subtracted : added;
      end else begin : gen_second
        assign plus2[part] = (part == 0) ? added : subtracted;
        assign minus2[part] = (part == 0) ? subtracted : added;
      end
    end
  end

  always_ff @(posedge clk) begin
    stage4_result[0] <= {stage3_zero[1], stage3_zero[0]};
    stage4_result[1] <= {plus1[1], plus1[0]};
    stage4_result[2] <= stage3_radix3 ? {minus1[1], minus1[0]} : {plus2[1], plus2[0]};
    stage4_result[3] <= stage3_radix4 ? {minus1[1], minus1[0]} : {minus2[1], minus2[0]};
    stage4_result[4] <= {minus1[1], minus1[0]};
  end

endmodule
