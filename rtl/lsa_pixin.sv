// ----------------------------------------------------------------------------
// lsa_pixin.sv : pixel input, marker check and row counters
// ----------------------------------------------------------------------------

module lsa_pixin (
  input  logic        clk,
  input  logic        clk_unit,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        unit_enable,
  output logic        unit_need,

  input  logic        pix_valid,
  input  logic [19:0] pix_data,
  input  logic        pix_sof,
  input  logic        pix_sol,
  output logic        pix_ready,
  output logic        pix_transfer,

  input  logic        start_commit,
  input  logic        port_open,
  input  logic        accept,
  input  logic        lanes_busy,
  output logic        frame_start,
  output logic        malformed,
  output logic        frame_active,
  output logic        head_valid,

  output logic        beat_valid,
  output logic        beat_first,
  output logic [4:0]  beat_row,
  output logic [1:0]  beat_group,
  output logic [19:0] beat_data
);

  localparam logic [1:0] STATE_IDLE   = 2'd0;
  localparam logic [1:0] STATE_ACTIVE = 2'd1;
  localparam logic [1:0] STATE_DROP   = 2'd2;

  // ==========================================================================
  // Input register (c0)
  // ==========================================================================

  // The input register sits on clk_core behind its own stage gate, so that it can take a beat while the
  // pipeline clock is off. That gate sees the clock early, so its enable is the registered pix_ready alone,
  // and a cycle without a beat loads a bubble that input_valid marks. Each accepted beat also loads the
  // pipeline's unit enable at the same edge, so the head is handled in the next cycle and never waits.
  logic        transfer;
  logic        head_take;
  logic        head_free;
  logic        input_clk;
  logic        input_valid;
  logic [19:0] input_data;
  logic        input_sof;
  logic        input_sol;

  assign transfer     = pix_valid & pix_ready;
  assign pix_transfer = transfer;

  lsa_clkgate u_input_gate (
    .clk         (clk),
    .enable      (pix_ready),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= pix_data;
    input_sof  <= pix_sof;
    input_sol  <= pix_sol;
  end

  // ==========================================================================
  // Head beat
  // ==========================================================================

  logic [1:0]  state;
  logic [4:0]  row;
  logic [2:0]  beat;
  logic        accumulate;
  logic        cut;
  logic        stray_run;
  logic [19:0] head_data;
  logic        head_sof;
  logic        head_sol;

  assign head_valid = input_valid;
  assign head_data  = input_data;
  assign head_sof   = input_sof;
  assign head_sol   = input_sol;

  logic start_allowed;
  logic head_hold;
  logic in_frame;
  logic marker_ok;
  logic in_order;
  logic broken;
  logic early_sof;
  logic stray;
  logic last_beat;
  logic accumulate_beat;

  // A cut frame can leave a write in flight, so the next frame waits for both lanes to retire.
  assign start_allowed = start_commit & (!cut | (!beat_valid & !lanes_busy));

  assign in_frame    = state == STATE_ACTIVE;
  assign frame_start = input_valid & head_sof & !in_frame & start_allowed;
  assign head_hold   = input_valid & head_sof & !frame_start;
  assign head_take   = input_valid & !head_hold;
  assign head_free   = !head_hold;

  assign marker_ok = (beat == 3'd0) ? head_sol : !head_sol;
  assign in_order  = in_frame & head_take & marker_ok;
  assign broken    = in_frame & head_take & !marker_ok;
  assign early_sof = in_frame & input_valid & head_sof;
  assign stray     = (state == STATE_IDLE) & head_take & !head_sof;
  assign last_beat = (row == 5'd31) & (beat == 3'd7);

  assign malformed       = (stray & !stray_run) | early_sof | broken | (frame_start & !head_sol);
  assign accumulate_beat = (frame_start & head_sol & accept) | (in_order & accumulate);

  // ==========================================================================
  // Frame state
  // ==========================================================================

  logic [1:0] state_next;

  always_comb begin
    state_next = state;
    if (frame_start) begin
      state_next = head_sol ? STATE_ACTIVE : STATE_DROP;
    end else if (head_hold) begin
      state_next = STATE_IDLE;
    end else if (broken) begin
      state_next = STATE_DROP;
    end else if (in_order && last_beat) begin
      state_next = STATE_IDLE;
    end
  end

  always_ff @(posedge clk_unit or negedge rst_n) begin
    if (!rst_n) begin
      state      <= STATE_IDLE;
      row        <= 5'd0;
      beat       <= 3'd0;
      accumulate <= 1'b0;
      cut        <= 1'b0;
      stray_run  <= 1'b0;
    end else begin
      state <= state_next;

      // Row and beat counters
      if ((frame_start && head_sol) || (in_order && !last_beat)) begin
        beat <= beat + 3'd1;
        if (beat == 3'd7) begin
          row <= row + 5'd1;
        end
      end else if (state_next != STATE_ACTIVE) begin
        row  <= 5'd0;
        beat <= 3'd0;
      end

      if (frame_start) begin
        accumulate <= accept;
      end

      if (early_sof || broken || (frame_start && !head_sol)) begin
        cut <= 1'b1;
      end else if (frame_start) begin
        cut <= 1'b0;
      end

      if (input_valid && head_sof) begin
        stray_run <= 1'b0;
      end else if (stray) begin
        stray_run <= 1'b1;
      end
    end
  end

  assign frame_active = in_frame;

  // Work for the pipeline unit: a beat waiting, a frame in progress or beats in the lanes
  assign unit_need = input_valid | in_frame | beat_valid | lanes_busy;

  // ==========================================================================
  // Port frame tracking
  // ==========================================================================

  // pix_ready is registered, so the port counts the beats it still owes the frame and decides one cycle ahead.
  // A first beat taken while the port was open between frames always starts its frame. Any other pix_sof
  // closes the port at once and waits until its frame can start.
  logic       port_clk;
  logic [7:0] port_left;
  logic [7:0] port_left_next;
  logic       ready_next;
  logic       open_between;
  logic       guaranteed;
  logic       sof_wait;
  logic       sof_wait_next;

  // A frame found broken in the same cycle leaves the lanes to retire, so its follower is not sure to start.
  assign guaranteed    = transfer & pix_sof & open_between & (state_next != STATE_DROP);
  assign sof_wait_next = (sof_wait & !frame_start) | (transfer & pix_sof & !guaranteed);

  always_comb begin
    port_left_next = port_left;
    if (transfer && pix_sof) begin
      port_left_next = 8'd255;
    end else if (transfer && (port_left != 8'd0)) begin
      port_left_next = port_left - 8'd1;
    end
  end

  always_comb begin
    if (sof_wait_next) begin
      ready_next = 1'b0;
    end else if ((port_left_next != 8'd0) && (state_next != STATE_DROP)) begin
      ready_next = 1'b1;
    end else if (state_next == STATE_DROP) begin
      ready_next = port_open;
    end else begin
      ready_next = port_open & start_allowed;
    end
  end

  // The count changes only on a transfer, so the gate follows the registered pix_ready.
  lsa_clkgate u_port_gate (
    .clk         (clk),
    .enable      (pix_ready),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_left <= 8'd0;
    end else begin
      port_left <= port_left_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid  <= 1'b0;
      pix_ready    <= 1'b0;
      open_between <= 1'b0;
      sof_wait     <= 1'b0;
    end else begin
      input_valid  <= head_hold | transfer;
      pix_ready    <= ready_next;
      open_between <= ready_next & !sof_wait_next & (port_left_next == 8'd0) & (state_next != STATE_DROP);
      sof_wait     <= sof_wait_next;
    end
  end

  // ==========================================================================
  // Beat register (c1)
  // ==========================================================================

  logic beat_clk;

  lsa_clkgate u_beat_gate (
    .clk         (clk_unit),
    .enable      (accumulate_beat),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_first <= !beat[0];
    beat_row   <= row;
    beat_group <= beat[2:1];
    beat_data  <= head_data;
  end

  always_ff @(posedge clk_unit or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accumulate_beat;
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

  // The port is open only while the input register is free, and a held first beat keeps it closed.
  port_free    : assert property (@(posedge clk) disable iff (!checking) !pix_ready || head_free);

  // A waiting head beat is kept
  logic [21:0] input_beat;

  assign input_beat = {input_sof, input_sol, input_data};

  input_kept   : assert property (@(posedge clk) disable iff (!checking)
                                 $past(head_free) || (input_beat == $past(input_beat)));

  head_clocked : assert property (@(posedge clk) disable iff (!checking) !input_valid || unit_enable);

  // A sure first beat starts in the next cycle.
  logic guaranteed_seen;

  always_ff @(posedge clk) begin
    guaranteed_seen <= guaranteed;
  end

  sure_start   : assert property (@(posedge clk) disable iff (!checking) !guaranteed_seen || frame_start);

endmodule
