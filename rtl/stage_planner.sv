// DFT stage planner

module stage_planner (
  input  logic                 clk,
  input  logic                 unit_rst,
  input  logic                 start,
  input  logic [10:0]          length,
  output logic                 ready,
  output logic [2:0]           stage_count,
  output logic [6:0][2:0]      radix,
  output logic [6:0][7:0]      weight,
  output logic [6:0][8:0]      pair_groups,
  output logic                 long_length
);

  typedef enum logic [1:0] {
    PLAN_IDLE,
    PLAN_LOOKUP,
    PLAN_ORDER,
    PLAN_WEIGH
  } plan_state_t;

  // Synthesis keeps the state encoding, so that equivalence with this RTL maps the register
  (* fsm_encoding = "none" *)
  plan_state_t state;
  logic [8:0]  exponents;
  logic [8:0]  rom_exponents;
  logic [2:0]  step;
  logic [10:0] span;
  logic [9:0]  place;
  logic [2:0]  excluded_digit;

  // Exponents of 2, 3 and 5 per supported length
  always_comb begin
    case (length)
      11'd6: rom_exponents = {4'd1, 3'd1, 2'd0};
      11'd12: rom_exponents = {4'd2, 3'd1, 2'd0};
      11'd18: rom_exponents = {4'd1, 3'd2, 2'd0};
      11'd24: rom_exponents = {4'd3, 3'd1, 2'd0};
      11'd30: rom_exponents = {4'd1, 3'd1, 2'd1};
      11'd36: rom_exponents = {4'd2, 3'd2, 2'd0};
      11'd48: rom_exponents = {4'd4, 3'd1, 2'd0};
      11'd54: rom_exponents = {4'd1, 3'd3, 2'd0};
      11'd60: rom_exponents = {4'd2, 3'd1, 2'd1};
      11'd72: rom_exponents = {4'd3, 3'd2, 2'd0};
      11'd90: rom_exponents = {4'd1, 3'd2, 2'd1};
      11'd96: rom_exponents = {4'd5, 3'd1, 2'd0};
      11'd108: rom_exponents = {4'd2, 3'd3, 2'd0};
      11'd120: rom_exponents = {4'd3, 3'd1, 2'd1};
      11'd144: rom_exponents = {4'd4, 3'd2, 2'd0};
      11'd150: rom_exponents = {4'd1, 3'd1, 2'd2};
      11'd162: rom_exponents = {4'd1, 3'd4, 2'd0};
      11'd180: rom_exponents = {4'd2, 3'd2, 2'd1};
      11'd192: rom_exponents = {4'd6, 3'd1, 2'd0};
      11'd216: rom_exponents = {4'd3, 3'd3, 2'd0};
      11'd240: rom_exponents = {4'd4, 3'd1, 2'd1};
      11'd270: rom_exponents = {4'd1, 3'd3, 2'd1};
      11'd288: rom_exponents = {4'd5, 3'd2, 2'd0};
      11'd300: rom_exponents = {4'd2, 3'd1, 2'd2};
      11'd324: rom_exponents = {4'd2, 3'd4, 2'd0};
      11'd360: rom_exponents = {4'd3, 3'd2, 2'd1};
      11'd384: rom_exponents = {4'd7, 3'd1, 2'd0};
      11'd432: rom_exponents = {4'd4, 3'd3, 2'd0};
      11'd450: rom_exponents = {4'd1, 3'd2, 2'd2};
      11'd480: rom_exponents = {4'd5, 3'd1, 2'd1};
      11'd486: rom_exponents = {4'd1, 3'd5, 2'd0};
      11'd540: rom_exponents = {4'd2, 3'd3, 2'd1};
      11'd576: rom_exponents = {4'd6, 3'd2, 2'd0};
      11'd600: rom_exponents = {4'd3, 3'd1, 2'd2};
      11'd648: rom_exponents = {4'd3, 3'd4, 2'd0};
      11'd720: rom_exponents = {4'd4, 3'd2, 2'd1};
      11'd750: rom_exponents = {4'd1, 3'd1, 2'd3};
      11'd768: rom_exponents = {4'd8, 3'd1, 2'd0};
      11'd810: rom_exponents = {4'd1, 3'd4, 2'd1};
      11'd864: rom_exponents = {4'd5, 3'd3, 2'd0};
      11'd900: rom_exponents = {4'd2, 3'd2, 2'd2};
      11'd960: rom_exponents = {4'd6, 3'd1, 2'd1};
      11'd972: rom_exponents = {4'd2, 3'd5, 2'd0};
      11'd1080: rom_exponents = {4'd3, 3'd3, 2'd1};
      11'd1152: rom_exponents = {4'd7, 3'd2, 2'd0};
      11'd1200: rom_exponents = {4'd4, 3'd1, 2'd2};
      11'd1296: rom_exponents = {4'd4, 3'd4, 2'd0};
      11'd1350: rom_exponents = {4'd1, 3'd3, 2'd2};
      11'd1440: rom_exponents = {4'd5, 3'd2, 2'd1};
      11'd1458: rom_exponents = {4'd1, 3'd6, 2'd0};
      11'd1500: rom_exponents = {4'd2, 3'd1, 2'd3};
      11'd1536: rom_exponents = {4'd9, 3'd1, 2'd0};
      11'd1620: rom_exponents = {4'd2, 3'd4, 2'd1};
      default: rom_exponents = {4'd1, 3'd1, 2'd0};
    endcase
  end

  // Stage order: an odd power of two puts its radix-2 stage first when a radix-4
  // stage exists, else last
  logic [3:0] twos;
  logic [2:0] threes;
  logic [1:0] fives;
  logic [2:0] fours;
  logic       odd_two;
  logic       leading_two;
  logic [6:0][2:0] order;

  assign twos = exponents[8:5];
  assign threes = exponents[4:2];
  assign fives = exponents[1:0];
  assign fours = 3'(twos >> 1);
  assign odd_two = twos[0];
  assign leading_two = odd_two & (fours != 3'd0);

  always_comb begin
    for (int stage = 0; stage < 7; stage++) begin
      int rest;
      rest = stage - int'(leading_two);
      if (stage < int'(leading_two)) begin
        order[stage] = 3'd2;
      end else if (rest < int'(threes)) begin
        order[stage] = 3'd3;
      end else if (rest < int'(threes) + int'(fives)) begin
        order[stage] = 3'd5;
      end else if (rest < int'(threes) + int'(fives) + int'(fours)) begin
        order[stage] = 3'd4;
      end else begin
        order[stage] = 3'd2;
      end
    end
  end

  function automatic logic [10:0] scale(input logic [10:0] value, input logic [2:0] factor);
    logic [10:0] doubled;
    doubled = factor[2] ? value << 2 : value << 1;
    return doubled + (factor[0] ? value : 11'd0);
  endfunction

  // Sequence: look up, order the stages, then weigh the digits from the last stage back
  always_ff @(posedge clk) begin
    if (unit_rst) begin
      state <= PLAN_IDLE;
      ready <= 1'b0;
    end else begin
      case (state)
        PLAN_IDLE: begin
          if (start) begin
            state <= PLAN_LOOKUP;
            ready <= 1'b0;
          end
        end
        PLAN_LOOKUP: begin
          state <= PLAN_ORDER;
        end
        PLAN_ORDER: begin
          state <= PLAN_WEIGH;
        end
        PLAN_WEIGH: begin
          if (step == 3'd0) begin
            state <= PLAN_IDLE;
            ready <= 1'b1;
          end
        end
        default: begin
          state <= PLAN_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      PLAN_LOOKUP: begin
        exponents <= rom_exponents;
        long_length <= length == 11'd1620;
      end
      PLAN_ORDER: begin
        radix <= order;
        stage_count <= 3'(twos[0] + fours + threes + 3'(fives));
        step <= 3'(twos[0] + fours + threes + 3'(fives) - 3'd1);
        excluded_digit <= leading_two ? 3'd1 : 3'd0;
        span <= 11'd1;
        weight <= '0;
      end
      PLAN_WEIGH: begin
        logic skip;
        pair_groups[step] <= 9'(span >> 1);
        span <= scale(span, radix[step]);
        skip = (step == excluded_digit) || (long_length && step == 3'd4);
        if (step == stage_count - 3'd1) begin
          weight[6] <= long_length ? 8'd4 : 8'd1;
          place <= long_length ? 10'(radix[step] >> 1) << 2 : 10'(radix[step] >> 1);
        end else if (!skip) begin
          weight[step] <= place[7:0];
          place <= 10'(scale(11'(place), radix[step]));
        end
        step <= step - 3'd1;
      end
      default: begin
      end
    endcase
  end

endmodule
