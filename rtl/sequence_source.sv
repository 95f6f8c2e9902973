// Sequence source

module sequence_source (
  input  logic         clk,
  input  logic         unit_rst,
  input  logic         start,
  input  logic [10:0]  length,
  input  logic [30:0]  c_init,
  input  logic [4:0]   group,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [2:0]   out_count,
  output logic         out_last
);

  localparam logic [15:0] LEVEL = 16'sd23170;

  logic        advance;
  logic        use_table;
  logic        short_tail;
  logic [8:0]  groups_left;
  logic [1:0]  table_size;
  logic [23:0] table_word;
  logic [23:0] table_bits;
  logic [3:0]  gold_chips;
  logic [3:0]  chips;

  assign advance = out_valid & out_ready;

  // Select the table column
  always_comb begin
    case (length[4:0])
      5'd6:    table_size = 2'd0;
      5'd12:   table_size = 2'd1;
      5'd18:   table_size = 2'd2;
      default: table_size = 2'd3;
    endcase
  end

  table_rom u_table (
    .group (group),
    .size  (table_size),
    .bits  (table_word)
  );

  gold_generator u_gold (
    .clk     (clk),
    .load    (start),
    .advance (advance),
    .c_init  (c_init),
    .chips   (gold_chips)
  );

  // Count groups of four samples
  always_ff @(posedge clk) begin
    if (unit_rst) begin
      out_valid <= 1'b0;
      groups_left <= 9'd0;
    end else if (start) begin
      out_valid <= 1'b1;
      groups_left <= 9'((length + 11'd3) >> 2);
    end else if (advance) begin
      out_valid <= ~out_last;
      groups_left <= groups_left - 9'd1;
    end
  end

  // Hold the mode and the table bits of the pilot
  always_ff @(posedge clk) begin
    if (start) begin
      use_table <= length <= 11'd24;
      short_tail <= length[1];
      table_bits <= table_word;
    end else if (advance) begin
      table_bits <= table_bits >> 4;
    end
  end

  assign chips = use_table ? table_bits[3:0] : gold_chips;
  assign out_last = groups_left == 9'd1;
  assign out_count = (out_last & short_tail) ? 3'd2 : 3'd4;

  // Map pi/2-BPSK, odd samples rotated by 90 degrees
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      out_data[32 * i + 16 +: 16] = chips[i] ? -LEVEL : LEVEL;
      if (i % 2 == 0) begin
        out_data[32 * i +: 16] = chips[i] ? -LEVEL : LEVEL;
      end else begin
        out_data[32 * i +: 16] = chips[i] ? LEVEL : -LEVEL;
      end
    end
  end

endmodule
