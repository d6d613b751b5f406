// Scan shift through every chain

`timescale 1ns / 1ps

module netlist_scan_tb;

  `include "scan_chains.svh"

  localparam realtime HALF_PERIOD = 20.0;
  localparam int      FLUSH_CYCLES = MAX_FLOPS + 256;
  localparam int      PATTERN_CYCLES = MAX_FLOPS + 64;
  localparam int      PROBE_ROUNDS = 32;
  localparam int      SHOWN_ERRORS = 10;

  logic         shift_clock = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         smp_ready;
  logic         cap_out_valid;
  logic [127:0] cap_out_data;
  logic         rpt_valid;
  logic [31:0]  rpt_data;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         tap_tdo;

  // clk and pclk share one shift clock, the TAP idles in Test-Logic-Reset
  sse dut (
    .clk           (shift_clock),
    .rst_n         (1'b1),
    .smp_valid     (1'b0),
    .smp_ready     (smp_ready),
    .smp_start     (1'b0),
    .smp_data      (24'h0),
    .cap_in_valid  (1'b0),
    .cap_in_data   (128'h0),
    .cap_out_valid (cap_out_valid),
    .cap_out_data  (cap_out_data),
    .rpt_valid     (rpt_valid),
    .rpt_ready     (1'b0),
    .rpt_data      (rpt_data),
    .pclk          (shift_clock),
    .preset_n      (1'b1),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'h0),
    .apb_pwdata    (32'h0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .tck           (1'b0),
    .trst_n        (1'b1),
    .tap_tms       (1'b1),
    .tap_tdi       (1'b0),
    .tap_tdo       (tap_tdo),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(HALF_PERIOD) shift_clock = ~shift_clock;

  bit   sent [CHAIN_COUNT][$];
  logic seen [CHAIN_COUNT][$];
  int   errors = 0;

  // Compare scan_out with the bit sent a chain length before, from cycle first on
  function automatic int compare(int chain, int delay, int first);
    int mismatches = 0;
    for (int cycle = first; cycle < seen[chain].size(); cycle++) begin
      if (seen[chain][cycle] !== sent[chain][cycle - delay]) begin
        if (mismatches < SHOWN_ERRORS) begin
          $display("  chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                   seen[chain][cycle], sent[chain][cycle - delay]);
        end
        mismatches++;
      end
    end
    return mismatches;
  endfunction

  // Find the delay that matches the random pattern from cycle first on
  function automatic int measure_delay(int chain, int first);
    for (int delay = 1; first + delay + 32 < seen[chain].size(); delay++) begin
      bit matched = 1'b1;
      for (int cycle = first + delay; cycle < seen[chain].size(); cycle++) begin
        if (seen[chain][cycle] !== sent[chain][cycle - delay]) begin
          matched = 1'b0;
          break;
        end
      end
      if (matched) begin
        return delay;
      end
    end
    return -1;
  endfunction

  function automatic logic expected_at(int chain, int position);
    return sent[chain][sent[chain].size() - position];
  endfunction

  int probe_errors = 0;
  int probes = 0;

  task automatic probe_flop(int chain, int position, logic value);
    probes++;
    if (value !== expected_at(chain, position)) begin
      if (probe_errors < SHOWN_ERRORS) begin
        $display("  chain %0d flop %0d holds %b, expected %b", chain, position, value,
                 expected_at(chain, position));
      end
      probe_errors++;
    end
  endtask

  // A lockup latch is open while its clock is low and then shows the flop before it
  task automatic probe_lockup(int chain, int position, logic value);
    probes++;
    if (value !== expected_at(chain, position)) begin
      if (probe_errors < SHOWN_ERRORS) begin
        $display("  chain %0d lockup latch after flop %0d holds %b, expected %b", chain, position,
                 value, expected_at(chain, position));
      end
      probe_errors++;
    end
  endtask

  task automatic probe_chains();
    `include "scan_probes.svh"
  endtask

  // Shift one bit into every chain, recording scan_out first. The probes wait 1 ns for the
  // lockup latches, which open on the falling edge.
  task automatic shift(logic [CHAIN_COUNT-1:0] bits, bit probe = 1'b0);
    @(negedge shift_clock);
    #1.0;
    if (probe) begin
      probe_chains();
    end
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      seen[chain].push_back(scan_out[chain]);
      sent[chain].push_back(bits[chain]);
    end
    scan_in = bits;
  endtask

  initial begin
    int flush_start;
    int pattern_start;
    int mismatches;
    int delay;

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("scan: chain %0d has %0d flops and %0d lockup latches", chain, CHAIN_FLOPS[chain],
               CHAIN_LOCKUPS[chain]);
    end

    // Flush 0011 through every chain
    repeat (4) shift('0);
    flush_start = sent[0].size();
    $display("scan: flushing 0011 for %0d cycles", FLUSH_CYCLES);
    for (int cycle = 0; cycle < FLUSH_CYCLES; cycle++) begin
      shift(cycle % 4 < 2 ? '0 : '1);
    end
    shift('0);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      mismatches = compare(chain, CHAIN_FLOPS[chain], flush_start + CHAIN_FLOPS[chain]);
      $display("scan: flush chain %0d, %0d cycles compared, %0d mismatches", chain,
               seen[chain].size() - flush_start - CHAIN_FLOPS[chain], mismatches);
      if (mismatches != 0) begin
        errors++;
      end
    end

    // Shift a random pattern of its own into each chain
    pattern_start = sent[0].size();
    $display("scan: shifting a pattern of its own into each chain for %0d cycles", PATTERN_CYCLES);
    for (int cycle = 0; cycle < PATTERN_CYCLES; cycle++) begin
      shift(CHAIN_COUNT'($urandom));
    end

    // Check every flop against its place in the chain definition. Two flops that trade places
    // hold equal bits half the time, so the check repeats over further shifts.
    for (int round = 0; round < PROBE_ROUNDS; round++) begin
      shift(CHAIN_COUNT'($urandom), 1'b1);
    end

    // Check the delay and every bit that left each chain
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      delay = measure_delay(chain, pattern_start);
      mismatches = compare(chain, CHAIN_FLOPS[chain], flush_start + CHAIN_FLOPS[chain]);
      $display("scan: pattern chain %0d, scan_out follows scan_in by %0d cycles (%0d flops), %0d mismatches",
               chain, delay, CHAIN_FLOPS[chain], mismatches);
      if (delay != CHAIN_FLOPS[chain] || mismatches != 0) begin
        errors++;
      end
      if (CHAIN_LOCKUPS[chain] > 0 && delay == CHAIN_FLOPS[chain]) begin
        $display("scan: chain %0d, its %0d lockup latches add no stage", chain, CHAIN_LOCKUPS[chain]);
      end
    end
    $display("scan: %0d chain elements probed in place after each of %0d shifts, %0d wrong",
             probes / PROBE_ROUNDS, PROBE_ROUNDS, probe_errors);
    if (probe_errors != 0) begin
      errors++;
    end

    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("SCAN FAIL, %0d checks failed", errors);
    end
    $finish;
  end

endmodule
