// Spectrum sensing engine

module sse #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         smp_valid,
  output logic         smp_ready,
  input  logic         smp_start,
  input  logic [23:0]  smp_data,
  input  logic         cap_in_valid,
  input  logic [127:0] cap_in_data,
  output logic         cap_out_valid,
  output logic [127:0] cap_out_data,
  output logic         rpt_valid,
  input  logic         rpt_ready,
  output logic [31:0]  rpt_data,
  input  logic         pclk,
  input  logic         preset_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo,
  input  logic         scan_en,
  input  logic         scan_mode,
  // Scan chains are stitched into the netlist after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // Resets and control
  logic              rst_n_clk;
  logic              rst_n_pclk;
  logic              run;
  logic              register_flush;
  logic              mbist_flush;
  logic              flush;
  logic              datapath_idle;
  logic              report_all;
  logic              det_only;
  logic [2:0]        avg_log2;
  logic [18:0]       nf_init;
  logic [3:0][18:0]  lambda;
  logic [3:0][18:0]  sqrt_lambda;
  logic [3:0][18:0]  beta;
  logic [3:0][15:0]  ft_u;
  logic [18:0]       ft_left;
  logic [18:0]       ft_right;
  logic [18:0]       noise_floor;
  logic [15:0]       spectra;

  // Table access
  logic              tbl_taper_req;
  logic              tbl_taper_we;
  logic [7:0]        tbl_taper_addr;
  logic [63:0]       tbl_taper_wdata;
  logic [63:0]       tbl_taper_rdata;
  logic              tbl_taper_ack;
  logic              tbl_thr_req;
  logic              tbl_thr_we;
  logic [7:0]        tbl_thr_addr;
  logic [15:0]       tbl_thr_wdata;
  logic [15:0]       tbl_thr_rdata;
  logic              tbl_thr_ack;
  logic              table_busy;

  // MBIST
  logic              mbist_req;
  logic              mbist_ack;
  logic              mbist_busy;
  logic              mbist_done;
  logic [14:0]       mbist_fail;
  logic              bist_en;
  logic              bist_op_men;
  logic              bist_op_write;
  logic              bist_op_read;
  logic [7:0]        bist_op_addr;
  logic              bist_op_data;
  logic              bist_clear;
  logic [14:0]       collar_fail;

  // Capture bus
  logic              cap_mid_valid;
  logic [127:0]      cap_mid_data;

  // Input banks to the window
  logic              blk_valid;
  logic              blk_rd_en;
  logic [7:0]        blk_rd_addr;
  logic [23:0]       blk_rd_data;
  logic              blk_release;

  // Window to the FFT and the eigencoefficient store
  logic              wr_bank_free;
  logic [31:0]       blk_power;
  logic              blk_power_valid;
  logic              fft_in_valid;
  logic [15:0]       fft_in_re;
  logic [15:0]       fft_in_im;
  logic [1:0]        fft_in_taper;
  logic              fft_in_last;
  logic              fft_idle;

  // FFT to the eigencoefficient store
  logic              fft_out_valid;
  logic [15:0]       fft_out_re;
  logic [15:0]       fft_out_im;
  logic [1:0]        fft_out_taper;
  logic [7:0]        fft_out_index;

  // Eigencoefficient store to the loop
  logic              eig_rd_bank_valid;
  logic              eig_rd_en;
  logic [7:0]        eig_rd_addr;
  logic [3:0][15:0]  eig_rd_data_re;
  logic [3:0][15:0]  eig_rd_data_im;
  logic [31:0]       eig_rd_power;
  logic              eig_rd_release;

  // Loop to the F-test and the averager
  logic              ft_valid;
  logic [7:0]        ft_bin;
  logic [3:0][15:0]  ft_re;
  logic [3:0][15:0]  ft_im;
  logic [18:0]       ft_sum_s;
  logic              est_valid;
  logic [7:0]        est_bin;
  logic [18:0]       est_value;
  logic              est_last;
  logic              out_space;
  logic              loop_idle;

  // F-test to the averager and the detector
  logic              line_flag;
  logic              block_first;
  logic              block_last;
  logic [2:0]        block_log2;
  logic              report_claim;
  logic              ftest_idle;

  // Averager to the detector
  logic              avg_valid;
  logic [7:0]        avg_bin;
  logic [18:0]       avg_value;
  logic              avg_line;
  logic              avg_last;
  logic              average_idle;
  logic              detect_idle;

  // Eigencoefficient memories at [bank][taper]
  logic [1:0][3:0]        eig_ram_men;
  logic [1:0][3:0]        eig_ram_wen;
  logic [1:0][3:0]        eig_ram_ren;
  logic [1:0][3:0][7:0]   eig_ram_addr;
  logic [1:0][3:0][31:0]  eig_ram_din;
  logic [1:0][3:0][31:0]  eig_ram_dout;

  // Memory ports
  logic        in_ram0_men;
  logic        in_ram0_wen;
  logic        in_ram0_ren;
  logic [7:0]  in_ram0_addr;
  logic [31:0] in_ram0_din;
  logic [31:0] in_ram0_dout;
  logic        in_ram0_bist_en;
  logic        in_ram0_bist_men;
  logic        in_ram0_bist_wen;
  logic        in_ram0_bist_ren;
  logic [7:0]  in_ram0_bist_addr;
  logic [31:0] in_ram0_bist_din;
  logic        in_ram1_men;
  logic        in_ram1_wen;
  logic        in_ram1_ren;
  logic [7:0]  in_ram1_addr;
  logic [31:0] in_ram1_din;
  logic [31:0] in_ram1_dout;
  logic        in_ram1_bist_en;
  logic        in_ram1_bist_men;
  logic        in_ram1_bist_wen;
  logic        in_ram1_bist_ren;
  logic [7:0]  in_ram1_bist_addr;
  logic [31:0] in_ram1_bist_din;
  logic        taper_ram_men;
  logic        taper_ram_wen;
  logic        taper_ram_ren;
  logic [7:0]  taper_ram_addr;
  logic [63:0] taper_ram_din;
  logic [63:0] taper_ram_dout;
  logic        taper_ram_bist_en;
  logic        taper_ram_bist_men;
  logic        taper_ram_bist_wen;
  logic        taper_ram_bist_ren;
  logic [7:0]  taper_ram_bist_addr;
  logic [63:0] taper_ram_bist_din;
  logic        fft_dl0_a_men;
  logic        fft_dl0_a_wen;
  logic        fft_dl0_a_ren;
  logic [7:0]  fft_dl0_a_addr;
  logic [31:0] fft_dl0_a_din;
  logic [31:0] fft_dl0_a_dout;
  logic        fft_dl0_b_men;
  logic        fft_dl0_b_wen;
  logic        fft_dl0_b_ren;
  logic [7:0]  fft_dl0_b_addr;
  logic [31:0] fft_dl0_b_din;
  logic [31:0] fft_dl0_b_dout;
  logic        fft_dl0_bist_en;
  logic        fft_dl0_a_bist_men;
  logic        fft_dl0_a_bist_wen;
  logic        fft_dl0_a_bist_ren;
  logic [7:0]  fft_dl0_a_bist_addr;
  logic [31:0] fft_dl0_a_bist_din;
  logic        fft_dl0_b_bist_men;
  logic        fft_dl0_b_bist_wen;
  logic        fft_dl0_b_bist_ren;
  logic [7:0]  fft_dl0_b_bist_addr;
  logic [31:0] fft_dl0_b_bist_din;
  logic        fft_dl1_a_men;
  logic        fft_dl1_a_wen;
  logic        fft_dl1_a_ren;
  logic [7:0]  fft_dl1_a_addr;
  logic [31:0] fft_dl1_a_din;
  logic [31:0] fft_dl1_a_dout;
  logic        fft_dl1_b_men;
  logic        fft_dl1_b_wen;
  logic        fft_dl1_b_ren;
  logic [7:0]  fft_dl1_b_addr;
  logic [31:0] fft_dl1_b_din;
  logic [31:0] fft_dl1_b_dout;
  logic        fft_dl1_bist_en;
  logic        fft_dl1_a_bist_men;
  logic        fft_dl1_a_bist_wen;
  logic        fft_dl1_a_bist_ren;
  logic [7:0]  fft_dl1_a_bist_addr;
  logic [31:0] fft_dl1_a_bist_din;
  logic        fft_dl1_b_bist_men;
  logic        fft_dl1_b_bist_wen;
  logic        fft_dl1_b_bist_ren;
  logic [7:0]  fft_dl1_b_bist_addr;
  logic [31:0] fft_dl1_b_bist_din;
  logic        eig_ram_0_0_bist_en;
  logic        eig_ram_0_0_bist_men;
  logic        eig_ram_0_0_bist_wen;
  logic        eig_ram_0_0_bist_ren;
  logic [7:0]  eig_ram_0_0_bist_addr;
  logic [31:0] eig_ram_0_0_bist_din;
  logic        eig_ram_0_1_bist_en;
  logic        eig_ram_0_1_bist_men;
  logic        eig_ram_0_1_bist_wen;
  logic        eig_ram_0_1_bist_ren;
  logic [7:0]  eig_ram_0_1_bist_addr;
  logic [31:0] eig_ram_0_1_bist_din;
  logic        eig_ram_0_2_bist_en;
  logic        eig_ram_0_2_bist_men;
  logic        eig_ram_0_2_bist_wen;
  logic        eig_ram_0_2_bist_ren;
  logic [7:0]  eig_ram_0_2_bist_addr;
  logic [31:0] eig_ram_0_2_bist_din;
  logic        eig_ram_0_3_bist_en;
  logic        eig_ram_0_3_bist_men;
  logic        eig_ram_0_3_bist_wen;
  logic        eig_ram_0_3_bist_ren;
  logic [7:0]  eig_ram_0_3_bist_addr;
  logic [31:0] eig_ram_0_3_bist_din;
  logic        eig_ram_1_0_bist_en;
  logic        eig_ram_1_0_bist_men;
  logic        eig_ram_1_0_bist_wen;
  logic        eig_ram_1_0_bist_ren;
  logic [7:0]  eig_ram_1_0_bist_addr;
  logic [31:0] eig_ram_1_0_bist_din;
  logic        eig_ram_1_1_bist_en;
  logic        eig_ram_1_1_bist_men;
  logic        eig_ram_1_1_bist_wen;
  logic        eig_ram_1_1_bist_ren;
  logic [7:0]  eig_ram_1_1_bist_addr;
  logic [31:0] eig_ram_1_1_bist_din;
  logic        eig_ram_1_2_bist_en;
  logic        eig_ram_1_2_bist_men;
  logic        eig_ram_1_2_bist_wen;
  logic        eig_ram_1_2_bist_ren;
  logic [7:0]  eig_ram_1_2_bist_addr;
  logic [31:0] eig_ram_1_2_bist_din;
  logic        eig_ram_1_3_bist_en;
  logic        eig_ram_1_3_bist_men;
  logic        eig_ram_1_3_bist_wen;
  logic        eig_ram_1_3_bist_ren;
  logic [7:0]  eig_ram_1_3_bist_addr;
  logic [31:0] eig_ram_1_3_bist_din;
  logic        avg_ram_men;
  logic        avg_ram_wen;
  logic        avg_ram_ren;
  logic [7:0]  avg_ram_addr;
  logic [31:0] avg_ram_din;
  logic [31:0] avg_ram_dout;
  logic        avg_ram_bist_en;
  logic        avg_ram_bist_men;
  logic        avg_ram_bist_wen;
  logic        avg_ram_bist_ren;
  logic [7:0]  avg_ram_bist_addr;
  logic [31:0] avg_ram_bist_din;
  logic        thr_ram_men;
  logic        thr_ram_wen;
  logic        thr_ram_ren;
  logic [7:0]  thr_ram_addr;
  logic [15:0] thr_ram_din;
  logic [15:0] thr_ram_dout;
  logic        thr_ram_bist_en;
  logic        thr_ram_bist_men;
  logic        thr_ram_bist_wen;
  logic        thr_ram_bist_ren;
  logic [7:0]  thr_ram_bist_addr;
  logic [15:0] thr_ram_bist_din;

  // Reset synchronizers; trst_n reaches the TAP directly
  sse_reset_sync u_rst_sync_clk (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_n_clk)
  );

  sse_reset_sync u_rst_sync_pclk (
    .clk       (pclk),
    .rst_n_in  (preset_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_n_pclk)
  );

  // Capture bus, two stages without logic
  sse_capture_stage u_cap_stage1 (
    .clk       (clk),
    .rst_n     (rst_n_clk),
    .in_valid  (cap_in_valid),
    .in_data   (cap_in_data),
    .out_valid (cap_mid_valid),
    .out_data  (cap_mid_data)
  );

  sse_capture_stage u_cap_stage2 (
    .clk       (clk),
    .rst_n     (rst_n_clk),
    .in_valid  (cap_mid_valid),
    .in_data   (cap_mid_data),
    .out_valid (cap_out_valid),
    .out_data  (cap_out_data)
  );

  // Register file
  sse_apb u_apb (
    .pclk            (pclk),
    .rst_n_pclk      (rst_n_pclk),
    .rst_n           (rst_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_paddr       (apb_paddr),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .clk             (clk),
    .rst_n_clk       (rst_n_clk),
    .run             (run),
    .flush           (register_flush),
    .report_all      (report_all),
    .det_only        (det_only),
    .avg_log2        (avg_log2),
    .nf_init         (nf_init),
    .lambda          (lambda),
    .sqrt_lambda     (sqrt_lambda),
    .beta            (beta),
    .ft_u            (ft_u),
    .ft_left         (ft_left),
    .ft_right        (ft_right),
    .datapath_idle   (datapath_idle),
    .noise_floor     (noise_floor),
    .spectra         (spectra),
    .mbist_busy      (mbist_busy),
    .mbist_flush     (mbist_flush),
    .table_busy      (table_busy),
    .tbl_taper_req   (tbl_taper_req),
    .tbl_taper_we    (tbl_taper_we),
    .tbl_taper_addr  (tbl_taper_addr),
    .tbl_taper_wdata (tbl_taper_wdata),
    .tbl_taper_rdata (tbl_taper_rdata),
    .tbl_taper_ack   (tbl_taper_ack),
    .tbl_thr_req     (tbl_thr_req),
    .tbl_thr_we      (tbl_thr_we),
    .tbl_thr_addr    (tbl_thr_addr),
    .tbl_thr_wdata   (tbl_thr_wdata),
    .tbl_thr_rdata   (tbl_thr_rdata),
    .tbl_thr_ack     (tbl_thr_ack)
  );

  // Disable and MBIST start both flush the data path
  assign flush = register_flush | mbist_flush;

  assign datapath_idle = fft_idle & loop_idle & ftest_idle & average_idle & detect_idle;

  // Test access port and memory BIST
  sse_tap u_tap (
    .tck        (tck),
    .trst_n     (trst_n),
    .tms        (tap_tms),
    .tdi        (tap_tdi),
    .tdo        (tap_tdo),
    .rst_n_clk  (rst_n_clk),
    .mbist_req  (mbist_req),
    .mbist_ack  (mbist_ack),
    .mbist_done (mbist_done),
    .mbist_busy (mbist_busy),
    .mbist_fail (mbist_fail)
  );

  sse_mbist u_mbist (
    .clk         (clk),
    .rst_n       (rst_n_clk),
    .trst_n      (trst_n),
    .req         (mbist_req),
    .ack         (mbist_ack),
    .hold        (table_busy),
    .flush       (mbist_flush),
    .busy        (mbist_busy),
    .done        (mbist_done),
    .fail        (mbist_fail),
    .bist_en     (bist_en),
    .op_men      (bist_op_men),
    .op_write    (bist_op_write),
    .op_read     (bist_op_read),
    .op_addr     (bist_op_addr),
    .op_data     (bist_op_data),
    .clear       (bist_clear),
    .collar_fail (collar_fail)
  );

  // Sample intake
  sse_input u_input (
    .clk         (clk),
    .rst_n_clk   (rst_n_clk),
    .run         (run),
    .flush       (flush),
    .smp_valid   (smp_valid),
    .smp_ready   (smp_ready),
    .smp_start   (smp_start),
    .smp_data    (smp_data),
    .ram0_men    (in_ram0_men),
    .ram0_wen    (in_ram0_wen),
    .ram0_ren    (in_ram0_ren),
    .ram0_addr   (in_ram0_addr),
    .ram0_din    (in_ram0_din),
    .ram0_dout   (in_ram0_dout),
    .ram1_men    (in_ram1_men),
    .ram1_wen    (in_ram1_wen),
    .ram1_ren    (in_ram1_ren),
    .ram1_addr   (in_ram1_addr),
    .ram1_din    (in_ram1_din),
    .ram1_dout   (in_ram1_dout),
    .blk_valid   (blk_valid),
    .rd_en       (blk_rd_en),
    .rd_addr     (blk_rd_addr),
    .rd_data     (blk_rd_data),
    .blk_release (blk_release)
  );

  // Taper multiply and block power
  sse_window u_window (
    .clk             (clk),
    .rst_n_clk       (rst_n_clk),
    .run             (run),
    .flush           (flush),
    .test_enable     (scan_en),
    .blk_valid       (blk_valid),
    .rd_en           (blk_rd_en),
    .rd_addr         (blk_rd_addr),
    .rd_data         (blk_rd_data),
    .blk_release     (blk_release),
    .wr_bank_free    (wr_bank_free),
    .blk_power       (blk_power),
    .blk_power_valid (blk_power_valid),
    .fft_in_valid    (fft_in_valid),
    .fft_in_re       (fft_in_re),
    .fft_in_im       (fft_in_im),
    .fft_in_taper    (fft_in_taper),
    .fft_in_last     (fft_in_last),
    .fft_idle        (fft_idle),
    .taper_men       (taper_ram_men),
    .taper_wen       (taper_ram_wen),
    .taper_ren       (taper_ram_ren),
    .taper_addr      (taper_ram_addr),
    .taper_din       (taper_ram_din),
    .taper_dout      (taper_ram_dout),
    .tbl_taper_req   (tbl_taper_req),
    .tbl_taper_we    (tbl_taper_we),
    .tbl_taper_addr  (tbl_taper_addr),
    .tbl_taper_wdata (tbl_taper_wdata),
    .tbl_taper_rdata (tbl_taper_rdata),
    .tbl_taper_ack   (tbl_taper_ack)
  );

  // Transform
  sse_fft u_fft (
    .clk           (clk),
    .rst_n_clk     (rst_n_clk),
    .flush         (flush),
    .test_enable   (scan_en),
    .fft_in_valid  (fft_in_valid),
    .fft_in_re     (fft_in_re),
    .fft_in_im     (fft_in_im),
    .fft_in_taper  (fft_in_taper),
    .fft_in_last   (fft_in_last),
    .fft_idle      (fft_idle),
    .fft_out_valid (fft_out_valid),
    .fft_out_re    (fft_out_re),
    .fft_out_im    (fft_out_im),
    .fft_out_taper (fft_out_taper),
    .fft_out_index (fft_out_index),
    .dl0_a_men     (fft_dl0_a_men),
    .dl0_a_wen     (fft_dl0_a_wen),
    .dl0_a_ren     (fft_dl0_a_ren),
    .dl0_a_addr    (fft_dl0_a_addr),
    .dl0_a_din     (fft_dl0_a_din),
    .dl0_b_men     (fft_dl0_b_men),
    .dl0_b_wen     (fft_dl0_b_wen),
    .dl0_b_ren     (fft_dl0_b_ren),
    .dl0_b_addr    (fft_dl0_b_addr),
    .dl0_b_din     (fft_dl0_b_din),
    .dl0_b_dout    (fft_dl0_b_dout),
    .dl1_a_men     (fft_dl1_a_men),
    .dl1_a_wen     (fft_dl1_a_wen),
    .dl1_a_ren     (fft_dl1_a_ren),
    .dl1_a_addr    (fft_dl1_a_addr),
    .dl1_a_din     (fft_dl1_a_din),
    .dl1_b_men     (fft_dl1_b_men),
    .dl1_b_wen     (fft_dl1_b_wen),
    .dl1_b_ren     (fft_dl1_b_ren),
    .dl1_b_addr    (fft_dl1_b_addr),
    .dl1_b_din     (fft_dl1_b_din),
    .dl1_b_dout    (fft_dl1_b_dout)
  );

  // Eigencoefficient store
  sse_eigen_store u_eigen (
    .clk             (clk),
    .rst_n_clk       (rst_n_clk),
    .flush           (flush),
    .fft_out_valid   (fft_out_valid),
    .fft_out_re      (fft_out_re),
    .fft_out_im      (fft_out_im),
    .fft_out_taper   (fft_out_taper),
    .fft_out_index   (fft_out_index),
    .blk_power       (blk_power),
    .blk_power_valid (blk_power_valid),
    .wr_bank_free    (wr_bank_free),
    .rd_bank_valid   (eig_rd_bank_valid),
    .rd_en           (eig_rd_en),
    .rd_addr         (eig_rd_addr),
    .rd_data_re      (eig_rd_data_re),
    .rd_data_im      (eig_rd_data_im),
    .rd_power        (eig_rd_power),
    .rd_release      (eig_rd_release),
    .eig_men         (eig_ram_men),
    .eig_wen         (eig_ram_wen),
    .eig_ren         (eig_ram_ren),
    .eig_addr        (eig_ram_addr),
    .eig_din         (eig_ram_din),
    .eig_dout        (eig_ram_dout)
  );

  // Adaptive weighting
  sse_weight_loop #(
    .LANES (LANES)
  ) u_loop (
    .clk           (clk),
    .rst_n_clk     (rst_n_clk),
    .run           (run),
    .flush         (flush),
    .test_enable   (scan_en),
    .rd_bank_valid (eig_rd_bank_valid),
    .rd_en         (eig_rd_en),
    .rd_addr       (eig_rd_addr),
    .rd_data_re    (eig_rd_data_re),
    .rd_data_im    (eig_rd_data_im),
    .rd_power      (eig_rd_power),
    .rd_release    (eig_rd_release),
    .lambda        (lambda),
    .sqrt_lambda   (sqrt_lambda),
    .beta          (beta),
    .ft_valid      (ft_valid),
    .ft_bin        (ft_bin),
    .ft_re         (ft_re),
    .ft_im         (ft_im),
    .ft_sum_s      (ft_sum_s),
    .est_valid     (est_valid),
    .est_bin       (est_bin),
    .est_value     (est_value),
    .est_last      (est_last),
    .out_space     (out_space),
    .idle          (loop_idle)
  );

  // Harmonic F-test
  sse_ftest #(
    .LANES (LANES)
  ) u_ftest (
    .clk          (clk),
    .rst_n_clk    (rst_n_clk),
    .flush        (flush),
    .test_enable  (scan_en),
    .ft_valid     (ft_valid),
    .ft_bin       (ft_bin),
    .ft_re        (ft_re),
    .ft_im        (ft_im),
    .ft_sum_s     (ft_sum_s),
    .ft_u         (ft_u),
    .ft_left      (ft_left),
    .ft_right     (ft_right),
    .avg_log2     (avg_log2),
    .est_valid    (est_valid),
    .line_flag    (line_flag),
    .block_first  (block_first),
    .block_last   (block_last),
    .block_log2   (block_log2),
    .report_claim (report_claim),
    .idle         (ftest_idle)
  );

  // Block averaging
  sse_average #(
    .LANES (LANES)
  ) u_average (
    .clk          (clk),
    .rst_n_clk    (rst_n_clk),
    .flush        (flush),
    .est_valid    (est_valid),
    .est_bin      (est_bin),
    .est_value    (est_value),
    .est_last     (est_last),
    .line_flag    (line_flag),
    .block_first  (block_first),
    .block_last   (block_last),
    .block_log2   (block_log2),
    .avg_ram_men  (avg_ram_men),
    .avg_ram_wen  (avg_ram_wen),
    .avg_ram_ren  (avg_ram_ren),
    .avg_ram_addr (avg_ram_addr),
    .avg_ram_din  (avg_ram_din),
    .avg_ram_dout (avg_ram_dout),
    .avg_valid    (avg_valid),
    .avg_bin      (avg_bin),
    .avg_value    (avg_value),
    .avg_line     (avg_line),
    .avg_last     (avg_last),
    .idle         (average_idle)
  );

  // Detection and reports
  sse_detect #(
    .LANES (LANES)
  ) u_detect (
    .clk           (clk),
    .rst_n_clk     (rst_n_clk),
    .run           (run),
    .flush         (flush),
    .avg_valid     (avg_valid),
    .avg_bin       (avg_bin),
    .avg_value     (avg_value),
    .avg_line      (avg_line),
    .avg_last      (avg_last),
    .report_claim  (report_claim),
    .nf_init       (nf_init),
    .report_all    (report_all),
    .det_only      (det_only),
    .thr_ram_men   (thr_ram_men),
    .thr_ram_wen   (thr_ram_wen),
    .thr_ram_ren   (thr_ram_ren),
    .thr_ram_addr  (thr_ram_addr),
    .thr_ram_din   (thr_ram_din),
    .thr_ram_dout  (thr_ram_dout),
    .tbl_thr_req   (tbl_thr_req),
    .tbl_thr_we    (tbl_thr_we),
    .tbl_thr_addr  (tbl_thr_addr),
    .tbl_thr_wdata (tbl_thr_wdata),
    .tbl_thr_rdata (tbl_thr_rdata),
    .tbl_thr_ack   (tbl_thr_ack),
    .rpt_valid     (rpt_valid),
    .rpt_ready     (rpt_ready),
    .rpt_data      (rpt_data),
    .out_space     (out_space),
    .noise_floor   (noise_floor),
    .spectra       (spectra),
    .idle          (detect_idle)
  );

  // Memories with their BIST collars. Single-port collars leave port B open.
  /* verilator lint_off PINCONNECTEMPTY */
  sse_sram_sp_256x32 u_in_ram0 (
    .clk       (clk),
    .men       (in_ram0_men),
    .wen       (in_ram0_wen),
    .ren       (in_ram0_ren),
    .addr      (in_ram0_addr),
    .din       (in_ram0_din),
    .dout      (in_ram0_dout),
    .bist_en   (in_ram0_bist_en),
    .bist_men  (in_ram0_bist_men),
    .bist_wen  (in_ram0_bist_wen),
    .bist_ren  (in_ram0_bist_ren),
    .bist_addr (in_ram0_bist_addr),
    .bist_din  (in_ram0_bist_din)
  );

  sse_mbist_collar #(
    .WIDTH    (32),
    .TWO_PORT (1'b0)
  ) u_collar_in_ram0 (
    .clk         (clk),
    .rst_n       (rst_n_clk),
    .test_enable (scan_en),
    .bist_en_in  (bist_en),
    .op_men      (bist_op_men),
    .op_write    (bist_op_write),
    .op_read     (bist_op_read),
    .op_addr     (bist_op_addr),
    .op_data     (bist_op_data),
    .clear       (bist_clear),
    .fail        (collar_fail[0]),
    .bist_en     (in_ram0_bist_en),
    .a_bist_men  (in_ram0_bist_men),
    .a_bist_wen  (in_ram0_bist_wen),
    .a_bist_ren  (in_ram0_bist_ren),
    .a_bist_addr (in_ram0_bist_addr),
    .a_bist_din  (in_ram0_bist_din),
    .a_dout      (in_ram0_dout),
    .b_bist_men  (),
    .b_bist_wen  (),
    .b_bist_ren  (),
    .b_bist_addr (),
    .b_bist_din  (),
    .b_dout      (32'b0)
  );

  sse_sram_sp_256x32 u_in_ram1 (
    .clk       (clk),
    .men       (in_ram1_men),
    .wen       (in_ram1_wen),
    .ren       (in_ram1_ren),
    .addr      (in_ram1_addr),
    .din       (in_ram1_din),
    .dout      (in_ram1_dout),
    .bist_en   (in_ram1_bist_en),
    .bist_men  (in_ram1_bist_men),
    .bist_wen  (in_ram1_bist_wen),
    .bist_ren  (in_ram1_bist_ren),
    .bist_addr (in_ram1_bist_addr),
    .bist_din  (in_ram1_bist_din)
  );

  sse_mbist_collar #(
    .WIDTH    (32),
    .TWO_PORT (1'b0)
  ) u_collar_in_ram1 (
    .clk         (clk),
    .rst_n       (rst_n_clk),
    .test_enable (scan_en),
    .bist_en_in  (bist_en),
    .op_men      (bist_op_men),
    .op_write    (bist_op_write),
    .op_read     (bist_op_read),
    .op_addr     (bist_op_addr),
    .op_data     (bist_op_data),
    .clear       (bist_clear),
    .fail        (collar_fail[1]),
    .bist_en     (in_ram1_bist_en),
    .a_bist_men  (in_ram1_bist_men),
    .a_bist_wen  (in_ram1_bist_wen),
    .a_bist_ren  (in_ram1_bist_ren),
    .a_bist_addr (in_ram1_bist_addr),
    .a_bist_din  (in_ram1_bist_din),
    .a_dout      (in_ram1_dout),
    .b_bist_men  (),
    .b_bist_wen  (),
    .b_bist_ren  (),
    .b_bist_addr (),
    .b_bist_din  (),
    .b_dout      (32'b0)
  );

  sse_sram_sp_256x64 u_taper_ram (
    .clk       (clk),
    .men       (taper_ram_men),
    .wen       (taper_ram_wen),
    .ren       (taper_ram_ren),
    .addr      (taper_ram_addr),
    .din       (taper_ram_din),
    .dout      (taper_ram_dout),
    .bist_en   (taper_ram_bist_en),
    .bist_men  (taper_ram_bist_men),
    .bist_wen  (taper_ram_bist_wen),
    .bist_ren  (taper_ram_bist_ren),
    .bist_addr (taper_ram_bist_addr),
    .bist_din  (taper_ram_bist_din)
  );

  sse_mbist_collar #(
    .WIDTH    (64),
    .TWO_PORT (1'b0)
  ) u_collar_taper_ram (
    .clk         (clk),
    .rst_n       (rst_n_clk),
    .test_enable (scan_en),
    .bist_en_in  (bist_en),
    .op_men      (bist_op_men),
    .op_write    (bist_op_write),
    .op_read     (bist_op_read),
    .op_addr     (bist_op_addr),
    .op_data     (bist_op_data),
    .clear       (bist_clear),
    .fail        (collar_fail[2]),
    .bist_en     (taper_ram_bist_en),
    .a_bist_men  (taper_ram_bist_men),
    .a_bist_wen  (taper_ram_bist_wen),
    .a_bist_ren  (taper_ram_bist_ren),
    .a_bist_addr (taper_ram_bist_addr),
    .a_bist_din  (taper_ram_bist_din),
    .a_dout      (taper_ram_dout),
    .b_bist_men  (),
    .b_bist_wen  (),
    .b_bist_ren  (),
    .b_bist_addr (),
    .b_bist_din  (),
    .b_dout      (64'b0)
  );

  sse_sram_dp_256x32 u_fft_dl0 (
    .clk         (clk),
    .a_men       (fft_dl0_a_men),
    .a_wen       (fft_dl0_a_wen),
    .a_ren       (fft_dl0_a_ren),
    .a_addr      (fft_dl0_a_addr),
    .a_din       (fft_dl0_a_din),
    .a_dout      (fft_dl0_a_dout),
    .b_men       (fft_dl0_b_men),
    .b_wen       (fft_dl0_b_wen),
    .b_ren       (fft_dl0_b_ren),
    .b_addr      (fft_dl0_b_addr),
    .b_din       (fft_dl0_b_din),
    .b_dout      (fft_dl0_b_dout),
    .bist_en     (fft_dl0_bist_en),
    .a_bist_men  (fft_dl0_a_bist_men),
    .a_bist_wen  (fft_dl0_a_bist_wen),
    .a_bist_ren  (fft_dl0_a_bist_ren),
    .a_bist_addr (fft_dl0_a_bist_addr),
    .a_bist_din  (fft_dl0_a_bist_din),
    .b_bist_men  (fft_dl0_b_bist_men),
    .b_bist_wen  (fft_dl0_b_bist_wen),
    .b_bist_ren  (fft_dl0_b_bist_ren),
    .b_bist_addr (fft_dl0_b_bist_addr),
    .b_bist_din  (fft_dl0_b_bist_din)
  );

  sse_mbist_collar #(
    .WIDTH    (32),
    .TWO_PORT (1'b1)
  ) u_collar_fft_dl0 (
    .clk         (clk),
    .rst_n       (rst_n_clk),
    .test_enable (scan_en),
    .bist_en_in  (bist_en),
    .op_men      (bist_op_men),
    .op_write    (bist_op_write),
    .op_read     (bist_op_read),
    .op_addr     (bist_op_addr),
    .op_data     (bist_op_data),
    .clear       (bist_clear),
    .fail        (collar_fail[3]),
    .bist_en     (fft_dl0_bist_en),
    .a_bist_men  (fft_dl0_a_bist_men),
    .a_bist_wen  (fft_dl0_a_bist_wen),
    .a_bist_ren  (fft_dl0_a_bist_ren),
    .a_bist_addr (fft_dl0_a_bist_addr),
    .a_bist_din  (fft_dl0_a_bist_din),
    .a_dout      (fft_dl0_a_dout),
    .b_bist_men  (fft_dl0_b_bist_men),
    .b_bist_wen  (fft_dl0_b_bist_wen),
    .b_bist_ren  (fft_dl0_b_bist_ren),
    .b_bist_addr (fft_dl0_b_bist_addr),
    .b_bist_din  (fft_dl0_b_bist_din),
    .b_dout      (fft_dl0_b_dout)
  );

  sse_sram_dp_256x32 u_fft_dl1 (
    .clk         (clk),
    .a_men       (fft_dl1_a_men),
    .a_wen       (fft_dl1_a_wen),
    .a_ren       (fft_dl1_a_ren),
    .a_addr      (fft_dl1_a_addr),
    .a_din       (fft_dl1_a_din),
    .a_dout      (fft_dl1_a_dout),
    .b_men       (fft_dl1_b_men),
    .b_wen       (fft_dl1_b_wen),
    .b_ren       (fft_dl1_b_ren),
    .b_addr      (fft_dl1_b_addr),
    .b_din       (fft_dl1_b_din),
    .b_dout      (fft_dl1_b_dout),
    .bist_en     (fft_dl1_bist_en),
    .a_bist_men  (fft_dl1_a_bist_men),
    .a_bist_wen  (fft_dl1_a_bist_wen),
    .a_bist_ren  (fft_dl1_a_bist_ren),
    .a_bist_addr (fft_dl1_a_bist_addr),
    .a_bist_din  (fft_dl1_a_bist_din),
    .b_bist_men  (fft_dl1_b_bist_men),
    .b_bist_wen  (fft_dl1_b_bist_wen),
    .b_bist_ren  (fft_dl1_b_bist_ren),
    .b_bist_addr (fft_dl1_b_bist_addr),
    .b_bist_din  (fft_dl1_b_bist_din)
  );

  sse_mbist_collar #(
    .WIDTH    (32),
    .TWO_PORT (1'b1)
  ) u_collar_fft_dl1 (
    .clk         (clk),
    .rst_n       (rst_n_clk),
    .test_enable (scan_en),
    .bist_en_in  (bist_en),
    .op_men      (bist_op_men),
    .op_write    (bist_op_write),
    .op_read     (bist_op_read),
    .op_addr     (bist_op_addr),
    .op_data     (bist_op_data),
    .clear       (bist_clear),
    .fail        (collar_fail[4]),
    .bist_en     (fft_dl1_bist_en),
    .a_bist_men  (fft_dl1_a_bist_men),
    .a_bist_wen  (fft_dl1_a_bist_wen),
    .a_bist_ren  (fft_dl1_a_bist_ren),
    .a_bist_addr (fft_dl1_a_bist_addr),
    .a_bist_din  (fft_dl1_a_bist_din),
    .a_dout      (fft_dl1_a_dout),
    .b_bist_men  (fft_dl1_b_bist_men),
    .b_bist_wen  (fft_dl1_b_bist_wen),
    .b_bist_ren  (fft_dl1_b_bist_ren),
    .b_bist_addr (fft_dl1_b_bist_addr),
    .b_bist_din  (fft_dl1_b_bist_din),
    .b_dout      (fft_dl1_b_dout)
  );

  sse_sram_sp_256x32 u_eig_ram_0_0 (
    .clk       (clk),
    .men       (eig_ram_men[0][0]),
    .wen       (eig_ram_wen[0][0]),
    .ren       (eig_ram_ren[0][0]),
    .addr      (eig_ram_addr[0][0]),
    .din       (eig_ram_din[0][0]),
    .dout      (eig_ram_dout[0][0]),
    .bist_en   (eig_ram_0_0_bist_en),
    .bist_men  (eig_ram_0_0_bist_men),
    .bist_wen  (eig_ram_0_0_bist_wen),
    .bist_ren  (eig_ram_0_0_bist_ren),
    .bist_addr (eig_ram_0_0_bist_addr),
    .bist_din  (eig_ram_0_0_bist_din)
  );

  sse_mbist_collar #(
    .WIDTH    (32),
    .TWO_PORT (1'b0)
  ) u_collar_eig_ram_0_0 (
    .clk         (clk),
    .rst_n       (rst_n_clk),
    .test_enable (scan_en),
    .bist_en_in  (bist_en),
    .op_men      (bist_op_men),
    .op_write    (bist_op_write),
    .op_read     (bist_op_read),
    .op_addr     (bist_op_addr),
    .op_data     (bist_op_data),
    .clear       (bist_clear),
    .fail        (collar_fail[5]),
    .bist_en     (eig_ram_0_0_bist_en),
    .a_bist_men  (eig_ram_0_0_bist_men),
    .a_bist_wen  (eig_ram_0_0_bist_wen),
    .a_bist_ren  (eig_ram_0_0_bist_ren),
    .a_bist_addr (eig_ram_0_0_bist_addr),
    .a_bist_din  (eig_ram_0_0_bist_din),
    .a_dout      (eig_ram_dout[0][0]),
    .b_bist_men  (),
    .b_bist_wen  (),
    .b_bist_ren  (),
    .b_bist_addr (),
    .b_bist_din  (),
    .b_dout      (32'b0)
  );

  sse_sram_sp_256x32 u_eig_ram_0_1 (
    .clk       (clk),
    .men       (eig_ram_men[0][1]),
    .wen       (eig_ram_wen[0][1]),
    .ren       (eig_ram_ren[0][1]),
    .addr      (eig_ram_addr[0][1]),
    .din       (eig_ram_din[0][1]),
    .dout      (eig_ram_dout[0][1]),
    .bist_en   (eig_ram_0_1_bist_en),
    .bist_men  (eig_ram_0_1_bist_men),
    .bist_wen  (eig_ram_0_1_bist_wen),
    .bist_ren  (eig_ram_0_1_bist_ren),
    .bist_addr (eig_ram_0_1_bist_addr),
    .bist_din  (eig_ram_0_1_bist_din)
  );

  sse_mbist_collar #(
    .WIDTH    (32),
    .TWO_PORT (1'b0)
  ) u_collar_eig_ram_0_1 (
    .clk         (clk),
    .rst_n       (rst_n_clk),
    .test_enable (scan_en),
    .bist_en_in  (bist_en),
    .op_men      (bist_op_men),
    .op_write    (bist_op_write),
    .op_read     (bist_op_read),
    .op_addr     (bist_op_addr),
    .op_data     (bist_op_data),
    .clear       (bist_clear),
    .fail        (collar_fail[6]),
    .bist_en     (eig_ram_0_1_bist_en),
    .a_bist_men  (eig_ram_0_1_bist_men),
    .a_bist_wen  (eig_ram_0_1_bist_wen),
    .a_bist_ren  (eig_ram_0_1_bist_ren),
    .a_bist_addr (eig_ram_0_1_bist_addr),
    .a_bist_din  (eig_ram_0_1_bist_din),
    .a_dout      (eig_ram_dout[0][1]),
    .b_bist_men  (),
    .b_bist_wen  (),
    .b_bist_ren  (),
    .b_bist_addr (),
    .b_bist_din  (),
    .b_dout      (32'b0)
  );

  sse_sram_sp_256x32 u_eig_ram_0_2 (
    .clk       (clk),
    .men       (eig_ram_men[0][2]),
    .wen       (eig_ram_wen[0][2]),
    .ren       (eig_ram_ren[0][2]),
    .addr      (eig_ram_addr[0][2]),
    .din       (eig_ram_din[0][2]),
    .dout      (eig_ram_dout[0][2]),
    .bist_en   (eig_ram_0_2_bist_en),
    .bist_men  (eig_ram_0_2_bist_men),
    .bist_wen  (eig_ram_0_2_bist_wen),
    .bist_ren  (eig_ram_0_2_bist_ren),
    .bist_addr (eig_ram_0_2_bist_addr),
    .bist_din  (eig_ram_0_2_bist_din)
  );

  sse_mbist_collar #(
    .WIDTH    (32),
    .TWO_PORT (1'b0)
  ) u_collar_eig_ram_0_2 (
    .clk         (clk),
    .rst_n       (rst_n_clk),
    .test_enable (scan_en),
    .bist_en_in  (bist_en),
    .op_men      (bist_op_men),
    .op_write    (bist_op_write),
    .op_read     (bist_op_read),
    .op_addr     (bist_op_addr),
    .op_data     (bist_op_data),
    .clear       (bist_clear),
    .fail        (collar_fail[7]),
    .bist_en     (eig_ram_0_2_bist_en),
    .a_bist_men  (eig_ram_0_2_bist_men),
    .a_bist_wen  (eig_ram_0_2_bist_wen),
    .a_bist_ren  (eig_ram_0_2_bist_ren),
    .a_bist_addr (eig_ram_0_2_bist_addr),
    .a_bist_din  (eig_ram_0_2_bist_din),
    .a_dout      (eig_ram_dout[0][2]),
    .b_bist_men  (),
    .b_bist_wen  (),
    .b_bist_ren  (),
    .b_bist_addr (),
    .b_bist_din  (),
    .b_dout      (32'b0)
  );

  sse_sram_sp_256x32 u_eig_ram_0_3 (
    .clk       (clk),
    .men       (eig_ram_men[0][3]),
    .wen       (eig_ram_wen[0][3]),
    .ren       (eig_ram_ren[0][3]),
    .addr      (eig_ram_addr[0][3]),
    .din       (eig_ram_din[0][3]),
    .dout      (eig_ram_dout[0][3]),
    .bist_en   (eig_ram_0_3_bist_en),
    .bist_men  (eig_ram_0_3_bist_men),
    .bist_wen  (eig_ram_0_3_bist_wen),
    .bist_ren  (eig_ram_0_3_bist_ren),
    .bist_addr (eig_ram_0_3_bist_addr),
    .bist_din  (eig_ram_0_3_bist_din)
  );

  sse_mbist_collar #(
    .WIDTH    (32),
    .TWO_PORT (1'b0)
  ) u_collar_eig_ram_0_3 (
    .clk         (clk),
    .rst_n       (rst_n_clk),
    .test_enable (scan_en),
    .bist_en_in  (bist_en),
    .op_men      (bist_op_men),
    .op_write    (bist_op_write),
    .op_read     (bist_op_read),
    .op_addr     (bist_op_addr),
    .op_data     (bist_op_data),
    .clear       (bist_clear),
    .fail        (collar_fail[8]),
    .bist_en     (eig_ram_0_3_bist_en),
    .a_bist_men  (eig_ram_0_3_bist_men),
    .a_bist_wen  (eig_ram_0_3_bist_wen),
    .a_bist_ren  (eig_ram_0_3_bist_ren),
    .a_bist_addr (eig_ram_0_3_bist_addr),
    .a_bist_din  (eig_ram_0_3_bist_din),
    .a_dout      (eig_ram_dout[0][3]),
    .b_bist_men  (),
    .b_bist_wen  (),
    .b_bist_ren  (),
    .b_bist_addr (),
    .b_bist_din  (),
    .b_dout      (32'b0)
  );

  sse_sram_sp_256x32 u_eig_ram_1_0 (
    .clk       (clk),
    .men       (eig_ram_men[1][0]),
    .wen       (eig_ram_wen[1][0]),
    .ren       (eig_ram_ren[1][0]),
    .addr      (eig_ram_addr[1][0]),
    .din       (eig_ram_din[1][0]),
    .dout      (eig_ram_dout[1][0]),
    .bist_en   (eig_ram_1_0_bist_en),
    .bist_men  (eig_ram_1_0_bist_men),
    .bist_wen  (eig_ram_1_0_bist_wen),
    .bist_ren  (eig_ram_1_0_bist_ren),
    .bist_addr (eig_ram_1_0_bist_addr),
    .bist_din  (eig_ram_1_0_bist_din)
  );

  sse_mbist_collar #(
    .WIDTH    (32),
    .TWO_PORT (1'b0)
  ) u_collar_eig_ram_1_0 (
    .clk         (clk),
    .rst_n       (rst_n_clk),
    .test_enable (scan_en),
    .bist_en_in  (bist_en),
    .op_men      (bist_op_men),
    .op_write    (bist_op_write),
    .op_read     (bist_op_read),
    .op_addr     (bist_op_addr),
    .op_data     (bist_op_data),
    .clear       (bist_clear),
    .fail        (collar_fail[9]),
    .bist_en     (eig_ram_1_0_bist_en),
    .a_bist_men  (eig_ram_1_0_bist_men),
    .a_bist_wen  (eig_ram_1_0_bist_wen),
    .a_bist_ren  (eig_ram_1_0_bist_ren),
    .a_bist_addr (eig_ram_1_0_bist_addr),
    .a_bist_din  (eig_ram_1_0_bist_din),
    .a_dout      (eig_ram_dout[1][0]),
    .b_bist_men  (),
    .b_bist_wen  (),
    .b_bist_ren  (),
    .b_bist_addr (),
    .b_bist_din  (),
    .b_dout      (32'b0)
  );

  sse_sram_sp_256x32 u_eig_ram_1_1 (
    .clk       (clk),
    .men       (eig_ram_men[1][1]),
    .wen       (eig_ram_wen[1][1]),
    .ren       (eig_ram_ren[1][1]),
    .addr      (eig_ram_addr[1][1]),
    .din       (eig_ram_din[1][1]),
    .dout      (eig_ram_dout[1][1]),
    .bist_en   (eig_ram_1_1_bist_en),
    .bist_men  (eig_ram_1_1_bist_men),
    .bist_wen  (eig_ram_1_1_bist_wen),
    .bist_ren  (eig_ram_1_1_bist_ren),
    .bist_addr (eig_ram_1_1_bist_addr),
    .bist_din  (eig_ram_1_1_bist_din)
  );

  sse_mbist_collar #(
    .WIDTH    (32),
    .TWO_PORT (1'b0)
  ) u_collar_eig_ram_1_1 (
    .clk         (clk),
    .rst_n       (rst_n_clk),
    .test_enable (scan_en),
    .bist_en_in  (bist_en),
    .op_men      (bist_op_men),
    .op_write    (bist_op_write),
    .op_read     (bist_op_read),
    .op_addr     (bist_op_addr),
    .op_data     (bist_op_data),
    .clear       (bist_clear),
    .fail        (collar_fail[10]),
    .bist_en     (eig_ram_1_1_bist_en),
    .a_bist_men  (eig_ram_1_1_bist_men),
    .a_bist_wen  (eig_ram_1_1_bist_wen),
    .a_bist_ren  (eig_ram_1_1_bist_ren),
    .a_bist_addr (eig_ram_1_1_bist_addr),
    .a_bist_din  (eig_ram_1_1_bist_din),
    .a_dout      (eig_ram_dout[1][1]),
    .b_bist_men  (),
    .b_bist_wen  (),
    .b_bist_ren  (),
    .b_bist_addr (),
    .b_bist_din  (),
    .b_dout      (32'b0)
  );

  sse_sram_sp_256x32 u_eig_ram_1_2 (
    .clk       (clk),
    .men       (eig_ram_men[1][2]),
    .wen       (eig_ram_wen[1][2]),
    .ren       (eig_ram_ren[1][2]),
    .addr      (eig_ram_addr[1][2]),
    .din       (eig_ram_din[1][2]),
    .dout      (eig_ram_dout[1][2]),
    .bist_en   (eig_ram_1_2_bist_en),
    .bist_men  (eig_ram_1_2_bist_men),
    .bist_wen  (eig_ram_1_2_bist_wen),
    .bist_ren  (eig_ram_1_2_bist_ren),
    .bist_addr (eig_ram_1_2_bist_addr),
    .bist_din  (eig_ram_1_2_bist_din)
  );

  sse_mbist_collar #(
    .WIDTH    (32),
    .TWO_PORT (1'b0)
  ) u_collar_eig_ram_1_2 (
    .clk         (clk),
    .rst_n       (rst_n_clk),
    .test_enable (scan_en),
    .bist_en_in  (bist_en),
    .op_men      (bist_op_men),
    .op_write    (bist_op_write),
    .op_read     (bist_op_read),
    .op_addr     (bist_op_addr),
    .op_data     (bist_op_data),
    .clear       (bist_clear),
    .fail        (collar_fail[11]),
    .bist_en     (eig_ram_1_2_bist_en),
    .a_bist_men  (eig_ram_1_2_bist_men),
    .a_bist_wen  (eig_ram_1_2_bist_wen),
    .a_bist_ren  (eig_ram_1_2_bist_ren),
    .a_bist_addr (eig_ram_1_2_bist_addr),
    .a_bist_din  (eig_ram_1_2_bist_din),
    .a_dout      (eig_ram_dout[1][2]),
    .b_bist_men  (),
    .b_bist_wen  (),
    .b_bist_ren  (),
    .b_bist_addr (),
    .b_bist_din  (),
    .b_dout      (32'b0)
  );

  sse_sram_sp_256x32 u_eig_ram_1_3 (
    .clk       (clk),
    .men       (eig_ram_men[1][3]),
    .wen       (eig_ram_wen[1][3]),
    .ren       (eig_ram_ren[1][3]),
    .addr      (eig_ram_addr[1][3]),
    .din       (eig_ram_din[1][3]),
    .dout      (eig_ram_dout[1][3]),
    .bist_en   (eig_ram_1_3_bist_en),
    .bist_men  (eig_ram_1_3_bist_men),
    .bist_wen  (eig_ram_1_3_bist_wen),
    .bist_ren  (eig_ram_1_3_bist_ren),
    .bist_addr (eig_ram_1_3_bist_addr),
    .bist_din  (eig_ram_1_3_bist_din)
  );

  sse_mbist_collar #(
    .WIDTH    (32),
    .TWO_PORT (1'b0)
  ) u_collar_eig_ram_1_3 (
    .clk         (clk),
    .rst_n       (rst_n_clk),
    .test_enable (scan_en),
    .bist_en_in  (bist_en),
    .op_men      (bist_op_men),
    .op_write    (bist_op_write),
    .op_read     (bist_op_read),
    .op_addr     (bist_op_addr),
    .op_data     (bist_op_data),
    .clear       (bist_clear),
    .fail        (collar_fail[12]),
    .bist_en     (eig_ram_1_3_bist_en),
    .a_bist_men  (eig_ram_1_3_bist_men),
    .a_bist_wen  (eig_ram_1_3_bist_wen),
    .a_bist_ren  (eig_ram_1_3_bist_ren),
    .a_bist_addr (eig_ram_1_3_bist_addr),
    .a_bist_din  (eig_ram_1_3_bist_din),
    .a_dout      (eig_ram_dout[1][3]),
    .b_bist_men  (),
    .b_bist_wen  (),
    .b_bist_ren  (),
    .b_bist_addr (),
    .b_bist_din  (),
    .b_dout      (32'b0)
  );

  sse_sram_sp_256x32 u_avg_ram (
    .clk       (clk),
    .men       (avg_ram_men),
    .wen       (avg_ram_wen),
    .ren       (avg_ram_ren),
    .addr      (avg_ram_addr),
    .din       (avg_ram_din),
    .dout      (avg_ram_dout),
    .bist_en   (avg_ram_bist_en),
    .bist_men  (avg_ram_bist_men),
    .bist_wen  (avg_ram_bist_wen),
    .bist_ren  (avg_ram_bist_ren),
    .bist_addr (avg_ram_bist_addr),
    .bist_din  (avg_ram_bist_din)
  );

  sse_mbist_collar #(
    .WIDTH    (32),
    .TWO_PORT (1'b0)
  ) u_collar_avg_ram (
    .clk         (clk),
    .rst_n       (rst_n_clk),
    .test_enable (scan_en),
    .bist_en_in  (bist_en),
    .op_men      (bist_op_men),
    .op_write    (bist_op_write),
    .op_read     (bist_op_read),
    .op_addr     (bist_op_addr),
    .op_data     (bist_op_data),
    .clear       (bist_clear),
    .fail        (collar_fail[13]),
    .bist_en     (avg_ram_bist_en),
    .a_bist_men  (avg_ram_bist_men),
    .a_bist_wen  (avg_ram_bist_wen),
    .a_bist_ren  (avg_ram_bist_ren),
    .a_bist_addr (avg_ram_bist_addr),
    .a_bist_din  (avg_ram_bist_din),
    .a_dout      (avg_ram_dout),
    .b_bist_men  (),
    .b_bist_wen  (),
    .b_bist_ren  (),
    .b_bist_addr (),
    .b_bist_din  (),
    .b_dout      (32'b0)
  );

  sse_sram_sp_256x16 u_thr_ram (
    .clk       (clk),
    .men       (thr_ram_men),
    .wen       (thr_ram_wen),
    .ren       (thr_ram_ren),
    .addr      (thr_ram_addr),
    .din       (thr_ram_din),
    .dout      (thr_ram_dout),
    .bist_en   (thr_ram_bist_en),
    .bist_men  (thr_ram_bist_men),
    .bist_wen  (thr_ram_bist_wen),
    .bist_ren  (thr_ram_bist_ren),
    .bist_addr (thr_ram_bist_addr),
    .bist_din  (thr_ram_bist_din)
  );

  sse_mbist_collar #(
    .WIDTH    (16),
    .TWO_PORT (1'b0)
  ) u_collar_thr_ram (
    .clk         (clk),
    .rst_n       (rst_n_clk),
    .test_enable (scan_en),
    .bist_en_in  (bist_en),
    .op_men      (bist_op_men),
    .op_write    (bist_op_write),
    .op_read     (bist_op_read),
    .op_addr     (bist_op_addr),
    .op_data     (bist_op_data),
    .clear       (bist_clear),
    .fail        (collar_fail[14]),
    .bist_en     (thr_ram_bist_en),
    .a_bist_men  (thr_ram_bist_men),
    .a_bist_wen  (thr_ram_bist_wen),
    .a_bist_ren  (thr_ram_bist_ren),
    .a_bist_addr (thr_ram_bist_addr),
    .a_bist_din  (thr_ram_bist_din),
    .a_dout      (thr_ram_dout),
    .b_bist_men  (),
    .b_bist_wen  (),
    .b_bist_ren  (),
    .b_bist_addr (),
    .b_bist_din  (),
    .b_dout      (16'b0)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Scan outputs until the chains are stitched
  assign scan_out = '0;

endmodule
