// Sample intake and input banks

module sse_input (
  input  logic        clk,
  input  logic        rst_n_clk,
  input  logic        run,
  input  logic        flush,

  // sample stream
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic        smp_start,
  input  logic [23:0] smp_data,

  // u_in_ram0
  output logic        ram0_men,
  output logic        ram0_wen,
  output logic        ram0_ren,
  output logic [7:0]  ram0_addr,
  output logic [31:0] ram0_din,
  input  logic [31:0] ram0_dout,

  // u_in_ram1
  output logic        ram1_men,
  output logic        ram1_wen,
  output logic        ram1_ren,
  output logic [7:0]  ram1_addr,
  output logic [31:0] ram1_din,
  input  logic [31:0] ram1_dout,

  // full banks to the window
  output logic        blk_valid,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [23:0] rd_data,
  input  logic        blk_release
);

  logic [1:0]  full;
  logic        fill_bank;
  logic [7:0]  fill_addr;
  logic        synced;
  logic        read_bank;
  logic        taken;

  logic        accept;
  logic        store;
  logic [7:0]  store_addr;
  logic        store_last;
  logic [1:0]  full_next;
  logic        fill_bank_next;

  logic [1:0]  write_req;
  logic [1:0]  read_req;
  logic [1:0]  men_q;
  logic [1:0]  wen_q;
  logic [7:0]  addr_q [2];
  logic [31:0] din_q [2];

  logic [23:0] bank_data [2];
  logic [2:0]  data_bank;
  logic [15:0] unused_bytes;

  // Accept, and store once aligned to a block start
  assign accept = smp_valid && smp_ready;
  assign store = accept && (synced || smp_start);
  assign store_addr = smp_start ? 8'd0 : fill_addr;
  assign store_last = store && store_addr == 8'd255;

  // Bank flags after this cycle
  always_comb begin
    full_next = full;
    if (blk_release) begin
      full_next[read_bank] = 1'b0;
    end
    if (store_last) begin
      full_next[fill_bank] = 1'b1;
    end
  end

  assign fill_bank_next = store_last ? !fill_bank : fill_bank;

  always_ff @(posedge clk or negedge rst_n_clk) begin
    if (!rst_n_clk) begin
      full <= '0;
      fill_bank <= 1'b0;
      fill_addr <= '0;
      synced <= 1'b0;
      read_bank <= 1'b0;
      taken <= 1'b0;
      smp_ready <= 1'b0;
    end else if (flush) begin
      full <= '0;
      fill_bank <= 1'b0;
      fill_addr <= '0;
      synced <= 1'b0;
      read_bank <= 1'b0;
      taken <= 1'b0;
      smp_ready <= 1'b0;
    end else begin
      full <= full_next;
      fill_bank <= fill_bank_next;
      if (store) begin
        fill_addr <= store_addr + 8'd1;
        synced <= 1'b1;
      end
      if (blk_release) begin
        read_bank <= !read_bank;
        taken <= 1'b0;
      end else if (rd_en) begin
        taken <= 1'b1;
      end
      smp_ready <= run && !full_next[fill_bank_next];
    end
  end

  // Once the window has begun reading a bank, blk_valid tells of the other one
  assign blk_valid = taken ? full[!read_bank] : full[read_bank];

  // Macro ports from registers
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign write_req[b] = store && fill_bank == 1'(b);
    assign read_req[b] = rd_en && read_bank == 1'(b);

    always_ff @(posedge clk or negedge rst_n_clk) begin
      if (!rst_n_clk) begin
        men_q[b] <= 1'b0;
        wen_q[b] <= 1'b0;
        addr_q[b] <= '0;
      end else begin
        men_q[b] <= !flush && (write_req[b] || read_req[b]);
        wen_q[b] <= write_req[b];
        addr_q[b] <= write_req[b] ? store_addr : rd_addr;
      end
    end

    always_ff @(posedge clk) begin
      din_q[b] <= {8'd0, smp_data};
    end
  end

  assign ram0_men = men_q[0];
  assign ram0_wen = wen_q[0];
  assign ram0_ren = !wen_q[0];
  assign ram0_addr = addr_q[0];
  assign ram0_din = din_q[0];

  assign ram1_men = men_q[1];
  assign ram1_wen = wen_q[1];
  assign ram1_ren = !wen_q[1];
  assign ram1_addr = addr_q[1];
  assign ram1_din = din_q[1];

  // Read data, 4 cycles after rd_en: port register, macro, data register, bank select
  always_ff @(posedge clk or negedge rst_n_clk) begin
    if (!rst_n_clk) begin
      data_bank <= '0;
    end else begin
      data_bank <= {data_bank[1:0], read_bank};
    end
  end

  always_ff @(posedge clk) begin
    bank_data[0] <= ram0_dout[23:0];
    bank_data[1] <= ram1_dout[23:0];
    rd_data <= data_bank[2] ? bank_data[1] : bank_data[0];
  end

  // Upper bytes of a word are written as zero and never read
  assign unused_bytes = {ram0_dout[31:24], ram1_dout[31:24]};

endmodule
