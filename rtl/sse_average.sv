// Block averaging

module sse_average
  import sse_float_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n_clk,
  input  logic        flush,
  input  logic        est_valid,
  input  logic [7:0]  est_bin,
  input  logic [18:0] est_value,
  input  logic        est_last,
  input  logic        line_flag,
  input  logic        block_first,
  input  logic        block_last,
  input  logic [2:0]  block_log2,
  output logic        avg_ram_men,
  output logic        avg_ram_wen,
  output logic        avg_ram_ren,
  output logic [7:0]  avg_ram_addr,
  output logic [31:0] avg_ram_din,
  input  logic [31:0] avg_ram_dout,
  output logic        avg_valid,
  output logic [7:0]  avg_bin,
  output logic [18:0] avg_value,
  output logic        avg_line,
  output logic        avg_last,
  output logic        idle
);

  // A read-modify-write takes two cycles of the single-port memory, reads in even cycles and
  // writes in odd ones, while the loop can deliver a whole group of estimates back to back.
  // The queue holds one group, which drains long before the next group arrives.
  localparam int DEPTH = 4 * LANES;
  localparam int PTR_BITS = $clog2(DEPTH);

  logic [24:0]          queue [DEPTH];
  logic [PTR_BITS:0]    write_ptr;
  logic [PTR_BITS:0]    read_ptr;
  logic                 queue_empty;
  logic [24:0]          head;
  logic                 phase;
  logic                 pop;
  logic [7:0]           bin_count;
  logic                 a_valid;
  logic                 b_valid;
  logic                 c_valid;
  logic                 d_valid;
  logic [7:0]           a_bin;
  logic [7:0]           b_bin;
  logic [7:0]           c_bin;
  logic [7:0]           d_bin;
  logic [18:0]          a_value;
  logic [18:0]          b_value;
  logic [18:0]          c_value;
  logic [2:0]           a_flags;
  logic [2:0]           b_flags;
  logic [2:0]           c_flags;
  logic [2:0]           a_log2;
  logic [2:0]           b_log2;
  logic [2:0]           c_log2;
  logic [2:0]           d_log2;
  float_t               ram_sum;
  logic                 ram_line;
  float_t               running_sum;
  logic                 running_line;

  // Estimate queue
  assign queue_empty = write_ptr == read_ptr;
  assign head = queue[read_ptr[PTR_BITS-1:0]];
  assign pop = !phase && !queue_empty;

  always_ff @(posedge clk) begin
    if (est_valid) begin
      queue[write_ptr[PTR_BITS-1:0]] <= {est_value, line_flag, block_first, block_last, block_log2};
    end
  end

  always_ff @(posedge clk or negedge rst_n_clk) begin
    if (!rst_n_clk) begin
      write_ptr <= '0;
      read_ptr <= '0;
      phase <= 1'b0;
      bin_count <= 8'd0;
    end else if (flush) begin
      write_ptr <= '0;
      read_ptr <= '0;
      phase <= 1'b0;
      bin_count <= 8'd0;
    end else begin
      phase <= !phase;
      if (est_valid) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
        bin_count <= bin_count + 8'd1;
      end
    end
  end

  // Memory pipeline
  always_ff @(posedge clk or negedge rst_n_clk) begin
    if (!rst_n_clk) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      c_valid <= 1'b0;
      d_valid <= 1'b0;
      avg_valid <= 1'b0;
    end else if (flush) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      c_valid <= 1'b0;
      d_valid <= 1'b0;
      avg_valid <= 1'b0;
    end else begin
      a_valid <= pop;
      b_valid <= a_valid;
      c_valid <= b_valid;
      d_valid <= c_valid && c_flags[0];
      avg_valid <= d_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      a_bin <= bin_count;
      a_value <= head[24:6];
      a_flags <= head[5:3];
      a_log2 <= head[2:0];
    end
    b_bin <= a_bin;
    b_value <= a_value;
    b_flags <= a_flags;
    b_log2 <= a_log2;
    c_bin <= b_bin;
    c_value <= b_value;
    c_flags <= b_flags;
    c_log2 <= b_log2;
    d_bin <= c_bin;
    d_log2 <= c_log2;
  end

  // Register read data
  always_ff @(posedge clk) begin
    if (b_valid) begin
      ram_sum <= avg_ram_dout[18:0];
      ram_line <= avg_ram_dout[31];
    end
  end

  // Add the estimate to the running sum
  assign running_sum = sum2(c_flags[1] ? FLOAT_ZERO : ram_sum, c_value);
  assign running_line = (!c_flags[1] && ram_line) || c_flags[2];

  // Drive the memory port
  always_ff @(posedge clk or negedge rst_n_clk) begin
    if (!rst_n_clk) begin
      avg_ram_men <= 1'b0;
      avg_ram_wen <= 1'b0;
      avg_ram_ren <= 1'b0;
    end else if (flush) begin
      avg_ram_men <= 1'b0;
      avg_ram_wen <= 1'b0;
      avg_ram_ren <= 1'b0;
    end else if (pop) begin
      avg_ram_men <= !head[4];
      avg_ram_wen <= 1'b0;
      avg_ram_ren <= !head[4];
    end else begin
      avg_ram_men <= c_valid && !c_flags[0];
      avg_ram_wen <= c_valid && !c_flags[0];
      avg_ram_ren <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      avg_ram_addr <= bin_count;
    end else if (c_valid) begin
      avg_ram_addr <= c_bin;
    end
    if (c_valid) begin
      avg_ram_din <= {running_line, 12'd0, running_sum};
    end
  end

  // Average of the last block
  always_ff @(posedge clk) begin
    avg_bin <= d_bin;
    avg_last <= d_bin == 8'd255;
    avg_line <= avg_ram_din[31];
    avg_value <= scale(avg_ram_din[18:0], -10'(d_log2));
  end

  assign idle = queue_empty && !(a_valid || b_valid || c_valid || d_valid || avg_valid);

  if (LANES != 2 && LANES != 4) begin : g_lanes_check
    $error("sse_average: LANES must be 2 or 4");
  end

`ifndef SYNTHESIS
  logic [7:0] expected_bin;

  always_ff @(posedge clk or negedge rst_n_clk) begin
    if (!rst_n_clk) begin
      expected_bin <= 8'd0;
    end else if (flush) begin
      expected_bin <= 8'd0;
    end else if (est_valid) begin
      expected_bin <= expected_bin + 8'd1;
      if (est_bin != expected_bin || est_last != (expected_bin == 8'd255)) begin
        $error("sse_average: estimate for bin %0d out of order, expected %0d", est_bin, expected_bin);
      end
      if (write_ptr == {~read_ptr[PTR_BITS], read_ptr[PTR_BITS-1:0]} && !pop) begin
        $error("sse_average: estimate queue overflow");
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n_clk) begin
    if (rst_n_clk && b_valid && !b_flags[1] && !flush && avg_ram_dout[30:19] != 12'd0) begin
      $error("sse_average: bits 30:19 of bin %0d read back non-zero", b_bin);
    end
  end
`endif

endmodule
