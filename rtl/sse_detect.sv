// Detection and reports

module sse_detect
  import sse_float_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n_clk,
  input  logic        run,
  input  logic        flush,
  input  logic        avg_valid,
  input  logic [7:0]  avg_bin,
  input  logic [18:0] avg_value,
  input  logic        avg_line,
  input  logic        avg_last,
  input  logic        report_claim,
  input  logic [18:0] nf_init,
  input  logic        report_all,
  input  logic        det_only,
  output logic        thr_ram_men,
  output logic        thr_ram_wen,
  output logic        thr_ram_ren,
  output logic [7:0]  thr_ram_addr,
  output logic [15:0] thr_ram_din,
  input  logic [15:0] thr_ram_dout,
  input  logic        tbl_thr_req,
  input  logic        tbl_thr_we,
  input  logic [7:0]  tbl_thr_addr,
  input  logic [15:0] tbl_thr_wdata,
  output logic [15:0] tbl_thr_rdata,
  output logic        tbl_thr_ack,
  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [31:0] rpt_data,
  output logic        out_space,
  output logic [18:0] noise_floor,
  output logic [15:0] spectra,
  output logic        idle
);

  // A group starts only when the queue has room for every report owed. Four lanes need
  // room for four groups to keep the loop at the FFT's rate, two lanes for two.
  localparam int GROUP_BINS = 4 * LANES;
  localparam int QUEUE_DEPTH = (LANES == 4) ? 4 * GROUP_BINS : 2 * GROUP_BINS;
  localparam int INDEX_BITS = $clog2(QUEUE_DEPTH);
  localparam int COUNT_BITS = INDEX_BITS + 1;
  localparam float_t NF_DECAY = '{exp: -8'sd1, man: 11'd1920};

  logic               j1_valid;
  logic               j2_valid;
  logic               j3_valid;
  logic               j4_valid;
  logic               j5_valid;
  logic               j6_valid;
  logic [7:0]         j1_bin;
  logic [7:0]         j2_bin;
  logic [7:0]         j3_bin;
  logic [7:0]         j4_bin;
  logic [7:0]         j5_bin;
  logic [18:0]        j1_value;
  logic [18:0]        j2_value;
  logic [18:0]        j3_value;
  logic [18:0]        j4_value;
  logic [18:0]        j5_value;
  logic [1:0]         j1_flags;
  logic [1:0]         j2_flags;
  logic [1:0]         j3_flags;
  logic [1:0]         j4_flags;
  logic [1:0]         j5_flags;
  logic               j6_first;
  logic               j6_last;
  logic [15:0]        thr_word;
  float_t             thr_level;
  float_t             limit;
  logic               detected;
  logic               push;
  logic [30:0]        report;
  float_t             term;
  float_t             total;
  logic               update1_valid;
  logic               update2_valid;
  logic               judging;
  float_t             nf_decayed;
  float_t             nf_share;
  logic [5:0]         seq;
  logic               restart_pending;
  logic [30:0]        queue [QUEUE_DEPTH];
  logic [COUNT_BITS-1:0] write_ptr;
  logic [COUNT_BITS-1:0] read_ptr;
  logic [COUNT_BITS-1:0] queue_count;
  logic               queue_empty;
  logic               load;
  logic [COUNT_BITS-1:0] pending;
  logic               table_issue;
  logic               table_stage1;
  logic               table_stage2;
  logic               table_read1;
  logic               table_read2;

  // Bin pipeline
  always_ff @(posedge clk or negedge rst_n_clk) begin
    if (!rst_n_clk) begin
      j1_valid <= 1'b0;
      j2_valid <= 1'b0;
      j3_valid <= 1'b0;
      j4_valid <= 1'b0;
      j5_valid <= 1'b0;
      j6_valid <= 1'b0;
    end else if (flush) begin
      j1_valid <= 1'b0;
      j2_valid <= 1'b0;
      j3_valid <= 1'b0;
      j4_valid <= 1'b0;
      j5_valid <= 1'b0;
      j6_valid <= 1'b0;
    end else begin
      j1_valid <= avg_valid;
      j2_valid <= j1_valid;
      j3_valid <= j2_valid;
      j4_valid <= j3_valid;
      j5_valid <= j4_valid;
      j6_valid <= j5_valid;
    end
  end

  always_ff @(posedge clk) begin
    j1_bin <= avg_bin;
    j1_value <= avg_value;
    j1_flags <= {avg_line, avg_last};
    j2_bin <= j1_bin;
    j2_value <= j1_value;
    j2_flags <= j1_flags;
    j3_bin <= j2_bin;
    j3_value <= j2_value;
    j3_flags <= j2_flags;
    j4_bin <= j3_bin;
    j4_value <= j3_value;
    j4_flags <= j3_flags;
    j5_bin <= j4_bin;
    j5_value <= j4_value;
    j5_flags <= j4_flags;
  end

  // Threshold memory port
  assign table_issue = tbl_thr_req && !avg_valid;
  assign thr_ram_din = tbl_thr_wdata;

  always_ff @(posedge clk or negedge rst_n_clk) begin
    if (!rst_n_clk) begin
      thr_ram_men <= 1'b0;
      thr_ram_wen <= 1'b0;
      thr_ram_ren <= 1'b0;
    end else if (avg_valid && !flush) begin
      thr_ram_men <= 1'b1;
      thr_ram_wen <= 1'b0;
      thr_ram_ren <= 1'b1;
    end else if (table_issue) begin
      thr_ram_men <= 1'b1;
      thr_ram_wen <= tbl_thr_we;
      thr_ram_ren <= !tbl_thr_we;
    end else begin
      thr_ram_men <= 1'b0;
      thr_ram_wen <= 1'b0;
      thr_ram_ren <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (avg_valid) begin
      thr_ram_addr <= avg_bin;
    end else if (table_issue) begin
      thr_ram_addr <= tbl_thr_addr;
    end
  end

  // Register read data
  always_ff @(posedge clk) begin
    if (j2_valid || table_read2) begin
      thr_word <= thr_ram_dout;
    end
  end

  // Table access, a request pulse answered by an acknowledge pulse
  always_ff @(posedge clk or negedge rst_n_clk) begin
    if (!rst_n_clk) begin
      table_stage1 <= 1'b0;
      table_stage2 <= 1'b0;
      table_read1 <= 1'b0;
      table_read2 <= 1'b0;
      tbl_thr_ack <= 1'b0;
    end else begin
      table_stage1 <= table_issue;
      table_stage2 <= table_stage1;
      table_read1 <= table_issue && !tbl_thr_we;
      table_read2 <= table_read1;
      tbl_thr_ack <= table_stage2;
    end
  end

  assign tbl_thr_rdata = thr_word;

  // Threshold times noise floor
  always_ff @(posedge clk) begin
    thr_level <= scale(to_float(UINT_BITS'(thr_word)), -10'sd8);
    limit <= mul(thr_level, noise_floor);
  end

  // Judge the bin
  assign detected = gt(j5_value, limit);
  assign push = j5_valid && (report_all || detected || (j5_flags[1] && !det_only));
  assign report = {detected, j5_flags[1], seq, j5_bin, store(j5_value)};

  always_ff @(posedge clk) begin
    term <= detected ? noise_floor : j5_value;
    j6_first <= j5_bin == 8'd0;
    j6_last <= j5_flags[0];
  end

  // Sum of the spectrum
  always_ff @(posedge clk) begin
    if (j6_valid) begin
      total <= sum2(j6_first ? FLOAT_ZERO : total, term);
    end
  end

  // Next noise floor
  always_ff @(posedge clk) begin
    nf_decayed <= mul(noise_floor, NF_DECAY);
    nf_share <= scale(total, -10'sd12);
  end

  always_ff @(posedge clk or negedge rst_n_clk) begin
    if (!rst_n_clk) begin
      update1_valid <= 1'b0;
      update2_valid <= 1'b0;
    end else if (flush) begin
      update1_valid <= 1'b0;
      update2_valid <= 1'b0;
    end else begin
      update1_valid <= j6_valid && j6_last;
      update2_valid <= update1_valid;
    end
  end

  // Noise floor and spectrum count restart with the first running cycle after a flush.
  always_ff @(posedge clk or negedge rst_n_clk) begin
    if (!rst_n_clk) begin
      restart_pending <= 1'b1;
      noise_floor <= 19'd0;
      seq <= 6'd0;
      spectra <= 16'd0;
    end else if (flush) begin
      restart_pending <= 1'b1;
    end else if (run && restart_pending) begin
      restart_pending <= 1'b0;
      noise_floor <= nf_init;
      seq <= 6'd0;
      spectra <= 16'd0;
    end else if (update2_valid) begin
      noise_floor <= sum2(nf_decayed, nf_share);
      seq <= seq + 6'd1;
      spectra <= spectra + 16'd1;
    end
  end

  // Report queue
  assign queue_count = write_ptr - read_ptr;
  assign queue_empty = queue_count == '0;
  assign load = (!rpt_valid || rpt_ready) && !queue_empty && !flush;

  always_ff @(posedge clk) begin
    if (push) begin
      queue[write_ptr[INDEX_BITS-1:0]] <= report;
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
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (load) begin
        read_ptr <= read_ptr + 1'b1;
      end
    end
  end

  // Output register
  always_ff @(posedge clk or negedge rst_n_clk) begin
    if (!rst_n_clk) begin
      rpt_valid <= 1'b0;
    end else if (load) begin
      rpt_valid <= 1'b1;
    end else if (rpt_ready) begin
      rpt_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      rpt_data[31:16] <= queue[read_ptr[INDEX_BITS-1:0]][30:15];
      rpt_data[14:0] <= queue[read_ptr[INDEX_BITS-1:0]][14:0];
    end
  end

  assign rpt_data[15] = 1'b0;

  // Reports still owed by bins the loop has started
  always_ff @(posedge clk or negedge rst_n_clk) begin
    if (!rst_n_clk) begin
      pending <= '0;
      out_space <= 1'b0;
    end else if (flush) begin
      pending <= '0;
      out_space <= 1'b0;
    end else begin
      pending <= pending + COUNT_BITS'(report_claim) - COUNT_BITS'(j5_valid);
      out_space <= (COUNT_BITS+1)'(queue_count) + (COUNT_BITS+1)'(pending) + (COUNT_BITS+1)'(GROUP_BINS)
                   <= (COUNT_BITS+1)'(QUEUE_DEPTH);
    end
  end

  assign judging = j1_valid || j2_valid || j3_valid || j4_valid || j5_valid || j6_valid
                || update1_valid || update2_valid;
  assign idle = !judging && queue_empty;

  if (LANES != 2 && LANES != 4) begin : g_lanes_check
    $error("sse_detect: LANES must be 2 or 4");
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk or negedge rst_n_clk) begin
    if (rst_n_clk && !flush) begin
      if (push && queue_count == COUNT_BITS'(QUEUE_DEPTH) && !load) begin
        $error("sse_detect: report queue overflow");
      end
      if (tbl_thr_req && (avg_valid || judging)) begin
        $error("sse_detect: table access while bins are judged");
      end
      if (j5_valid && pending == '0 && !report_claim) begin
        $error("sse_detect: bin %0d judged without a claim", j5_bin);
      end
      if (avg_valid && avg_bin == 8'd0 && judging) begin
        $error("sse_detect: spectrum started while the previous one is still judged");
      end
    end
  end
`endif

endmodule
