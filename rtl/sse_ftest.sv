// Harmonic F-test

module sse_ftest
  import sse_float_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst_n_clk,
  input  logic             flush,
  input  logic             test_enable,
  input  logic             ft_valid,
  input  logic [7:0]       ft_bin,
  input  logic [3:0][15:0] ft_re,
  input  logic [3:0][15:0] ft_im,
  input  logic [18:0]      ft_sum_s,
  input  logic [3:0][15:0] ft_u,
  input  logic [18:0]      ft_left,
  input  logic [18:0]      ft_right,
  input  logic [2:0]       avg_log2,
  input  logic             est_valid,
  output logic             line_flag,
  output logic             block_first,
  output logic             block_last,
  output logic [2:0]       block_log2,
  output logic             report_claim,
  output logic             idle
);

  // Flags wait here for their estimates, which leave the loop about 50 cycles after the
  // bin was first read. At most two groups are pending at once.
  localparam int DEPTH = 8 * LANES;
  localparam int PTR_BITS = $clog2(DEPTH);

  logic                 data_enable;
  logic                 data_clk;
  logic                 s1_enter;
  logic                 s1_valid;
  logic                 s1_bin_last;
  logic signed [34:0]   s1_dot_re;
  logic signed [34:0]   s1_dot_im;
  float_t               s1_right;
  logic [32:0]          magnitude_re;
  logic [32:0]          magnitude_im;
  logic                 s2_valid;
  logic                 s2_bin_last;
  float_t               s2_amp_re;
  float_t               s2_amp_im;
  float_t               s2_right;
  logic                 s3_valid;
  logic                 s3_bin_last;
  float_t               s3_square_re;
  float_t               s3_square_im;
  float_t               s3_right;
  logic                 s4_valid;
  logic                 s4_bin_last;
  float_t               s4_power;
  float_t               s4_right;
  logic                 s5_valid;
  logic                 s5_bin_last;
  float_t               s5_left;
  float_t               s5_right;
  logic [6:0]           block_count;
  logic                 block_start;
  logic [2:0]           held_log2;
  logic [2:0]           entry_log2;
  logic [6:0]           block_mask;
  logic                 entry_first;
  logic                 entry_last;
  logic [5:0]           fifo [DEPTH];
  logic [PTR_BITS:0]    write_ptr;
  logic [PTR_BITS:0]    read_ptr;
  logic                 fifo_empty;
  logic [5:0]           fifo_head;

  // Sum of U_k Y_k over the tapers, exact
  function automatic logic signed [34:0] regression(input logic [3:0][15:0] u, input logic [3:0][15:0] y);
    return 35'(signed'(u[0]) * signed'(y[0]))
         + 35'(signed'(u[1]) * signed'(y[1]))
         + 35'(signed'(u[2]) * signed'(y[2]))
         + 35'(signed'(u[3]) * signed'(y[3]));
  endfunction

  // Gate the data stages' clock while no bin is in the pipeline
  // The enable holds the valid bit at the input of every gated stage, and a stage's contents
  // matter only beside its valid bit. The flag queue and the valid bits keep the free clock.
  assign data_enable = ft_valid || s1_enter || s1_valid || s2_valid || s3_valid || s4_valid;

  sse_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (test_enable),
    .gclk        (data_clk)
  );

  // Regression sums and right-hand side
  always_ff @(posedge data_clk) begin
    if (ft_valid) begin
      s1_right <= mul(ft_sum_s, ft_right);
      s1_bin_last <= ft_bin == 8'd255;
    end
  end

  if (LANES == 4) begin : g_full_rate
    assign s1_enter = ft_valid;

    always_ff @(posedge data_clk) begin
      s1_dot_re <= regression(ft_u, ft_re);
      s1_dot_im <= regression(ft_u, ft_im);
    end
  end else begin : g_half_rate
    logic             second;
    logic [3:0][15:0] im_hold;
    logic [3:0][15:0] operand;
    logic signed [34:0] product;

    // Share one regression between A_I and A_Q, because the loop delivers a bin at most
    // every other cycle when it has two lanes. The bin leaves stage 1 a cycle later.
    assign s1_enter = second;
    assign operand = second ? im_hold : ft_re;
    assign product = regression(ft_u, operand);

    always_ff @(posedge clk or negedge rst_n_clk) begin
      if (!rst_n_clk) begin
        second <= 1'b0;
      end else begin
        second <= ft_valid && !flush;
      end
    end

    always_ff @(posedge data_clk) begin
      if (ft_valid) begin
        im_hold <= ft_im;
        s1_dot_re <= product;
      end
      if (second) begin
        s1_dot_im <= product;
      end
    end

