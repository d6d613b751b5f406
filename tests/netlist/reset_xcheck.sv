// Unknown outputs after reset

`timescale 1ns / 1ps

module netlist_xcheck_tb;

  `include "scan_chains.svh"

  localparam realtime CLK_HALF = 3.3333;
  localparam int      RUN_CYCLES = 600;
  localparam int      SHOWN_ERRORS = 10;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         tck = 1'b0;
  logic         rst_n = 1'b0;
  logic         preset_n = 1'b0;
  logic         trst_n = 1'b0;
  logic         smp_valid = 1'b0;
  logic         smp_start = 1'b0;
  logic [23:0]  smp_data = '0;
  logic         smp_ready;
  logic         cap_in_valid = 1'b0;
  logic [127:0] cap_in_data = '0;
  logic         cap_out_valid;
  logic [127:0] cap_out_data;
  logic         rpt_valid;
  logic [31:0]  rpt_data;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         tap_tms = 1'b1;
  logic         tap_tdi = 1'b0;
  logic         tap_tdo;
  logic [7:0]   scan_out;

  sse dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready),
    .smp_start     (smp_start),
    .smp_data      (smp_data),
    .cap_in_valid  (cap_in_valid),
    .cap_in_data   (cap_in_data),
    .cap_out_valid (cap_out_valid),
    .cap_out_data  (cap_out_data),
    .rpt_valid     (rpt_valid),
    .rpt_ready     (1'b1),
    .rpt_data      (rpt_data),
    .pclk          (pclk),
    .preset_n      (preset_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .tck           (tck),
    .trst_n        (trst_n),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'h0),
    .scan_out      (scan_out)
  );

  // Clocks on unrelated phases
  initial begin
    #1.3;
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    #4.1;
    forever #10.0 pclk = ~pclk;
  end

  initial begin
    #7.7;
    forever #25.0 tck = ~tck;
  end

  longint clk_cycle = 0;

  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
  end

  int errors = 0;

  `include "tap_master.svh"

  // Check the outputs in the middle of every clk cycle
  int          unknown = 0;
  int          checks = 0;
  int          checks_in_reset = 0;
  logic [127:0] cap_history [2];
  int          cap_known_cycles = 0;

  task automatic report_unknown(string name, logic [127:0] value);
    if (unknown < SHOWN_ERRORS) begin
      $display("xcheck: clk cycle %0d, %s is %0h", clk_cycle, name, value);
    end
    unknown++;
  endtask

  always @(negedge clk) begin
    checks++;
    if (!rst_n) begin
      checks_in_reset++;
    end
    if ($isunknown(smp_ready)) report_unknown("smp_ready", smp_ready);
    if ($isunknown(rpt_valid)) report_unknown("rpt_valid", rpt_valid);
    if ($isunknown(cap_out_valid)) report_unknown("cap_out_valid", cap_out_valid);
    if ($isunknown(apb_pready)) report_unknown("apb_pready", apb_pready);
    if ($isunknown(apb_pslverr)) report_unknown("apb_pslverr", apb_pslverr);
    if ($isunknown(tap_tdo)) report_unknown("tap_tdo", tap_tdo);
    if ($isunknown(scan_out & ~UNRESET_CHAIN_END)) report_unknown("scan_out", scan_out);

    // Data only where the interface qualifies it
    if (rpt_valid === 1'b1 && $isunknown(rpt_data)) report_unknown("rpt_data", rpt_data);
    if (apb_pready === 1'b1 && $isunknown(apb_prdata)) report_unknown("apb_prdata", apb_prdata);
    if (cap_known_cycles >= 2 && cap_out_data !== cap_history[1]) begin
      report_unknown("cap_out_data", cap_out_data);
    end
  end

  // Offer capture and sample traffic from the start
  always @(posedge clk) begin
    cap_history[1] <= cap_history[0];
    cap_history[0] <= cap_in_data;
    if (!$isunknown(cap_in_data)) begin
      cap_known_cycles <= cap_known_cycles + 1;
    end
    #0.5;
    cap_in_valid <= 1'($urandom);
    cap_in_data <= {$urandom, $urandom, $urandom, $urandom};
    smp_valid <= 1'($urandom);
    smp_start <= 1'($urandom);
    smp_data <= 24'($urandom);
  end

  // APB transfer
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int   waits = 0;
    logic ended;

    @(posedge pclk);
    #1.0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1.0;
    apb_penable = 1'b1;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 100);
    read_data = apb_prdata;
    error = apb_pslverr;
    ended = apb_pready;
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (ended !== 1'b1) begin
      $error("xcheck: APB access to %03h did not end", address);
      errors++;
    end
  endtask

  task automatic apb_expect(bit write, logic [11:0] address, logic [31:0] data,
                            logic [31:0] expected, logic expected_error);
    logic [31:0] read_data;
    logic error;

    apb_access(write, address, data, read_data, error);
    $display("xcheck: APB %s %03h, data %08h, pslverr %b", write ? "write" : "read", address,
             write ? data : read_data, error);
    if (error !== expected_error || (!write && read_data !== expected)) begin
      $error("xcheck: APB %03h gave %08h with pslverr %b, expected %08h with %b", address,
             read_data, error, expected, expected_error);
      errors++;
    end
  endtask

  initial begin
    // Leave the resets one at a time
    $display("xcheck: all three resets asserted from time 0");
    #100.0;
    preset_n = 1'b1;
    $display("xcheck: preset_n released at %0.1f ns", $realtime);
    #50.0;
    trst_n = 1'b1;
    $display("xcheck: trst_n released at %0.1f ns", $realtime);
    #50.0;
    rst_n = 1'b1;
    $display("xcheck: rst_n released at %0.1f ns, clk cycle %0d", $realtime, clk_cycle);
    repeat (20) @(posedge clk);

    // Read and write through APB and the TAP
    apb_expect(1'b0, 12'h000, 32'h0, 32'h5353_0101, 1'b0);
    apb_expect(1'b0, 12'h004, 32'h0, 32'h0000_0000, 1'b0);
    apb_expect(1'b0, 12'h008, 32'h0, 32'h0000_000A, 1'b0);
    apb_expect(1'b1, 12'h00C, 32'h0004_5A5A, 32'h0, 1'b0);
    apb_expect(1'b0, 12'h00C, 32'h0, 32'h0004_5A5A, 1'b0);
    apb_expect(1'b0, 12'h060, 32'h0, 32'h0, 1'b1);
    tap_reset();
    tap_check_idcode();

    // Run on to the end
    while (clk_cycle < RUN_CYCLES) begin
      @(posedge clk);
    end
    $display("xcheck: %0d clk cycles, outputs checked %0d times (%0d in reset), %0d unknown values",
             clk_cycle, checks, checks_in_reset, unknown);
    $display("xcheck: scan_out reads %b, bits %b may be unknown because their chains end on a flop without reset",
             scan_out, UNRESET_CHAIN_END);
    if (unknown != 0) begin
      errors++;
    end

    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL, %0d checks failed", errors);
    end
    $finish;
  end

endmodule
