// Request queue of four

module request_queue #(
  parameter int WIDTH = 104
) (
  input  logic             clk,
  input  logic             unit_rst,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_entry,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_entry,
  output logic [2:0]       count
);

  logic                  gclk;
  logic [3:0]            valid;
  logic [3:0][WIDTH-1:0] entry;
  logic [2:0]            landing;

  clock_gate u_gate (
    .clk     (clk),
    .enable  (push | pop | unit_rst),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  assign count = 3'(valid[0]) + 3'(valid[1]) + 3'(valid[2]) + 3'(valid[3]);
  assign landing = pop ? count - 3'd1 : count;

  // Shift toward the head on a pop, append behind the last entry on a push
  always_ff @(posedge gclk) begin
    for (int i = 0; i < 4; i++) begin
      if (unit_rst) begin
        valid[i] <= 1'b0;
      end else if (push && landing == 3'(i)) begin
        valid[i] <= 1'b1;
      end else if (pop) begin
        valid[i] <= (i < 3) ? valid[(i + 1) % 4] : 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int i = 0; i < 4; i++) begin
      if (push && landing == 3'(i)) begin
        entry[i] <= push_entry;
      end else if (pop && i < 3) begin
        entry[i] <= entry[(i + 1) % 4];
      end
    end
  end

  assign head_valid = valid[0];
  assign head_entry = entry[0];

  // Check that the input stage never pushes into a full queue
  always_ff @(posedge clk) begin
    if (!unit_rst) begin
      assert (!(push && !pop && valid[3]));
    end
  end

endmodule
