// Single-port 256x32 memory with a stuck cell

module sse_sram_fault_256x32 #(
  parameter logic [7:0] FAULT_ADDRESS = 8'd90,
  parameter int         FAULT_BIT = 17
) (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM
);

  // Set the cell on every write to its word, from either port
  wire [31:0] stuck = 32'd1 << FAULT_BIT;
  wire [31:0] din = (A_ADDR == FAULT_ADDRESS) ? (A_DIN | stuck) : A_DIN;
  wire [31:0] bist_din = (A_BIST_ADDR == FAULT_ADDRESS) ? (A_BIST_DIN | stuck) : A_BIST_DIN;

  // Keep the instance name of the kit's model, so the testbench finds the array
  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (8)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (din),
    .A_DOUT      (A_DOUT),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (A_BIST_BM)
  );

endmodule