`ifndef SYNTHESIS
    always_ff @(posedge clk or negedge rst_n_clk) begin
      if (rst_n_clk && ft_valid && second) begin
        $error("sse_ftest: bins in consecutive cycles with two lanes");
      end
    end
`endif
  end

  // Convert magnitudes, at most 2^32
  assign magnitude_re = 33'(s1_dot_re[34] ? -s1_dot_re : s1_dot_re);
  assign magnitude_im = 33'(s1_dot_im[34] ? -s1_dot_im : s1_dot_im);

  always_ff @(posedge data_clk) begin
    s2_amp_re <= to_float(UINT_BITS'(magnitude_re));
    s2_amp_im <= to_float(UINT_BITS'(magnitude_im));
    s2_right <= s1_right;
    s2_bin_last <= s1_bin_last;
  end

  // Square
  always_ff @(posedge data_clk) begin
    s3_square_re <= mul(s2_amp_re, s2_amp_re);
    s3_square_im <= mul(s2_amp_im, s2_amp_im);
    s3_right <= s2_right;
    s3_bin_last <= s2_bin_last;
  end

  // Line power
  always_ff @(posedge data_clk) begin
    s4_power <= sum2(s3_square_re, s3_square_im);
    s4_right <= s3_right;
    s4_bin_last <= s3_bin_last;
  end

  // Left-hand side
  always_ff @(posedge data_clk) begin
    s5_left <= mul(s4_power, ft_left);
    s5_right <= s4_right;
    s5_bin_last <= s4_bin_last;
  end

  // Stage valid bits
  always_ff @(posedge clk or negedge rst_n_clk) begin
    if (!rst_n_clk) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
    end else if (flush) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
    end else begin
      s1_valid <= s1_enter;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
    end
  end

  // Block position within the average
  // AVG_LOG2 is taken once a block, at its first bin, because a write in mid-block would
  // leave bins of one block first and last under different lengths.
  assign entry_log2 = block_start ? avg_log2 : held_log2;
  assign block_mask = 7'((8'd1 << entry_log2) - 8'd1);
  assign entry_first = (block_count & block_mask) == 7'd0;
  assign entry_last = (block_count & block_mask) == block_mask;

  always_ff @(posedge clk or negedge rst_n_clk) begin
    if (!rst_n_clk) begin
      block_count <= 7'd0;
      block_start <= 1'b1;
      held_log2 <= 3'd0;
      report_claim <= 1'b0;
    end else if (flush) begin
      block_count <= 7'd0;
      block_start <= 1'b1;
      report_claim <= 1'b0;
    end else begin
      report_claim <= s5_valid && entry_last;
      if (s5_valid) begin
        block_start <= s5_bin_last;
        held_log2 <= entry_log2;
      end
      if (s5_valid && s5_bin_last) begin
        block_count <= entry_last ? 7'd0 : block_count + 7'd1;
      end
    end
  end

  // Flag queue
  assign fifo_empty = write_ptr == read_ptr;
  assign fifo_head = fifo[read_ptr[PTR_BITS-1:0]];
  assign line_flag = fifo_head[5];
  assign block_first = fifo_head[4];
  assign block_last = fifo_head[3];
  assign block_log2 = fifo_head[2:0];

  always_ff @(posedge clk) begin
    if (s5_valid) begin
      fifo[write_ptr[PTR_BITS-1:0]] <= {gt(s5_left, s5_right), entry_first, entry_last, entry_log2};
    end
  end

  always_ff @(posedge clk or negedge rst_n_clk) begin
    if (!rst_n_clk) begin
      write_ptr <= '0;
      read_ptr <= '0;
    end else if (flush) begin
      write_ptr <= '0;
      read_ptr <= '0;
    end else begin
      if (s5_valid) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (est_valid) begin
        read_ptr <= read_ptr + 1'b1;
      end
    end
  end

  assign idle = !(s1_enter || s1_valid || s2_valid || s3_valid || s4_valid || s5_valid) && fifo_empty;

  if (LANES != 2 && LANES != 4) begin : g_lanes_check
    $error("sse_ftest: LANES must be 2 or 4");
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk or negedge rst_n_clk) begin
    if (rst_n_clk && !flush) begin
      if (est_valid && fifo_empty) begin
        $error("sse_ftest: estimate arrived before its line flag");
      end
      if (s5_valid && !est_valid && write_ptr == {~read_ptr[PTR_BITS], read_ptr[PTR_BITS-1:0]}) begin
        $error("sse_ftest: flag queue overflow");
      end
    end
  end
`endif

endmodule
