// ----------------------------------------------------------------------------
// lsa_drain.sv : read-and-clear sequencer for complete positions
// ----------------------------------------------------------------------------

module lsa_drain #(
  parameter int FIFO_DEPTH = 16
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic [23:0]     limit,
  input  logic            restart,
  input  logic [23:0]     restart_position,
  output logic [23:0]     position,
  output logic            idle,

  input  logic [3:0]      lane_next_valid,
  input  logic [3:0][3:0] lane_next_bank,

  output logic            read_valid,
  output logic [3:0]      read_bank,
  output logic [8:0]      read_address,
  output logic            clear_valid,
  output logic [3:0]      clear_bank,
  output logic [8:0]      clear_address,

  output logic            return_valid,
  output logic            push,
  output logic            push_sop,
  input  logic            pop
);

  localparam int CREDIT_WIDTH = $clog2(FIFO_DEPTH + 1);

  localparam logic [CREDIT_WIDTH-1:0] CREDITS_FULL = CREDIT_WIDTH'(FIFO_DEPTH);

  // ==========================================================================
  // Next word
  // ==========================================================================

  // Word j of a position is row j >> 2, group j & 3.
  logic [6:0] word;
  logic       reads_done;
  logic       complete;
  logic [3:0] word_bank;
  logic [8:0] word_address;

  assign complete     = position != limit;
  assign word_bank    = {position[0], word[2], word[1:0]};
  assign word_address = {position[5:1], word[6:3]};

  // ==========================================================================
  // Collision avoidance
  // ==========================================================================

  logic                    pending_valid;
  logic [3:0]              pending_bank;
  logic [8:0]              pending_address;
  logic                    pending_last;
  logic [CREDIT_WIDTH-1:0] credits;
  logic                    read_blocked;
  logic                    clear_blocked;
  logic                    read_issue;
  logic                    clear_issue;
  logic                    advance;

  always_comb begin
    read_blocked  = 1'b0;
    clear_blocked = 1'b0;
    for (int i = 0; i < 4; i++) begin
      read_blocked  = read_blocked | (lane_next_valid[i] && (lane_next_bank[i] == word_bank));
      clear_blocked = clear_blocked | (lane_next_valid[i] && (lane_next_bank[i] == pending_bank));
    end
  end

  // A read waits until the clear of the word before it has gone, so one clear at most is pending. Consecutive
  // words differ in group or row, so a read and a clear issued together never share a bank.
  assign clear_issue = pending_valid & !clear_blocked;
  assign read_issue  = complete & !reads_done & (credits != '0) & !read_blocked & (!pending_valid | clear_issue);
  assign advance     = clear_issue & pending_last;

  // ==========================================================================
  // Position and word counter
  // ==========================================================================

  logic position_clk;

  lsa_clkgate u_position_gate (
    .clk         (clk),
    .enable      (advance | restart),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 24'd0;
    end else if (restart) begin
      position <= restart_position;
    end else begin
      position <= position + 24'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word       <= 7'd0;
      reads_done <= 1'b0;
    end else if (restart) begin
      word       <= 7'd0;
      reads_done <= 1'b0;
    end else if (read_issue) begin
      word       <= word + 7'd1;
      reads_done <= word == 7'd127;
    end else if (advance) begin
      reads_done <= 1'b0;
    end
  end

  // ==========================================================================
  // Pending clear
  // ==========================================================================

  logic pending_clk;

  lsa_clkgate u_pending_gate (
    .clk         (clk),
    .enable      (read_issue),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_bank    <= word_bank;
    pending_address <= word_address;
    pending_last    <= word == 7'd127;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (read_issue) begin
      pending_valid <= 1'b1;
    end else if (clear_issue) begin
      pending_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Request registers
  // ==========================================================================

  logic read_clk;
  logic clear_clk;
  logic read_sop;

  lsa_clkgate u_read_gate (
    .clk         (clk),
    .enable      (read_issue),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_bank    <= word_bank;
    read_address <= word_address;
    read_sop     <= word == 7'd0;
  end

  lsa_clkgate u_clear_gate (
    .clk         (clk),
    .enable      (clear_issue),
    .test_enable (scan_en),
    .gated_clk   (clear_clk)
  );

  always_ff @(posedge clear_clk) begin
    clear_bank    <= pending_bank;
    clear_address <= pending_address;
  end

  // ==========================================================================
  // Return timing and credits
  // ==========================================================================

  // A read in c2 crosses the spines in c4 into the FIFO's return register, and the FIFO takes it in c5. The
  // return register adds one cycle to the drain, because the crossing may not end in a multiplexer.
  logic stage3_valid;
  logic stage3_sop;
  logic return_sop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid   <= 1'b0;
      clear_valid  <= 1'b0;
      stage3_valid <= 1'b0;
      stage3_sop   <= 1'b0;
      return_valid <= 1'b0;
      return_sop   <= 1'b0;
      push         <= 1'b0;
      push_sop     <= 1'b0;
    end else begin
      read_valid   <= read_issue;
      clear_valid  <= clear_issue;
      stage3_valid <= read_valid;
      stage3_sop   <= read_valid & read_sop;
      return_valid <= stage3_valid;
      return_sop   <= stage3_sop;
      push         <= return_valid;
      push_sop     <= return_sop;
    end
  end

  // Every read takes a FIFO entry from its issue until the estimator accepts the word, so the return register
  // needs no entry of its own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= CREDITS_FULL;
    end else if (read_issue && !pop) begin
      credits <= credits - 1'b1;
    end else if (pop && !read_issue) begin
      credits <= credits + 1'b1;
    end
  end

  assign idle = !complete & !pending_valid & !read_valid & !clear_valid & !stage3_valid & !return_valid & !push;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  logic checking;

  lsa_assert_guard u_assert_guard (
    .clk    (clk),
    .rst_n  (rst_n),
    .active (checking)
  );

  restart_idle : assert property (@(posedge clk) disable iff (!checking) !restart || idle);

  credit_bound : assert property (@(posedge clk) disable iff (!checking) credits <= CREDITS_FULL);

endmodule
