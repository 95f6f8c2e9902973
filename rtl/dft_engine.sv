// Mixed-radix DFT engine

module dft_engine #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  unit_rst,
  input  logic                  scan_en,
  input  logic                  test_mode,

  input  logic                  req_valid,
  output logic                  req_ready,
  input  logic [10:0]           req_length,
  input  logic [7:0]            req_tag,
  input  logic [30:0]           req_c_init,
  input  logic [4:0]            req_group,
  input  logic [15:0]           req_shifts,
  input  logic [15:0]           req_c0,
  input  logic [15:0]           req_c1,
  input  logic                  req_store,

  output logic                  seq_start,
  output logic [10:0]           seq_length,
  output logic [30:0]           seq_c_init,
  output logic [4:0]            seq_group,
  input  logic                  seq_valid,
  output logic                  seq_ready,
  input  logic [127:0]          seq_data,
  input  logic [2:0]            seq_count,
  input  logic                  seq_last,

  output logic [7:0]            req_ce,
  output logic [7:0]            req_we,
  output logic [7:0][7:0]       req_addr,
  output logic [7:0][63:0]      req_wdata,
  input  logic [7:0][63:0]      bank_rdata,

  output logic                  tw_rd_en,
  output logic                  tw_rd_store,
  output logic [11:0]           tw_rd_grid,
  output logic [10:0]           tw_rd_quarter,
  input  logic                  tw_rd_valid,
  input  logic [15:0]           tw_rd_cos,
  input  logic [15:0]           tw_rd_sin,

  output logic                  bin_valid,
  input  logic                  bin_ready,
  output logic [31:0]           bin_sample,
  output logic [15:0]           bin_cos,
  output logic                  bin_last,
  output logic [7:0]            bin_tag,
  output logic [15:0]           bin_c0,
  output logic [15:0]           bin_c1,
  output logic                  bin_store,

  output logic                  engine_idle
);

  // Products of a butterfly pair share one lane cycle per butterfly when they fit
  localparam bit PACKED = LANES < 4;
  localparam int AGES = 16;

  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_PLAN,
    ENGINE_FILL,
    ENGINE_STAGE_SETUP,
    ENGINE_STAGE_RUN,
    ENGINE_OUTPUT
  } engine_state_t;

  // Synthesis keeps the state encoding, so that equivalence with this RTL maps the register
  (* fsm_encoding = "none" *)
  engine_state_t state;

  // Request held for the pilot
  logic [10:0] length;
  logic [15:0] shifts;
  logic [7:0]  tag;
  logic [15:0] c0;
  logic [15:0] c1;
  logic        store;
  logic [30:0] c_init;
  logic [4:0]  group;

  assign req_ready = state == ENGINE_IDLE;
  assign engine_idle = state == ENGINE_IDLE;

  always_ff @(posedge clk) begin
    if (req_valid && req_ready) begin
      length <= req_length;
      shifts <= req_shifts;
      tag <= req_tag;
      c0 <= req_c0;
      c1 <= req_c1;
      store <= req_store;
      c_init <= req_c_init;
      group <= req_group;
    end
  end

  assign seq_length = length;
  assign seq_c_init = c_init;
  assign seq_group = group;
  assign bin_tag = tag;
  assign bin_c0 = c0;
  assign bin_c1 = c1;
  assign bin_store = store;

  // Stage plan
  logic            plan_start;
  logic            plan_ready;
  logic [2:0]      stage_count;
  logic [6:0][2:0] radix;
  logic [6:0][7:0] weight;
  logic [6:0][8:0] pair_groups;
  logic            long_length;

  stage_planner u_planner (
    .clk            (clk),
    .unit_rst       (unit_rst),
    .start          (plan_start),
    .length         (length),
    .ready          (plan_ready),
    .stage_count    (stage_count),
    .radix          (radix),
    .weight         (weight),
    .pair_groups    (pair_groups),
    .long_length    (long_length)
  );

  // Twiddle grid of the pilot, G = M or 2M, and G / 4
  logic        grid_double;
  logic [10:0] quarter;

  always_ff @(posedge clk) begin
    if (req_valid && req_ready) begin
      grid_double <= req_length[1:0] != 2'd0;
      quarter <= (req_length[1:0] != 2'd0) ? req_length >> 1 : req_length >> 2;
    end
  end

  // Word digit radices in fill order: d_0 to d_(S-2), then the upper bit of d_(S-1).
  // The plan is complete two cycles before the fill starts, so a register holds them.
  logic [6:0][2:0] fill_radix;

  always_ff @(posedge clk) begin
    for (int digit = 0; digit < 6; digit++) begin
      fill_radix[digit] <= (digit < int'(stage_count) - 1) ? radix[digit] : 3'd1;
    end
    fill_radix[6] <= radix[stage_count - 3'd1] >> 1;
  end

  // Pilot sequence
  logic        fill_start;
  logic        fill_done;
  logic        output_start;
  logic        output_done;
  logic        stage_start;
  logic        stage_finished;
  logic [2:0]  stage;
  logic [10:0] stride;
  logic [2:0]  stage_radix;

  always_ff @(posedge clk) begin
    if (unit_rst) begin
      state <= ENGINE_IDLE;
      plan_start <= 1'b0;
      seq_start <= 1'b0;
      fill_start <= 1'b0;
      stage_start <= 1'b0;
      output_start <= 1'b0;
      stage <= '0;
    end else begin
      plan_start <= 1'b0;
      seq_start <= 1'b0;
      fill_start <= 1'b0;
      stage_start <= 1'b0;
      output_start <= 1'b0;
      case (state)
        ENGINE_IDLE: begin
          if (req_valid) begin
            state <= ENGINE_PLAN;
            plan_start <= 1'b1;
            seq_start <= 1'b1;
          end
        end
        ENGINE_PLAN: begin
          if (plan_ready && !plan_start) begin
            state <= ENGINE_FILL;
            fill_start <= 1'b1;
          end
        end
        ENGINE_FILL: begin
          if (fill_done) begin
            state <= ENGINE_STAGE_SETUP;
            stage <= '0;
          end
        end
        ENGINE_STAGE_SETUP: begin
          state <= ENGINE_STAGE_RUN;
          stage_start <= 1'b1;
        end
        ENGINE_STAGE_RUN: begin
          if (stage_finished) begin
            if (stage == stage_count - 3'd1) begin
              state <= ENGINE_OUTPUT;
              output_start <= 1'b1;
            end else begin
              state <= ENGINE_STAGE_SETUP;
              stage <= stage + 3'd1;
            end
          end
        end
        ENGINE_OUTPUT: begin
          if (output_done) begin
            state <= ENGINE_IDLE;
          end
        end
        default: begin
          state <= ENGINE_IDLE;
        end
      endcase
    end
  end

  // Twiddle stride M / N_s grows by each finished stage's radix
  always_ff @(posedge clk) begin
    if (state == ENGINE_FILL) begin
      stride <= 11'd1;
    end else if (state == ENGINE_STAGE_RUN && stage_finished) begin
      stride <= (stage_radix[2] ? stride << 2 : stride << 1) + (stage_radix[0] ? stride : 11'd0);
    end
  end

  // Stage settings
  logic            last_stage;
  logic [2:0]      interval;
  logic            interval_two;
  logic            interval_three;
  logic            interval_four;
  logic            stage_radix3;
  logic            stage_radix4;
  logic            stage_radix5;
  logic [2:0]      products;
  logic [1:0]      stage_shift;
  logic            write_buffer;
  logic [6:0][2:0] counter_radix;
  logic [7:0]      leg_weight;
  logic [8:0]      set_count;
  logic [4:1][LANES-1:0] first_direct;
  logic [4:1][LANES-1:0] second_direct;

  function automatic logic [2:0] pair_interval(input logic [2:0] value);
    int needed;
    needed = (2 * (int'(value) - 1) + LANES - 1) / LANES;
    return (needed > 2) ? 3'(needed) : 3'd2;
  endfunction

  // Lane jobs: valid, second butterfly, leg k - 1
  function automatic logic [3:0] lane_job(input logic [2:0] count, input int cycle, input int lane);
    int position;
    if (!PACKED || int'(count) <= LANES) begin
      return {cycle < 2 && lane < int'(count), cycle == 1, 2'(lane)};
    end
    position = cycle * LANES + lane;
    if (position < int'(count)) begin
      return {1'b1, 1'b0, 2'(position)};
    end else if (position < 2 * int'(count)) begin
      return {1'b1, 1'b1, 2'(position - int'(count))};
    end
    return 4'd0;
  endfunction

  // Lane cycle and lane of leg k of either butterfly
  function automatic logic [3:0] job_place(input logic [2:0] count, input logic second, input int leg_index);
    int position;
    if (!PACKED || int'(count) <= LANES) begin
      return {2'(second), 2'(leg_index - 1)};
    end
    position = (second ? int'(count) : 0) + leg_index - 1;
    return {2'(position / LANES), 2'(position % LANES)};
  endfunction

  always_ff @(posedge clk) begin
    if (state == ENGINE_STAGE_SETUP) begin
      logic       final_stage;
      logic [2:0] remaining;
      final_stage = stage == stage_count - 3'd1;
      remaining = stage_count - 3'd1 - stage;
      last_stage <= final_stage;
      stage_radix <= radix[stage];
      stage_radix3 <= radix[stage] == 3'd3;
      stage_radix4 <= radix[stage] == 3'd4;
      stage_radix5 <= radix[stage] == 3'd5;
      products <= radix[stage] - 3'd1;
      interval <= pair_interval(radix[stage]);
      interval_two <= pair_interval(radix[stage]) == 3'd2;
      interval_three <= pair_interval(radix[stage]) == 3'd3;
      interval_four <= pair_interval(radix[stage]) == 3'd4;
      stage_shift <= shifts[2*stage +: 2];
      write_buffer <= !remaining[0];
      for (int digit = 0; digit < 6; digit++) begin
        if (digit < int'(stage_count) - 1 && !(digit == int'(stage) && !final_stage)) begin
          counter_radix[digit] <= radix[digit];
        end else begin
          counter_radix[digit] <= 3'd1;
        end
      end
      counter_radix[6] <= final_stage ? 3'd1 : radix[stage_count - 3'd1] >> 1;
      leg_weight <= final_stage ? weight[6] : weight[stage];
      set_count <= pair_groups[stage];
      for (int index = 1; index < 5; index++) begin
        logic [3:0] first_place;
        logic [3:0] second_place;
        first_place = job_place(radix[stage] - 3'd1, 1'b0, index);
        second_place = job_place(radix[stage] - 3'd1, 1'b1, index);
        for (int lane = 0; lane < LANES; lane++) begin
          first_direct[index][lane] <= int'(first_place[3:2]) + 2 == int'(pair_interval(radix[stage]))
                                       && int'(first_place[1:0]) == lane;
          second_direct[index][lane] <= int'(second_place[3:2]) + 1 == int'(pair_interval(radix[stage]))
                                        && int'(second_place[1:0]) == lane;
        end
      end
    end
  end

  // Sequence fill
  logic             fill_writing;
  logic [3:0]       fill_enable;
  logic [3:0][7:0]  fill_row;
  logic [3:0][63:0] fill_data;
  logic             fill_buffer;

  assign fill_buffer = !stage_count[0];

  fill_writer u_fill (
    .clk             (clk),
    .unit_rst        (unit_rst),
    .start           (fill_start),
    .counter_radix   (fill_radix),
    .weight          (weight),
    .long_length     (long_length),
    .sequence_valid  (seq_valid),
    .sequence_ready  (seq_ready),
    .sequence_data   (seq_data),
    .sequence_count  (seq_count),
    .sequence_last   (seq_last),
    .writing         (fill_writing),
    .write_enable    (fill_enable),
    .write_row       (fill_row),
    .write_data      (fill_data),
    .done            (fill_done)
  );

  // Read and write slot streams of the stage
  logic            read_take;
  logic            read_valid;
  logic            read_second;
  logic            read_has_second;
  logic            read_first_of_q;
  logic            read_last_of_q;
  logic            read_final;
  logic [1:0]      read_base;
  logic [3:0]      read_enable;
  logic [3:0][7:0] read_row;

  logic            write_take;
  logic            write_valid;
  logic            write_second;
  logic [1:0]      write_base;
  logic [3:0]      write_enable;
  logic [3:0][7:0] write_row;

  pair_address u_read_address (
    .clk             (clk),
    .unit_rst        (unit_rst),
    .start           (stage_start),
    .take            (read_take),
    .stage           (stage),
    .last_stage      (last_stage),
    .stage_radix     (stage_radix),
    .counter_radix   (counter_radix),
    .weight          (weight),
    .leg_weight      (leg_weight),
    .long_length     (long_length),
    .slot_valid      (read_valid),
    .slot_second     (read_second),
    .slot_has_second (read_has_second),
    .slot_first_of_q (read_first_of_q),
    .slot_last_of_q  (read_last_of_q),
    .slot_final      (read_final),
    .slot_base       (read_base),
    .slot_enable     (read_enable),
    .slot_row        (read_row)
  );

  pair_address u_write_address (
    .clk             (clk),
    .unit_rst        (unit_rst),
    .start           (stage_start),
    .take            (write_take),
    .stage           (stage),
    .last_stage      (last_stage),
    .stage_radix     (stage_radix),
    .counter_radix   (counter_radix),
    .weight          (weight),
    .leg_weight      (leg_weight),
    .long_length     (long_length),
    .slot_valid      (write_valid),
    .slot_second     (write_second),
    .slot_has_second (),
    .slot_first_of_q (),
    .slot_last_of_q  (),
    .slot_final      (),
    .slot_base       (write_base),
    .slot_enable     (write_enable),
    .slot_row        (write_row)
  );

  // Twiddle sets
  logic                   issue;
  logic                   set_available;
  logic [1:0]             consume_slot;
  logic                   fetch_enable;
  logic [11:0]            fetch_grid;
  logic                   retire;
  logic [1:0]             lane_slot;
  logic [LANES-1:0][2:0]  lane_index;
  logic [LANES-1:0][32:0] lane_entry;

  twiddle_fetch #(.LANES(LANES)) u_twiddle_fetch (
    .clk           (clk),
    .unit_rst      (unit_rst),
    .start         (stage_start),
    .active        (state == ENGINE_STAGE_RUN && !last_stage),
    .stage_radix   (stage_radix),
    .stride        (stride),
    .length        (length),
    .grid_double   (grid_double),
    .set_count     (set_count),
    .consume       (issue && read_first_of_q && !last_stage),
    .retire        (retire),
    .set_available (set_available),
    .consume_slot  (consume_slot),
    .read_enable   (fetch_enable),
    .read_grid     (fetch_grid),
    .read_valid    (tw_rd_valid),
    .read_cos      (tw_rd_cos),
    .read_sin      (tw_rd_sin),
    .lane_slot     (lane_slot),
    .lane_index    (lane_index),
    .lane_entry    (lane_entry)
  );

  // Pair issue
  logic [2:0] spacing;
  logic [1:0] pair_slot;
  logic       take_second;
  logic       issued_all;

  assign issue = state == ENGINE_STAGE_RUN && !stage_start && read_valid && !read_second && spacing == 3'd0
                 && (last_stage || !read_first_of_q || set_available);

  always_ff @(posedge clk) begin
    if (unit_rst || stage_start) begin
      spacing <= '0;
      issued_all <= 1'b0;
    end else begin
      if (issue) begin
        spacing <= interval - 3'd1;
      end else if (spacing != 3'd0) begin
        spacing <= spacing - 3'd1;
      end
      if (read_take && read_final) begin
        issued_all <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue && read_first_of_q) begin
      pair_slot <= consume_slot;
    end
  end

  // Pair pipeline: entry a belongs to the pair issued a cycles ago
  logic [AGES-1:0]      age_valid;
  logic [AGES-1:0]      age_has_second;
  logic [AGES-1:0]      age_last_of_q;
  logic [AGES-1:0][1:0] age_set;
  logic [AGES-1:0][1:0] age_base;
  logic [AGES-1:0][1:0] age_second_base;
  logic [AGES-1:1]      valid_line;
  logic [AGES-1:1]      has_second_line;
  logic [AGES-1:1]      last_of_q_line;
  logic [AGES-1:1][1:0] set_line;
  logic [AGES-1:1][1:0] base_line;
  logic [AGES-1:2][1:0] second_base_line;

  assign take_second = age_valid[1] && age_has_second[1];
  assign read_take = issue || take_second;

  always_ff @(posedge clk) begin
    if (unit_rst) begin
      valid_line <= '0;
    end else begin
      valid_line <= age_valid[AGES-2:0];
    end
  end

  always_ff @(posedge clk) begin
    has_second_line <= age_has_second[AGES-2:0];
    last_of_q_line <= age_last_of_q[AGES-2:0];
    set_line <= age_set[AGES-2:0];
    base_line <= age_base[AGES-2:0];
    second_base_line <= {age_second_base[AGES-2:2], take_second ? read_base : age_base[1]};
  end

  assign age_valid = {valid_line, issue};
  assign age_has_second = {has_second_line, read_has_second};
  assign age_last_of_q = {last_of_q_line, read_last_of_q};
  assign age_set = {set_line, read_first_of_q ? consume_slot : pair_slot};
  assign age_base = {base_line, read_base};
  assign age_second_base = {second_base_line, age_base[1:0]};

  // Events that move with the pair interval I: the legs are loaded at age 3, lanes
  // run from age 7, the butterflies round at ages 8 + I and 9 + I, and slots A and B
  // are written at ages 10 + I and 11 + I. Each event is registered from the age
  // before it, so that no request path starts at the interval.
  logic [2:0] interval_flags;
  logic       round_first;
  logic       write_first;
  logic       write_second_slot;

  assign interval_flags = {interval_four, interval_three, interval_two};

  function automatic logic at_interval(input logic [AGES-1:0] line, input int base);
    logic hit;
    hit = 1'b0;
    for (int gap = 2; gap <= 4; gap++) begin
      hit = hit | (interval_flags[gap - 2] & line[base + gap]);
    end
    return hit;
  endfunction

  always_ff @(posedge clk) begin
    if (unit_rst) begin
      retire <= 1'b0;
      round_first <= 1'b0;
      write_first <= 1'b0;
      write_second_slot <= 1'b0;
    end else begin
      retire <= at_interval(age_valid & age_last_of_q, 1) && !last_stage;
      round_first <= at_interval(age_valid, 7);
      write_first <= at_interval(age_valid, 9);
      write_second_slot <= at_interval(age_valid & age_has_second, 10);
    end
  end

  assign write_take = write_first || write_second_slot;
  assign stage_finished = issued_all && valid_line == '0 && !stage_start;

  // Gated datapath groups
  logic datapath_enable;
  logic butterfly_clock;
  logic lane_clock;
  logic round_clock;

  assign datapath_enable = state == ENGINE_STAGE_RUN || unit_rst;

  clock_gate u_butterfly_gate (
    .clk     (clk),
    .enable  (datapath_enable),
    .scan_en (scan_en),
    .gclk    (butterfly_clock)
  );

  clock_gate u_lane_gate (
    .clk     (clk),
    .enable  (datapath_enable),
    .scan_en (scan_en),
    .gclk    (lane_clock)
  );

  clock_gate u_round_gate (
    .clk     (clk),
    .enable  (datapath_enable),
    .scan_en (scan_en),
    .gclk    (round_clock)
  );

  // Bank read registers, buffer B while bins are read
  logic             read_buffer;
  logic [3:0][63:0] read_word;

  assign read_buffer = (state == ENGINE_OUTPUT) ? 1'b1 : !write_buffer;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      read_word[bank] <= read_buffer ? bank_rdata[4 + bank] : bank_rdata[bank];
    end
  end

  // Rotate the slot words to leg order. The butterfly registers its operands
  // from them, slot A for both butterflies at age 3 and slot B at age 4. Leg 4
  // of the first butterfly arrives with slot B and is taken straight from the
  // read register, whose low halves the butterfly picks itself.
  logic [3:0][63:0] slot_a_word;
  logic [1:0][63:0] slot_b_word;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      slot_a_word[index] = read_word[2'(index) + age_base[3]];
    end
    for (int index = 0; index < 2; index++) begin
      slot_b_word[index] = read_word[2'(index) + age_second_base[4]];
    end
  end

  logic [3:0][31:0] read_low;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      read_low[bank] = read_word[bank][31:0];
    end
  end

  // Butterfly
  logic [4:0][37:0] butterfly_result;

  butterfly u_butterfly (
    .clk           (butterfly_clock),
    .radix3        (stage_radix3),
    .radix4        (stage_radix4),
    .radix5        (stage_radix5),
    .last_stage    (last_stage),
    .load_first    (age_valid[3]),
    .slot_b_base   (age_second_base[3]),
    .slot_a_word   (slot_a_word),
    .slot_b_word   (slot_b_word),
    .read_low      (read_low),
    .stage4_result (butterfly_result)
  );

  // Select the pair in its lane cycles, one cycle ahead into registers
  logic [1:0]            lane_cycle;
  logic [1:0]            next_lane_cycle;
  logic [1:0]            next_lane_slot;
  logic [LANES-1:0][3:0] job;

  always_comb begin
    next_lane_cycle = '0;
    next_lane_slot = '0;
    for (int cycle = 0; cycle < 4; cycle++) begin
      if (cycle < int'(interval) && age_valid[5 + cycle]) begin
        next_lane_cycle = 2'(cycle);
        next_lane_slot = age_set[5 + cycle];
      end
    end
  end

  always_ff @(posedge clk) begin
    lane_cycle <= next_lane_cycle;
    lane_slot <= next_lane_slot;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [3:0] next_job;
      next_job = lane_job(products, int'(next_lane_cycle), lane);
      job[lane] <= next_job;
      lane_index[lane] <= next_job[2] ? 3'(products + 3'(next_job[1:0])) : 3'(next_job[1:0]);
    end
  end

  // Lane operands: the butterfly output while it is held, else the copies below
  logic [4:0][37:0] first_output;
  logic [4:0][37:0] second_output;

  always_ff @(posedge round_clock) begin
    if (age_valid[7]) begin
      first_output <= butterfly_result;
    end
    if (age_valid[8]) begin
      second_output <= butterfly_result;
    end
  end

  logic [LANES-1:0][32:0] lane_twiddle;
  logic [LANES-1:0][11:0] lane_pick;
  logic [LANES-1:0][41:0] lane_product;

  always_ff @(posedge lane_clock) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_twiddle[lane] <= {lane_entry[lane][32] || last_stage, lane_entry[lane][31:0]};
      for (int source = 0; source < 3; source++) begin
        for (int index = 0; index < 4; index++) begin
          logic live;
          live = lane_cycle == 2'(job[lane][2]);
          lane_pick[lane][4*source + index] <= job[lane][1:0] == 2'(index)
                                               && (live ? source == 2 : int'(job[lane][2]) == source);
        end
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic [37:0] operand;

    // Pick leg k of the live result, the second butterfly or the first
    always_comb begin
      operand = '0;
      for (int index = 0; index < 4; index++) begin
        operand = operand | ({38{lane_pick[lane][index]}} & first_output[index + 1])
                          | ({38{lane_pick[lane][4 + index]}} & second_output[index + 1])
                          | ({38{lane_pick[lane][8 + index]}} & butterfly_result[index + 1]);
      end
    end

    multiplier_lane u_lane (
      .clk          (lane_clock),
      .operand_real (operand[18:0]),
      .operand_imag (operand[37:19]),
      .twiddle_cos  (lane_twiddle[lane][15:0]),
      .twiddle_sin  (lane_twiddle[lane][31:16]),
      .unity        (lane_twiddle[lane][32]),
      .product_real (lane_product[lane][20:0]),
      .product_imag (lane_product[lane][41:21])
    );
  end

  // Hold results that finish before their rounding cycle. The capture enables
  // are registered from the age before.
  logic [37:0]             zero_delay;
  logic [4:0][41:0]        first_held;
  logic [4:0][41:0]        second_held;
  logic [4:1][LANES-1:0]   first_capture;
  logic [4:1][LANES-1:0]   second_capture;

  always_ff @(posedge clk) begin
    if (unit_rst) begin
      first_capture <= '0;
      second_capture <= '0;
    end else begin
      first_capture <= '0;
      second_capture <= '0;
      for (int cycle = 0; cycle < 4; cycle++) begin
        if (cycle < int'(interval) && age_valid[9 + cycle]) begin
          for (int lane = 0; lane < LANES; lane++) begin
            logic [3:0] done_job;
            done_job = lane_job(products, cycle, lane);
            if (done_job[3]) begin
              if (done_job[2]) begin
                second_capture[int'(done_job[1:0]) + 1][lane] <= 1'b1;
              end else begin
                first_capture[int'(done_job[1:0]) + 1][lane] <= 1'b1;
              end
            end
          end
        end
      end
    end
  end

  always_ff @(posedge round_clock) begin
    zero_delay <= butterfly_result[0];
    if (age_valid[8]) begin
      first_held[0] <= {{2{zero_delay[37]}}, zero_delay[37:19], {2{zero_delay[18]}}, zero_delay[18:0]};
    end
    if (age_valid[9]) begin
      second_held[0] <= {{2{zero_delay[37]}}, zero_delay[37:19], {2{zero_delay[18]}}, zero_delay[18:0]};
    end
    for (int index = 1; index < 5; index++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (first_capture[index][lane]) begin
          first_held[index] <= lane_product[lane];
        end
        if (second_capture[index][lane]) begin
          second_held[index] <= lane_product[lane];
        end
      end
    end
  end

  // Stage rounding of the first butterfly, then the second. A leg whose product
  // finishes in its rounding cycle is taken from its lane, the rest from the hold.
  // The picks are registered a cycle ahead, one flop for each leg and source,
  // because a single rounding select would fan out to every rounding input.
  logic [4:0]            pick_first_held;
  logic [4:0]            pick_second_held;
  logic [4:1][LANES-1:0] pick_lane;
  logic [4:0][31:0]      rounded;
  logic [4:0][31:0]      first_rounded;

  always_ff @(posedge clk) begin
    if (unit_rst) begin
      pick_first_held <= '0;
      pick_second_held <= '0;
      pick_lane <= '0;
    end else begin
      logic first_next;
      first_next = at_interval(age_valid, 7);
      pick_first_held[0] <= first_next;
      pick_second_held[0] <= round_first;
      for (int index = 1; index < 5; index++) begin
        pick_first_held[index] <= first_next && !(|first_direct[index]);
        pick_second_held[index] <= round_first && !(|second_direct[index]);
        for (int lane = 0; lane < LANES; lane++) begin
          pick_lane[index][lane] <= (first_next && first_direct[index][lane])
                                    || (round_first && second_direct[index][lane]);
        end
      end
    end
  end

  for (genvar index = 0; index < 5; index++) begin : gen_round
    logic [41:0] value;
    logic [41:0] held;

    assign held = ({42{pick_first_held[index]}} & first_held[index]) | ({42{pick_second_held[index]}} & second_held[index]);

    if (index == 0) begin : gen_zero
      assign value = held;
    end else begin : gen_product
      always_comb begin
        value = held;
        for (int lane = 0; lane < LANES; lane++) begin
          value = value | ({42{pick_lane[index][lane]}} & lane_product[lane]);
        end
      end
    end

    stage_round u_round_real (
      .value  (value[20:0]),
      .shift  (stage_shift),
      .result (rounded[index][15:0])
    );

    stage_round u_round_imag (
      .value  (value[41:21]),
      .shift  (stage_shift),
      .result (rounded[index][31:16])
    );
  end

  // Write-combine. The words of both slots are registered before their bank
  // requests, because the bank registers sit beside the macros, at the far end
  // of a long wire. Every register here loads in every cycle, since each is
  // read exactly one cycle after it is loaded.
  logic [3:0][63:0] first_words;
  logic [3:0][63:0] slot_a_words;
  logic [1:0][63:0] second_words;
  logic [1:0][63:0] slot_b_words;

  // Join the roundings of both butterflies into the words of slot A
  always_comb begin
    if (last_stage) begin
      first_words[0] = {first_rounded[1], first_rounded[0]};
      first_words[1] = {first_rounded[3], first_rounded[2]};
      first_words[2] = {first_rounded[1], first_rounded[0]};
      first_words[3] = {first_rounded[3], first_rounded[2]};
    end else begin
      for (int index = 0; index < 4; index++) begin
        first_words[index] = {rounded[index], first_rounded[index]};
      end
    end
  end

  always_ff @(posedge round_clock) begin
    first_rounded <= rounded;
    slot_a_words <= first_words;
    if (last_stage) begin
      second_words[0] <= {rounded[1], rounded[0]};
      second_words[1] <= {rounded[3], rounded[2]};
    end else begin
      second_words[0] <= {rounded[4], first_rounded[4]};
      second_words[1] <= {rounded[4], first_rounded[4]};
    end
    slot_b_words <= second_words;
  end

  logic [3:0][63:0] stage_data;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic [1:0] word_index;
      word_index = 2'(bank) - write_base;
      stage_data[bank] = write_second_slot ? slot_b_words[word_index[0]] : slot_a_words[word_index];
    end
  end

  // Output bins
  logic       bin_read;
  logic [1:0] bin_bank;
  logic [7:0] bin_row;
  logic       cos_enable;
  logic [11:0] cos_grid;

  bin_reader u_bin_reader (
    .clk          (clk),
    .unit_rst     (unit_rst),
    .start        (output_start),
    .stage_count  (stage_count),
    .radix        (radix),
    .weight       (weight),
    .long_length  (long_length),
    .grid_double  (grid_double),
    .read_enable  (bin_read),
    .read_bank    (bin_bank),
    .read_row     (bin_row),
    .read_word    (read_word),
    .cos_enable   (cos_enable),
    .cos_grid     (cos_grid),
    .cos_valid    (tw_rd_valid),
    .cos_value    (tw_rd_cos),
    .bin_valid    (bin_valid),
    .bin_ready    (bin_ready),
    .bin_sample   (bin_sample),
    .bin_cos      (bin_cos),
    .bin_last     (bin_last),
    .done         (output_done)
  );

  assign tw_rd_en = fetch_enable || cos_enable;
  assign tw_rd_grid = (state == ENGINE_OUTPUT) ? cos_grid : fetch_grid;
  assign tw_rd_quarter = quarter;
  assign tw_rd_store = store;

  // Bank requests of every source, buffer A in bits 3:0 and B in 7:4
  logic [7:0] fill_select;
  logic [7:0] read_select;
  logic [7:0] write_select;
  logic [7:0] bin_select;
  logic       fill_active;
  logic       stage_reading;
  logic       stage_writing;

  assign fill_active = fill_writing;
  assign stage_reading = issue || take_second;
  assign stage_writing = write_take;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      fill_select[bank] = fill_active && fill_enable[bank] && !fill_buffer;
      fill_select[4 + bank] = fill_active && fill_enable[bank] && fill_buffer;
      read_select[bank] = stage_reading && read_enable[bank] && write_buffer;
      read_select[4 + bank] = stage_reading && read_enable[bank] && !write_buffer;
      write_select[bank] = stage_writing && write_enable[bank] && !write_buffer;
      write_select[4 + bank] = stage_writing && write_enable[bank] && write_buffer;
      bin_select[bank] = 1'b0;
      bin_select[4 + bank] = bin_read && bin_bank == 2'(bank);
    end
  end

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      int bank;
      bank = index % 4;
      req_ce[index] = fill_select[index] || read_select[index] || write_select[index] || bin_select[index];
      req_we[index] = fill_select[index] || write_select[index];
      req_addr[index] = ({8{fill_select[index]}} & fill_row[bank])
                      | ({8{read_select[index]}} & read_row[bank])
                      | ({8{write_select[index]}} & write_row[bank])
                      | ({8{bin_select[index]}} & bin_row);
      req_wdata[index] = fill_active ? fill_data[bank] : stage_data[bank];
    end
  end

  // Checks: one access per bank and cycle, and the read-to-write loop
  logic [4:0] since_read;

  always_ff @(posedge clk) begin
    if (unit_rst || stage_reading) begin
      since_read <= '0;
    end else if (since_read != 5'd31) begin
      since_read <= since_read + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst) begin
      for (int index = 0; index < 8; index++) begin
        assert (int'(fill_select[index]) + int'(read_select[index]) + int'(write_select[index]) + int'(bin_select[index]) <= 1);
      end
      if (stage_writing && state == ENGINE_STAGE_RUN) begin
        assert (since_read < 5'd16);
      end
      if (write_take) begin
        assert (write_valid && write_second == write_second_slot);
      end
      if (take_second) begin
        assert (read_valid && read_second);
      end
    end
  end

endmodule
