// MBIST through the TAP

`timescale 1ns / 1ps

module netlist_mbist_tb;

  localparam realtime CLK_HALF = 3.3333;
  localparam int      LIMIT_CYCLES = 5000;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         tck = 1'b0;
  logic         rst_n = 1'b0;
  logic         preset_n = 1'b0;
  logic         trst_n = 1'b0;
  logic         tap_tms = 1'b1;
  logic         tap_tdi = 1'b0;
  logic         tap_tdo;
  logic         smp_ready;
  logic         cap_out_valid;
  logic [127:0] cap_out_data;
  logic         rpt_valid;
  logic [31:0]  rpt_data;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [7:0]   scan_out;

  sse dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .smp_valid     (1'b0),
    .smp_ready     (smp_ready),
    .smp_start     (1'b0),
    .smp_data      (24'h0),
    .cap_in_valid  (1'b0),
    .cap_in_data   (128'h0),
    .cap_out_valid (cap_out_valid),
    .cap_out_data  (cap_out_data),
    .rpt_valid     (rpt_valid),
    .rpt_ready     (1'b1),
    .rpt_data      (rpt_data),
    .pclk          (pclk),
    .preset_n      (preset_n),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'h0),
    .apb_pwdata    (32'h0),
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

  int    errors = 0;
  string fault_macro = "";

  `include "tap_master.svh"

  // Macros in the order of their FAIL bits, bit 1 first
  localparam string MACROS [1:15] = '{
    "u_in_ram0", "u_in_ram1", "u_taper_ram", "u_fft_dl0", "u_fft_dl1",
    "u_eig_ram_0_0", "u_eig_ram_0_1", "u_eig_ram_0_2", "u_eig_ram_0_3",
    "u_eig_ram_1_0", "u_eig_ram_1_1", "u_eig_ram_1_2", "u_eig_ram_1_3",
    "u_avg_ram", "u_thr_ram"
  };

  function automatic int fail_bit_of(string macro);
    for (int bit_index = 1; bit_index <= 15; bit_index++) begin
      if (MACROS[bit_index] == macro) begin
        return bit_index;
      end
    end
    return 0;
  endfunction

  // The march ends on a read of zeros, so every word of a good macro must hold 0
  int words_left = 0;

  task automatic check_cleared(string macro, int address, logic [63:0] word);
    if (macro == fault_macro) begin
      return;
    end
    if (word !== '0) begin
      if (words_left < 10) begin
        $display("mbist: %s word %0d holds %h after the run", macro, address, word);
      end
      words_left++;
    end
  endtask

  task automatic check_macros_cleared();
    for (int address = 0; address < 256; address++) begin
      check_cleared("u_in_ram0", address, dut.\u_in_ram0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address]);
      check_cleared("u_in_ram1", address, dut.\u_in_ram1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address]);
      check_cleared("u_taper_ram", address, dut.\u_taper_ram.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address]);
      check_cleared("u_fft_dl0", address, dut.\u_fft_dl0.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[address]);
      check_cleared("u_fft_dl1", address, dut.\u_fft_dl1.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[address]);
      check_cleared("u_eig_ram_0_0", address, dut.\u_eig_ram_0_0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address]);
      check_cleared("u_eig_ram_0_1", address, dut.\u_eig_ram_0_1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address]);
      check_cleared("u_eig_ram_0_2", address, dut.\u_eig_ram_0_2.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address]);
      check_cleared("u_eig_ram_0_3", address, dut.\u_eig_ram_0_3.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address]);
      check_cleared("u_eig_ram_1_0", address, dut.\u_eig_ram_1_0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address]);
      check_cleared("u_eig_ram_1_1", address, dut.\u_eig_ram_1_1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address]);
      check_cleared("u_eig_ram_1_2", address, dut.\u_eig_ram_1_2.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address]);
      check_cleared("u_eig_ram_1_3", address, dut.\u_eig_ram_1_3.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address]);
      check_cleared("u_avg_ram", address, dut.\u_avg_ram.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address]);
      check_cleared("u_thr_ram", address, dut.\u_thr_ram.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address]);
    end
  endtask

  initial begin
    tap_bits_t   captured;
    tap_bits_t   status;
    logic [15:1] expected_fail;
    longint      start_cycle;
    longint      taken;
    longint      last_busy;
    int          polls;

    // Name the macro whose model is faulty in this run
    void'($value$plusargs("fault=%s", fault_macro));
    expected_fail = '0;
    if (fault_macro != "") begin
      if (fail_bit_of(fault_macro) == 0) begin
        $fatal(1, "mbist: no macro %s", fault_macro);
      end
      expected_fail[fail_bit_of(fault_macro)] = 1'b1;
      $display("mbist: %s has a stuck cell, FAIL bit %0d expected", fault_macro, fail_bit_of(fault_macro));
    end

    // Leave the three resets
    #100.0;
    preset_n = 1'b1;
    trst_n = 1'b1;
    #20.0;
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    tap_reset();
    tap_check_idcode();

    // Shift through BYPASS, by its own code and by an unused one
    tap_check_bypass(IR_BYPASS);
    tap_check_bypass(4'b0000);

    // Write START through MBIST_CTRL
    tap_instruction(IR_MBIST_CTRL);
    tap_scan(1'b0, 1, 32'h1, captured);
    start_cycle = tap_update_cycle;
    $display("mbist: START written at clk cycle %0d, captured START %b", start_cycle, captured[0]);
    if (captured[0] !== 1'b0) begin
      $error("mbist: MBIST_CTRL captured START %b after trst_n, expected 0", captured[0]);
      errors++;
    end

    // Poll MBIST_STATUS until DONE
    tap_instruction(IR_MBIST_STATUS);
    polls = 0;
    last_busy = 0;
    do begin
      if (polls > 0) begin
        last_busy = tap_capture_cycle - start_cycle;
      end
      tap_scan(1'b0, 17, 32'h0, status);
      polls++;
      if (polls == 1) begin
        $display("mbist: first poll at clk cycle %0d reads %05h", tap_capture_cycle - start_cycle,
                 status[16:0]);
        if (status[16] !== 1'b1 || status[0] !== 1'b0) begin
          $error("mbist: first poll reads %05h, expected BUSY 1 and DONE 0", status[16:0]);
          errors++;
        end
      end
    end while (status[0] !== 1'b1 && tap_capture_cycle - start_cycle < 2 * LIMIT_CYCLES);
    taken = tap_capture_cycle - start_cycle;

    // Check the time, BUSY and every FAIL bit
    $display("mbist: DONE read %0d clk cycles after the START update, not yet at %0d, %0d polls, status %05h",
             taken, last_busy, polls, status[16:0]);
    $display("mbist: FAIL bits %015b (bit 15 to 1)", status[15:1]);
    if (status[0] !== 1'b1 || taken > LIMIT_CYCLES) begin
      $error("mbist: DONE not read within %0d clk cycles", LIMIT_CYCLES);
      errors++;
    end
    if (status[16] !== 1'b0) begin
      $error("mbist: BUSY still set with DONE");
      errors++;
    end
    for (int bit_index = 1; bit_index <= 15; bit_index++) begin
      if (status[bit_index] !== expected_fail[bit_index]) begin
        $error("mbist: FAIL bit %0d reads %b, expected %b", bit_index, status[bit_index],
               expected_fail[bit_index]);
        errors++;
      end
    end

    // Check that the march reached every word
    check_macros_cleared();
    $display("mbist: %0d words not cleared by the march%s", words_left,
             fault_macro != "" ? {" (", fault_macro, " not checked)"} : "");
    if (words_left != 0) begin
      errors++;
    end

    // List every macro's result
    for (int bit_index = 1; bit_index <= 15; bit_index++) begin
      string name;

      name = MACROS[bit_index];
      while (name.len() < 13) begin
        name = {name, " "};
      end
      $display("mbist: %s FAIL bit %2d = %b  %s%s", name, bit_index, status[bit_index],
               status[bit_index] === 1'b0 ? "pass" : "fail",
               status[bit_index] === expected_fail[bit_index] ? "" : " (not expected)");
    end

    if (errors == 0) begin
      $display("MBIST PASS");
    end else begin
      $error("MBIST FAIL, %0d checks failed", errors);
    end
    $finish;
  end

endmodule
