// ----------------------------------------------------------------------------
// lsa_ahb.sv : AHB-Lite slave and register file
// ----------------------------------------------------------------------------

module lsa_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        rst_xhclk_n,
  input  logic        scan_en,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic        cfg_send,
  output logic [3:0]  cfg_data,
  input  logic        cfg_busy,

  input  logic        sts_valid,
  input  logic [95:0] sts_data
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [9:0]  WORD_ID          = 10'd0;
  localparam logic [9:0]  WORD_CTRL        = 10'd1;
  localparam logic [9:0]  WORD_CMD         = 10'd2;
  localparam logic [9:0]  WORD_STATUS      = 10'd3;
  localparam logic [9:0]  WORD_BIST        = 10'd4;
  localparam logic [9:0]  WORD_BIST_FAIL   = 10'd5;
  localparam logic [9:0]  WORD_FRAMES      = 10'd6;
  localparam logic [9:0]  WORD_STEP_ERRORS = 10'd7;
  localparam logic [9:0]  WORD_MALFORMED   = 10'd8;
  localparam logic [9:0]  WORD_POSITION    = 10'd9;

  localparam logic [31:0] ID_VALUE         = 32'h4C53_4101;

  localparam logic [2:0]  BIST_IDLE        = 3'd0;
  localparam logic [2:0]  BIST_PENDING     = 3'd1;
  localparam logic [2:0]  BIST_RUNNING     = 3'd2;
  localparam logic [2:0]  BIST_PASS        = 3'd3;
  localparam logic [2:0]  BIST_FAIL        = 3'd4;
  localparam logic [2:0]  BIST_ABORTED     = 3'd5;

  // ==========================================================================
  // Status word fields
  // ==========================================================================

  logic        status_ready;
  logic        status_frame_active;
  logic        status_flush_busy;
  logic        status_saturated;
  logic        status_bist_busy;
  logic        status_bist_seq;
  logic        status_bist_done;
  logic        status_bist_pass;
  logic [15:0] status_bist_fail;
  logic [15:0] status_frames;
  logic [15:0] status_step_errors;
  logic [15:0] status_malformed;
  logic [23:0] status_position;

  // The received word of the status crossing holds between transfers and is reset with the crossing end, so it serves as the status shadow.
  assign status_ready        = sts_data[95];
  assign status_frame_active = sts_data[94];
  assign status_flush_busy   = sts_data[93];
  assign status_saturated    = sts_data[92];
  assign status_bist_busy    = sts_data[91];
  assign status_bist_seq     = sts_data[90];
  assign status_bist_done    = sts_data[89];
  assign status_bist_pass    = sts_data[88];
  assign status_bist_fail    = sts_data[87:72];
  assign status_frames       = sts_data[71:56];
  assign status_step_errors  = sts_data[55:40];
  assign status_malformed    = sts_data[39:24];
  assign status_position     = sts_data[23:0];

  // ==========================================================================
  // AHB address and data phase
  // ==========================================================================

  logic       transfer;
  logic       read_transfer;
  logic [9:0] word_index;
  logic       lane0;
  logic       ctrl_write;
  logic       cmd_write;

  assign transfer      = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign read_transfer = transfer && !ahb_hwrite;
  assign word_index    = ahb_haddr[11:2];

  // Byte lane 0 holds every writable bit
  always_comb begin
    case (ahb_hsize)
      3'b000:  lane0 = ahb_haddr[1:0] == 2'b00;
      3'b001:  lane0 = !ahb_haddr[1];
      3'b010:  lane0 = 1'b1;
      default: lane0 = 1'b0;
    endcase
  end

  // Write strobes for the data phase
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ctrl_write <= 1'b0;
      cmd_write  <= 1'b0;
    end else begin
      ctrl_write <= transfer && ahb_hwrite && lane0 && (word_index == WORD_CTRL);
      cmd_write  <= transfer && ahb_hwrite && lane0 && (word_index == WORD_CMD);
    end
  end

  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp     = 1'b0;

  // ==========================================================================
  // Register file
  // ==========================================================================

  logic        ctrl_enable;
  logic        ctrl_enable_next;
  logic [2:0]  command_pending;
  logic [2:0]  command_pending_next;
  logic [2:0]  command_in_flight;
  logic [2:0]  command_in_flight_next;
  logic [2:0]  command_written;
  logic        config_dirty;
  logic        config_dirty_next;
  logic [2:0]  bist_state;
  logic [2:0]  bist_state_next;
  logic        bist_seq_base;
  logic        bist_seq_base_next;
  logic [15:0] bist_fail_bits;
  logic        bist_active;
  logic        bist_start_write;
  logic        bist_result;
  logic        bist_abort;
  logic        bist_unsent;
  logic        ready_seen;
  logic        ready_seen_next;
  logic        resend;
  logic        resend_next;
  logic        ready_rise;

  // Writes
  assign ctrl_enable_next = ctrl_write ? ahb_hwdata[0] : ctrl_enable;

  // A BIST start is taken only when no run is pending or running, so that the core never sees two starts for one request.
  assign bist_active      = (bist_state == BIST_PENDING) || (bist_state == BIST_RUNNING);
  assign bist_start_write = cmd_write && ahb_hwdata[1] && !bist_active;

  assign bist_unsent     = command_pending[1];

  assign command_written = cmd_write ? {ahb_hwdata[2], bist_start_write, ahb_hwdata[0]} : 3'b000;

  // Configuration send
  assign cfg_send = status_ready && (config_dirty || resend) && !cfg_busy;
  assign cfg_data = {command_pending, ctrl_enable};

  // Pending commands
  always_comb begin
    command_pending_next = command_pending;
    if (cfg_send) begin
      command_pending_next = 3'b000;
    end
    if (bist_abort) begin
      command_pending_next[1] = 1'b0;
    end
    // A bit written while its word is in the crossing merges into that command
    command_pending_next = command_pending_next | (command_written & ~command_in_flight_next);
  end

  assign config_dirty_next = ctrl_write || cmd_write || (config_dirty && !cfg_send);

  // BIST state
  always_comb begin
    bist_state_next    = bist_state;
    bist_seq_base_next = bist_seq_base;
    bist_result        = 1'b0;
    bist_abort         = 1'b0;

    // The expected sequence follows the core until the start has left for it. After hresetn alone the core can
    // still show an old run as done, and that run must not answer a start that was never sent.
    if (sts_valid && (!bist_active || bist_unsent)) begin
      bist_seq_base_next = status_bist_seq;
    end

    if (bist_start_write) begin
      bist_state_next = BIST_PENDING;
    end

    if (sts_valid && bist_active) begin
      if (!status_ready) begin
        bist_abort      = 1'b1;
        bist_state_next = BIST_ABORTED;
      end else if (bist_state == BIST_PENDING) begin
        if (!bist_unsent && (status_bist_seq != bist_seq_base)) begin
          if (status_bist_busy) begin
            bist_state_next = BIST_RUNNING;
          end else if (status_bist_done) begin
            bist_result     = 1'b1;
            bist_state_next = status_bist_pass ? BIST_PASS : BIST_FAIL;
          end
        end
      end else if (!status_bist_busy) begin
        bist_result     = 1'b1;
        bist_state_next = status_bist_pass ? BIST_PASS : BIST_FAIL;
      end
    end
  end

  // Register file flops
  logic status_event;
  logic register_enable;
  logic register_clk;

  assign status_event    = sts_valid && (bist_active || (status_bist_seq != bist_seq_base));
  assign register_enable = ctrl_write || cmd_write || cfg_send || status_event;

  lsa_clkgate u_register_gate (
    .clk         (hclk),
    .enable      (register_enable),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  always_ff @(posedge register_clk or negedge hresetn) begin
    if (!hresetn) begin
      ctrl_enable     <= 1'b0;
      command_pending <= 3'b000;
      config_dirty    <= 1'b0;
      bist_state      <= BIST_IDLE;
      bist_seq_base   <= 1'b0;
    end else begin
      ctrl_enable     <= ctrl_enable_next;
      command_pending <= command_pending_next;
      config_dirty    <= config_dirty_next;
      bist_state      <= bist_state_next;
      bist_seq_base   <= bist_seq_base_next;
    end
  end

  // Result of the last completed run
  logic result_clk;

  lsa_clkgate u_result_gate (
    .clk         (hclk),
    .enable      (bist_result),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge hresetn) begin
    if (!hresetn) begin
      bist_fail_bits <= '0;
    end else begin
      bist_fail_bits <= status_bist_fail;
    end
  end

  // ==========================================================================
  // Crossing end state
  // ==========================================================================

  // Commands stay visible in CMD until the crossing acknowledges them.
  assign command_in_flight_next = cfg_send ? command_pending : (cfg_busy ? command_in_flight : 3'b000);

  assign ready_seen_next = sts_valid ? status_ready : ready_seen;
  assign ready_rise      = sts_valid && status_ready && !ready_seen;
  assign resend_next     = (ready_rise || resend) && !cfg_send;

  logic crossing_enable;
  logic crossing_clk;

  assign crossing_enable = cfg_send || (sts_valid && (status_ready != ready_seen)) || (command_in_flight != 3'b000);

  lsa_clkgate u_crossing_gate (
    .clk         (hclk),
    .enable      (crossing_enable),
    .test_enable (scan_en),
    .gated_clk   (crossing_clk)
  );

  always_ff @(posedge crossing_clk or negedge rst_xhclk_n) begin
    if (!rst_xhclk_n) begin
      command_in_flight <= 3'b000;
      ready_seen        <= 1'b0;
      resend            <= 1'b0;
    end else begin
      command_in_flight <= command_in_flight_next;
      resend            <= resend_next;
      ready_seen        <= ready_seen_next;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] read_value;

  // Reads return the value after a write in the same cycle, so a read straight after a write sees it.
  always_comb begin
    read_value = 32'h0000_0000;
    if (word_index == WORD_ID) begin
      read_value = ID_VALUE;
    end
    if (word_index == WORD_CTRL) begin
      read_value[0] = ctrl_enable_next;
    end
    if (word_index == WORD_CMD) begin
      read_value[2:0] = command_pending_next | command_in_flight_next;
    end
    if (word_index == WORD_STATUS) begin
      read_value[4:0] = {status_bist_busy, status_saturated, status_flush_busy, status_frame_active, status_ready};
    end
    if (word_index == WORD_BIST) begin
      read_value[2:0] = bist_state_next;
    end
    if (word_index == WORD_BIST_FAIL) begin
      read_value[15:0] = bist_result ? status_bist_fail : bist_fail_bits;
    end
    if (word_index == WORD_FRAMES) begin
      read_value[15:0] = status_frames;
    end
    if (word_index == WORD_STEP_ERRORS) begin
      read_value[15:0] = status_step_errors;
    end
    if (word_index == WORD_MALFORMED) begin
      read_value[15:0] = status_malformed;
    end
    if (word_index == WORD_POSITION) begin
      read_value[23:0] = status_position;
    end
  end

  logic read_clk;

  lsa_clkgate u_read_gate (
    .clk         (hclk),
    .enable      (read_transfer),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge hresetn) begin
    if (!hresetn) begin
      ahb_hrdata <= 32'h0000_0000;
    end else begin
      ahb_hrdata <= read_value;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Gate enables cover every change
  always @(posedge hclk) begin
    if (hresetn && !register_enable) begin
      assert ({ctrl_enable_next, command_pending_next, config_dirty_next, bist_state_next, bist_seq_base_next}
              == {ctrl_enable, command_pending, config_dirty, bist_state, bist_seq_base});
    end
    if (rst_xhclk_n && !crossing_enable) begin
      assert ({command_in_flight_next, resend_next, ready_seen_next} == {command_in_flight, resend, ready_seen});
    end
  end

endmodule
