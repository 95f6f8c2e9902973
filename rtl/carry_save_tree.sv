// Carry-save adder tree

module carry_save_tree #(
  parameter int WIDTH = 36,
  parameter int ROWS = 3
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  function automatic int rows_after(input int count, input int levels);
    int remaining;
    remaining = count;
    for (int level = 0; level < levels; level++) begin
      remaining = remaining - remaining / 3;
    end
    return remaining;
  endfunction

  function automatic int level_count(input int count);
    int levels;
    levels = 0;
    while (rows_after(count, levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  // Reduce three rows to two at every level
  for (genvar level = 0; level <= LEVELS; level++) begin : gen_level
    localparam int INPUTS = rows_after(ROWS, level);
    wire [INPUTS-1:0][WIDTH-1:0] level_rows;

    if (level == 0) begin : gen_first
      assign level_rows = rows;
    end else begin : gen_next
      localparam int PREVIOUS = rows_after(ROWS, level - 1);
      localparam int PREVIOUS_GROUPS = PREVIOUS / 3;
      wire [PREVIOUS-1:0][WIDTH-1:0] previous_rows = gen_level[level-1].level_rows;
      for (genvar group = 0; group < PREVIOUS_GROUPS; group++) begin : gen_group
        wire [WIDTH-1:0] a = previous_rows[3*group];
        wire [WIDTH-1:0] b = previous_rows[3*group+1];
        wire [WIDTH-1:0] c = previous_rows[3*group+2];
        assign level_rows[2*group] = a ^ b ^ c;
        assign level_rows[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end
      for (genvar index = 3 * PREVIOUS_GROUPS; index < PREVIOUS; index++) begin : gen_pass
        assign level_rows[index - PREVIOUS_GROUPS] = previous_rows[index];
      end
    end
  end

  if (rows_after(ROWS, LEVELS) == 1) begin : gen_single
    assign sum = gen_level[LEVELS].level_rows[0];
    assign carry = '0;
  end else begin : gen_pair
    assign sum = gen_level[LEVELS].level_rows[0];
    assign carry = gen_level[LEVELS].level_rows[1];
  end

endmodule
