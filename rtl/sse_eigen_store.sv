// Eigencoefficient banks

module sse_eigen_store (
  input  logic                 clk,
  input  logic                 rst_n_clk,
  input  logic                 flush,

  // FFT output
  input  logic                 fft_out_valid,
  input  logic [15:0]          fft_out_re,
  input  logic [15:0]          fft_out_im,
  input  logic [1:0]           fft_out_taper,
  input  logic [7:0]           fft_out_index,

  // window
  input  logic [31:0]          blk_power,
  input  logic                 blk_power_valid,
  output logic                 wr_bank_free,

  // weighting loop
  output logic                 rd_bank_valid,
  input  logic                 rd_en,
  input  logic [7:0]           rd_addr,
  output logic [3:0][15:0]     rd_data_re,
  output logic [3:0][15:0]     rd_data_im,
  output logic [31:0]          rd_power,
  input  logic                 rd_release,

  // u_eig_ram_B_T at [B][T]
  output logic [1:0][3:0]      eig_men,
  output logic [1:0][3:0]      eig_wen,
  output logic [1:0][3:0]      eig_ren,
  output logic [1:0][3:0][7:0] eig_addr,
  output logic [1:0][3:0][31:0] eig_din,
  input  logic [1:0][3:0][31:0] eig_dout
);

  logic [1:0]       claimed;
  logic [1:0]       full;
  logic             power_bank;
  logic             fill_bank;
  logic             read_bank;
  logic [31:0]      power [2];

  logic             fill_end;
  logic             finishing;
  logic             finishing_bank;

  logic [1:0][3:0]  write_men;
  logic [7:0]       write_addr;
  logic [31:0]      write_data;
  logic [1:0]       reading;
  logic             data_bank;

  // Bank life: claimed by the block power, full after its last word, free on release
  assign fill_end = fft_out_valid && fft_out_taper == 2'd3 && fft_out_index == 8'd255;

  always_ff @(posedge clk or negedge rst_n_clk) begin
    if (!rst_n_clk) begin
      claimed <= '0;
      full <= '0;
      power_bank <= 1'b0;
      fill_bank <= 1'b0;
      read_bank <= 1'b0;
      finishing <= 1'b0;
      finishing_bank <= 1'b0;
    end else if (flush) begin
      claimed <= '0;
      full <= '0;
      power_bank <= 1'b0;
      fill_bank <= 1'b0;
      read_bank <= 1'b0;
      finishing <= 1'b0;
      finishing_bank <= 1'b0;
    end else begin
      if (blk_power_valid) begin
        claimed[power_bank] <= 1'b1;
        power_bank <= !power_bank;
      end
      if (fill_end) begin
        fill_bank <= !fill_bank;
        finishing_bank <= fill_bank;
      end
      finishing <= fill_end;

      // Mark the bank full one cycle after its last write reaches the macro port,
      // so that no read can meet that write.
      if (finishing) begin
        full[finishing_bank] <= 1'b1;
      end
      if (rd_release) begin
        claimed[read_bank] <= 1'b0;
        full[read_bank] <= 1'b0;
        read_bank <= !read_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (blk_power_valid) begin
      power[power_bank] <= blk_power;
    end
  end

  assign wr_bank_free = !claimed[power_bank];
  assign rd_bank_valid = full[read_bank];
  assign rd_power = power[read_bank];

  // Write port registers, word at the bit-reversed index
  always_ff @(posedge clk or negedge rst_n_clk) begin
    if (!rst_n_clk) begin
      write_men <= '0;
      write_addr <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        for (int t = 0; t < 4; t++) begin
          write_men[b][t] <= !flush && fft_out_valid && fill_bank == 1'(b) && fft_out_taper == 2'(t);
        end
      end
      write_addr <= {<<{fft_out_index}};
    end
  end

  always_ff @(posedge clk) begin
    write_data <= {fft_out_re, fft_out_im};
  end

  // Reads go to the macros in the cycle of rd_en
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign reading[b] = full[b] && read_bank == 1'(b);

    for (genvar t = 0; t < 4; t++) begin : g_taper
      assign eig_men[b][t] = write_men[b][t] || (rd_en && reading[b]);
      assign eig_wen[b][t] = write_men[b][t];
      assign eig_ren[b][t] = !write_men[b][t];
      assign eig_addr[b][t] = reading[b] ? rd_addr : write_addr;
      assign eig_din[b][t] = write_data;
    end
  end

  // Read data 2 cycles after rd_en: macro, then bank select into the data register
  always_ff @(posedge clk or negedge rst_n_clk) begin
    if (!rst_n_clk) begin
      data_bank <= 1'b0;
    end else begin
      data_bank <= read_bank;
    end
  end

  // The bank select sits between the macros and the data register. It adds one mux to the
  // 5.3 ns access time, which leaves about 1.4 ns at the slow corner.
  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      rd_data_re[t] <= data_bank ? eig_dout[1][t][31:16] : eig_dout[0][t][31:16];
      rd_data_im[t] <= data_bank ? eig_dout[1][t][15:0] : eig_dout[0][t][15:0];
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rd_release) begin
      assert (full[read_bank])
        else $error("sse_eigen_store: release of a bank that is not full");
    end
    if (rd_en) begin
      assert (full[read_bank])
        else $error("sse_eigen_store: read while no bank is full");
    end
  end
`endif

endmodule
