// Radix-2^2 SDF FFT

module sse_fft (
  input  logic        clk,
  input  logic        rst_n_clk,
  input  logic        flush,
  input  logic        test_enable,

  // windowed samples
  input  logic        fft_in_valid,
  input  logic [15:0] fft_in_re,
  input  logic [15:0] fft_in_im,
  input  logic [1:0]  fft_in_taper,
  input  logic        fft_in_last,
  output logic        fft_idle,

  // transform in bit-reversed order
  output logic        fft_out_valid,
  output logic [15:0] fft_out_re,
  output logic [15:0] fft_out_im,
  output logic [1:0]  fft_out_taper,
  output logic [7:0]  fft_out_index,

  // 128-word delay line (u_fft_dl0)
  output logic        dl0_a_men,
  output logic        dl0_a_wen,
  output logic        dl0_a_ren,
  output logic [7:0]  dl0_a_addr,
  output logic [31:0] dl0_a_din,
  output logic        dl0_b_men,
  output logic        dl0_b_wen,
  output logic        dl0_b_ren,
  output logic [7:0]  dl0_b_addr,
  output logic [31:0] dl0_b_din,
  input  logic [31:0] dl0_b_dout,

  // 64-word delay line (u_fft_dl1)
  output logic        dl1_a_men,
  output logic        dl1_a_wen,
  output logic        dl1_a_ren,
  output logic [7:0]  dl1_a_addr,
  output logic [31:0] dl1_a_din,
  output logic        dl1_b_men,
  output logic        dl1_b_wen,
  output logic        dl1_b_ren,
  output logic [7:0]  dl1_b_addr,
  output logic [31:0] dl1_b_din,
  input  logic [31:0] dl1_b_dout
);

  // Operand, product and result registers of a twiddle multiply
  localparam int TWIDDLE_REGISTERS = 3;

  // Cycles by which the sample in stage register s trails the input counter
  function automatic int trail(input int stage);
    int cycles;
    cycles = 1;
    for (int s = 0; s < stage; s++) begin
      cycles += 1 << (7 - s);
      cycles += (s % 2 == 1 && s < 7) ? TWIDDLE_REGISTERS : 1;
    end
    return cycles;
  endfunction

  // 270 cycles from a sample at fft_in to its value at fft_out
  localparam int LATENCY = trail(8);

  function automatic logic [14:0] cosine(input logic [6:0] index);
    case (index)
      7'd0:  cosine = 15'd16384;
      7'd1:  cosine = 15'd16379;
      7'd2:  cosine = 15'd16364;
      7'd3:  cosine = 15'd16340;
      7'd4:  cosine = 15'd16305;
      7'd5:  cosine = 15'd16261;
      7'd6:  cosine = 15'd16207;
      7'd7:  cosine = 15'd16143;
      7'd8:  cosine = 15'd16069;
      7'd9:  cosine = 15'd15986;
      7'd10: cosine = 15'd15893;
      7'd11: cosine = 15'd15791;
      7'd12: cosine = 15'd15679;
      7'd13: cosine = 15'd15557;
      7'd14: cosine = 15'd15426;
      7'd15: cosine = 15'd15286;
      7'd16: cosine = 15'd15137;
      7'd17: cosine = 15'd14978;
      7'd18: cosine = 15'd14811;
      7'd19: cosine = 15'd14635;
      7'd20: cosine = 15'd14449;
      7'd21: cosine = 15'd14256;
      7'd22: cosine = 15'd14053;
      7'd23: cosine = 15'd13842;
      7'd24: cosine = 15'd13623;
      7'd25: cosine = 15'd13395;
      7'd26: cosine = 15'd13160;
      7'd27: cosine = 15'd12916;
      7'd28: cosine = 15'd12665;
      7'd29: cosine = 15'd12406;
      7'd30: cosine = 15'd12140;
      7'd31: cosine = 15'd11866;
      7'd32: cosine = 15'd11585;
      7'd33: cosine = 15'd11297;
      7'd34: cosine = 15'd11003;
      7'd35: cosine = 15'd10702;
      7'd36: cosine = 15'd10394;
      7'd37: cosine = 15'd10080;
      7'd38: cosine = 15'd9760;
      7'd39: cosine = 15'd9434;
      7'd40: cosine = 15'd9102;
      7'd41: cosine = 15'd8765;
      7'd42: cosine = 15'd8423;
      7'd43: cosine = 15'd8076;
      7'd44: cosine = 15'd7723;
      7'd45: cosine = 15'd7366;
      7'd46: cosine = 15'd7005;
      7'd47: cosine = 15'd6639;
      7'd48: cosine = 15'd6270;
      7'd49: cosine = 15'd5897;
      7'd50: cosine = 15'd5520;
      7'd51: cosine = 15'd5139;
      7'd52: cosine = 15'd4756;
      7'd53: cosine = 15'd4370;
      7'd54: cosine = 15'd3981;
      7'd55: cosine = 15'd3590;
      7'd56: cosine = 15'd3196;
      7'd57: cosine = 15'd2801;
      7'd58: cosine = 15'd2404;
      7'd59: cosine = 15'd2006;
      7'd60: cosine = 15'd1606;
      7'd61: cosine = 15'd1205;
      7'd62: cosine = 15'd804;
      7'd63: cosine = 15'd402;
      default: cosine = 15'd0;
    endcase
  endfunction

  // W = exp(-2 pi j angle / 256) as {re, im}, by quadrant from the cosine table
  function automatic logic [31:0] twiddle(input logic [7:0] angle);
    logic signed [15:0] near;
    logic signed [15:0] far;
    near = signed'({1'b0, cosine({1'b0, angle[5:0]})});
    far = signed'({1'b0, cosine(7'd64 - {1'b0, angle[5:0]})});
    case (angle[7:6])
      2'd0:    twiddle = {near, -far};
      2'd1:    twiddle = {-far, -near};
      2'd2:    twiddle = {-near, far};
      default: twiddle = {far, near};
    endcase
  endfunction

  function automatic logic signed [15:0] clip(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      clip = 16'sh7fff;
    end else if (value < -19'sd32768) begin
      clip = 16'sh8000;
    end else begin
      clip = value[15:0];
    end
  endfunction

  logic        running;
  logic [8:0]  busy;
  logic [7:0]  count;
  logic [7:0]  out_index;
  logic [1:0]  frame_live;
  logic [1:0]  frame_taper [2];
  logic        out_live;
  logic [1:0]  out_taper;

  logic signed [15:0] stage_re [9];
  logic signed [15:0] stage_im [9];

  logic        data_clk;

  logic [31:0] line_write_data [2];
  logic [7:0]  line_write_addr;
  logic [7:0]  line_read_addr [2];
  logic        line_enable;
  logic [31:0] line_read_data [2];

  // Run while a taper is entering or any of it is still inside
  assign running = !flush && (fft_in_valid || busy != 9'd0);

  always_ff @(posedge clk or negedge rst_n_clk) begin
    if (!rst_n_clk) begin
      busy <= '0;
      fft_idle <= 1'b1;
    end else begin
      if (flush) begin
        busy <= '0;
      end else if (fft_in_valid) begin
        busy <= 9'(LATENCY);
      end else if (busy != 9'd0) begin
        busy <= busy - 9'd1;
      end
      fft_idle <= flush || (!fft_in_valid && busy <= 9'd1);
    end
  end

  // Position counters restart from zero after every idle spell, so a new taper needs no alignment
  always_ff @(posedge clk or negedge rst_n_clk) begin
    if (!rst_n_clk) begin
      count <= '0;
      out_index <= 8'(-LATENCY);
    end else if (running) begin
      count <= count + 8'd1;
      out_index <= out_index + 8'd1;
    end else begin
      count <= '0;
      out_index <= 8'(-LATENCY);
    end
  end

  // Record which frames carry a taper
  always_ff @(posedge clk or negedge rst_n_clk) begin
    if (!rst_n_clk) begin
      frame_live <= '0;
      frame_taper[0] <= '0;
      frame_taper[1] <= '0;
      out_live <= 1'b0;
      out_taper <= '0;
    end else begin
      if (flush) begin
        frame_live <= '0;
      end else if (running && count == 8'd0) begin
        frame_live <= {frame_live[0], fft_in_valid};
        frame_taper[1] <= frame_taper[0];
        frame_taper[0] <= fft_in_taper;
      end
      if (!running) begin
        out_live <= 1'b0;
      end else if (out_index == 8'd255) begin
        out_live <= frame_live[1];
        out_taper <= frame_taper[1];
      end
    end
  end

  // Delay-line macros, written at a free-running address
  always_ff @(posedge clk or negedge rst_n_clk) begin
    if (!rst_n_clk) begin
      line_write_addr <= '0;
      line_enable <= 1'b0;
    end else begin
      line_write_addr <= line_write_addr + 8'd1;
      line_enable <= running;
    end
  end

  // Gate the data path's clock while the transform is idle
  // An idle spell follows a drain or a flush, and whatever it leaves in the stages is overwritten
  // before the next live frame reaches them, so the stages may hold instead of loading zeros. One
  // gate serves every stage, because the stage registers are one array.
  sse_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (running),
    .test_enable (test_enable),
    .gclk        (data_clk)
  );

  // Input register
  always_ff @(posedge data_clk) begin
    stage_re[0] <= fft_in_valid ? fft_in_re : '0;
    stage_im[0] <= fft_in_valid ? fft_in_im : '0;
  end

  for (genvar s = 0; s < 8; s++) begin : g_stage
    localparam int SPAN = 1 << (7 - s);
    localparam int WIDTH = 8 - s;
    localparam logic [WIDTH-1:0] PHASE_IDLE = WIDTH'(-trail(s));

    logic [WIDTH-1:0]   phase;
    logic               second_half;
    logic signed [15:0] delayed_re;
    logic signed [15:0] delayed_im;
    logic signed [15:0] upper_re;
    logic signed [15:0] upper_im;
    logic signed [15:0] difference_re;
    logic signed [15:0] difference_im;
    logic signed [15:0] lower_re;
    logic signed [15:0] lower_im;
    logic signed [15:0] feed_re;
    logic signed [15:0] feed_im;
    logic signed [15:0] result_re;
    logic signed [15:0] result_im;

    always_ff @(posedge clk or negedge rst_n_clk) begin
      if (!rst_n_clk) begin
        phase <= PHASE_IDLE;
      end else if (running) begin
        phase <= phase + 1'b1;
      end else begin
        phase <= PHASE_IDLE;
      end
    end

    assign second_half = phase[WIDTH-1];

    // Butterfly with one bit of scaling
    assign upper_re = 16'((17'(delayed_re) + 17'(stage_re[s])) >>> 1);
    assign upper_im = 16'((17'(delayed_im) + 17'(stage_im[s])) >>> 1);
    assign difference_re = 16'((17'(delayed_re) - 17'(stage_re[s])) >>> 1);
    assign difference_im = 16'((17'(delayed_im) - 17'(stage_im[s])) >>> 1);

    // Rotate the lower output by -j in the second quarter of each span
    if (s % 2 == 0) begin : g_rotate
      always_comb begin
        if (phase[WIDTH-2]) begin
          lower_re = difference_im;
          lower_im = clip(-19'(difference_re));
        end else begin
          lower_re = difference_re;
          lower_im = difference_im;
        end
      end
    end else begin : g_plain
      assign lower_re = difference_re;
      assign lower_im = difference_im;
    end

    assign feed_re = second_half ? lower_re : stage_re[s];
    assign feed_im = second_half ? lower_im : stage_im[s];
    assign result_re = second_half ? upper_re : delayed_re;
    assign result_im = second_half ? upper_im : delayed_im;

    // Delay line of SPAN words
    if (s < 2) begin : g_macro
      // Port A writes each word two clocks after the butterfly, and port B reads it back
      // SPAN - 3 addresses later, so the registered read data trails the feed by SPAN cycles.
      logic [31:0] read_data;

      always_ff @(posedge data_clk) begin
        line_write_data[s] <= {feed_re, feed_im};
        read_data <= line_read_data[s];
      end

      always_ff @(posedge clk or negedge rst_n_clk) begin
        if (!rst_n_clk) begin
          line_read_addr[s] <= 8'(3 - SPAN);
        end else begin
          line_read_addr[s] <= line_read_addr[s] + 8'd1;
        end
      end

      assign delayed_re = read_data[31:16];
      assign delayed_im = read_data[15:0];
    end else begin : g_flops
      logic [31:0] line [SPAN];

      always_ff @(posedge data_clk) begin
        line[0] <= {feed_re, feed_im};
        for (int i = 1; i < SPAN; i++) begin
          line[i] <= line[i-1];
        end
      end

      assign delayed_re = line[SPAN-1][31:16];
      assign delayed_im = line[SPAN-1][15:0];
    end

    if (s % 2 == 1 && s < 7) begin : g_twiddle
      // Twiddle after stages 1, 3 and 5, block size 4 SPAN
      localparam int BITS = 9 - s;
      localparam logic [BITS-1:0] POSITION_IDLE = BITS'(-(trail(s) + SPAN - 1));

      logic [BITS-1:0]    position;
      logic [1:0]         quadrant;
      logic [BITS-1:0]    step;
      logic [BITS-1:0]    exponent;
      logic [7:0]         angle;
      logic [31:0]        weight;
      logic signed [15:0] weight_re;
      logic signed [16:0] weight_difference;
      logic signed [16:0] weight_sum;
      logic signed [15:0] operand_re;
      logic signed [15:0] operand_im;
      logic signed [16:0] operand_sum;
      logic signed [25:0] product_shared [2];
      logic signed [25:0] product_re [2];
      logic signed [25:0] product_im [2];
      logic signed [32:0] total_re;
      logic signed [32:0] total_im;

      // Count two cycles ahead of the stage output, so that angle and weight are registered
      always_ff @(posedge clk or negedge rst_n_clk) begin
        if (!rst_n_clk) begin
          position <= POSITION_IDLE;
        end else if (running) begin
          position <= position + 1'b1;
        end else begin
          position <= POSITION_IDLE;
        end
      end

      // Exponent t = r beta(q), beta = 0, 2, 1, 3
      assign quadrant = position[BITS-1:BITS-2];
      assign step = {2'b00, position[BITS-3:0]};
      always_comb begin
        case (quadrant)
          2'd0:    exponent = '0;
          2'd1:    exponent = step << 1;
          2'd2:    exponent = step;
          default: exponent = step + (step << 1);
        endcase
      end

      assign weight = twiddle(angle);

      always_ff @(posedge data_clk) begin
        angle <= 8'(exponent) << (s - 1);
        weight_re <= weight[31:16];
        weight_difference <= 17'(signed'(weight[15:0])) - 17'(signed'(weight[31:16]));
        weight_sum <= 17'(signed'(weight[31:16])) + 17'(signed'(weight[15:0]));
        operand_re <= result_re;
        operand_im <= result_im;
        operand_sum <= 17'(result_re) + 17'(result_im);
      end

      // Three real products: (xr + xi) Wr, xi (Wr + Wi) and xr (Wi - Wr). Each is split
      // at bit 8 of the weight so that the multiply fits a clock, and the halves are
      // added with the real and imaginary sums.
      always_ff @(posedge data_clk) begin
        product_shared[1] <= operand_sum * signed'(weight_re[15:8]);
        product_shared[0] <= operand_sum * signed'({1'b0, weight_re[7:0]});
        product_re[1] <= operand_im * signed'(weight_sum[16:8]);
        product_re[0] <= operand_im * signed'({1'b0, weight_sum[7:0]});
        product_im[1] <= operand_re * signed'(weight_difference[16:8]);
        product_im[0] <= operand_re * signed'({1'b0, weight_difference[7:0]});
      end

      assign total_re = (33'(product_shared[1]) <<< 8) + 33'(product_shared[0]) - (33'(product_re[1]) <<< 8) - 33'(product_re[0]);
      assign total_im = (33'(product_shared[1]) <<< 8) + 33'(product_shared[0]) + (33'(product_im[1]) <<< 8) + 33'(product_im[0]);

      always_ff @(posedge data_clk) begin
        stage_re[s+1] <= clip(19'(total_re >>> 14));
        stage_im[s+1] <= clip(19'(total_im >>> 14));
      end
    end else begin : g_direct
      always_ff @(posedge data_clk) begin
        stage_re[s+1] <= result_re;
        stage_im[s+1] <= result_im;
      end
    end
  end

  assign fft_out_valid = out_live;
  assign fft_out_re = stage_re[8];
  assign fft_out_im = stage_im[8];
  assign fft_out_taper = out_taper;
  assign fft_out_index = out_index;

  // Delay-line macro ports
  assign line_read_data[0] = dl0_b_dout;
  assign line_read_data[1] = dl1_b_dout;

  assign dl0_a_men = line_enable;
  assign dl0_a_wen = 1'b1;
  assign dl0_a_ren = 1'b0;
  assign dl0_a_addr = line_write_addr;
  assign dl0_a_din = line_write_data[0];
  assign dl0_b_men = line_enable;
  assign dl0_b_wen = 1'b0;
  assign dl0_b_ren = 1'b1;
  assign dl0_b_addr = line_read_addr[0];
  assign dl0_b_din = '0;

  assign dl1_a_men = line_enable;
  assign dl1_a_wen = 1'b1;
  assign dl1_a_ren = 1'b0;
  assign dl1_a_addr = line_write_addr;
  assign dl1_a_din = line_write_data[1];
  assign dl1_b_men = line_enable;
  assign dl1_b_wen = 1'b0;
  assign dl1_b_ren = 1'b1;
  assign dl1_b_addr = line_read_addr[1];
  assign dl1_b_din = '0;

`ifndef SYNTHESIS
  // A taper enters whole, starting at position zero
  logic previous_valid;

  always_ff @(posedge clk or negedge rst_n_clk) begin
    if (!rst_n_clk) begin
      previous_valid <= 1'b0;
    end else begin
      previous_valid <= fft_in_valid && !flush;
      if (fft_in_valid && !flush) begin
        assert (count == 8'd0 || previous_valid)
          else $error("sse_fft: sample arrived inside a frame at position %0d", count);
        assert (fft_in_last == (count == 8'd255))
          else $error("sse_fft: last flag at position %0d", count);
      end
    end
  end
`endif

endmodule
