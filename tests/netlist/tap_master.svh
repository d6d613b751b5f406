// TAP master tasks

localparam logic [3:0]  IR_IDCODE       = 4'b0001;
localparam logic [3:0]  IR_MBIST_CTRL   = 4'b1000;
localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
localparam logic [3:0]  IR_CAPTURED     = 4'b0101;
localparam logic [31:0] IDCODE_VALUE    = 32'h15E5_0001;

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
task automatic tap_scan(bit instruction, int length, logic [31:0] data, output logic [31:0] captured);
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
  logic [31:0] captured;

  tap_scan(1'b1, 4, {28'h0, code}, captured);
  if (captured[3:0] !== IR_CAPTURED) begin
    $error("tap: instruction register captured %b, expected %b", captured[3:0], IR_CAPTURED);
    errors++;
  end
endtask

task automatic tap_check_idcode();
  logic [31:0] code;

  tap_instruction(IR_IDCODE);
  tap_scan(1'b0, 32, 32'h0, code);
  $display("tap: IDCODE %08h", code);
  if (code !== IDCODE_VALUE) begin
    $error("tap: IDCODE read %08h, expected %08h", code, IDCODE_VALUE);
    errors++;
  end
endtask
