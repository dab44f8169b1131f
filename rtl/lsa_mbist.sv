// ----------------------------------------------------------------------------
// lsa_mbist.sv : March C- and clear through the macro BIST ports
// ----------------------------------------------------------------------------

module lsa_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        unit_enable,
  input  logic        scan_en,

  input  logic        start,
  output logic        busy,
  output logic        done,
  output logic        pass,
  output logic [15:0] fail,
  output logic        clear_busy,

  output logic        bist_en,
  output logic        bist_ren,
  output logic        bist_wen,
  output logic [8:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_check,
  output logic        bist_expect,
  input  logic [15:0] fail_bits,
  output logic        bist_clear_fail
);

  localparam logic [1:0] MODE_IDLE = 2'd0;
  localparam logic [1:0] MODE_RUN  = 2'd1;
  localparam logic [1:0] MODE_TAIL = 2'd2;

  localparam logic [8:0] ADDRESS_LAST = 9'd511;

  // ==========================================================================
  // Unit clock
  // ==========================================================================

  logic unit_clk;

  lsa_clkgate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // ==========================================================================
  // March sequence
  // ==========================================================================

  // Elements 0 to 5 are {w0} up, {r0,w1} up, {r1,w0} up, {r0,w1} down, {r1,w0} down and {r0} up.
  // The clear is element 0 alone.
  logic [1:0] mode;
  logic       run_clear;
  logic [2:0] element;
  logic       phase;
  logic [8:0] address;
  logic [1:0] tail;

  logic       launch;
  logic       op_read;
  logic       op_data;
  logic       element_pairs;
  logic       element_down;
  logic       next_element_down;
  logic       element_end;
  logic       op_last;
  logic       finish;

  assign launch = (mode == MODE_IDLE) && (clear_busy || start);

  assign op_read           = (element != 3'd0) && !phase;
  assign op_data           = op_read ? !element[0] : element[0];
  assign element_pairs     = (element >= 3'd1) && (element <= 3'd4);
  assign element_down      = (element == 3'd3) || (element == 3'd4);
  assign next_element_down = (element == 3'd2) || (element == 3'd3);
  assign element_end       = element_down ? (address == 9'd0) : (address == ADDRESS_LAST);
  assign op_last           = (address == ADDRESS_LAST) && (run_clear || (element == 3'd5));
  assign finish            = (mode == MODE_TAIL) && (tail == 2'd3);

  // Sequencer
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      mode      <= MODE_IDLE;
      run_clear <= 1'b1;
      element   <= 3'd0;
      phase     <= 1'b0;
      address   <= 9'd0;
      tail      <= 2'd0;
    end else begin
      case (mode)
        MODE_IDLE: begin
          if (launch) begin
            mode      <= MODE_RUN;
            run_clear <= clear_busy;
            element   <= 3'd0;
            phase     <= 1'b0;
            address   <= 9'd0;
          end
        end

        MODE_RUN: begin
          if (op_last) begin
            mode <= MODE_TAIL;
            tail <= 2'd0;
          end else if (element_pairs && !phase) begin
            phase <= 1'b1;
          end else begin
            phase <= 1'b0;
            if (element_end) begin
              element <= element + 3'd1;
              address <= next_element_down ? ADDRESS_LAST : 9'd0;
            end else if (element_down) begin
              address <= address - 9'd1;
            end else begin
              address <= address + 9'd1;
            end
          end
        end

        default: begin
          tail <= tail + 2'd1;
          if (finish) begin
            mode <= MODE_IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // BIST port
  // ==========================================================================

  // A_BIST_EN rises one cycle before the first access and falls one cycle after the last, so that no macro is
  // enabled in the cycle on either side of the switch. Busy covers the cycle after the fall.
  logic expect_issue;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en         <= 1'b0;
      bist_ren        <= 1'b0;
      bist_wen        <= 1'b0;
      bist_addr       <= 9'd0;
      bist_data       <= 1'b0;
      bist_clear_fail <= 1'b0;
    end else begin
      bist_clear_fail <= launch && !clear_busy;

      if (launch) begin
        bist_en <= 1'b1;
      end else if ((mode == MODE_TAIL) && (tail == 2'd1)) begin
        bist_en <= 1'b0;
      end

      bist_ren <= (mode == MODE_RUN) && op_read;
      bist_wen <= (mode == MODE_RUN) && !op_read;

      if (mode == MODE_RUN) begin
        bist_addr <= address;
        bist_data <= op_data;
      end
    end
  end

  // Compare strobe
  // A read on the BIST port in cycle t is sampled by the macro at the end of t and captured in the bank read
  // register at the end of t+1. bist_check and bist_expect are high in t+1, and each bank slice registers them
  // next to its macro, so that the broadcast has a whole cycle to cross the die. The slice compares in t+2.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_issue <= 1'b0;
      bist_check   <= 1'b0;
      bist_expect  <= 1'b0;
    end else begin
      expect_issue <= (mode == MODE_RUN) && op_read && op_data;
      bist_check   <= bist_ren;
      bist_expect  <= expect_issue;
    end
  end

  // ==========================================================================
  // Status and result
  // ==========================================================================

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_busy <= 1'b1;
      busy       <= 1'b0;
      done       <= 1'b0;
    end else begin
      done <= finish && !run_clear;

      if (launch && !clear_busy) begin
        busy <= 1'b1;
      end

      if (finish) begin
        if (run_clear) begin
          clear_busy <= 1'b0;
        end else begin
          busy <= 1'b0;
        end
      end
    end
  end

  // Fail bits of the bank slices, taken one cycle after the last compare
  logic result_load;
  logic result_clk;

  assign result_load = finish && !run_clear;

  lsa_clkgate u_result_gate (
    .clk         (unit_clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 16'h0000;
      pass <= 1'b0;
    end else begin
      fail <= fail_bits;
      pass <= fail_bits == 16'h0000;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  logic checking;

  lsa_assert_guard u_assert_guard (
    .clk    (clk),
    .rst_n  (rst_n),
    .active (checking)
  );

  // The unit clock must run for the whole run
  always @(posedge clk) begin
    if (checking && (start || busy || bist_en)) begin
      assert (unit_enable);
    end
  end

endmodule
