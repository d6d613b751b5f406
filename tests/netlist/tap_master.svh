// TAP master tasks

localparam logic [3:0]  IR_IDCODE       = 4'b0001;
localparam logic [3:0]  IR_MBIST_CTRL   = 4'b1000;
localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
localparam logic [3:0]  IR_BYPASS       = 4'b1111;
localparam logic [3:0]  IR_CAPTURED     = 4'b0101;
localparam logic [31:0] IDCODE_VALUE    = 32'h15E5_0001;

localparam int          TAP_SCAN_BITS   = 64;
localparam int          BYPASS_DELAY    = 1;
localparam logic [63:0] BYPASS_PATTERN  = 64'hB4E1_6C3D_2F95_0A87;

typedef logic [TAP_SCAN_BITS-1:0] tap_bits_t;

longint tap_update_cycle = 0;
longint tap_capture_cycle = 0;

// Drive TMS and TDI after the falling edge, sample TDO at the rising edge
task automatic tap_clock(bit tms, bit tdi, output logic tdo);
  @(negedge tck);
  #1.0;
  tap_tms = tms;
  tap_tdi = tdi;
  @(posedge tck);
  tdo = tap_tdo;
endtask

task automatic tap_reset();
  logic tdo;

  repeat (5) tap_clock(1'b1, 1'b0, tdo);
  tap_clock(1'b0, 1'b0, tdo);
endtask

// Scan from Run-Test/Idle back to Run-Test/Idle
task automatic tap_scan(bit instruction, int length, tap_bits_t data, output tap_bits_t captured);
  logic tdo;

  captured = '0;
  tap_clock(1'b1, 1'b0, tdo);
  if (instruction) begin
    tap_clock(1'b1, 1'b0, tdo);
  end
  tap_clock(1'b0, 1'b0, tdo);
  tap_clock(1'b0, 1'b0, tdo);
  tap_capture_cycle = clk_cycle;
  for (int index = 0; index < length; index++) begin
    tap_clock(index == length - 1, data[index], tdo);
    captured[index] = tdo;
  end
  tap_clock(1'b1, 1'b0, tdo);
  tap_clock(1'b0, 1'b0, tdo);
  tap_update_cycle = clk_cycle;
endtask

task automatic tap_instruction(logic [3:0] code);
  tap_bits_t captured;

  tap_scan(1'b1, 4, {60'h0, code}, captured);
  if (captured[3:0] !== IR_CAPTURED) begin
    $error("tap: instruction register captured %b, expected %b", captured[3:0], IR_CAPTURED);
    errors++;
  end
endtask

task automatic tap_check_idcode();
  tap_bits_t code;

  tap_instruction(IR_IDCODE);
  tap_scan(1'b0, 32, '0, code);
  $display("tap: IDCODE %08h", code[31:0]);
  if (code[31:0] !== IDCODE_VALUE) begin
    $error("tap: IDCODE read %08h, expected %08h", code[31:0], IDCODE_VALUE);
    errors++;
  end
endtask

// Find the delay from TDI to TDO. The pattern does not repeat, so only the true delay matches
// every bit; the first bit out is the 0 that Capture-DR loads.
task automatic tap_check_bypass(logic [3:0] code);
  tap_bits_t seen;
  int        delay;
  int        mismatches;

  tap_instruction(code);
  tap_scan(1'b0, TAP_SCAN_BITS, BYPASS_PATTERN, seen);

  delay = -1;
  for (int trial = 0; trial <= 8 && delay < 0; trial++) begin
    mismatches = 0;
    for (int index = trial; index < TAP_SCAN_BITS; index++) begin
      if (seen[index] !== BYPASS_PATTERN[index - trial]) begin
        mismatches++;
      end
    end
    if (mismatches == 0) begin
      delay = trial;
    end
  end

  // Count the misses at the expected delay
  mismatches = 0;
  for (int index = BYPASS_DELAY; index < TAP_SCAN_BITS; index++) begin
    if (seen[index] !== BYPASS_PATTERN[index - BYPASS_DELAY]) begin
      mismatches++;
    end
  end

  if (delay >= 0) begin
    $display("tap: BYPASS %b, TDO follows TDI by %0d tck, %0d of %0d bits mismatch at %0d, first bit %b",
             code, delay, mismatches, TAP_SCAN_BITS - BYPASS_DELAY, BYPASS_DELAY, seen[0]);
  end else begin
    $display("tap: BYPASS %b, TDO follows TDI by no delay up to 8 tck, %0d of %0d bits mismatch at %0d, TDO %h",
             code, mismatches, TAP_SCAN_BITS - BYPASS_DELAY, BYPASS_DELAY, seen);
  end
  if (delay != BYPASS_DELAY || mismatches != 0) begin
    $error("tap: BYPASS %b does not delay TDO by exactly %0d tck", code, BYPASS_DELAY);
    errors++;
  end
  if (seen[0] !== 1'b0) begin
    $error("tap: BYPASS %b shifts out %b first, expected the captured 0", code, seen[0]);
    errors++;
  end
endtask
