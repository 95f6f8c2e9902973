// Sample buffers A and B

module sample_buffer (
  input  logic             clk,
  input  logic             unit_rst,
  input  logic             scan_en,
  input  logic             test_mode,
  input  logic [7:0]       req_ce,
  input  logic [7:0]       req_we,
  input  logic [7:0][7:0]  req_addr,
  input  logic [7:0][63:0] req_wdata,
  output logic [7:0][63:0] bank_rdata
);

  logic [1:0]       gclk;
  logic [7:0]       bank_ce;
  logic [7:0]       bank_we;
  logic [7:0][7:0]  bank_addr;
  logic [7:0][63:0] bank_wdata;
  logic             hold;

  // Gate each buffer's request registers
  clock_gate u_gate_a (
    .clk     (clk),
    .enable  ((|req_ce[3:0]) | unit_rst),
    .scan_en (scan_en),
    .gclk    (gclk[0])
  );

  clock_gate u_gate_b (
    .clk     (clk),
    .enable  ((|req_ce[7:4]) | unit_rst),
    .scan_en (scan_en),
    .gclk    (gclk[1])
  );

  // Keep the enables on the free clock so that they fall after the last request
  always_ff @(posedge clk) begin
    if (unit_rst) begin
      bank_ce <= 8'd0;
    end else begin
      bank_ce <= req_ce;
    end
  end

  assign hold = unit_rst | test_mode;

  for (genvar b = 0; b < 8; b++) begin : gen_bank
    always_ff @(posedge gclk[b / 4]) begin
      bank_we[b] <= req_we[b];
      bank_addr[b] <= req_addr[b];
      bank_wdata[b] <= req_wdata[b];
    end
  end

  sram_256x64 u_bank_a0 (
    .clk   (clk),
    .ce    (bank_ce[0] & !hold),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  sram_256x64 u_bank_a1 (
    .clk   (clk),
    .ce    (bank_ce[1] & !hold),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  sram_256x64 u_bank_a2 (
    .clk   (clk),
    .ce    (bank_ce[2] & !hold),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata[2]),
    .rdata (bank_rdata[2])
  );

  sram_256x64 u_bank_a3 (
    .clk   (clk),
    .ce    (bank_ce[3] & !hold),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata[3]),
    .rdata (bank_rdata[3])
  );

  sram_256x64 u_bank_b0 (
    .clk   (clk),
    .ce    (bank_ce[4] & !hold),
    .we    (bank_we[4]),
    .addr  (bank_addr[4]),
    .wdata (bank_wdata[4]),
    .rdata (bank_rdata[4])
  );

  sram_256x64 u_bank_b1 (
    .clk   (clk),
    .ce    (bank_ce[5] & !hold),
    .we    (bank_we[5]),
    .addr  (bank_addr[5]),
    .wdata (bank_wdata[5]),
    .rdata (bank_rdata[5])
  );

  sram_256x64 u_bank_b2 (
    .clk   (clk),
    .ce    (bank_ce[6] & !hold),
    .we    (bank_we[6]),
    .addr  (bank_addr[6]),
    .wdata (bank_wdata[6]),
    .rdata (bank_rdata[6])
  );

  sram_256x64 u_bank_b3 (
    .clk   (clk),
    .ce    (bank_ce[7] & !hold),
    .we    (bank_we[7]),
    .addr  (bank_addr[7]),
    .wdata (bank_wdata[7]),
    .rdata (bank_rdata[7])
  );

endmodule
