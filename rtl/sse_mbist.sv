// Memory BIST sequencer

module sse_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        trst_n,
  input  logic        req,
  output logic        ack,
  input  logic        hold,
  output logic        flush,
  output logic        busy,
  output logic        done,
  output logic [14:0] fail,
  output logic        bist_en,
  output logic        op_men,
  output logic        op_write,
  output logic        op_read,
  output logic [7:0]  op_addr,
  output logic        op_data,
  output logic        clear,
  input  logic [14:0] collar_fail
);

  typedef enum logic [3:0] {
    IDLE   = 4'd0,
    WAIT   = 4'd1,
    ENTER  = 4'd2,
    MARCH  = 4'd3,
    LEAVE  = 4'd4,
    EXIT   = 4'd5,
    DRAIN  = 4'd6,
    RESULT = 4'd7,
    FINISH = 4'd8
  } mbist_state_t;

  logic         req_sync;
  logic         req_valid;
  logic         tap_alive_caught;
  logic         tap_alive_meta;
  logic         tap_alive;
  logic         armed;
  logic         accept;
  mbist_state_t state;
  logic [1:0]   count;
  logic [2:0]   element;
  logic         phase;
  logic [7:0]   address;
  logic         two_ops;
  logic         descending;
  logic         last_address;
  logic         last_op;
  logic         step_write;
  logic         step_data;

  // Request from the TAP. The constant lane rises with the first sampled request,
  // so armed below never takes the synchronizer's reset value for a low request.
  sse_sync #(.WIDTH(2)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({1'b1, req}),
    .q     ({req_valid, req_sync})
  );

  // Copy of the TAP reset, caught at once and registered in clk
  sse_sync u_tap_alive_sync (
    .clk   (clk),
    .rst_n (trst_n),
    .d     (1'b1),
    .q     (tap_alive_caught)
  );

  always_ff @(posedge clk) begin
    tap_alive_meta <= tap_alive_caught;
    tap_alive <= tap_alive_meta;
  end

  // Accept a request only after seeing it low since either reset, so a request that
  // was already up when a domain left reset is never taken as a new one.
  assign accept = armed && req_sync && !ack && tap_alive;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      ack <= 1'b0;
    end else if (!tap_alive) begin
      armed <= 1'b0;
      ack <= 1'b0;
    end else begin
      if (accept) begin
        armed <= 1'b0;
      end else if (req_valid && !req_sync) begin
        armed <= 1'b1;
      end

      if (accept) begin
        ack <= 1'b1;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  // March C- element decode
  assign two_ops = (element != 3'd0) && (element != 3'd5);
  assign descending = (element >= 3'd3);
  assign last_address = descending ? (address == 8'd0) : (address == 8'd255);
  assign last_op = (element == 3'd5) && last_address;
  assign step_write = (element == 3'd0) || phase;
  assign step_data = step_write ? (element == 3'd1 || element == 3'd3) : (element == 3'd2 || element == 3'd4);

  // Sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
      element <= '0;
      phase <= 1'b0;
      address <= '0;
      flush <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      fail <= '0;
    end else begin
      flush <= 1'b0;
      unique case (state)
        IDLE: begin
          if (accept) begin
            state <= WAIT;
            count <= '0;
            flush <= 1'b1;
            busy <= 1'b1;
            done <= 1'b0;
          end
        end

        // Hold off while a table access is in flight
        WAIT: begin
          if (hold) begin
            count <= '0;
          end else if (count == 2'd1) begin
            state <= ENTER;
          end else begin
            count <= count + 2'd1;
          end
        end

        ENTER: begin
          state <= MARCH;
          element <= 3'd0;
          phase <= 1'b0;
          address <= 8'd0;
        end

        MARCH: begin
          if (two_ops && !phase) begin
            phase <= 1'b1;
          end else if (last_op) begin
            state <= LEAVE;
          end else if (last_address) begin
            element <= element + 3'd1;
            phase <= 1'b0;
            address <= (element >= 3'd2) ? 8'd255 : 8'd0;
          end else begin
            phase <= 1'b0;
            address <= descending ? address - 8'd1 : address + 8'd1;
          end
        end

        LEAVE: begin
          state <= EXIT;
        end

        EXIT: begin
          state <= DRAIN;
          count <= '0;
        end

        // Wait for the last read to reach the collars' fail bits
        DRAIN: begin
          if (count == 2'd2) begin
            state <= RESULT;
          end
          count <= count + 2'd1;
        end

        RESULT: begin
          state <= FINISH;
          fail <= collar_fail;
        end

        // Raise done a cycle after the result so that it qualifies stable data
        FINISH: begin
          state <= IDLE;
          busy <= 1'b0;
          done <= 1'b1;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Broadcast to the collars
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      op_men <= 1'b0;
      op_write <= 1'b0;
      op_read <= 1'b0;
      clear <= 1'b0;
    end else begin
      bist_en <= (state == ENTER) || (state == MARCH) || (state == LEAVE);
      op_men <= (state == MARCH);
      op_write <= (state == MARCH) && step_write;
      op_read <= (state == MARCH) && !step_write;
      clear <= (state == WAIT);
    end
  end

  always_ff @(posedge clk) begin
    op_addr <= address;
    op_data <= step_data;
  end

`ifndef SYNTHESIS
  realtime clk_edge_time;

  always @(posedge clk) begin
    clk_edge_time = $realtime;
  end

  always @(tap_alive) begin
    if ($realtime != clk_edge_time) begin
      $error("sse_mbist: tap_alive changed between clk edges");
    end
  end
`endif

endmodule
