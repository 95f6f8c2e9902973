// Twiddle fetch and look-ahead sets

module twiddle_fetch #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   unit_rst,
  input  logic                   start,
  input  logic                   active,
  input  logic [2:0]             stage_radix,
  input  logic [10:0]            stride,
  input  logic [10:0]            length,
  input  logic                   grid_double,
  input  logic [8:0]             set_count,
  input  logic                   consume,
  input  logic                   retire,
  output logic                   set_available,
  output logic [1:0]             consume_slot,
  output logic                   read_enable,
  output logic [11:0]            read_grid,
  input  logic                   read_valid,
  input  logic [15:0]            read_cos,
  input  logic [15:0]            read_sin,
  input  logic [1:0]             lane_slot,
  input  logic [LANES-1:0][2:0]  lane_index,
  output logic [LANES-1:0][32:0] lane_entry
);

  // Sets of up to four entries fill four slots, larger ones two
  logic       small_sets;
  logic [8:0] started;
  logic [8:0] requested;
  logic [8:0] consumed;
  logic [8:0] retired;
  logic       fetching;
  logic [2:0] index;
  logic [1:0] write_slot;
  logic [10:0] exponent;
  logic [10:0] exponent_step;
  logic [10:0] first_base;
  logic [10:0] second_base;
  logic [10:0] double_stride;
  logic       begin_set;
  logic       half_done;
  logic       set_done;

  assign small_sets = stage_radix <= 3'd3;
  assign set_available = requested != consumed;
  assign consume_slot = small_sets ? consumed[1:0] : {1'b0, consumed[0]};
  assign begin_set = active && (!fetching || set_done) && started != set_count && !start
                     && (started - retired) < (small_sets ? 9'd4 : 9'd2);
  assign half_done = index == stage_radix - 3'd2;
  assign set_done = index == 3'((stage_radix << 1) - 3'd3);
  assign double_stride = stride << 1;

  function automatic logic [10:0] add_modulo(input logic [10:0] a, input logic [10:0] b);
    logic [11:0] total;
    total = a + b;
    return (total >= 12'(length)) ? 11'(total - 12'(length)) : total[10:0];
  endfunction

  // Set counters
  always_ff @(posedge clk) begin
    if (unit_rst || start) begin
      started <= '0;
      requested <= '0;
      consumed <= '0;
      retired <= '0;
      fetching <= 1'b0;
    end else begin
      if (begin_set) begin
        started <= started + 9'd1;
        fetching <= 1'b1;
      end else if (fetching && set_done) begin
        fetching <= 1'b0;
      end
      if (fetching && set_done) begin
        requested <= requested + 9'd1;
      end
      if (consume) begin
        consumed <= consumed + 9'd1;
      end
      if (retire) begin
        retired <= retired + 9'd1;
      end
    end
  end

  // Exponents k q M / N_s for q, then for q + 1. A new set may begin in the
  // cycle that ends the previous one, so it starts from the advanced base.
  logic [10:0] next_first_base;
  logic [10:0] upcoming_base;

  assign next_first_base = add_modulo(first_base, double_stride);
  assign upcoming_base = (fetching && set_done) ? next_first_base : first_base;

  always_ff @(posedge clk) begin
    if (start) begin
      first_base <= '0;
      second_base <= stride;
    end else begin
      if (fetching && set_done) begin
        first_base <= next_first_base;
        second_base <= add_modulo(second_base, double_stride);
      end
      if (begin_set) begin
        index <= '0;
        write_slot <= small_sets ? started[1:0] : {1'b0, started[0]};
        exponent <= upcoming_base;
        exponent_step <= upcoming_base;
      end else if (fetching) begin
        index <= index + 3'd1;
        if (half_done) begin
          exponent <= second_base;
          exponent_step <= second_base;
        end else begin
          exponent <= add_modulo(exponent, exponent_step);
        end
      end
    end
  end

  assign read_enable = fetching;
  assign read_grid = grid_double ? {exponent, 1'b0} : {1'b0, exponent};

  // Align entry position with the store's three-cycle read
  logic [2:0]      pending_valid;
  logic [2:0][3:0] pending_position;
  logic [2:0]      pending_unity;
  logic [3:0]      position;

  assign position = small_sets ? {write_slot, index[1:0]} : {write_slot[0], index};

  always_ff @(posedge clk) begin
    if (unit_rst) begin
      pending_valid <= '0;
    end else begin
      pending_valid <= {pending_valid[1:0], fetching};
    end
  end

  always_ff @(posedge clk) begin
    pending_position <= {pending_position[1:0], position};
    pending_unity <= {pending_unity[1:0], exponent == 11'd0};
  end

  // Entry storage: unity flag, sine, cosine
  logic [32:0] entry [16];

  always_ff @(posedge clk) begin
    if (pending_valid[2] && read_valid) begin
      entry[pending_position[2]] <= {pending_unity[2], read_sin, read_cos};
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane_read
    logic [3:0] lane_position;

    assign lane_position = small_sets ? {lane_slot, lane_index[lane][1:0]} : {lane_slot[0], lane_index[lane]};
    assign lane_entry[lane] = entry[lane_position];
  end

endmodule
