// Taper multiply and block power

module sse_window (
  input  logic        clk,
  input  logic        rst_n_clk,
  input  logic        run,
  input  logic        flush,
  input  logic        test_enable,

  // input banks
  input  logic        blk_valid,
  output logic        rd_en,
  output logic [7:0]  rd_addr,
  input  logic [23:0] rd_data,
  output logic        blk_release,

  // eigencoefficient store
  input  logic        wr_bank_free,
  output logic [31:0] blk_power,
  output logic        blk_power_valid,

  // FFT
  output logic        fft_in_valid,
  output logic [15:0] fft_in_re,
  output logic [15:0] fft_in_im,
  output logic [1:0]  fft_in_taper,
  output logic        fft_in_last,
  input  logic        fft_idle,

  // u_taper_ram
  output logic        taper_men,
  output logic        taper_wen,
  output logic        taper_ren,
  output logic [7:0]  taper_addr,
  output logic [63:0] taper_din,
  input  logic [63:0] taper_dout,

  // table access while idle, a one-cycle request answered by ack 3 cycles later
  input  logic        tbl_taper_req,
  input  logic        tbl_taper_we,
  input  logic [7:0]  tbl_taper_addr,
  input  logic [63:0] tbl_taper_wdata,
  output logic [63:0] tbl_taper_rdata,
  output logic        tbl_taper_ack
);

  // fft_in follows rd_en by 6 cycles: 4 in the input banks, then multiply and scaling
  localparam int DEPTH = 6;

  function automatic logic signed [15:0] clip(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      clip = 16'sh7fff;
    end else if (value < -17'sd32768) begin
      clip = 16'sh8000;
    end else begin
      clip = value[15:0];
    end
  endfunction

  logic        active;
  logic [1:0]  pass;
  logic [7:0]  index;
  logic        at_end;
  logic        table_busy;
  logic        start;
  logic        active_next;

  logic        table_issued;
  logic        table_done;

  logic [DEPTH-1:1] valid;
  logic             data_enable;
  logic             data_clk;
  logic [1:0]       pass_delay [1:DEPTH-1];
  logic [DEPTH-1:1] first;
  logic [DEPTH-1:1] last;

  logic [63:0]        taper_word;
  logic signed [15:0] tap_select;
  logic signed [15:0] tap_early;
  logic signed [15:0] tap;
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic signed [27:0] product_i;
  logic signed [27:0] product_q;
  logic [23:0]        energy;
  logic [31:0]        power;

  // Block sequencer, four passes over one input bank
  assign at_end = active && pass == 2'd3 && index == 8'd255;
  assign table_busy = tbl_taper_req || table_issued || table_done;

  // A block starts right behind the previous one, or once the FFT has drained,
  // because the FFT takes a taper only at the start of its frame.
  assign start = run && blk_valid && wr_bank_free && !table_busy && (at_end || (!active && fft_idle));
  assign active_next = start || (active && !at_end);

  always_ff @(posedge clk or negedge rst_n_clk) begin
    if (!rst_n_clk) begin
      active <= 1'b0;
      pass <= '0;
      index <= '0;
    end else if (flush) begin
      active <= 1'b0;
      pass <= '0;
      index <= '0;
    end else if (start) begin
      active <= 1'b1;
      pass <= '0;
      index <= '0;
    end else if (active) begin
      active <= !at_end;
      index <= index + 8'd1;
      if (index == 8'd255) begin
        pass <= pass + 2'd1;
      end
    end else if (tbl_taper_req) begin
      index <= tbl_taper_addr;
    end
  end

  assign rd_en = active;
  assign rd_addr = index;
  assign blk_release = at_end;

  // Taper macro port, shared with table access
  always_ff @(posedge clk or negedge rst_n_clk) begin
    if (!rst_n_clk) begin
      taper_men <= 1'b0;
      taper_wen <= 1'b0;
      taper_ren <= 1'b0;
      table_issued <= 1'b0;
      table_done <= 1'b0;
      tbl_taper_ack <= 1'b0;
    end else begin
      taper_men <= (active_next && !flush) || tbl_taper_req;
      taper_wen <= tbl_taper_req && tbl_taper_we;
      taper_ren <= (active_next && !flush) || (tbl_taper_req && !tbl_taper_we);
      table_issued <= tbl_taper_req;
      table_done <= table_issued;
      tbl_taper_ack <= table_done;
    end
  end

  assign taper_addr = index;

  always_ff @(posedge clk) begin
    taper_din <= tbl_taper_wdata;
    taper_word <= taper_dout;
  end

  assign tbl_taper_rdata = taper_word;

  // Control beside the data
  always_ff @(posedge clk or negedge rst_n_clk) begin
    if (!rst_n_clk) begin
      valid <= '0;
      first <= '0;
      last <= '0;
      for (int i = 1; i < DEPTH; i++) begin
        pass_delay[i] <= '0;
      end
    end else begin
      valid <= flush ? '0 : {valid[DEPTH-2:1], active};
      first <= {first[DEPTH-2:1], index == 8'd0};
      last <= {last[DEPTH-2:1], index == 8'd255};
      pass_delay[1] <= pass;
      for (int i = 2; i < DEPTH; i++) begin
        pass_delay[i] <= pass_delay[i-1];
      end
    end
  end

  // Select this pass's taper from the registered word
  always_comb begin
    case (pass_delay[2])
      2'd0:    tap_select = taper_word[15:0];
      2'd1:    tap_select = taper_word[31:16];
      2'd2:    tap_select = taper_word[47:32];
      default: tap_select = taper_word[63:48];
    endcase
  end

  // Gate the data stages' clock while no block passes through
  // The enable holds every valid bit of the pipeline and the read that feeds it, and a stage's
  // contents matter only beside its valid bit. The taper word stays on the free clock, because table
  // reads over APB use it while the window is idle.
  assign data_enable = active || valid != '0;

  sse_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (test_enable),
    .gclk        (data_clk)
  );

  // Hold the taper until the sample arrives
  always_ff @(posedge data_clk) begin
    tap_early <= tap_select;
    tap <= tap_early;
  end

  // Taper multiply and sample energy, registered before the scaling and the sum
  assign sample_i = rd_data[23:12];
  assign sample_q = rd_data[11:0];

  always_ff @(posedge data_clk) begin
    product_i <= sample_i * tap;
    product_q <= sample_q * tap;
    energy <= 24'(sample_i * sample_i) + 24'(sample_q * sample_q);
  end

  always_ff @(posedge data_clk) begin
    fft_in_re <= clip(17'(product_i >>> 11));
    fft_in_im <= clip(17'(product_q >>> 11));
  end

  always_ff @(posedge clk or negedge rst_n_clk) begin
    if (!rst_n_clk) begin
      fft_in_valid <= 1'b0;
      fft_in_taper <= '0;
      fft_in_last <= 1'b0;
    end else begin
      fft_in_valid <= valid[DEPTH-1] && !flush;
      fft_in_taper <= pass_delay[DEPTH-1];
      fft_in_last <= last[DEPTH-1];
    end
  end

  // Block power over pass 0
  always_ff @(posedge clk) begin
    if (valid[DEPTH-1] && pass_delay[DEPTH-1] == 2'd0) begin
      power <= (first[DEPTH-1] ? 32'd0 : power) + 32'(energy);
    end
  end

  always_ff @(posedge clk or negedge rst_n_clk) begin
    if (!rst_n_clk) begin
      blk_power_valid <= 1'b0;
    end else begin
      blk_power_valid <= !flush && valid[DEPTH-1] && pass_delay[DEPTH-1] == 2'd0 && last[DEPTH-1];
    end
  end

  assign blk_power = power;

  // Check table access only while idle
  always_ff @(posedge clk) begin
    if (rst_n_clk && tbl_taper_req) begin
      assert (!active)
        else $error("sse_window: taper table access while a block is read");
    end
  end

endmodule
