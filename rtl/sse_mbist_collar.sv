// Memory BIST collar

module sse_mbist_collar #(
  parameter int WIDTH = 32,
  parameter bit TWO_PORT = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             bist_en_in,
  input  logic             op_men,
  input  logic             op_write,
  input  logic             op_read,
  input  logic [7:0]       op_addr,
  input  logic             op_data,
  input  logic             clear,
  output logic             fail,
  output logic             bist_en,
  output logic             a_bist_men,
  output logic             a_bist_wen,
  output logic             a_bist_ren,
  output logic [7:0]       a_bist_addr,
  output logic [WIDTH-1:0] a_bist_din,
  input  logic [WIDTH-1:0] a_dout,
  output logic             b_bist_men,
  output logic             b_bist_wen,
  output logic             b_bist_ren,
  output logic [7:0]       b_bist_addr,
  output logic [WIDTH-1:0] b_bist_din,
  input  logic [WIDTH-1:0] b_dout
);

  logic             men_q;
  logic             wen_q;
  logic             ren_q;
  logic [7:0]       addr_q;
  logic             data_q;
  logic             check_read;
  logic             check_dout;
  logic             expect_read;
  logic             expect_dout;
  logic [WIDTH-1:0] a_dout_q;
  logic [WIDTH-1:0] b_dout_q;
  logic             mismatch;
  logic             compare_clk;

  // Register the broadcast next to the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
    end else begin
      bist_en <= bist_en_in;
      men_q <= op_men;
      wen_q <= op_men & op_write;
      ren_q <= op_men & op_read;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= op_addr;
    data_q <= op_data;
  end

  // Port A runs the march
  assign a_bist_men = men_q;
  assign a_bist_wen = wen_q;
  assign a_bist_ren = ren_q;
  assign a_bist_addr = addr_q;
  assign a_bist_din = {WIDTH{data_q}};

  // Port B reads the same word as every read of port A
  assign b_bist_men = TWO_PORT ? ren_q : 1'b0;
  assign b_bist_wen = 1'b0;
  assign b_bist_ren = TWO_PORT ? ren_q : 1'b0;
  assign b_bist_addr = addr_q;
  assign b_bist_din = '0;

  // Follow each read to its data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_read <= 1'b0;
      check_dout <= 1'b0;
    end else begin
      check_read <= ren_q;
      check_dout <= check_read;
    end
  end

  // Clock the compare registers only while the macro is under test, because they
  // would otherwise follow every functional read
  sse_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (bist_en),
    .test_enable (test_enable),
    .gclk        (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    expect_read <= data_q;
    expect_dout <= expect_read;
    a_dout_q <= a_dout;
    b_dout_q <= b_dout;
  end

  // Compare and hold the first failure
  always_comb begin
    mismatch = (a_dout_q != {WIDTH{expect_dout}});
    if (TWO_PORT) begin
      mismatch = mismatch | (b_dout_q != {WIDTH{expect_dout}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (clear) begin
      fail <= 1'b0;
    end else if (check_dout && mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
