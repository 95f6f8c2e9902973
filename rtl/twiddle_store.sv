// Twiddle store

module twiddle_store (
  input  logic        clk,
  input  logic        unit_rst,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        wr_en,
  input  logic        wr_store,
  input  logic [7:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_en,
  input  logic        rd_store,
  input  logic [11:0] rd_grid,
  input  logic [10:0] rd_quarter,
  output logic        rd_valid,
  output logic [15:0] rd_cos,
  output logic [15:0] rd_sin
);

  logic        fetch_en;
  logic        fetch_store;
  logic [7:0]  fetch_addr;
  logic [63:0] fetch_word0;
  logic [63:0] fetch_word1;
  logic        write0;
  logic        write1;
  logic        read0;
  logic        read1;
  logic        hold;

  twiddle_unfold u_unfold (
    .clk         (clk),
    .unit_rst    (unit_rst),
    .rd_en       (rd_en),
    .rd_store    (rd_store),
    .rd_grid     (rd_grid),
    .rd_quarter  (rd_quarter),
    .fetch_en    (fetch_en),
    .fetch_store (fetch_store),
    .fetch_addr  (fetch_addr),
    .fetch_word0 (fetch_word0),
    .fetch_word1 (fetch_word1),
    .rd_valid    (rd_valid),
    .rd_cos      (rd_cos),
    .rd_sin      (rd_sin)
  );

  // Route the load to one store and the fetch to the other
  assign hold = unit_rst | test_mode;
  assign write0 = wr_en & !wr_store;
  assign write1 = wr_en & wr_store;
  assign read0 = fetch_en & !fetch_store;
  assign read1 = fetch_en & fetch_store;

  sram_256x64 u_store0 (
    .clk   (clk),
    .ce    ((write0 | read0) & !hold),
    .we    (write0),
    .addr  (write0 ? wr_addr : fetch_addr),
    .wdata (wr_data),
    .rdata (fetch_word0)
  );

  sram_256x64 u_store1 (
    .clk   (clk),
    .ce    ((write1 | read1) & !hold),
    .we    (write1),
    .addr  (write1 ? wr_addr : fetch_addr),
    .wdata (wr_data),
    .rdata (fetch_word1)
  );

  // Check that the binding rules keep loads off the store being read
  always_ff @(posedge clk) begin
    if (!unit_rst) begin
      assert (!(write0 & read0) && !(write1 & read1));
    end
  end

endmodule
