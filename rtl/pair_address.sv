// Butterfly pair address generator

module pair_address (
  input  logic                 clk,
  input  logic                 unit_rst,
  input  logic                 start,
  input  logic                 take,
  input  logic [2:0]           stage,
  input  logic                 last_stage,
  input  logic [2:0]           stage_radix,
  input  logic [6:0][2:0]      counter_radix,
  input  logic [6:0][7:0]      weight,
  input  logic [7:0]           leg_weight,
  input  logic                 long_length,
  output logic                 slot_valid,
  output logic                 slot_second,
  output logic                 slot_has_second,
  output logic                 slot_first_of_q,
  output logic                 slot_last_of_q,
  output logic                 slot_final,
  output logic [1:0]           slot_base,
  output logic [3:0]           slot_enable,
  output logic [3:0][7:0]      slot_row
);

  logic            running;
  logic            exhausted;
  logic            second_next;
  logic            load;
  logic            advance;
  logic [6:0][2:0] digit;
  logic [1:0]      bank;
  logic [7:0]      row;
  logic            inner_first;
  logic            inner_last;
  logic            final_word;

  word_counter #(.STEP(1)) u_counter (
    .clk            (clk),
    .unit_rst       (unit_rst),
    .clear          (start),
    .advance        (advance),
    .advance_single (1'b0),
    .split          (stage),
    .radix          (counter_radix),
    .weight         (weight),
    .digit          (digit),
    .bank           (bank),
    .row            (row),
    .following_digit (),
    .following_bank  (),
    .following_row   (),
    .inner_first    (inner_first),
    .inner_last     (inner_last),
    .final_word     (final_word)
  );

  // Copy the stage settings at the start, so that the slot logic reads local flops
  logic            final_stage;
  logic            five_legs;
  logic            three_from_leg;
  logic            five_from_leg;
  logic [2:0]      slot_a_legs;
  logic [4:0][7:0] leg_offset;

  always_ff @(posedge clk) begin
    if (start) begin
      final_stage <= last_stage;
      five_legs <= !last_stage && stage_radix == 3'd5;
      three_from_leg <= !last_stage && stage == 3'd0;
      five_from_leg <= !last_stage && stage == 3'd4;
      if (last_stage) begin
        slot_a_legs <= stage_radix >> 1;
      end else begin
        slot_a_legs <= (stage_radix > 3'd4) ? 3'd4 : stage_radix;
      end
      for (int leg = 0; leg < 5; leg++) begin
        leg_offset[leg] <= 8'(leg * leg_weight);
      end
    end
  end

  // Step through slots: a radix-5 pair has slot B on the same word digits, and the
  // last stage takes one butterfly per slot
  logic leaves_word;

  assign load = running && !exhausted && (!slot_valid || take);
  assign leaves_word = !five_legs || second_next;
  assign advance = load && leaves_word;

  always_ff @(posedge clk) begin
    if (unit_rst) begin
      running <= 1'b0;
      exhausted <= 1'b0;
      second_next <= 1'b0;
      slot_valid <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      exhausted <= 1'b0;
      second_next <= 1'b0;
      slot_valid <= 1'b0;
    end else begin
      if (load) begin
        slot_valid <= 1'b1;
        if (five_legs || final_stage) begin
          second_next <= !second_next;
        end
        if (leaves_word && final_word) begin
          exhausted <= 1'b1;
        end
      end else if (take) begin
        slot_valid <= 1'b0;
      end
    end
  end

  // Long-length rank per leg
  logic [4:0][1:0] rank;

  for (genvar leg = 0; leg < 5; leg++) begin : gen_rank
    logic [2:0] three_digit;
    logic [2:0] five_digit;

    assign three_digit = three_from_leg ? 3'(leg) : digit[0];
    assign five_digit = five_from_leg ? 3'(leg) : digit[4];

    pair_rank u_rank (
      .three_digit (three_digit),
      .five_digit  (five_digit),
      .rank        (rank[leg])
    );
  end

  // Rows of legs 0 to 4
  logic [4:0][7:0] leg_row;

  always_comb begin
    for (int leg = 0; leg < 5; leg++) begin
      leg_row[leg] = row + leg_offset[leg] + (long_length ? 8'(rank[leg]) : 8'd0);
    end
  end

  // Slot contents
  logic [2:0] leg_count;
  logic       slot_b;

  assign slot_b = second_next;

  assign leg_count = (slot_b && !final_stage) ? 3'd1 : slot_a_legs;

  always_ff @(posedge clk) begin
    if (load) begin
      slot_second <= slot_b;
      slot_has_second <= five_legs || (final_stage && !final_word);
      slot_first_of_q <= inner_first;
      slot_last_of_q <= inner_last;
      slot_final <= leaves_word && final_word;
      slot_base <= bank;
      for (int target = 0; target < 4; target++) begin
        logic [1:0] leg;
        leg = 2'(target) - bank;
        if (!final_stage && slot_b) begin
          slot_enable[target] <= leg == 2'd0;
          slot_row[target] <= leg_row[4];
        end else begin
          slot_enable[target] <= 3'(leg) < leg_count;
          slot_row[target] <= leg_row[leg];
        end
      end
    end
  end

endmodule
