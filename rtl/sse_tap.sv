// Test access port

module sse_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        rst_n_clk,
  output logic        mbist_req,
  input  logic        mbist_ack,
  input  logic        mbist_done,
  input  logic        mbist_busy,
  input  logic [14:0] mbist_fail
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'h0,
    RUN_TEST_IDLE    = 4'h1,
    SELECT_DR_SCAN   = 4'h2,
    CAPTURE_DR       = 4'h3,
    SHIFT_DR         = 4'h4,
    EXIT1_DR         = 4'h5,
    PAUSE_DR         = 4'h6,
    EXIT2_DR         = 4'h7,
    UPDATE_DR        = 4'h8,
    SELECT_IR_SCAN   = 4'h9,
    CAPTURE_IR       = 4'hA,
    SHIFT_IR         = 4'hB,
    EXIT1_IR         = 4'hC,
    PAUSE_IR         = 4'hD,
    EXIT2_IR         = 4'hE,
    UPDATE_IR        = 4'hF
  } tap_state_t;

  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_CAPTURE      = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE    = 32'h15E5_0001;

  tap_state_t state;
  tap_state_t state_next;
  logic [3:0]  ir_shift;
  logic [3:0]  instruction;
  logic [31:0] dr_shift;
  logic        start;
  logic        start_pending;
  logic        clk_alive_caught;
  logic        clk_alive_meta;
  logic        clk_alive;
  logic        ack_sync;
  logic        done_sync;
  logic        busy_sync;
  logic [2:0]  done_delay;
  logic [14:0] fail_hold;
  logic        status_done;
  logic        select_idcode;
  logic        select_ctrl;
  logic        select_status;
  logic        dr_out;

  // Controller state
  always_comb begin
    unique case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  // trst_n acts without a synchronizer in both directions, so the controller leaves
  // Test-Logic-Reset on the first rising tck after release.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_CAPTURE;
      instruction <= IR_IDCODE;
    end else begin
      if (state == TEST_LOGIC_RESET) begin
        instruction <= IR_IDCODE;
      end else if (state == UPDATE_IR) begin
        instruction <= ir_shift;
      end

      if (state == CAPTURE_IR) begin
        ir_shift <= IR_CAPTURE;
      end else if (state == SHIFT_IR) begin
        ir_shift <= {tdi, ir_shift[3:1]};
      end
    end
  end

  // Decode the data register
  assign select_idcode = (instruction == IR_IDCODE);
  assign select_ctrl = (instruction == IR_MBIST_CTRL);
  assign select_status = (instruction == IR_MBIST_STATUS);

  // Status from clk, qualified by done
  sse_sync #(.WIDTH(2)) u_status_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     ({mbist_busy, mbist_done}),
    .q     ({busy_sync, done_sync})
  );

  // Copy the fail bits once, as the synchronized done rises. rst_n clears done and fail
  // together at any time, so DONE is shown only after done has stayed high for three more
  // edges, by which time a copy torn by rst_n would have seen done fall.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      done_delay <= '0;
      fail_hold <= '0;
    end else begin
      done_delay <= {done_delay[1:0], done_sync};
      if (done_sync && !done_delay[0]) begin
        fail_hold <= mbist_fail;
      end
    end
  end

  assign status_done = done_sync && done_delay[2];

  // Data register, one shifter shared by every instruction
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      if (select_idcode) begin
        dr_shift <= IDCODE_VALUE;
      end else if (select_ctrl) begin
        dr_shift <= {31'b0, start};
      end else if (select_status) begin
        dr_shift <= {15'b0, busy_sync, status_done ? fail_hold : 15'b0, status_done};
      end else begin
        dr_shift <= '0;
      end
    end else if (state == SHIFT_DR) begin
      if (select_idcode) begin
        dr_shift <= {tdi, dr_shift[31:1]};
      end else if (select_status) begin
        dr_shift <= {15'b0, tdi, dr_shift[16:1]};
      end else begin
        dr_shift <= {31'b0, tdi};
      end
    end
  end

  // MBIST start bit
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start <= 1'b0;
    end else if (state == UPDATE_DR && select_ctrl) begin
      start <= dr_shift[0];
    end
  end

  // Copy of the clk domain reset, caught at once and registered in tck
  sse_sync u_clk_alive_sync (
    .clk   (tck),
    .rst_n (rst_n_clk),
    .d     (1'b1),
    .q     (clk_alive_caught)
  );

  always_ff @(posedge tck) begin
    clk_alive_meta <= clk_alive_caught;
    clk_alive <= clk_alive_meta;
  end

  sse_sync u_ack_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (mbist_ack),
    .q     (ack_sync)
  );

  // Four-phase request to clk. A rising START while clk is in reset is dropped, and
  // the request falls while clk is in reset, so no transfer is replayed afterwards.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_pending <= 1'b0;
      mbist_req <= 1'b0;
    end else if (!clk_alive) begin
      start_pending <= 1'b0;
      mbist_req <= 1'b0;
    end else begin
      if (state == UPDATE_DR && select_ctrl && dr_shift[0] && !start) begin
        start_pending <= 1'b1;
      end else if (start_pending && !mbist_req && !ack_sync) begin
        start_pending <= 1'b0;
      end

      if (start_pending && !mbist_req && !ack_sync) begin
        mbist_req <= 1'b1;
      end else if (ack_sync) begin
        mbist_req <= 1'b0;
      end
    end
  end

  // Test data out, on the falling edge; 0 outside the shift states
  always_comb begin
    if (state == SHIFT_IR) begin
      dr_out = ir_shift[0];
    end else if (state == SHIFT_DR) begin
      dr_out = dr_shift[0];
    end else begin
      dr_out = 1'b0;
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else begin
      tdo <= dr_out;
    end
  end

`ifndef SYNTHESIS
  realtime tck_edge_time;

  always @(posedge tck) begin
    tck_edge_time = $realtime;
  end

  always @(clk_alive) begin
    if ($realtime != tck_edge_time) begin
      $error("sse_tap: clk_alive changed between tck edges");
    end
  end
`endif

endmodule
