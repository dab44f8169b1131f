// ----------------------------------------------------------------------------
// lsa_disp.sv : displacement, frame control and unit clock enables
// ----------------------------------------------------------------------------

module lsa_disp (
  input  logic        clk,
  input  logic        clk_unit,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        disp_valid,
  input  logic [31:0] disp_data,
  output logic        disp_ready,

  input  logic        cfg_valid,
  input  logic [3:0]  cfg_data,

  input  logic        frame_start,
  input  logic        malformed,
  input  logic        frame_active,
  input  logic        head_valid,
  input  logic        pix_ready,
  input  logic        pix_transfer,
  output logic        start_commit,
  output logic        port_open,
  output logic        accept,

  input  logic        pipeline_busy,
  input  logic        pipe_need,
  input  logic        saturate,
  output logic [5:0]  frame_slot,
  output logic [7:0]  fraction,

  input  logic [23:0] drain_position,
  input  logic        drain_idle,
  input  logic        fifo_empty,
  output logic [23:0] limit,
  output logic        restart,
  output logic [23:0] restart_position,

  output logic        bist_start,
  input  logic        bist_busy,
  input  logic        bist_finished,
  input  logic        clear_busy,

  output logic        pipe_enable,
  output logic        drain_enable,
  output logic        bank_enable,
  output logic        bist_enable,
  output logic        disp_enable,

  output logic        status_ready,
  output logic        status_flush_busy,
  output logic        status_saturated,
  output logic        status_bist_busy,
  output logic        status_bist_seq,
  output logic        status_bist_done,
  output logic [15:0] status_frames,
  output logic [15:0] status_step_errors,
  output logic [15:0] status_malformed,
  output logic [23:0] status_position
);

  // ==========================================================================
  // Holding register
  // ==========================================================================

  // The holding register is on clk_core behind its own stage gate, so that a word can be taken while the
  // displacement unit clock is off.
  // The gate sees the clock well ahead of the mean arrival, so its enable must not depend on disp_valid. It
  // opens on the registered disp_ready, which is low whenever a word is held, and held marks whether the
  // register took a word. The 32 word flops are then clocked in every idle cycle, since a word can arrive in
  // any of them.
  logic        transfer;
  logic        word_clk;
  logic [31:0] word;

  assign transfer = disp_valid & disp_ready;

  lsa_clkgate u_word_gate (
    .clk         (clk),
    .enable      (disp_ready),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= disp_data;
  end

  // ==========================================================================
  // Step check and ring hold-off
  // ==========================================================================

  // Positions are compared modulo 2^24, because the encoder count wraps.
  logic [23:0] position;
  logic [23:0] incoming;
  logic [23:0] step;
  logic [23:0] lead;
  logic        step_good;
  logic        holdoff_met;
  logic        new_scan;

  assign incoming = word[31:8];
  assign step     = incoming - position;
  assign lead     = incoming - drain_position;

  assign step_good   = step < 24'd32;
  assign holdoff_met = lead < 24'd32;

  // A rejected word is only consumed, so it needs no hold-off. A new scan starts on an empty ring.
  assign accept = new_scan | step_good;

  // ==========================================================================
  // Frame control
  // ==========================================================================

  logic ready;
  logic clear_seen;
  logic held;
  logic enable_config;
  logic enable_applied;
  logic flush_pending;
  logic flush_busy;
  logic framed;
  logic bist_pending;
  logic bist_running;
  logic bist_seq;
  logic bist_done;
  logic clear_pending;

  logic held_next;
  logic ready_next;
  logic port_empty;
  logic quiet;
  logic flush_take;
  logic flush_done;
  logic bist_take;
  logic bist_accept;
  logic bist_request;
  logic started;

  assign started   = frame_start & accept;
  assign held_next  = (held & !frame_start) | transfer;
  // A word may still be taken while a BIST waits for quiet, because a first beat already taken can need it.
  assign ready_next = !held_next & ready & !bist_running & enable_applied;

  // A first beat that is already taken starts on start_commit alone. Commands and ENABLE only close the port,
  // and they are applied once the port is closed and empty.
  assign start_commit = held & ready & (new_scan | !step_good | holdoff_met);
  assign port_open    = ready & enable_config & enable_applied & !flush_pending & !flush_busy & !bist_pending &
                        !bist_running;
  assign port_empty   = !frame_active & !pix_ready & !head_valid;

  // Flush and BIST wait for the end of the frame in progress. The flush writes the limit, so it is taken only
  // in a cycle in which the displacement unit is clocked. A flush never starts the drain during a BIST run,
  // which holds the banks. It waits for the run to end and then finds no frame since the new scan.
  assign flush_take  = flush_pending & port_empty & !pipeline_busy & disp_enable & !bist_running;
  assign flush_done  = flush_busy & drain_idle;
  assign quiet       = ready & port_empty & !pipeline_busy & drain_idle & fifo_empty & !flush_pending & !flush_busy;
  assign bist_take   = bist_pending & quiet;
  assign bist_request = cfg_valid & cfg_data[2];
  assign bist_accept  = bist_request & !bist_pending & !bist_running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready          <= 1'b0;
      clear_seen     <= 1'b0;
      held           <= 1'b0;
      disp_ready     <= 1'b0;
      enable_config  <= 1'b0;
      enable_applied <= 1'b0;
      flush_pending  <= 1'b0;
      flush_busy     <= 1'b0;
      new_scan       <= 1'b1;
      framed         <= 1'b0;
      bist_pending   <= 1'b0;
      bist_running   <= 1'b0;
      bist_start     <= 1'b0;
      bist_seq       <= 1'b0;
      bist_done      <= 1'b0;
      clear_pending  <= 1'b0;
    end else begin
      // Clear after reset
      clear_seen <= clear_seen | clear_busy;
      ready      <= ready | (clear_seen & !clear_busy);

      // Displacement handshake
      held       <= held_next;
      disp_ready <= ready_next;

      // Configuration, applied between frames
      if (cfg_valid) begin
        enable_config <= cfg_data[0];
      end

      if (port_empty) begin
        enable_applied <= enable_config;
      end

      // Flush
      if (flush_take) begin
        flush_pending <= 1'b0;
      end else if (cfg_valid && cfg_data[1]) begin
        flush_pending <= 1'b1;
      end

      if (flush_take) begin
        flush_busy <= framed;
      end else if (flush_done) begin
        flush_busy <= 1'b0;
      end

      // BIST
      // A request that meets a run already pending or running joins it. It still answers with the sequence
      // toggle, because an hclk side that was reset alone waits for that toggle.
      if (bist_request) begin
        bist_seq <= !bist_seq;
      end

      if (bist_accept) begin
        bist_pending <= 1'b1;
        bist_done    <= 1'b0;
      end else if (bist_take) begin
        bist_pending <= 1'b0;
      end

      bist_start <= bist_take;

      if (bist_take) begin
        bist_running <= 1'b1;
      end else if (bist_finished) begin
        bist_running <= 1'b0;
        bist_done    <= 1'b1;
      end

      // Scan state
      if (started) begin
        new_scan <= 1'b0;
        framed   <= 1'b1;
      end else if (flush_done || (bist_running && bist_finished)) begin
        new_scan <= 1'b1;
        framed   <= 1'b0;
      end

      // Counter clear
      if (cfg_valid && cfg_data[3]) begin
        clear_pending <= 1'b1;
      end else if (disp_enable) begin
        clear_pending <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Frame position and drain limit
  // ==========================================================================

  logic frame_clk;
  logic limit_load;
  logic limit_clk;

  lsa_clkgate u_frame_gate (
    .clk         (clk_unit),
    .enable      (started),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 24'd0;
      fraction <= 8'd0;
    end else begin
      position <= incoming;
      fraction <= word[7:0];
    end
  end

  assign limit_load = started | (flush_take & framed);

  lsa_clkgate u_limit_gate (
    .clk         (clk_unit),
    .enable      (limit_load),
    .test_enable (scan_en),
    .gated_clk   (limit_clk)
  );

  // The flush completes every live position, up to D + 32.
  always_ff @(posedge limit_clk or negedge rst_n) begin
    if (!rst_n) begin
      limit <= 24'd0;
    end else if (started) begin
      limit <= incoming;
    end else begin
      limit <= position + 24'd33;
    end
  end

  assign frame_slot       = position[5:0];
  assign restart          = frame_start & new_scan;
  assign restart_position = incoming;

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic        count_clk;
  logic [15:0] frames;
  logic [15:0] step_errors;
  logic [15:0] malformed_count;
  logic        saturated;

  lsa_clkgate u_count_gate (
    .clk         (clk_unit),
    .enable      (frame_start | malformed | saturate | clear_pending),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      frames          <= 16'd0;
      step_errors     <= 16'd0;
      malformed_count <= 16'd0;
      saturated       <= 1'b0;
    end else if (clear_pending) begin
      frames          <= 16'd0;
      step_errors     <= 16'd0;
      malformed_count <= 16'd0;
      saturated       <= 1'b0;
    end else begin
      if (started) begin
        frames <= frames + 16'd1;
      end

      if (frame_start && !accept && (step_errors != 16'hFFFF)) begin
        step_errors <= step_errors + 16'd1;
      end

      if (malformed && (malformed_count != 16'hFFFF)) begin
        malformed_count <= malformed_count + 16'd1;
      end

      if (saturate) begin
        saturated <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Unit clock enables
  // ==========================================================================

  // The unit gates sit near the root and see the clock early, so every enable is a register loaded one cycle
  // ahead. Each term is work that has already arrived, never a port that is merely ready. The gates stay open
  // in reset, so that every unit flop sees its reset value even in a simulation that starts with the reset
  // already low.
  logic pipe_work;
  logic drain_need;
  logic bist_need;
  logic disp_need;

  // A pixel beat accepted at the port loads the enables at its own edge, so that the gates pass the next edge,
  // at which the beat leaves the input register. This is the only port term, and it ends at these registers.
  // Its path from the west pins has about 4.9 ns, which is what the input delay and the setup uncertainty
  // leave of the period.
  assign pipe_work = pipe_need | pix_transfer;

  // A frame can start in any cycle in which the pipeline runs, so the drain and the displacement unit follow it.
  assign drain_need = !drain_idle | !fifo_empty | (new_scan & pipe_work);
  assign bist_need  = !ready | bist_pending | bist_running | bist_busy;
  assign disp_need  = pipe_work | clear_pending | flush_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_enable  <= 1'b1;
      drain_enable <= 1'b1;
      bank_enable  <= 1'b1;
      bist_enable  <= 1'b1;
      disp_enable  <= 1'b1;
    end else begin
      pipe_enable  <= pipe_work;
      drain_enable <= drain_need;
      bank_enable  <= pipe_work | drain_need | bist_need;
      bist_enable  <= bist_need;
      disp_enable  <= disp_need;
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  assign status_ready       = ready;
  assign status_flush_busy  = flush_pending | flush_busy;
  assign status_saturated   = saturated;
  assign status_bist_busy   = bist_pending | bist_running;
  assign status_bist_seq    = bist_seq;
  assign status_bist_done   = bist_done;
  assign status_frames      = frames;
  assign status_step_errors = step_errors;
  assign status_malformed   = malformed_count;
  assign status_position    = position;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  logic checking;

  lsa_assert_guard u_assert_guard (
    .clk    (clk),
    .rst_n  (rst_n),
    .active (checking)
  );

  frame_clocked   : assert property (@(posedge clk) disable iff (!checking)
                                     !frame_start || (pipe_enable && disp_enable && bank_enable));

  restart_clocked : assert property (@(posedge clk) disable iff (!checking) !restart || drain_enable);

  word_clocked    : assert property (@(posedge clk) disable iff (!checking) !(started || limit_load) || disp_enable);

  count_clocked   : assert property (@(posedge clk) disable iff (!checking) !(malformed || saturate) || disp_enable);

  word_kept       : assert property (@(posedge clk) disable iff (!checking)
                                     !$past(held) || (word == $past(word)));

endmodule
