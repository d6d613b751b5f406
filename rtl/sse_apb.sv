// APB slave and register file

module sse_apb (
  input  logic             pclk,
  input  logic             rst_n_pclk,
  input  logic             rst_n,
  input  logic             apb_psel,
  // The slave needs no phase from PENABLE, and bits 1:0 of the address are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             apb_penable,
  input  logic [11:0]      apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             apb_pwrite,
  input  logic [31:0]      apb_pwdata,
  output logic [31:0]      apb_prdata,
  output logic             apb_pready,
  output logic             apb_pslverr,

  input  logic             clk,
  input  logic             rst_n_clk,
  output logic             run,
  output logic             flush,
  output logic             report_all,
  output logic             det_only,
  output logic [2:0]       avg_log2,
  output logic [18:0]      nf_init,
  output logic [3:0][18:0] lambda,
  output logic [3:0][18:0] sqrt_lambda,
  output logic [3:0][18:0] beta,
  output logic [3:0][15:0] ft_u,
  output logic [18:0]      ft_left,
  output logic [18:0]      ft_right,
  input  logic             datapath_idle,
  input  logic [18:0]      noise_floor,
  input  logic [15:0]      spectra,
  input  logic             mbist_busy,
  input  logic             mbist_flush,
  output logic             table_busy,

  output logic             tbl_taper_req,
  output logic             tbl_taper_we,
  output logic [7:0]       tbl_taper_addr,
  output logic [63:0]      tbl_taper_wdata,
  input  logic [63:0]      tbl_taper_rdata,
  input  logic             tbl_taper_ack,
  output logic             tbl_thr_req,
  output logic             tbl_thr_we,
  output logic [7:0]       tbl_thr_addr,
  output logic [15:0]      tbl_thr_wdata,
  input  logic [15:0]      tbl_thr_rdata,
  input  logic             tbl_thr_ack
);

  localparam logic [31:0] ID_VALUE = 32'h5353_0101;

  // Word addresses
  localparam logic [9:0] ADDR_ID          = 10'h000;
  localparam logic [9:0] ADDR_CTRL        = 10'h001;
  localparam logic [9:0] ADDR_STATUS      = 10'h002;
  localparam logic [9:0] ADDR_NOISE_FLOOR = 10'h016;
  localparam logic [9:0] ADDR_SPECTRA     = 10'h017;

  typedef enum logic [1:0] {
    CLK_IDLE  = 2'd0,
    CLK_TABLE = 2'd1,
    CLK_ACK   = 2'd2
  } clk_state_t;

  // pclk side
  logic        clk_alive_caught;
  logic        clk_alive_meta;
  logic        clk_alive;
  logic        ack_sync;
  logic        request;
  logic [9:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic        hold_write;

  // clk side
  logic        pclk_alive_caught;
  logic        pclk_alive_meta;
  logic        pclk_alive;
  logic        request_sync;
  logic        request_valid;
  logic        armed;
  logic        ack;
  clk_state_t  clk_state;
  logic        accept;
  logic [31:0] rdata_hold;
  logic        error_hold;
  logic        enable;
  logic        tables_invalid;
  logic        thr_loaded;
  logic        taper_loaded;
  logic [31:0] taper_staging;
  logic        table_high;
  logic        table_high_q;
  logic [2:0]  quiet_count;
  logic        stopped;

  // Decode of the held access
  logic        is_thr;
  logic        is_taper;
  logic        is_table;
  logic        is_register;
  logic        is_read_only;
  logic        table_open;
  logic [31:0] register_rdata;
  logic        access_error;
  logic        enable_refused;

  // Copy of the clk domain reset
  // The synchronizer is cleared at once, so that a short rst_n is never missed, and two more
  // stages register it, so that every pclk decision sees one value of it at each edge. These
  // stages take no reset, because their input already holds the reset state and the copy
  // must stay valid through preset_n.
  sse_sync u_clk_alive_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (clk_alive_caught)
  );

  always_ff @(posedge pclk) begin
    clk_alive_meta <= clk_alive_caught;
    clk_alive <= clk_alive_meta;
  end

  sse_sync u_ack_sync (
    .clk   (pclk),
    .rst_n (rst_n_pclk),
    .d     (ack),
    .q     (ack_sync)
  );

  // Hold the access for the crossing; loaded only while both sides are idle
  always_ff @(posedge pclk) begin
    if (apb_psel && !apb_pready && !request && !ack_sync && clk_alive) begin
      hold_addr <= apb_paddr[11:2];
      hold_wdata <= apb_pwdata;
      hold_write <= apb_pwrite;
    end
  end

  // APB transfer
  always_ff @(posedge pclk or negedge rst_n_pclk) begin
    if (!rst_n_pclk) begin
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;

      // Refuse at once while clk is in reset
      if (!clk_alive) begin
        request <= 1'b0;
        if (apb_psel && !apb_pready) begin
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
        end
      end else if (request) begin
        if (ack_sync) begin
          request <= 1'b0;
          apb_pready <= 1'b1;
          apb_pslverr <= error_hold;
          apb_prdata <= error_hold ? 32'b0 : rdata_hold;
        end
      end else if (apb_psel && !apb_pready && !ack_sync) begin
        request <= 1'b1;
      end
    end
  end

  // Copy of the pclk domain reset, caught at once and registered in clk
  sse_sync u_pclk_alive_sync (
    .clk   (clk),
    .rst_n (rst_n_pclk),
    .d     (1'b1),
    .q     (pclk_alive_caught)
  );

  always_ff @(posedge clk) begin
    pclk_alive_meta <= pclk_alive_caught;
    pclk_alive <= pclk_alive_meta;
  end

  // The constant lane rises with the first sampled request, so armed below never
  // takes the synchronizer's reset value for a low request.
  sse_sync #(.WIDTH(2)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n_clk),
    .d     ({1'b1, request}),
    .q     ({request_valid, request_sync})
  );

  // Decode
  assign is_thr = (hold_addr[9:8] == 2'b01);
  assign is_taper = hold_addr[9];
  assign is_table = is_thr | is_taper;
  assign is_register = (hold_addr <= ADDR_SPECTRA);
  assign is_read_only = (hold_addr == ADDR_ID) || (hold_addr == ADDR_STATUS) || (hold_addr == ADDR_NOISE_FLOOR) || (hold_addr == ADDR_SPECTRA);
  assign table_open = !enable && stopped && !mbist_busy;
  assign table_high = hold_addr[0];
  assign enable_refused = hold_write && (hold_addr == ADDR_CTRL) && hold_wdata[0] && tables_invalid;

  always_comb begin
    if (!is_register && !is_table) begin
      access_error = 1'b1;
    end else if (is_table) begin
      access_error = !table_open;
    end else begin
      access_error = (hold_write && is_read_only) || enable_refused;
    end
  end

  // Register read
  always_comb begin
    register_rdata = '0;
    unique case (hold_addr[4:0])
      5'h00: register_rdata = ID_VALUE;
      5'h01: register_rdata = {25'b0, avg_log2, 1'b0, det_only, report_all, enable};
      5'h02: register_rdata = {28'b0, stopped, mbist_busy, tables_invalid, enable && !mbist_busy};
      5'h03: register_rdata = {13'b0, nf_init};
      5'h04: register_rdata = {13'b0, lambda[0]};
      5'h05: register_rdata = {13'b0, lambda[1]};
      5'h06: register_rdata = {13'b0, lambda[2]};
      5'h07: register_rdata = {13'b0, lambda[3]};
      5'h08: register_rdata = {13'b0, sqrt_lambda[0]};
      5'h09: register_rdata = {13'b0, sqrt_lambda[1]};
      5'h0A: register_rdata = {13'b0, sqrt_lambda[2]};
      5'h0B: register_rdata = {13'b0, sqrt_lambda[3]};
      5'h0C: register_rdata = {13'b0, beta[0]};
      5'h0D: register_rdata = {13'b0, beta[1]};
      5'h0E: register_rdata = {13'b0, beta[2]};
      5'h0F: register_rdata = {13'b0, beta[3]};
      5'h10: register_rdata = {16'b0, ft_u[0]};
      5'h11: register_rdata = {16'b0, ft_u[1]};
      5'h12: register_rdata = {16'b0, ft_u[2]};
      5'h13: register_rdata = {16'b0, ft_u[3]};
      5'h14: register_rdata = {13'b0, ft_left};
      5'h15: register_rdata = {13'b0, ft_right};
      5'h16: register_rdata = {13'b0, noise_floor};
      5'h17: register_rdata = {16'b0, spectra};
      default: register_rdata = '0;
    endcase
  end

  // Accept a request only after seeing it low since rst_n, so a request that was up when
  // clk left reset is never served twice. A pclk reset clears the request itself.
  assign accept = armed && request_sync && pclk_alive && (clk_state == CLK_IDLE);

  // Serve the access. A table access already started completes even when pclk is
  // reset, so a write either completes whole or never starts.
  always_ff @(posedge clk or negedge rst_n_clk) begin
    if (!rst_n_clk) begin
      clk_state <= CLK_IDLE;
      armed <= 1'b0;
      ack <= 1'b0;
      tbl_taper_req <= 1'b0;
      tbl_thr_req <= 1'b0;
      table_busy <= 1'b0;
    end else begin
      tbl_taper_req <= 1'b0;
      tbl_thr_req <= 1'b0;

      if (accept) begin
        armed <= 1'b0;
      end else if (request_valid && !request_sync) begin
        armed <= 1'b1;
      end

      unique case (clk_state)
        CLK_IDLE: begin
          if (accept) begin
            if (is_table && !access_error && hold_write && is_taper && !table_high) begin
              ack <= 1'b1;
              clk_state <= CLK_ACK;
            end else if (is_table && !access_error) begin
              tbl_taper_req <= is_taper;
              tbl_thr_req <= is_thr;
              table_busy <= 1'b1;
              clk_state <= CLK_TABLE;
            end else begin
              ack <= 1'b1;
              clk_state <= CLK_ACK;
            end
          end
        end

        CLK_TABLE: begin
          if (tbl_taper_ack || tbl_thr_ack) begin
            table_busy <= 1'b0;
            if (pclk_alive) begin
              ack <= 1'b1;
              clk_state <= CLK_ACK;
            end else begin
              clk_state <= CLK_IDLE;
            end
          end
        end

        CLK_ACK: begin
          if (!request_sync || !pclk_alive) begin
            ack <= 1'b0;
            clk_state <= CLK_IDLE;
          end
        end

        default: begin
          clk_state <= CLK_IDLE;
        end
      endcase
    end
  end

  // Response held for pclk
  always_ff @(posedge clk) begin
    if (accept) begin
      error_hold <= access_error;
      rdata_hold <= is_register ? register_rdata : 32'b0;
    end else if (clk_state == CLK_TABLE && tbl_taper_ack && !tbl_taper_we) begin
      rdata_hold <= table_high_q ? tbl_taper_rdata[63:32] : tbl_taper_rdata[31:0];
    end else if (clk_state == CLK_TABLE && tbl_thr_ack && !tbl_thr_we) begin
      rdata_hold <= {16'b0, tbl_thr_rdata};
    end
  end

  // Table access: a request pulse, with the rest held until the acknowledge
  always_ff @(posedge clk) begin
    if (accept) begin
      table_high_q <= table_high;
      tbl_taper_we <= hold_write;
      tbl_taper_addr <= hold_addr[8:1];
      tbl_taper_wdata <= {hold_wdata, taper_staging};
      tbl_thr_we <= hold_write;
      tbl_thr_addr <= hold_addr[7:0];
      tbl_thr_wdata <= hold_wdata[15:0];
    end
  end

  // Low word of a taper entry waits for its high word
  always_ff @(posedge clk or negedge rst_n_clk) begin
    if (!rst_n_clk) begin
      taper_staging <= '0;
    end else if (accept && is_taper && !access_error && hold_write && !table_high) begin
      taper_staging <= hold_wdata;
    end
  end

  // Table state
  // Both flags stay clear while MBIST runs, because a table write in flight at the start
  // completes before the march and is then overwritten.
  always_ff @(posedge clk or negedge rst_n_clk) begin
    if (!rst_n_clk) begin
      thr_loaded <= 1'b0;
      taper_loaded <= 1'b0;
    end else if (mbist_flush || mbist_busy) begin
      thr_loaded <= 1'b0;
      taper_loaded <= 1'b0;
    end else if (clk_state == CLK_TABLE && tbl_thr_ack && tbl_thr_we && tbl_thr_addr == 8'd255) begin
      thr_loaded <= 1'b1;
    end else if (clk_state == CLK_TABLE && tbl_taper_ack && tbl_taper_we && tbl_taper_addr == 8'd255) begin
      taper_loaded <= 1'b1;
    end
  end

  assign tables_invalid = !(thr_loaded && taper_loaded);

  // Control register. An MBIST start clears ENABLE, so the engine stays halted
  // until the tables are reloaded and ENABLE is written again.
  always_ff @(posedge clk or negedge rst_n_clk) begin
    if (!rst_n_clk) begin
      enable <= 1'b0;
      report_all <= 1'b0;
      det_only <= 1'b0;
      avg_log2 <= '0;
      flush <= 1'b0;
    end else begin
      flush <= 1'b0;
      if (accept && hold_write && hold_addr == ADDR_CTRL) begin
        report_all <= hold_wdata[1];
        det_only <= hold_wdata[2];
        avg_log2 <= hold_wdata[6:4];
      end

      if (mbist_flush) begin
        enable <= 1'b0;
      end else if (accept && hold_write && hold_addr == ADDR_CTRL && !enable_refused) begin
        enable <= hold_wdata[0];
        flush <= enable && !hold_wdata[0];
      end
    end
  end

  assign run = enable;

  // Stopped once the units report idle for seven cycles with the engine disabled,
  // which covers the units that hold no work without an idle flag of their own
  always_ff @(posedge clk or negedge rst_n_clk) begin
    if (!rst_n_clk) begin
      quiet_count <= '0;
    end else if (enable || !datapath_idle) begin
      quiet_count <= '0;
    end else if (quiet_count != 3'd7) begin
      quiet_count <= quiet_count + 3'd1;
    end
  end

  assign stopped = (quiet_count == 3'd7);

  // Configuration registers
  always_ff @(posedge clk or negedge rst_n_clk) begin
    if (!rst_n_clk) begin
      nf_init <= '0;
      lambda <= '0;
      sqrt_lambda <= '0;
      beta <= '0;
      ft_u <= '0;
      ft_left <= '0;
      ft_right <= '0;
    end else if (accept && hold_write && is_register && !is_read_only) begin
      unique case (hold_addr[4:0])
        5'h03: nf_init <= hold_wdata[18:0];
        5'h04: lambda[0] <= hold_wdata[18:0];
        5'h05: lambda[1] <= hold_wdata[18:0];
        5'h06: lambda[2] <= hold_wdata[18:0];
        5'h07: lambda[3] <= hold_wdata[18:0];
        5'h08: sqrt_lambda[0] <= hold_wdata[18:0];
        5'h09: sqrt_lambda[1] <= hold_wdata[18:0];
        5'h0A: sqrt_lambda[2] <= hold_wdata[18:0];
        5'h0B: sqrt_lambda[3] <= hold_wdata[18:0];
        5'h0C: beta[0] <= hold_wdata[18:0];
        5'h0D: beta[1] <= hold_wdata[18:0];
        5'h0E: beta[2] <= hold_wdata[18:0];
        5'h0F: beta[3] <= hold_wdata[18:0];
        5'h10: ft_u[0] <= hold_wdata[15:0];
        5'h11: ft_u[1] <= hold_wdata[15:0];
        5'h12: ft_u[2] <= hold_wdata[15:0];
        5'h13: ft_u[3] <= hold_wdata[15:0];
        5'h14: ft_left <= hold_wdata[18:0];
        5'h15: ft_right <= hold_wdata[18:0];
        default: begin
        end
      endcase
    end
  end

`ifndef SYNTHESIS
  realtime clk_edge_time;
  realtime pclk_edge_time;

  always @(posedge clk) begin
    clk_edge_time = $realtime;
  end

  always @(posedge pclk) begin
    pclk_edge_time = $realtime;
  end

  always @(pclk_alive) begin
    if ($realtime != clk_edge_time) begin
      $error("sse_apb: pclk_alive changed between clk edges");
    end
  end

  always @(clk_alive) begin
    if ($realtime != pclk_edge_time) begin
      $error("sse_apb: clk_alive changed between pclk edges");
    end
  end
`endif

endmodule
