// Adaptive weighting loop

module sse_weight_loop
  import sse_float_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst_n_clk,
  input  logic             flush,
  input  logic             test_enable,
  input  logic             run,
  input  logic             rd_bank_valid,
  output logic             rd_en,
  output logic [7:0]       rd_addr,
  input  logic [3:0][15:0] rd_data_re,
  input  logic [3:0][15:0] rd_data_im,
  input  logic [31:0]      rd_power,
  output logic             rd_release,
  input  float_t [3:0]     lambda,
  input  float_t [3:0]     sqrt_lambda,
  input  float_t [3:0]     beta,
  output logic             ft_valid,
  output logic [7:0]       ft_bin,
  output logic [3:0][15:0] ft_re,
  output logic [3:0][15:0] ft_im,
  output float_t           ft_sum_s,
  input  logic             out_space,
  output logic             est_valid,
  output logic [7:0]       est_bin,
  output float_t           est_value,
  output logic             est_last,
  output logic             idle
);

  // A bin takes HALVES cycles at the entry, LANES taper terms in each
  localparam int HALVES = 4 / LANES;
  localparam int GROUP_BINS = 4 * LANES;
  localparam int RING = 16;
  localparam int GROUP_CYCLES = 3 * RING;
  localparam int LANE_STAGES = 7;
  localparam int SUM_STAGES = 2;

  // Cycle, counted from a bin's first entry cycle, in which its new pair is registered
  localparam int UPDATE_AT = HALVES - 1 + LANE_STAGES + SUM_STAGES + 1;
  localparam int PAIR_DELAY = RING - 1 - UPDATE_AT;
  localparam int SPECTRUM_DELAY = RING - 1 - LANE_STAGES;

  // The store registers the macro outputs, so a bin's words arrive two cycles after rd_en
  localparam int READ_LATENCY = 2;

  // Registers from the data register to the F-test outputs
  localparam int FT_DELAY = 4;

  if (LANES != 2 && LANES != 4) begin : g_lanes_check
    $error("sse_weight_loop: LANES = %0d is not supported, use 2 or 4", LANES);
  end

  if (PAIR_DELAY < 1) begin : g_ring_check
    $error("sse_weight_loop: the update takes %0d cycles, more than the ring of %0d allows", UPDATE_AT + 1, RING);
  end

  typedef struct packed {
    logic       valid;
    logic       half;
    logic [1:0] pass;
    logic [7:0] bin;
  } ring_tag_t;

  // Group sequencer
  logic       group_busy;
  logic [5:0] group_cycle;
  logic [7:0] group_base;
  logic [1:0] power_age;
  logic       group_start;
  logic [3:0] read_left;
  logic       read_wait;

  // Read pipeline
  logic             read_valid [READ_LATENCY];
  logic [7:0]       read_bin [READ_LATENCY];
  logic             capture_valid;
  logic [7:0]       capture_bin;
  logic [3:0][15:0] data_re;
  logic [3:0][15:0] data_im;
  logic [7:0]       data_bin;
  logic             data_valid;
  logic             data_half;
  logic             square_valid;
  logic             square_half;
  logic [7:0]       square_bin;
  logic [30:0]      square_re [LANES];
  logic [30:0]      square_im [LANES];
  logic             spectrum_valid;
  logic             spectrum_half;
  logic [7:0]       spectrum_bin;
  float_t           start_num;

  // F-test sum
  logic             ft_top_valid;
  logic [7:0]       ft_top_bin;
  float_exp_t       ft_top_exp;
  logic [3:0][15:0] ft_delay_re [FT_DELAY-1];
  logic [3:0][15:0] ft_delay_im [FT_DELAY-1];

  // Noise terms B_k
  logic [31:0] power;
  float_t      sigma;
  logic [1:0]  noise_index;
  logic [1:0]  noise_slot;
  float_t      noise_beta;
  float_t      noise_next [4];
  float_t      noise [4];

  // Ring entry and tags
  ring_tag_t ring_tag [RING];
  ring_tag_t entry_tag;
  ring_tag_t return_tag;
  logic      return_again;
  logic      return_final;
  logic      take_new;
  float_t    entry_num;
  float_t    entry_den;

  // Lanes
  logic   lane_valid [LANES];
  float_t lane_term [LANES];
  float_t lane_weight [LANES];
  float_t lane_spectrum [LANES];

  // Sums and update
  float_t [3:0] terms;
  float_t [3:0] weights;
  logic         sum_go;
  logic         top_valid;
  float_t [3:0] top_terms;
  float_t [3:0] top_weights;
  float_exp_t   top_term_exp;
  float_exp_t   top_weight_exp;
  logic         norm_valid;
  float_t       norm_num;
  float_t       norm_den;
  float_t       update_num;
  float_t       update_den;
  logic         pair_valid [PAIR_DELAY+1];
  float_t       pair_num [PAIR_DELAY+1];
  float_t       pair_den [PAIR_DELAY+1];

  // Estimate
  logic        final_valid;
  logic [7:0]  final_bin;
  float_t      final_num;
  float_t      final_den;
  logic        est_step_valid;
  logic [7:0]  est_step_bin;
  float_t      est_step_num;
  logic [10:0] est_seed;
  logic [11:0] est_step;
  float_exp_t  est_step_exp;
  logic        est_inverse_valid;
  logic [7:0]  est_inverse_bin;
  float_t      est_inverse_num;
  float_t      est_inverse;

  logic busy;
  logic in_reset;
  logic front_clk;
  logic sum_clk;
  logic estimate_clk;

  // Gate the data stages' clocks while no bin is in the loop
  // The stages' contents matter only beside their valid bits, and every valid bit is in busy, so
  // they may hold while the loop is empty. The power register and the B_k chain run on, because
  // B_k must be formed before a bank's first bin enters the ring.
  sse_clock_gate u_front_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (test_enable),
    .gclk        (front_clk)
  );

  sse_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (test_enable),
    .gclk        (sum_clk)
  );

  sse_clock_gate u_estimate_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (test_enable),
    .gclk        (estimate_clk)
  );

  // Start a group every 48 cycles while the bank, the output and the engine allow it.
  // The first group of a bank also waits three cycles for its P, so that B_k is formed
  // before the bank's first bin enters the ring.
  assign group_start = run && out_space && rd_bank_valid && (group_base != 8'd0 || power_age == 2'd3)
                       && (!group_busy || group_cycle == 6'(GROUP_CYCLES - 1));

  always_ff @(posedge clk or negedge rst_n_clk) begin
    if (!rst_n_clk) begin
      group_busy <= 1'b0;
      group_cycle <= 6'd0;
      group_base <= 8'd0;
    end else if (flush) begin
      group_busy <= 1'b0;
      group_cycle <= 6'd0;
      group_base <= 8'd0;
    end else if (group_start) begin
      group_busy <= 1'b1;
      group_cycle <= 6'd0;
      group_base <= group_base + 8'(GROUP_BINS);
    end else if (group_busy) begin
      group_cycle <= group_cycle + 6'd1;
      if (group_cycle == 6'(GROUP_CYCLES - 1)) begin
        group_busy <= 1'b0;
      end
    end
  end

  // Count the cycles since the read bank and its power settled
  always_ff @(posedge clk or negedge rst_n_clk) begin
    if (!rst_n_clk) begin
      power_age <= 2'd0;
    end else if (flush || rd_release || !rd_bank_valid) begin
      power_age <= 2'd0;
    end else if (power_age != 2'd3) begin
      power_age <= power_age + 2'd1;
    end
  end

  // Read the group's bins, one every HALVES cycles
  always_ff @(posedge clk or negedge rst_n_clk) begin
    if (!rst_n_clk) begin
      rd_en <= 1'b0;
      rd_addr <= 8'd0;
      read_left <= 4'd0;
      read_wait <= 1'b0;
    end else if (flush) begin
      rd_en <= 1'b0;
      read_left <= 4'd0;
      read_wait <= 1'b0;
    end else if (group_start) begin
      rd_en <= 1'b1;
      rd_addr <= group_base;
      read_left <= 4'(GROUP_BINS - 1);
      read_wait <= 1'(HALVES - 1);
    end else if (read_left != 4'd0 && !read_wait) begin
      rd_en <= 1'b1;
      rd_addr <= rd_addr + 8'd1;
      read_left <= read_left - 4'd1;
      read_wait <= 1'(HALVES - 1);
    end else begin
      rd_en <= 1'b0;
      read_wait <= 1'b0;
    end
  end

  // Follow each read until its data arrive, and release the bank once its last bin is captured
  always_ff @(posedge clk or negedge rst_n_clk) begin
    if (!rst_n_clk) begin
      for (int i = 0; i < READ_LATENCY; i++) begin
        read_valid[i] <= 1'b0;
      end
      rd_release <= 1'b0;
    end else if (flush) begin
      for (int i = 0; i < READ_LATENCY; i++) begin
        read_valid[i] <= 1'b0;
      end
      rd_release <= 1'b0;
    end else begin
      read_valid[0] <= rd_en;
      for (int i = 1; i < READ_LATENCY; i++) begin
        read_valid[i] <= read_valid[i-1];
      end
      rd_release <= capture_valid && capture_bin == 8'd255;
    end
  end

  always_ff @(posedge front_clk) begin
    read_bin[0] <= rd_addr;
    for (int i = 1; i < READ_LATENCY; i++) begin
      read_bin[i] <= read_bin[i-1];
    end
  end

  assign capture_valid = read_valid[READ_LATENCY-1];
  assign capture_bin = read_bin[READ_LATENCY-1];

  // Hold the bin's words for its halves
  always_ff @(posedge clk) begin
    if (capture_valid) begin
      data_re <= rd_data_re;
      data_im <= rd_data_im;
      data_bin <= capture_bin;
    end
  end

  // Step through the halves of each bin
  always_ff @(posedge clk or negedge rst_n_clk) begin
    if (!rst_n_clk) begin
      data_valid <= 1'b0;
      data_half <= 1'b0;
    end else if (flush) begin
      data_valid <= 1'b0;
      data_half <= 1'b0;
    end else begin
      data_valid <= capture_valid || (data_valid && data_half != 1'(HALVES - 1));
      data_half <= !capture_valid && data_valid && data_half != 1'(HALVES - 1);
    end
  end

  // Square I and Q of this half's tapers
  for (genvar j = 0; j < LANES; j++) begin : g_square
    logic signed [15:0] re;
    logic signed [15:0] im;
    logic [30:0]        re_squared;
    logic [30:0]        im_squared;

    if (HALVES > 1) begin : g_halves
      assign re = data_half ? data_re[j + LANES] : data_re[j];
      assign im = data_half ? data_im[j + LANES] : data_im[j];
    end else begin : g_whole
      assign re = data_re[j];
      assign im = data_im[j];
    end

    assign re_squared = 31'(re * re);
    assign im_squared = 31'(im * im);

    always_ff @(posedge front_clk) begin
      square_re[j] <= re_squared;
      square_im[j] <= im_squared;
    end
  end

  always_ff @(posedge front_clk) begin
    square_half <= data_half;
    square_bin <= data_bin;
  end

  // Form S_k
  // Each lane's S_k is a register of its own, not an array element, so that the netlist keeps the
  // RTL's names for registers whose lanes feed symmetric sums.
  for (genvar j = 0; j < LANES; j++) begin : g_spectrum
    float_t value;

    always_ff @(posedge front_clk) begin
      value <= to_float(UINT_BITS'(square_re[j]) + UINT_BITS'(square_im[j]));
    end
  end

  always_ff @(posedge front_clk) begin
    spectrum_half <= square_half;
    spectrum_bin <= square_bin;
  end

  always_ff @(posedge clk or negedge rst_n_clk) begin
    if (!rst_n_clk) begin
      square_valid <= 1'b0;
      spectrum_valid <= 1'b0;
    end else if (flush) begin
      square_valid <= 1'b0;
      spectrum_valid <= 1'b0;
    end else begin
      square_valid <= data_valid;
      spectrum_valid <= square_valid;
    end
  end

  // Validate the F-test sum
  always_ff @(posedge clk or negedge rst_n_clk) begin
    if (!rst_n_clk) begin
      ft_top_valid <= 1'b0;
      ft_valid <= 1'b0;
    end else if (flush) begin
      ft_top_valid <= 1'b0;
      ft_valid <= 1'b0;
    end else begin
      ft_top_valid <= spectrum_valid && spectrum_half == 1'(HALVES - 1);
      ft_valid <= ft_top_valid;
    end
  end

  always_ff @(posedge front_clk) begin
    ft_top_bin <= spectrum_bin;
    ft_bin <= ft_top_bin;
  end

  // Sum the four S_k of a bin: largest exponent first, then the aligned terms
  // The terms are read straight from the registers that hold them, and no signal names them again,
  // so every register keeps one name. With two halves, the second half's S_k one cycle late is
  // the hold register itself, and the first half's two cycles late is the early register.
  if (HALVES > 1) begin : g_ft_halves
    float_t hold_0;
    float_t hold_1;
    float_t early_0;
    float_t early_1;

    always_ff @(posedge front_clk) begin
      hold_0 <= g_spectrum[0].value;
      hold_1 <= g_spectrum[1].value;
      early_0 <= hold_0;
      early_1 <= hold_1;
      ft_top_exp <= sum_top({g_spectrum[1].value, g_spectrum[0].value, hold_1, hold_0});
      ft_sum_s <= sum_norm(sum_align({hold_1, hold_0, early_1, early_0}, ft_top_exp));
    end
  end else begin : g_ft_whole
    float_t [3:0] ft_top_terms;

    always_ff @(posedge front_clk) begin
      ft_top_terms <= {g_spectrum[3].value, g_spectrum[2].value, g_spectrum[1].value,
                       g_spectrum[0].value};
      ft_top_exp <= sum_top({g_spectrum[3].value, g_spectrum[2].value, g_spectrum[1].value,
                             g_spectrum[0].value});
      ft_sum_s <= sum_norm(sum_align(ft_top_terms, ft_top_exp));
    end
  end

  // Delay the eigencoefficients to meet their sum
  always_ff @(posedge front_clk) begin
    ft_delay_re[0] <= data_re;
    ft_delay_im[0] <= data_im;
    for (int i = 1; i < FT_DELAY - 1; i++) begin
      ft_delay_re[i] <= ft_delay_re[i-1];
      ft_delay_im[i] <= ft_delay_im[i-1];
    end
    ft_re <= ft_delay_re[FT_DELAY-2];
    ft_im <= ft_delay_im[FT_DELAY-2];
  end

  // Form sigma^2 from the bank's power
  always_ff @(posedge clk) begin
    power <= rd_power;
    sigma <= scale(to_float(UINT_BITS'(power)), -10'sd16);
  end

  // Form B_k, one taper a cycle in turn
  always_ff @(posedge clk or negedge rst_n_clk) begin
    if (!rst_n_clk) begin
      noise_index <= 2'd0;
    end else begin
      noise_index <= noise_index + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    noise_slot <= noise_index;
    noise_beta <= beta[noise_index];
    noise_next[noise_slot] <= mul(sigma, noise_beta);
  end

  // Choose the pair and spectra that enter the ring
  assign return_tag = ring_tag[RING-1];
  assign return_again = return_tag.valid && return_tag.pass != 2'd2;
  assign return_final = return_tag.valid && return_tag.pass == 2'd2 && !return_tag.half;
  assign take_new = !return_again && spectrum_valid;
  assign start_num = sum2(g_spectrum[0].value, g_spectrum[1].value);

  always_comb begin
    if (return_again) begin
      entry_tag = '{valid: 1'b1, half: return_tag.half, pass: return_tag.pass + 2'd1, bin: return_tag.bin};
    end else begin
      entry_tag = '{valid: spectrum_valid, half: spectrum_half, pass: 2'd0, bin: spectrum_bin};
    end
  end

  always_ff @(posedge clk) begin
    if (return_again && !return_tag.half) begin
      entry_num <= pair_num[PAIR_DELAY];
      entry_den <= pair_den[PAIR_DELAY];
    end else if (!return_again && !spectrum_half) begin
      entry_num <= start_num;
      entry_den <= FLOAT_TWO;
    end
  end

  // Switch to the new block's B_k as its first bin enters
  always_ff @(posedge clk) begin
    if (take_new && spectrum_bin == 8'd0 && !spectrum_half) begin
      noise <= noise_next;
    end
  end

  // Shift the tags round the ring
  always_ff @(posedge clk or negedge rst_n_clk) begin
    if (!rst_n_clk) begin
      for (int i = 0; i < RING; i++) begin
        ring_tag[i] <= '0;
      end
    end else if (flush) begin
      for (int i = 0; i < RING; i++) begin
        ring_tag[i] <= '0;
      end
    end else begin
      ring_tag[0] <= entry_tag;
      for (int i = 1; i < RING; i++) begin
        ring_tag[i] <= ring_tag[i-1];
      end
    end
  end

  // Give lane j taper j in the first half and taper j + LANES in the second
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    float_t lane_lambda;
    float_t lane_sqrt_lambda;
    float_t lane_noise;
    float_t entry_spectrum;
    float_t spectrum_line [SPECTRUM_DELAY];
    logic   lane_clk;

    sse_clock_gate u_gate (
      .clk         (clk),
      .enable      (busy),
      .test_enable (test_enable),
      .gclk        (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      entry_spectrum <= return_again ? spectrum_line[SPECTRUM_DELAY-1] : g_spectrum[j].value;
    end

    // Register the constants of the entering half beside the pair
    if (HALVES > 1) begin : g_halves
      always_ff @(posedge lane_clk) begin
        lane_lambda <= entry_tag.half ? lambda[j + LANES] : lambda[j];
        lane_sqrt_lambda <= entry_tag.half ? sqrt_lambda[j + LANES] : sqrt_lambda[j];
      end

      assign lane_noise = ring_tag[0].half ? noise[j + LANES] : noise[j];
    end else begin : g_whole
      always_ff @(posedge lane_clk) begin
        lane_lambda <= lambda[j];
        lane_sqrt_lambda <= sqrt_lambda[j];
      end

      assign lane_noise = noise[j];
    end

    sse_weight_lane u_lane (
      .clk          (clk),
      .rst_n_clk    (rst_n_clk),
      .flush        (flush),
      .test_enable  (test_enable),
      .in_valid     (ring_tag[0].valid),
      .numerator    (entry_num),
      .denominator  (entry_den),
      .spectrum     (entry_spectrum),
      .lambda       (lane_lambda),
      .sqrt_lambda  (lane_sqrt_lambda),
      .noise        (lane_noise),
      .out_valid    (lane_valid[j]),
      .term         (lane_term[j]),
      .weight       (lane_weight[j]),
      .out_spectrum (lane_spectrum[j])
    );

    // Carry S_k back to the entry
    always_ff @(posedge lane_clk) begin
      spectrum_line[0] <= lane_spectrum[j];
      for (int i = 1; i < SPECTRUM_DELAY; i++) begin
        spectrum_line[i] <= spectrum_line[i-1];
      end
    end
  end

  // Gather the four terms and weights of a bin
  if (HALVES > 1) begin : g_sum_halves
    float_t term_hold [2];
    float_t weight_hold [2];

    always_ff @(posedge sum_clk) begin
      term_hold <= lane_term;
      weight_hold <= lane_weight;
    end

    assign terms = {lane_term[1], lane_term[0], term_hold[1], term_hold[0]};
    assign weights = {lane_weight[1], lane_weight[0], weight_hold[1], weight_hold[0]};
  end else begin : g_sum_whole
    assign terms = {lane_term[3], lane_term[2], lane_term[1], lane_term[0]};
    assign weights = {lane_weight[3], lane_weight[2], lane_weight[1], lane_weight[0]};
  end

  assign sum_go = lane_valid[0] && ring_tag[LANE_STAGES].half == 1'(HALVES - 1);

  // Find the largest exponents of N' and D'
  always_ff @(posedge sum_clk) begin
    top_terms <= terms;
    top_weights <= weights;
    top_term_exp <= sum_top(terms);
    top_weight_exp <= sum_top(weights);
  end

  // Add N' and D'
  always_ff @(posedge sum_clk) begin
    norm_num <= sum_norm(sum_align(top_terms, top_term_exp));
    norm_den <= sum_norm(sum_align(top_weights, top_weight_exp));
  end

  // Rescale so that D lies in [1, 2), or restart a bin whose weights all vanished
  always_comb begin
    if (is_zero(norm_den.man)) begin
      update_num = FLOAT_ZERO;
      update_den = FLOAT_ONE;
    end else begin
      update_num = scale(norm_num, -10'(norm_den.exp));
      update_den = '{exp: 8'sd0, man: norm_den.man};
    end
  end

  // Hold the pair until its bin is back at the entry
  always_ff @(posedge sum_clk) begin
    pair_num[0] <= update_num;
    pair_den[0] <= update_den;
    for (int i = 1; i <= PAIR_DELAY; i++) begin
      pair_num[i] <= pair_num[i-1];
      pair_den[i] <= pair_den[i-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n_clk) begin
    if (!rst_n_clk) begin
      top_valid <= 1'b0;
      norm_valid <= 1'b0;
      for (int i = 0; i <= PAIR_DELAY; i++) begin
        pair_valid[i] <= 1'b0;
      end
    end else if (flush) begin
      top_valid <= 1'b0;
      norm_valid <= 1'b0;
      for (int i = 0; i <= PAIR_DELAY; i++) begin
        pair_valid[i] <= 1'b0;
      end
    end else begin
      top_valid <= sum_go;
      norm_valid <= top_valid;
      pair_valid[0] <= norm_valid;
      for (int i = 1; i <= PAIR_DELAY; i++) begin
        pair_valid[i] <= pair_valid[i-1];
      end
    end
  end

  assign in_reset = !rst_n_clk;

  // Check that each bin's pair is back at the entry RING cycles after the bin left it
  a_round_trip: assert property (@(posedge clk) disable iff (in_reset)
    pair_valid[PAIR_DELAY] == (return_tag.valid && !return_tag.half));

  // Check that a new bin never meets a returning one
  a_entry_free: assert property (@(posedge clk) disable iff (in_reset)
    !(return_again && spectrum_valid));

  // Take the finished pairs out of the ring
  always_ff @(posedge estimate_clk) begin
    final_bin <= return_tag.bin;
    final_num <= pair_num[PAIR_DELAY];
    final_den <= pair_den[PAIR_DELAY];
  end

  // Look up the seed of 1/D and take the first Newton-Raphson half
  always_ff @(posedge estimate_clk) begin
    est_step_bin <= final_bin;
    est_step_num <= final_num;
    est_step_exp <= final_den.exp;
    est_seed <= recip_seed(final_den.man[9:5]);
    est_step <= recip_step(final_den.man, recip_seed(final_den.man[9:5]));
  end

  // Finish 1/D
  always_ff @(posedge estimate_clk) begin
    est_inverse_bin <= est_step_bin;
    est_inverse_num <= est_step_num;
    est_inverse <= recip_finish(est_step_exp, est_seed, est_step);
  end

  // Form S_hat = N / D
  always_ff @(posedge estimate_clk) begin
    est_bin <= est_inverse_bin;
    est_value <= mul(est_inverse_num, est_inverse);
    est_last <= est_inverse_bin == 8'd255;
  end

  always_ff @(posedge clk or negedge rst_n_clk) begin
    if (!rst_n_clk) begin
      final_valid <= 1'b0;
      est_step_valid <= 1'b0;
      est_inverse_valid <= 1'b0;
      est_valid <= 1'b0;
    end else if (flush) begin
      final_valid <= 1'b0;
      est_step_valid <= 1'b0;
      est_inverse_valid <= 1'b0;
      est_valid <= 1'b0;
    end else begin
      final_valid <= return_final;
      est_step_valid <= final_valid;
      est_inverse_valid <= est_step_valid;
      est_valid <= est_inverse_valid;
    end
  end

  // Report idle when no bin is anywhere in the loop
  always_comb begin
    busy = group_busy || rd_en || data_valid || square_valid || spectrum_valid;
    for (int i = 0; i < READ_LATENCY; i++) begin
      busy = busy || read_valid[i];
    end
    busy = busy || ft_top_valid || ft_valid || top_valid || norm_valid;
    busy = busy || final_valid || est_step_valid || est_inverse_valid || est_valid;
    for (int i = 0; i < RING; i++) begin
      busy = busy || ring_tag[i].valid;
    end
    for (int i = 0; i <= PAIR_DELAY; i++) begin
      busy = busy || pair_valid[i];
    end
  end

  always_ff @(posedge clk or negedge rst_n_clk) begin
    if (!rst_n_clk) begin
      idle <= 1'b1;
    end else begin
      idle <= !busy;
    end
  end

endmodule
