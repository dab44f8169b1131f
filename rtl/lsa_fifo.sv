// ----------------------------------------------------------------------------
// lsa_fifo.sv : correlogram output FIFO with head register
// ----------------------------------------------------------------------------

module lsa_fifo #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        return_valid,
  input  logic [63:0] return_data,
  input  logic        push,
  input  logic        push_sop,

  output logic        cgm_valid,
  output logic        cgm_sop,
  output logic [63:0] cgm_data,
  input  logic        cgm_ready,

  output logic        pop,
  output logic        empty
);

  // The head register is one of the DEPTH entries.
  localparam int ENTRIES       = DEPTH - 1;
  localparam int POINTER_WIDTH = $clog2(ENTRIES);
  localparam int COUNT_WIDTH   = $clog2(ENTRIES + 1);

  localparam logic [POINTER_WIDTH-1:0] POINTER_LAST = POINTER_WIDTH'(ENTRIES - 1);
  localparam logic [COUNT_WIDTH-1:0]   COUNT_FULL   = COUNT_WIDTH'(ENTRIES);

  // ==========================================================================
  // Return register
  // ==========================================================================

  // The drain's return bus crosses the row pairs in a whole cycle and ends here, so that the head bypass and
  // the entry writes start from a register.
  logic        return_clk;
  logic [63:0] return_word;
  logic [64:0] push_word;

  lsa_clkgate u_return_gate (
    .clk         (clk),
    .enable      (return_valid),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_word <= return_data;
  end

  assign push_word = {push_sop, return_word};

  // ==========================================================================
  // Head control
  // ==========================================================================

  logic                     head_valid;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic                     stored;
  logic                     head_free;
  logic                     bypass;
  logic                     store;
  logic                     unload;

  // A push goes straight to the head only when the FIFO is empty, so that no entry gate enable depends on
  // cgm_ready, which arrives late. A push that meets a pop with nothing stored takes one cycle more.
  assign stored    = count != '0;
  assign pop       = head_valid & cgm_ready;
  assign head_free = !head_valid | cgm_ready;
  assign bypass    = push & !stored & !head_valid;
  assign store     = push & !bypass;
  assign unload    = head_free & stored;
  assign empty     = !head_valid & !stored;

  // ==========================================================================
  // Storage entries
  // ==========================================================================

  logic [64:0] entry_word [ENTRIES];

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        entry_clk;
    logic [64:0] word;

    lsa_clkgate u_gate (
      .clk         (clk),
      .enable      (store && (write_pointer == POINTER_WIDTH'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= push_word;
    end

    assign entry_word[i] = word;
  end

  // ==========================================================================
  // Pointers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (store) begin
        write_pointer <= (write_pointer == POINTER_LAST) ? '0 : write_pointer + 1'b1;
      end

      if (unload) begin
        read_pointer <= (read_pointer == POINTER_LAST) ? '0 : read_pointer + 1'b1;
      end

      if (store && !unload) begin
        count <= count + 1'b1;
      end else if (unload && !store) begin
        count <= count - 1'b1;
      end
    end
  end

  // ==========================================================================
  // Head register
  // ==========================================================================

  logic        head_load;
  logic        head_enable;
  logic        head_clk;
  logic [64:0] head_word;

  assign head_load = bypass | unload;

  // The gate sees the clock well ahead of the mean arrival, so its enable must not depend on cgm_ready. It
  // stays open while entries are stored, and the head keeps its word until the estimator takes it.
  assign head_enable = bypass | stored;

  lsa_clkgate u_head_gate (
    .clk         (clk),
    .enable      (head_enable),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_word <= 65'd0;
    end else if (!stored) begin
      head_word <= push_word;
    end else if (head_free) begin
      head_word <= entry_word[read_pointer];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= 1'b1;
    end else if (pop) begin
      head_valid <= 1'b0;
    end
  end

  assign cgm_valid = head_valid;
  assign cgm_sop   = head_word[64];
  assign cgm_data  = head_word[63:0];

  // ==========================================================================
  // Assertions
  // ==========================================================================

  logic checking;

  lsa_assert_guard u_assert_guard (
    .clk    (clk),
    .rst_n  (rst_n),
    .active (checking)
  );

  no_overflow : assert property (@(posedge clk) disable iff (!checking) !store || unload || (count != COUNT_FULL));

  head_overwrite : assert property (@(posedge clk) disable iff (!checking) !head_load || head_free);

  head_kept : assert property (@(posedge clk) disable iff (!checking)
                              $past(head_free) || (head_word == $past(head_word)));

  return_held : assert property (@(posedge clk) disable iff (!checking) !push || $past(return_valid));

  head_loaded : assert property (@(posedge clk) disable iff (!checking)
                                 !head_valid || $past(head_load || (head_valid && !pop)));

endmodule
