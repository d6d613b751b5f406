// Weighting loop lane

module sse_weight_lane
  import sse_float_pkg::*;
(
  input  logic   clk,
  input  logic   rst_n_clk,
  input  logic   flush,
  input  logic   test_enable,
  input  logic   in_valid,
  input  float_t numerator,
  input  float_t denominator,
  input  float_t spectrum,
  input  float_t lambda,
  input  float_t sqrt_lambda,
  input  float_t noise,
  output logic   out_valid,
  output float_t term,
  output float_t weight,
  output float_t out_spectrum
);

  localparam int STAGES = 7;

  logic [STAGES-1:0] valid;
  logic              active;
  logic              data_clk;

  float_t      prod_a;
  float_t      prod_b;
  float_t      prod_c;
  float_t      prod_spectrum;
  float_t      total;
  float_t      total_c;
  float_t      total_spectrum;
  logic [10:0] seed;
  logic [11:0] step;
  float_exp_t  step_exp;
  logic        step_zero;
  float_t      step_c;
  float_t      step_spectrum;
  float_t      inverse;
  logic        inverse_zero;
  float_t      inverse_c;
  float_t      inverse_spectrum;
  float_t      gain;
  float_t      gain_spectrum;
  float_t      square;
  float_t      square_spectrum;

  // Track occupancy
  always_ff @(posedge clk or negedge rst_n_clk) begin
    if (!rst_n_clk) begin
      valid <= '0;
    end else if (flush) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], in_valid};
    end
  end

  assign out_valid = valid[STAGES-1];

  // Gate the data stages' clock while no value is on its way through them
  // A stage's contents matter only beside its valid bit.
  assign active = in_valid || valid[STAGES-2:0] != '0;

  sse_clock_gate u_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (test_enable),
    .gclk        (data_clk)
  );

  // Form a, b and c
  always_ff @(posedge data_clk) begin
    prod_a <= mul(lambda, numerator);
    prod_b <= mul(noise, denominator);
    prod_c <= mul(sqrt_lambda, numerator);
    prod_spectrum <= spectrum;
  end

  // Add t = a + b
  always_ff @(posedge data_clk) begin
    total <= sum2(prod_a, prod_b);
    total_c <= prod_c;
    total_spectrum <= prod_spectrum;
  end

  // Look up the seed and take the first Newton-Raphson half
  always_ff @(posedge data_clk) begin
    seed <= recip_seed(total.man[9:5]);
    step <= recip_step(total.man, recip_seed(total.man[9:5]));
    step_exp <= total.exp;
    step_zero <= is_zero(total.man);
    step_c <= total_c;
    step_spectrum <= total_spectrum;
  end

  // Finish 1/t
  always_ff @(posedge data_clk) begin
    inverse <= recip_finish(step_exp, seed, step);
    inverse_zero <= step_zero;
    inverse_c <= step_c;
    inverse_spectrum <= step_spectrum;
  end

  // Form g = c / t, zero where t is zero
  always_ff @(posedge data_clk) begin
    gain <= inverse_zero ? FLOAT_ZERO : mul(inverse_c, inverse);
    gain_spectrum <= inverse_spectrum;
  end

  // Square the gain
  always_ff @(posedge data_clk) begin
    square <= mul(gain, gain);
    square_spectrum <= gain_spectrum;
  end

  // Weight the eigenspectrum
  always_ff @(posedge data_clk) begin
    term <= mul(square, square_spectrum);
    weight <= square;
    out_spectrum <= square_spectrum;
  end

endmodule
