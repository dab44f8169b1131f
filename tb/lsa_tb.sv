// ----------------------------------------------------------------------------
// lsa_tb.sv : self-checking top-level testbench of lsa
// ----------------------------------------------------------------------------

module lsa_tb;

  // ==========================================================================
  // Runs
  // ==========================================================================
  // Each run plays tests/cases/<test>.hex, which model/lsa_model.py writes.
  //
  // test        stimulus
  // workload    step 1, estimator every other cycle, frame_cycles
  // idle        clocks only, nothing moves, registers read back
  // partial     workload frames in every other 520-cycle slot
  // stalls      estimator stalls past the FIFO, then the ring throttle, then
  //             the hold-off of the frame at 32 in a scan stalled from D = 0
  // step2       step 2 until the ring throttle paces the frames
  // resets      each reset alone and both in mid-traffic, rst_core_n during
  //             BIST, hresetn after a BIST run and during a flush, then the
  //             release of the pass-through after rst_core_n alone, hresetn
  //             alone behind a BIST start in functional mode and the
  //             test-mode segment
  // resetsweep  each reset across every cycle of a configuration transfer
  // registers   every register, byte lanes, unmapped addresses, CMD
  //             pending bits, command and CTRL latency, saturation, ENABLE
  //             at a frame boundary
  // bist        BIST requested mid-frame and in a quiet block, a start in the
  //             first hclk cycle after hresetn alone behind a passed run,
  //             FLUSH written 1000 cycles into a run with live positions and
  //             at steps across the end of a run
  // flush       flush with a frame in flight, restart, flush with no frame,
  //             frames repeated at step 0 at an even and an odd D, drain
  //             against the lanes at 100 and 101 with gaps after first beats,
  //             FLUSH written again while pending ahead of two frames
  // wrap        frames and steps across 2^24, with an idle spell before
  //             frame 12 (+spell_frame, +spell_cycles)
  // malformed   cut rows, early pix_sof, stray beats, step errors, a word
  //             rejected between 100 and 101, a cut after group 1 of row 0,
  //             then a pix_sof beat with pix_sol low, alone and right
  //             behind a whole frame with the next frame at once
  //
  // Every run checks the words against the model, the pass-through delay,
  // the handshakes, the closed ports in reset and in the clear, and the
  // first AHB write and read after hresetn.
  //
  // A frame after an idle spell may start a cycle late inside, but the port
  // must take its first beat when offered and all 256 beats back to back.
  // The partial run checks every frame after an empty slot, and the wrap
  // spell also needs the two frames behind it at 256 cycles each.
  //
  // The last beat that enters the lanes, taken in cycle T, is written at the
  // end of its c6 in cycle T + 7. Behind a cut frame the next frame starts
  // only once both lanes have retired, so in cycle T + 8 at the earliest, and
  // the registered pix_ready can rise in T + 9. The malformed run checks
  // pix_ready against that bound in every cycle, not only at transfers,
  // after a frame cut at its first beat.
  //
  // The valid flops of the pass-through leave reset after the third or the
  // fourth edge after rst_core_n rises, so beats taken up to the third edge
  // must not come out and beats from the fifth edge on must. The resets run
  // drives a beat in every cycle across two releases to check this.
  //
  // Region resets, unit gate enables and macro pins are watched by
  // lsa_probe_tb, which wraps this bench, since this one must also run on
  // netlists. block_quiet marks cycles with no frame, drain word, BIST or
  // clear in flight.
  //
  // The registers run writes CLEAR_COUNTS 20 times at varied phases, with
  // the core ready and no other command pending. CMD must read the bit as
  // pending in the first cycle after the write's data phase and for at most
  // PENDING_MAX hclk cycles. That is the crossing's worst case at the nominal
  // clocks, one cycle to send, three clk_core edges to the acknowledge and
  // two hclk edges back. The run also toggles CTRL.ENABLE 20 times with no
  // word held, and disp_ready must follow within REACH_MAX clk_core edges of
  // the end of the data phase. That is one hclk cycle to send and six
  // clk_core edges through the synchroniser, the received word, the applied
  // ENABLE and the disp_ready register.
  //
  // The resets run ends in test mode (test_mode 1, scan_en 0), which is
  // functional operation with the hclk domain on clk_core and the reset
  // synchronisers bypassed. hclk is held low and the master runs on
  // clk_core. The segment checks that CTRL, ID and STATUS.READY answer, then
  // applies hresetn alone three times, with a BIST start as the last word
  // sent and with both toggle states of the configuration crossing before
  // the reset. After each, the registers read their reset values, no BIST
  // runs, ENABLE reaches the core as 0 so that disp_ready falls, and a CTRL
  // write of 1 opens it again. rst_core_n alone then holds READY low until
  // the clear has ended, CTRL is sent again, and BIST goes PENDING, RUNNING,
  // PASS once after the reset and six times back to back, each started one
  // clk_core cycle later than the last, so that the start meets a status
  // transfer at some phase.
  //
  // finding  runs
  // R1       malformed (row 4 cut by an early pix_sof, cut groups)
  // R2       flush (flush in flight, restart at a lower D)
  // R3       wrap (0xFFFFFF to 0x000000, steps of 4 and 5 across the wrap)
  // R4       resets (hresetn after a BIST run, rst_core_n during BIST, hresetn
  //          in test mode after either toggle state), resetsweep
  // R5       every run at start-up, resets, resetsweep
  // R6       bist (request in mid-frame, ports closed for the whole run)
  // R7       workload (frame_cycles), stalls, step2
  // R8       every run with words; the model's self-test covers every v and f
  // R9       idle, partial (activity for the power runs, no bench check)
  // R10      layout only, no RTL test
  // R11      layout only, no RTL test
  // C1       malformed (word at 149 after 109 costs only its frame)
  // C2       malformed (early pix_sof after beat 20 with its own word)
  // C3       bist, flush (a held word survives BIST and flush)
  // C4       resets, resetsweep
  // C5       scan capture timing only, no RTL test

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int          RECORD_MAX    = 1 << 16;
  localparam int          CLEAR_CYCLES  = 512;
  localparam int          BIST_CYCLES   = 4800;
  localparam int          FRAME_BAR     = 260;
  localparam int          BEAT_TIMEOUT  = 40000;
  localparam int          WORD_TIMEOUT  = 60000;
  localparam int          POLL_TIMEOUT  = 20000;
  localparam real         CORE_DRIVE    = 1.0;
  localparam real         HCLK_DRIVE    = 1.0;
  localparam real         RESET_NS      = 40.0;
  localparam int          PENDING_MAX   = 4;
  localparam int          REACH_MAX     = 9;
  localparam int          TEST_REACH    = 40;
  localparam int          TEST_PULSE    = 6;
  localparam int          FRAME_BEATS   = 256;
  localparam int          CUT_START     = 8;
  localparam int          QUIET_EDGES   = 16;
  localparam int          CLEAR_SLACK   = 64;
  localparam int          RAW_SHUT_EDGE = 3;
  localparam int          RAW_OPEN_EDGE = 5;
  localparam int          OPEN_LIMIT    = 2000;
  localparam int          HCLK_REACH    = 400;
  localparam int          REPEAT_CYCLE  = PENDING_MAX + 2;
  localparam int          LATE_FIRST    = 5104;
  localparam int          LATE_LAST     = 5132;

  localparam logic [11:0] ADDR_ID       = 12'h000;
  localparam logic [11:0] ADDR_CTRL     = 12'h004;
  localparam logic [11:0] ADDR_CMD      = 12'h008;
  localparam logic [11:0] ADDR_STATUS   = 12'h00C;
  localparam logic [11:0] ADDR_BIST     = 12'h010;
  localparam logic [11:0] ADDR_FAIL     = 12'h014;
  localparam logic [11:0] ADDR_FRAMES   = 12'h018;
  localparam logic [11:0] ADDR_STEPS    = 12'h01C;
  localparam logic [11:0] ADDR_BROKEN   = 12'h020;
  localparam logic [11:0] ADDR_POSITION = 12'h024;
  localparam logic [31:0] ID_VALUE      = 32'h4C53_4101;

  localparam logic [7:0]  K_DISP        = 8'h01;
  localparam logic [7:0]  K_BEAT        = 8'h02;
  localparam logic [7:0]  K_IDLE        = 8'h03;
  localparam logic [7:0]  K_ALIGN       = 8'h04;
  localparam logic [7:0]  K_CMD         = 8'h05;
  localparam logic [7:0]  K_SYNC        = 8'h06;
  localparam logic [7:0]  K_READY       = 8'h07;
  localparam logic [7:0]  K_MARK        = 8'h08;
  localparam logic [7:0]  K_RESET       = 8'h09;
  localparam logic [7:0]  K_SEG         = 8'h0A;
  localparam logic [7:0]  K_WORD        = 8'h0B;
  localparam logic [7:0]  K_FIG         = 8'h0C;
  localparam logic [7:0]  K_CTRL        = 8'h0E;
  localparam logic [7:0]  K_BIST        = 8'h0F;
  localparam logic [7:0]  K_STATUS      = 8'h10;
  localparam logic [7:0]  K_CLOSED      = 8'h11;

  localparam logic [7:0]  RESET_CORE    = 8'h01;
  localparam logic [7:0]  RESET_HCLK    = 8'h02;
  localparam logic [7:0]  RESET_CFG     = 8'h10;
  localparam logic [7:0]  RESET_RUNNING = 8'h20;
  localparam logic [7:0]  RESET_ALIGN   = 8'h40;
  localparam logic [7:0]  RESET_BIST    = 8'h80;

  localparam int          READY_ALWAYS  = 0;
  localparam int          READY_ALTERN  = 1;
  localparam int          READY_HOLD    = 2;
  localparam int          READY_RANDOM  = 3;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic         clk_core;
  logic         rst_core_n;
  logic         hclk;
  logic         hresetn;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         disp_valid;
  logic [31:0]  disp_data;
  logic         disp_ready;
  logic         pix_valid;
  logic [19:0]  pix_data;
  logic         pix_sof;
  logic         pix_sol;
  logic         pix_ready;
  logic         cgm_valid;
  logic [63:0]  cgm_data;
  logic         cgm_sop;
  logic         cgm_ready;
  logic         raw_in_valid;
  logic [127:0] raw_in_data;
  logic         raw_out_valid;
  logic [127:0] raw_out_data;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  lsa dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .disp_valid    (disp_valid),
    .disp_data     (disp_data),
    .disp_ready    (disp_ready),
    .pix_valid     (pix_valid),
    .pix_data      (pix_data),
    .pix_sof       (pix_sof),
    .pix_sol       (pix_sol),
    .pix_ready     (pix_ready),
    .cgm_valid     (cgm_valid),
    .cgm_data      (cgm_data),
    .cgm_sop       (cgm_sop),
    .cgm_ready     (cgm_ready),
    .raw_in_valid  (raw_in_valid),
    .raw_in_data   (raw_in_data),
    .raw_out_valid (raw_out_valid),
    .raw_out_data  (raw_out_data),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================
  string        test_name;
  string        case_path;
  int unsigned  seed;
  int           errors;
  longint       cycle;

  logic [95:0]  records [RECORD_MAX];
  bit           holding_beat;
  int           hold_accepts;
  int           pix_accepts;
  int           record_count;
  logic [64:0]  expected [$];
  int           seg_first [$];
  int           fig_need [int];
  int           current_seg;
  int           exp_ptr;
  int           reset_records;
  int           resets_done;
  int           bist_after_reset;
  int           due_ptr;
  bit           directed;

  // Inputs change one nanosecond after the clock edge and outputs are sampled
  // at the edge. Verilator applies a nonblocking write from a suspended thread
  // before the design samples it, so the bench never drives on the edge. A
  // beat held through a closed window is withdrawn once it has been taken, so
  // that the design never sees it twice.
  task automatic core_slot();
    @(posedge clk_core);
    #(CORE_DRIVE);
    if (holding_beat && pix_accepts != hold_accepts)
      pix_valid = 1'b0;
  endtask

  // Repeated failures of one check print their first few lines only.
  int           fail_count [string];

  function automatic void fail(string text, string check = "");
    errors++;
    if (check == "")
      check = text;
    if (!fail_count.exists(check))
      fail_count[check] = 0;
    fail_count[check]++;
    if (fail_count[check] <= 6 && errors <= 300)
      $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, text);
  endfunction

  // A bench that wraps this one reports on the rise of closing.
  bit           closing;

  task automatic finish_run();
    closing = 1'b1;
    #1;
    foreach (fail_count[check])
      if (fail_count[check] > 6)
        $display("ERROR %0d more of: %s", fail_count[check] - 6, check);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  task automatic fatal(string text);
    fail(text);
    finish_run();
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real core_period = 8.547;
  real hclk_period = 20.0;
  real hclk_phase  = 3.31;

  initial begin
    clk_core = 1'b0;
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    hclk = 1'b0;
    hclk_hold = 1'b0;
    void'($value$plusargs("hclk_phase_ns=%f", hclk_phase));
    #(hclk_phase);
    forever begin
      #(hclk_period / 2.0);
      hclk = hclk_hold ? 1'b0 : ~hclk;
    end
  end

  // In test mode the hclk domain runs on clk_core, and so does the master.
  bit   hclk_hold;
  logic bus_clk;

  assign bus_clk = test_mode ? clk_core : hclk;

  // ==========================================================================
  // Case file
  // ==========================================================================
  task automatic load_case();
    int words_in_segment;
    for (int index = 0; index < RECORD_MAX; index++)
      records[index] = '0;
    $readmemh(case_path, records);

    record_count = 0;
    words_in_segment = 0;
    reset_records = 0;
    while (record_count < RECORD_MAX && records[record_count][7:0] != 8'h00) begin
      case (records[record_count][7:0])
        K_SEG: begin
          seg_first.push_back(expected.size());
          words_in_segment = 0;
        end
        K_WORD: begin
          expected.push_back(records[record_count][72:8]);
          words_in_segment++;
        end
        K_FIG:   fig_need[record_count] = words_in_segment;
        K_RESET: reset_records++;
        default: ;
      endcase
      record_count++;
    end
    if (record_count == 0 || records[0][7:0] != K_SEG)
      fatal($sformatf("case file %s is missing or does not start with a segment", case_path));
    if (record_count == RECORD_MAX)
      fatal("case file longer than the record store");
    $display("case %s: %0d records, %0d expected words, %0d segments",
             case_path, record_count, expected.size(), seg_first.size());
  endtask

  function automatic int segment_end(int segment);
    if (segment + 1 < seg_first.size())
      return seg_first[segment + 1];
    return expected.size();
  endfunction

  // ==========================================================================
  // Estimator
  // ==========================================================================
  int           ready_mode;
  int unsigned  ready_arg;
  int unsigned  ready_count;
  int unsigned  ready_burst;
  logic [31:0]  ready_lfsr;
  longint       hold_end_cycle;

  function automatic logic [31:0] xorshift(logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  task automatic set_ready(int mode, int unsigned argument);
    ready_mode = mode;
    ready_arg = argument;
    ready_count = 0;
    ready_burst = 0;
    ready_lfsr = 32'h9E37_79B9 ^ argument ^ seed;
  endtask

  always @(posedge clk_core) begin
    #(CORE_DRIVE);
    case (ready_mode)
      READY_ALWAYS: cgm_ready = 1'b1;
      READY_ALTERN: cgm_ready = ~cgm_ready;
      READY_HOLD: begin
        cgm_ready = 1'b0;
        ready_count++;
        if (ready_count >= ready_arg) begin
          hold_end_cycle = cycle;
          ready_mode = READY_ALTERN;
        end
      end
      default: begin
        ready_lfsr = xorshift(ready_lfsr);
        if (ready_burst != 0) begin
          ready_burst--;
          cgm_ready = 1'b0;
        end else if (ready_lfsr[7:0] == 8'h00) begin
          ready_burst = 20 + ready_lfsr[15:8] % 130;
          cgm_ready = 1'b0;
        end else begin
          cgm_ready = ready_lfsr[18:16] != 3'b000;
        end
      end
    endcase
  end

  // ==========================================================================
  // Displacement source
  // ==========================================================================
  logic [31:0]  disp_queue [$];
  int           disp_accepts;
  int           seg_disp_accepts;

  always @(posedge clk_core) begin
    if (rst_core_n && disp_valid && disp_ready) begin
      disp_accepts++;
      seg_disp_accepts++;
      disp_last_cycle = cycle;
      check_port_open("disp");
      if (disp_queue.size() > 0)
        void'(disp_queue.pop_front());
    end
    #(CORE_DRIVE);
    if (disp_queue.size() > 0) begin
      disp_valid = 1'b1;
      disp_data = disp_queue[0];
    end else begin
      disp_valid = 1'b0;
    end
  end

  // ==========================================================================
  // Pass-through source
  // ==========================================================================
  logic [127:0] raw_lfsr;
  bit           raw_direct;

  // A beat with every pixel beat, or one in every cycle across a reset
  assign raw_in_valid = raw_direct | (pix_valid & pix_ready);

  always @(posedge clk_core) begin
    logic carried;
    carried = raw_in_valid;
    #(CORE_DRIVE);
    if (carried) begin
      for (int lane = 0; lane < 4; lane++)
        raw_lfsr[32 * lane +: 32] = xorshift(raw_lfsr[32 * lane +: 32] + lane);
      raw_in_data = raw_lfsr;
    end
  end

  // ==========================================================================
  // Monitors
  // ==========================================================================
  longint       core_release_cycle;
  int           core_high_edges;
  bit           core_reset_seen;
  bit           settled;
  bit           frame_ok;
  bit           frame_broken;
  bit           early_sof;
  int           frame_beat;
  longint       sof_cycles [$];
  longint       last_sof_cycle;
  longint       closed_until;
  longint       pix_shut_until;
  longint       mark_cycle [int];
  real          mark_ns [int];
  bit           bist_gap_pix;
  bit           bist_gap_disp;
  int           bist_gaps_checked;
  bit           cgm_waiting;
  logic [64:0]  cgm_held;
  bit           pix_waiting;
  logic [21:0]  pix_held;
  bit           disp_waiting;
  logic [31:0]  disp_held;
  logic [128:0] raw_history [2];
  int           raw_checked;
  bit           idle_window;
  bit           frames_window;
  bit           idle_snapshot_taken;
  logic [255:0] idle_snapshot;
  longint       pix_last_cycle;
  longint       disp_last_cycle;
  int           quiet_edges;
  bit           block_quiet;
  int           cgm_transfers;

  function automatic void check_port_open(string port);
    if (cycle < closed_until)
      fail($sformatf("%s transfer while the port must stay closed", port), "transfer on a closed port");
    if (cycle - core_release_cycle < CLEAR_CYCLES)
      fail($sformatf("%s transfer %0d cycles after rst_core_n, inside the clear", port,
                     cycle - core_release_cycle), "transfer inside the clear");
    if (port == "disp" && bist_gap_disp) begin
      bist_gap_disp = 1'b0;
      bist_gaps_checked++;
      if (cycle - mark_cycle[8] < BIST_CYCLES)
        fail($sformatf("disp word taken %0d cycles after the BIST request", cycle - mark_cycle[8]));
    end
    if (port == "pix" && bist_gap_pix) begin
      bist_gap_pix = 1'b0;
      bist_gaps_checked++;
      if (cycle - mark_cycle[8] < BIST_CYCLES)
        fail($sformatf("pixel beat taken %0d cycles after the BIST request", cycle - mark_cycle[8]));
    end
  endfunction

  always @(negedge rst_core_n)
    core_reset_seen = 1'b1;

  // Core clock edge, judged once the first reset has acted
  always @(posedge clk_core) begin
    cycle++;

    // Resets and the clear
    if (!rst_core_n && settled) begin
      if (cgm_valid)
        fail("cgm_valid high in reset");
      if (pix_ready)
        fail("pix_ready high in reset");
      if (disp_ready)
        fail("disp_ready high in reset");
    end
    if (!rst_core_n || !settled) begin
      core_high_edges = 0;
    end else begin
      if (core_high_edges == 0)
        core_release_cycle = cycle;
      core_high_edges++;
      if (cycle - core_release_cycle < CLEAR_CYCLES && (pix_ready || disp_ready))
        fail("pix_ready or disp_ready high inside the clear");
    end

    // Pixel transfers
    if (core_high_edges > 0 && early_sof && pix_ready)
      fail($sformatf("pix_ready high in the cycle after the early pix_sof of frame %0d", sof_cycles.size() - 1),
           "pix_ready after an early pix_sof");
    early_sof = 1'b0;
    if (core_high_edges > 0 && cycle <= pix_shut_until && pix_ready)
      fail($sformatf("pix_ready high %0d cycles after the last beat into the lanes, before they can have retired",
                     cycle + CUT_START - pix_shut_until), "pix_ready before the lanes retired");
    if (core_high_edges > 0 && frame_ok && frame_beat > 0 && frame_beat < 256 && !pix_ready)
      fail($sformatf("pix_ready low at beat %0d inside well-formed frame %0d", frame_beat, sof_cycles.size() - 1),
           "pix_ready low inside a frame");
    if (core_high_edges > 0 && pix_valid && pix_ready) begin
      pix_accepts++;
      pix_last_cycle = cycle;
      check_port_open("pix");
      if (pix_sof) begin
        sof_cycles.push_back(cycle);
        last_sof_cycle = cycle;
        // A pix_sof inside a frame or in the dropped rest of a broken one was
        // taken before the design could refuse it, so its frame may stall.
        early_sof = !frame_broken && frame_beat > 0 && frame_beat < 256;
        frame_ok = pix_sol && !frame_broken && (frame_beat == 0 || frame_beat >= 256);
        frame_broken = !pix_sol;
        frame_beat = 1;
      end else begin
        if (frame_beat < 256 && pix_sol != (frame_beat % 8 == 0))
          frame_broken = 1'b1;
        if (frame_broken)
          frame_ok = 1'b0;
        frame_beat++;
      end
      if (frame_beat >= 256)
        frame_ok = 1'b0;
    end
    if (!rst_core_n) begin
      frame_ok = 1'b0;
      frame_broken = 1'b0;
      frame_beat = 0;
    end

    // Correlogram words
    if (core_high_edges > 1) begin
      if (cgm_waiting && !core_reset_seen) begin
        if (!cgm_valid)
          fail("cgm_valid dropped without a transfer");
        else if ({cgm_sop, cgm_data} != cgm_held)
          fail("cgm_data or cgm_sop changed while cgm_valid waited for cgm_ready");
      end
      if (cgm_valid && cgm_ready) begin
        cgm_transfers++;
        if (exp_ptr >= segment_end(current_seg)) begin
          fail($sformatf("unexpected word %h sop %0d in segment %0d", cgm_data, cgm_sop, current_seg),
               "unexpected word");
        end else begin
          if ({cgm_sop, cgm_data} != expected[exp_ptr]) begin
            fail($sformatf("word %0d of segment %0d: got sop %0d %h, expected sop %0d %h",
                           exp_ptr - seg_first[current_seg], current_seg, cgm_sop, cgm_data,
                           expected[exp_ptr][64], expected[exp_ptr][63:0]), "word mismatch");
          end
          exp_ptr++;
        end
      end
    end
    cgm_waiting = core_high_edges > 0 && cgm_valid && !cgm_ready;
    cgm_held = {cgm_sop, cgm_data};

    // The bench's own sources keep to the same rule
    if (core_high_edges > 1 && !core_reset_seen) begin
      if (pix_waiting && (!pix_valid || {pix_sof, pix_sol, pix_data} != pix_held))
        fail("pixel source dropped or changed a beat before it was taken");
      if (disp_waiting && (!disp_valid || disp_data != disp_held))
        fail("displacement source dropped or changed a word before it was taken");
    end
    pix_waiting = core_high_edges > 0 && pix_valid && !pix_ready;
    pix_held = {pix_sof, pix_sol, pix_data};
    disp_waiting = core_high_edges > 0 && disp_valid && !disp_ready;
    disp_held = disp_data;
    core_reset_seen = 1'b0;

    // Pass-through, two stages
    // The edge count is the edge of the comparison, two after the beat was
    // taken. The edge between the shut and the open edge is left free.
    if (settled && !test_mode && raw_out_valid && (!rst_core_n || core_high_edges <= RAW_SHUT_EDGE + 2))
      fail($sformatf("raw_out_valid high %0d edges after rst_core_n rose, for a beat taken in reset",
                     core_high_edges), "pass-through in reset");
    if (core_high_edges > RAW_OPEN_EDGE + 1) begin
      if ({raw_out_valid, raw_out_data} != raw_history[1]) begin
        fail($sformatf("raw_out %0d %h differs from raw_in two cycles before, %0d %h",
                       raw_out_valid, raw_out_data, raw_history[1][128], raw_history[1][127:0]),
             "pass-through delay");
      end
      raw_checked++;
    end
    raw_history[1] = raw_history[0];
    raw_history[0] = {raw_in_valid, raw_in_data};

    // Unknown outputs
    if (core_high_edges > 4) begin
      if ($isunknown({cgm_valid, cgm_sop, pix_ready, disp_ready, raw_out_valid}))
        fail("control output unknown after reset");
      if (cgm_valid && $isunknown(cgm_data))
        fail("cgm_data unknown while cgm_valid");
      if (raw_out_valid && $isunknown(raw_out_data))
        fail("raw_out_data unknown while raw_out_valid");
    end

    // Quiet block
    if (settled && rst_core_n && !test_mode && !directed && !reset_req && !abort_request
        && core_high_edges > CLEAR_CYCLES + CLEAR_SLACK
        && !(pix_valid && pix_ready) && !cgm_valid && exp_ptr == due_ptr
        && !bist_expected && cycle > bist_quiet_until)
      quiet_edges++;
    else
      quiet_edges = 0;
    block_quiet = quiet_edges >= QUIET_EDGES;

    // Nothing moves in the idle window
    if (idle_window) begin
      logic [255:0] now;
      now = {cgm_valid, cgm_sop, cgm_data, pix_ready, disp_ready, raw_out_valid, raw_out_data, 59'd0};
      if (!idle_snapshot_taken) begin
        idle_snapshot = now;
        idle_snapshot_taken = 1'b1;
      end else if (now != idle_snapshot) begin
        fail("an output moved in the idle window");
        idle_snapshot = now;
      end
      if (cgm_valid || pix_ready || raw_out_valid || !disp_ready)
        fail("idle block must show cgm_valid 0, pix_ready 0, raw_out_valid 0 and disp_ready 1");
    end
  end

  // cgm_valid never drops and cgm_data never changes while a word waits.
  property cgm_holds;
    @(posedge clk_core) disable iff (!rst_core_n || !settled)
      cgm_valid && !cgm_ready |=> cgm_valid && $stable(cgm_data) && $stable(cgm_sop);
  endproperty
  cgm_hold_check: assert property (cgm_holds)
    else fail("assertion cgm_holds: cgm_valid dropped or cgm_data moved before cgm_ready");

  // Bus clock edge
  always @(posedge bus_clk) begin
    if (settled && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      fail("ahb_hreadyout must stay 1 and ahb_hresp 0");
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================
  task automatic ahb_bus_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_haddr = 12'h000;
  endtask

  task automatic ahb_address(logic write, logic [11:0] address, logic [2:0] size);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    ahb_hsize = size;
  endtask

  task automatic ahb_access(logic write, logic [11:0] address, logic [31:0] wdata,
                            logic [2:0] size, output logic [31:0] rdata);
    @(posedge bus_clk);
    #(HCLK_DRIVE);
    ahb_address(write, address, size);
    @(posedge bus_clk);
    #(HCLK_DRIVE);
    ahb_bus_idle();
    ahb_hwdata = write ? wdata : 32'h0;
    @(posedge bus_clk);
    rdata = ahb_hrdata;
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data, logic [2:0] size = 3'd2);
    logic [31:0] unused;
    ahb_access(1'b1, address, data, size, unused);
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    ahb_access(1'b0, address, 32'h0, 3'd2, data);
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s: register %03h reads %h, expected %h under mask %h", what, address, data, value, mask));
  endtask

  task automatic wait_core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // ==========================================================================
  // Requests from the sequencer to the bus side
  // ==========================================================================
  logic [31:0]  ctrl_queue [$];
  logic [31:0]  cmd_queue [$];
  logic         ctrl_shadow;
  bit           sync_req;
  bit           sync_done;
  int           sync_cycles;
  bit           fig_req;
  bit           fig_done;
  logic [95:0]  fig_record;
  bit           status_req;
  bit           status_done;
  logic [95:0]  status_record;
  bit           bist_poll;
  logic [95:0]  bist_record;
  bit           bist_running_seen;
  bit           bist_expected;
  longint       bist_quiet_until;
  int           bist_polls;
  bit           reset_req;
  logic [95:0]  reset_record;
  bit           abort_request;
  bit           seq_done;
  bit           repeat_done;

  task automatic check_figures(logic [95:0] r);
    logic [31:0] frames;
    logic [31:0] steps;
    logic [31:0] broken;
    logic [31:0] position;
    logic [31:0] status;
    bit          match;
    longint      start;
    wait_core_cycles(100);
    start = cycle;
    do begin
      ahb_read(ADDR_FRAMES, frames);
      ahb_read(ADDR_STEPS, steps);
      ahb_read(ADDR_BROKEN, broken);
      ahb_read(ADDR_POSITION, position);
      ahb_read(ADDR_STATUS, status);
      match = frames[15:0] - (r[23:8] - r[95:81]) <= r[95:81]
              && steps[15:0] == r[39:24]
              && broken[15:0] == r[55:40]
              && position[23:0] == r[79:56]
              && status[4:0] == {1'b0, r[80], 3'b001};
      if (!match)
        wait_core_cycles(50);
    end while (!match && cycle - start < 600);
    if (!match)
      fail($sformatf("figures: FRAMES %0d STEP_ERRORS %0d MALFORMED %0d POSITION %h STATUS %b, expected %0d to %0d, %0d, %0d, %h and SATURATED %0d with READY only",
                     frames[15:0], steps[15:0], broken[15:0], position[23:0], status[4:0],
                     16'(r[23:8] - r[95:81]), r[23:8], r[39:24], r[55:40], r[79:56], r[80]));
  endtask

  task automatic check_status(logic [95:0] r);
    logic [31:0] status;
    logic [7:0]  mask;
    logic [7:0]  value;
    longint      start;
    mask = r[23:16];
    value = r[15:8];
    wait_core_cycles(60);
    start = cycle;
    do begin
      ahb_read(ADDR_STATUS, status);
    end while ((status[7:0] & mask) != value && cycle - start < 3000);
    if ((status[7:0] & mask) != value)
      fail($sformatf("STATUS reads %b, expected %b under mask %b", status[4:0], value[4:0], mask[4:0]));
  endtask

  task automatic poll_bist();
    logic [31:0] state;
    logic [31:0] fail_bits;
    ahb_read(ADDR_BIST, state);
    bist_polls++;
    if (state[2:0] == 3'd1 || state[2:0] == 3'd2) begin
      if (state[2:0] == 3'd2)
        bist_running_seen = 1'b1;
      if (bist_polls > POLL_TIMEOUT / 3)
        fatal("BIST state never left PENDING or RUNNING");
      return;
    end
    bist_poll = 1'b0;
    bist_expected = 1'b0;
    bist_quiet_until = cycle + 400;
    if (state[2:0] != bist_record[10:8])
      fail($sformatf("BIST state %0d, expected %0d", state[2:0], bist_record[10:8]));
    if (bist_record[10:8] == 3'd3 && !bist_running_seen)
      fail("BIST reached PASS without a RUNNING state");
    // A run cut short by a core reset leaves the last result in BIST_FAIL.
    if (bist_record[10:8] == 3'd3 || bist_record[10:8] == 3'd5) begin
      ahb_read(ADDR_FAIL, fail_bits);
      if (fail_bits[15:0] != bist_record[31:16])
        fail($sformatf("BIST_FAIL reads %h, expected %h", fail_bits[15:0], bist_record[31:16]));
    end
  endtask

  task automatic periodic_status();
    logic [31:0] status;
    ahb_read(ADDR_STATUS, status);
    if (status[4] && !bist_expected && cycle > bist_quiet_until)
      fail("STATUS shows BIST_BUSY with no BIST requested");
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic abort_segment();
    abort_request = 1'b1;
    disp_queue.delete();
    cmd_queue.delete();
    ctrl_queue.delete();
    sync_req = 1'b0;
    fig_req = 1'b0;
    status_req = 1'b0;
    exp_ptr = segment_end(current_seg);
    due_ptr = exp_ptr;
  endtask

  // hresetn leaves reset just after an hclk edge, as the chip releases it,
  // and the master starts a write in that same cycle and a read behind it.
  // With bist_start the write is a BIST start and the read is BIST.STATE.
  task automatic release_hclk(bit with_core, bit bist_start = 1'b0);
    @(posedge bus_clk);
    #0.5;
    hresetn = 1'b1;
    if (with_core)
      rst_core_n = 1'b1;
    if (bist_start)
      bist_expected = 1'b1;
    ahb_address(1'b1, bist_start ? ADDR_CMD : ADDR_CTRL, 3'd2);
    @(posedge bus_clk);
    #(HCLK_DRIVE);
    ahb_hwdata = bist_start ? 32'h2 : {31'd0, ctrl_shadow};
    ahb_address(1'b0, bist_start ? ADDR_BIST : ADDR_ID, 3'd2);
    @(posedge bus_clk);
    #(HCLK_DRIVE);
    ahb_bus_idle();
    @(posedge bus_clk);
    if (bist_start) begin
      if (ahb_hrdata[2:0] != 3'd1)
        fail($sformatf("BIST.STATE read right behind a BIST start after hresetn gives %0d", ahb_hrdata[2:0]));
      bist_after_hresetn();
      return;
    end
    if (ahb_hrdata != ID_VALUE)
      fail($sformatf("ID read right behind the first write after hresetn gives %h", ahb_hrdata));
    expect_read(ADDR_CTRL, 32'h1, {31'd0, ctrl_shadow}, "write in the first cycle after hresetn");
    expect_read(ADDR_BIST, 32'h7, 32'h0, "BIST state after hresetn");
    expect_read(ADDR_CMD, 32'h7, 32'h0, "CMD after hresetn");
  endtask

  // The core still holds the toggle and the PASS of the run before hresetn.
  // That old result must not answer the new start, so PASS counts only
  // after RUNNING and after a whole March C- run.
  task automatic bist_after_hresetn();
    logic [31:0] state;
    logic [31:0] status;
    longint      start;
    int          polls;
    bit          running;
    bit          busy;
    start = cycle;
    bist_expected = 1'b1;
    ahb_write(ADDR_CTRL, {31'd0, ctrl_shadow});
    running = 1'b0;
    busy = 1'b0;
    polls = 0;
    forever begin
      ahb_read(ADDR_BIST, state);
      polls++;
      if (state[2:0] == 3'd2) begin
        running = 1'b1;
        ahb_read(ADDR_STATUS, status);
        if (status[4])
          busy = 1'b1;
      end else if (state[2:0] == 3'd3) begin
        break;
      end else if (state[2:0] != 3'd1) begin
        fail($sformatf("BIST.STATE %0d after a start written right after hresetn", state[2:0]));
        break;
      end
      if (polls > POLL_TIMEOUT / 3)
        fatal("BIST started after hresetn never reached PASS");
    end
    if (state[2:0] == 3'd3 && !running)
      fail("BIST.STATE read PASS before the run started after hresetn showed RUNNING");
    if (state[2:0] == 3'd3 && cycle - start < BIST_CYCLES)
      fail($sformatf("BIST.STATE read PASS %0d cycles after the start, too early for a whole run", cycle - start));
    if (!busy)
      fail("STATUS.BIST_BUSY never read 1 while BIST.STATE was RUNNING");
    expect_read(ADDR_FAIL, 32'hFFFF, 32'h0, "BIST_FAIL after the run started after hresetn");
    bist_expected = 1'b0;
    bist_quiet_until = cycle + 400;
    bist_after_reset++;
  endtask

  task automatic do_reset(logic [95:0] r);
    logic [7:0]  kind;
    real         offset_ns;
    logic [31:0] state;
    int          polls;
    kind = r[15:8];
    offset_ns = real'(r[47:16]) / 1000.0;

    if (kind & RESET_RUNNING) begin
      polls = 0;
      do begin
        ahb_read(ADDR_BIST, state);
        polls++;
        if (polls > POLL_TIMEOUT / 3)
          fatal("BIST never showed RUNNING before the reset");
      end while (state[2:0] != 3'd2);
    end
    if (kind & RESET_CFG)
      ahb_write(ADDR_CTRL, {31'd0, ctrl_shadow});
    #(offset_ns);
    if (kind & RESET_ALIGN) begin
      @(posedge bus_clk);
      #0.5;
    end

    if (kind & RESET_CORE) begin
      rst_core_n = 1'b0;
      abort_segment();
    end
    if (kind & RESET_HCLK) begin
      hresetn = 1'b0;
      ahb_bus_idle();
    end

    if (kind & RESET_HCLK) begin
      #(RESET_NS - 0.5);
      release_hclk((kind & RESET_CORE) != 0, (kind & RESET_BIST) != 0);
    end else begin
      #(RESET_NS);
      rst_core_n = 1'b1;
      expect_read(ADDR_CTRL, 32'h1, {31'd0, ctrl_shadow}, "CTRL after rst_core_n alone");
    end
    if (kind & RESET_CORE)
      expect_read(ADDR_STATUS, 32'h1, 32'h0, "READY while the core clears the ring");
    resets_done++;
  endtask

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  int           seq_beats;
  int           sof_driven;
  int           sof_waits [$];
  longint       sof_taken [$];
  int           spell_frame;
  int           spell_cycles;
  bit           spell_window;
  longint       spell_last_beat;
  int           spell_index;

  task automatic pix_pause();
    if (!holding_beat)
      pix_valid = 1'b0;
  endtask

  task automatic offer_beat(logic [95:0] r);
    pix_valid = 1'b1;
    pix_sof = r[29];
    pix_sol = r[28];
    pix_data = r[27:8];
  endtask

  task automatic drive_beat(logic [95:0] r);
    int  waited;
    bit  accepted;
    if (holding_beat) begin
      holding_beat = 1'b0;
      if (pix_accepts != hold_accepts) begin
        pix_valid = 1'b0;
        return;
      end
    end
    offer_beat(r);
    waited = 0;
    forever begin
      @(posedge clk_core);
      accepted = rst_core_n && pix_valid && pix_ready;
      #(CORE_DRIVE);
      if (accepted)
        break;
      if (abort_request)
        return;
      waited++;
      if (waited > BEAT_TIMEOUT)
        fatal($sformatf("pixel beat %0d of segment %0d not taken", seq_beats, current_seg));
    end
    seq_beats++;
    if (r[29]) begin
      sof_waits.push_back(waited);
      sof_taken.push_back(cycle);
    end
  endtask

  task automatic idle_spell();
    pix_pause();
    spell_last_beat = pix_last_cycle;
    spell_index = sof_taken.size();
    spell_window = 1'b1;
    repeat (spell_cycles) begin
      if (abort_request)
        break;
      core_slot();
    end
    spell_window = 1'b0;
  endtask

  task automatic wait_flag(ref bit flag);
    while (!flag && !abort_request)
      core_slot();
  endtask

  task automatic wait_words(int need);
    int     last;
    longint since;
    last = exp_ptr;
    since = cycle;
    while (exp_ptr - seg_first[current_seg] < need && !abort_request) begin
      core_slot();
      if (exp_ptr != last) begin
        last = exp_ptr;
        since = cycle;
      end
      if (cycle - since > WORD_TIMEOUT)
        fatal($sformatf("segment %0d: %0d of %0d words arrived", current_seg,
                        exp_ptr - seg_first[current_seg], need));
    end
  endtask

  task automatic on_mark(int number);
    mark_cycle[number] = cycle;
    mark_ns[number] = $realtime;
    case (number)
      1: frames_window = 1'b1;
      2: frames_window = 1'b0;
      3: idle_window = 1'b1;
      4: idle_window = 1'b0;
      8: begin
        bist_gap_pix = 1'b1;
        bist_gap_disp = 1'b1;
      end
      default: ;
    endcase
  endtask

  task automatic sequencer();
    int          index;
    logic [95:0] r;
    index = 0;
    while (index < record_count) begin
      r = records[index];
      case (r[7:0])
        K_SEG: begin
          while (reset_req)
            core_slot();
          if (exp_ptr != seg_first[r[23:8]])
            fail($sformatf("segment %0d starts with %0d words of the last one missing",
                           r[23:8], seg_first[r[23:8]] - exp_ptr));
          current_seg = r[23:8];
          exp_ptr = seg_first[current_seg];
          due_ptr = exp_ptr;
          seg_disp_accepts = 0;
          abort_request = 1'b0;
        end
        K_DISP:   disp_queue.push_back(r[39:8]);
        K_WORD:   due_ptr++;
        K_BEAT: begin
          if (r[29] && sof_driven == spell_frame && spell_cycles > 0)
            idle_spell();
          drive_beat(r);
          if (r[29])
            sof_driven++;
        end
        K_IDLE: begin
          pix_pause();
          repeat (r[39:8]) begin
            if (abort_request)
              break;
            core_slot();
          end
        end
        K_ALIGN: begin
          pix_pause();
          while (cycle < last_sof_cycle + r[39:8] && !abort_request)
            core_slot();
        end
        K_CMD: begin
          while (bist_poll && !abort_request)
            core_slot();
          cmd_queue.push_back(r[39:8]);
          // Beats behind a repeated write wait until the first has reached the core.
          if (r[31:24] != 0) begin
            pix_pause();
            repeat_done = 1'b0;
            wait_flag(repeat_done);
          end
        end
        K_SYNC: begin
          pix_pause();
          sync_cycles = r[39:8];
          sync_done = 1'b0;
          sync_req = 1'b1;
          wait_flag(sync_done);
        end
        K_READY:  set_ready(r[43:40], r[39:8]);
        K_MARK:   on_mark(r[15:8]);
        K_RESET: begin
          // The bus side serves a reset ahead of a BIST poll, so the run
          // before the reset is judged first.
          if (r[15:8] & RESET_BIST) begin
            pix_pause();
            while (bist_poll && !abort_request)
              core_slot();
          end
          reset_record = r;
          reset_req = 1'b1;
        end
        K_FIG: begin
          pix_pause();
          wait_words(fig_need[index]);
          fig_record = r;
          fig_done = 1'b0;
          fig_req = 1'b1;
          wait_flag(fig_done);
        end
        K_CTRL:   ctrl_queue.push_back(r[39:8]);
        K_BIST: begin
          while (bist_poll && !abort_request)
            core_slot();
          bist_record = r;
          bist_running_seen = 1'b0;
          bist_polls = 0;
          bist_poll = 1'b1;
        end
        K_STATUS: begin
          pix_pause();
          status_record = r;
          status_done = 1'b0;
          status_req = 1'b1;
          wait_flag(status_done);
        end
        K_CLOSED: begin
          int next;
          next = index + 1;
          while (next < record_count && records[next][7:0] != K_BEAT)
            next++;
          offer_beat(records[next]);
          holding_beat = 1'b1;
          hold_accepts = pix_accepts;
          closed_until = cycle + r[39:8];
          repeat (r[39:8]) begin
            if (abort_request)
              break;
            core_slot();
          end
        end
        default: ;
      endcase

      // A core reset drops the rest of the segment.
      if (abort_request) begin
        holding_beat = 1'b0;
        pix_valid = 1'b0;
        closed_until = 0;
        index++;
        while (index < record_count && records[index][7:0] != K_SEG)
          index++;
        continue;
      end
      index++;
    end
    pix_valid = 1'b0;
    while (reset_req)
      core_slot();
    seq_done = 1'b1;
  endtask

  // ==========================================================================
  // Bus side service
  // ==========================================================================
  task automatic service();
    logic [31:0] data;
    logic [31:0] command;
    int          sync_polls;
    int          quiet;
    quiet = 0;
    sync_polls = 0;
    while (!seq_done) begin
      if (ctrl_queue.size() > 0) begin
        ctrl_shadow = ctrl_queue.pop_front() & 32'h1;
        ahb_write(ADDR_CTRL, {31'd0, ctrl_shadow});
      end else if (cmd_queue.size() > 0) begin
        command = cmd_queue.pop_front();
        if (command[15:8] != 0 && seg_disp_accepts != command[15:8])
          fail($sformatf("%0d displacement words taken before the command, expected %0d",
                         seg_disp_accepts, command[15:8]));
        if (command[1])
          bist_expected = 1'b1;
        if (command[23:16] != 0)
          command_twice(command[2:0], command[23:16]);
        else
          ahb_write(ADDR_CMD, {29'd0, command[2:0]});
      end else if (reset_req) begin
        do_reset(reset_record);
        reset_req = 1'b0;
      end else if (sync_req) begin
        ahb_read(ADDR_CMD, data);
        sync_polls++;
        if (data[2:0] == 3'b000) begin
          wait_core_cycles(sync_cycles);
          sync_polls = 0;
          sync_req = 1'b0;
          sync_done = 1'b1;
        end else if (sync_polls > POLL_TIMEOUT) begin
          fatal($sformatf("CMD stays pending at %b", data[2:0]));
        end
      end else if (fig_req) begin
        check_figures(fig_record);
        fig_req = 1'b0;
        fig_done = 1'b1;
      end else if (status_req) begin
        check_status(status_record);
        status_req = 1'b0;
        status_done = 1'b1;
      end else if (bist_poll) begin
        poll_bist();
      end else begin
        quiet++;
        if (quiet % 48 == 0)
          periodic_status();
        else
          @(posedge bus_clk);
      end
    end
  endtask

  // ==========================================================================
  // Register checks
  // ==========================================================================
  task automatic register_checks_in_clear();
    expect_read(ADDR_STATUS, 32'h1F, 32'h0, "STATUS during the clear");
    ahb_write(ADDR_CMD, 32'h5);
    expect_read(ADDR_CMD, 32'h7, 32'h5, "CMD pending while the core clears");
    ahb_write(12'h009, 32'h0000_0202, 3'd0);
    expect_read(ADDR_CMD, 32'h7, 32'h5, "byte write to CMD lane 1");
    ahb_write(ADDR_CMD, 32'h4);
    expect_read(ADDR_CMD, 32'h7, 32'h5, "merged CMD write");
  endtask

  task automatic wait_ready();
    logic [31:0] data;
    int          polls;
    polls = 0;
    do begin
      ahb_read(ADDR_STATUS, data);
      polls++;
      if (polls > POLL_TIMEOUT / 10)
        fatal("STATUS.READY never rose after reset");
    end while (!data[0]);
  endtask

  // Reads of CMD follow the write back to back, one in every bus cycle, and
  // the span counts those after the write's data phase that show the bits.
  task automatic cmd_pending_span(logic [2:0] bits, output int span);
    logic [31:0] data;
    int          reads;
    @(posedge bus_clk);
    #(HCLK_DRIVE);
    ahb_address(1'b1, ADDR_CMD, 3'd2);
    @(posedge bus_clk);
    #(HCLK_DRIVE);
    ahb_hwdata = {29'd0, bits};
    ahb_address(1'b0, ADDR_CMD, 3'd2);
    @(posedge bus_clk);
    #(HCLK_DRIVE);
    ahb_hwdata = 32'h0;
    for (reads = 0; reads < 64; reads++) begin
      @(posedge bus_clk);
      data = ahb_hrdata;
      if (reads >= 1 && (data[2:0] & bits) == 3'b000)
        break;
    end
    #(HCLK_DRIVE);
    ahb_bus_idle();
    @(posedge bus_clk);
    span = reads - 1;
  endtask

  // Two writes of the same CMD bits, the second with its address phase in
  // bus cycle gap after the first's (cycle 0), then reads of CMD back to
  // back. The second write falls while the bits read pending, so both must
  // be one command, and the bits read pending from the first data phase
  // (cycle 1) to at most cycle PENDING_MAX + 1 in all. The sequencer offers
  // its next beat from cycle REPEAT_CYCLE on. The first command has been
  // acknowledged by then, so it has reached the core, and a second command
  // sent after that acknowledge would reach the core inside the frame.
  task automatic command_twice(logic [2:0] bits, int gap);
    logic [31:0] data;
    int          last_pending;
    bit          cleared;

    @(posedge bus_clk);
    #(HCLK_DRIVE);
    ahb_address(1'b1, ADDR_CMD, 3'd2);
    last_pending = 0;
    cleared = 1'b0;
    for (int bus_cycle = 1; bus_cycle < 40 && !cleared; bus_cycle++) begin
      @(posedge bus_clk);
      // read with its address phase two cycles back
      if (bus_cycle - 2 > gap) begin
        data = ahb_hrdata;
        if ((data[2:0] & bits) == bits)
          last_pending = bus_cycle - 2;
        else if (bus_cycle - 2 == gap + 1)
          fail($sformatf("CMD reads %b right behind the second write of %b", data[2:0], bits));
        else
          cleared = 1'b1;
      end
      #(HCLK_DRIVE);
      ahb_hwdata = bus_cycle == 1 || bus_cycle == gap + 1 ? {29'd0, bits} : 32'h0;
      if (bus_cycle == gap)
        ahb_address(1'b1, ADDR_CMD, 3'd2);
      else if (bus_cycle > gap)
        ahb_address(1'b0, ADDR_CMD, 3'd2);
      else
        ahb_bus_idle();
      if (bus_cycle == REPEAT_CYCLE)
        repeat_done = 1'b1;
    end
    ahb_bus_idle();
    @(posedge bus_clk);
    repeat_done = 1'b1;
    $display("CMD %b written again in bus cycle %0d: pending up to cycle %0d", bits, gap, last_pending);
    if (!cleared)
      fail($sformatf("CMD %b written twice stays pending", bits));
    else if (last_pending > PENDING_MAX + 1)
      fail($sformatf("CMD %b written again in bus cycle %0d reads pending up to cycle %0d, above %0d", bits, gap,
                     last_pending, PENDING_MAX + 1), "CMD written twice pending too long");
  endtask

  // Clock edges of clk_core from the end of a CTRL write's data phase until
  // disp_ready shows the new ENABLE, with no word held and no frame open
  task automatic ctrl_reach(logic enable, output int cycles);
    longint start;
    ahb_write(ADDR_CTRL, {31'd0, enable});
    ctrl_shadow = enable;
    start = cycle;
    while (disp_ready !== enable && cycle - start < 20000)
      @(posedge clk_core);
    cycles = int'(cycle - start);
  endtask

  task automatic latency_checks(int count);
    int span;
    int reach;
    int span_max;
    int reach_max;
    span_max = 0;
    reach_max = 0;
    for (int index = 0; index < count; index++) begin
      repeat (index % 7 + index / 7) @(posedge bus_clk);
      cmd_pending_span(3'b100, span);
      if (span < 1)
        fail("CLEAR_COUNTS never read as pending in CMD");
      if (span > PENDING_MAX)
        fail($sformatf("CLEAR_COUNTS read as pending for %0d bus cycles, above %0d", span, PENDING_MAX),
             "CMD pending too long");
      if (span > span_max)
        span_max = span;
      repeat (index % 5) @(posedge bus_clk);
      ctrl_reach(!ctrl_shadow, reach);
      if (reach > REACH_MAX)
        fail($sformatf("CTRL.ENABLE %0d reached disp_ready after %0d clk_core cycles, above %0d",
                       ctrl_shadow, reach, REACH_MAX), "CTRL slow to reach the core");
      if (reach > reach_max)
        reach_max = reach;
    end
    $display("FIGURE cmd_pending_cycles %0d", span_max);
    $display("FIGURE ctrl_reach_cycles %0d", reach_max);
  endtask

  task automatic register_checks();
    logic [31:0] data;
    logic [31:0] previous;
    logic [11:0] unmapped [8];
    logic [11:0] readonly [8];
    logic [31:0] fields [8];
    int          polls;

    // pending bits go once the core is ready
    wait_ready();
    polls = 0;
    do begin
      ahb_read(ADDR_CMD, data);
      polls++;
      if (polls > 200)
        fatal("CMD stays pending after READY");
    end while (data[2:0] != 3'b000);
    expect_read(ADDR_BIST, 32'h7, 32'h0, "BIST after a lane 1 byte write to CMD");
    expect_read(ADDR_FAIL, 32'hFFFF, 32'h0, "BIST_FAIL after reset");

    // identity and sizes
    expect_read(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    ahb_access(1'b0, 12'h001, 32'h0, 3'd0, data);
    if (data != ID_VALUE)
      fail($sformatf("byte read of ID gives %h, expected the whole word", data));
    ahb_access(1'b0, 12'h002, 32'h0, 3'd1, data);
    if (data != ID_VALUE)
      fail($sformatf("halfword read of ID gives %h, expected the whole word", data));

    // unmapped addresses read 0 and ignore writes
    unmapped = '{12'h028, 12'h02C, 12'h03C, 12'h100, 12'h404, 12'h408, 12'h800, 12'hFFC};
    foreach (unmapped[index]) begin
      ahb_write(unmapped[index], 32'hFFFF_FFFF);
      expect_read(unmapped[index], 32'hFFFF_FFFF, 32'h0, "unmapped address");
    end
    expect_read(ADDR_CTRL, 32'h1, 32'h0, "CTRL after writes to unmapped addresses");
    expect_read(ADDR_CMD, 32'h7, 32'h0, "CMD after writes to unmapped addresses");
    expect_read(ADDR_BIST, 32'h7, 32'h0, "BIST after writes to unmapped addresses");

    // read-only registers ignore writes
    readonly = '{ADDR_ID, ADDR_STATUS, ADDR_BIST, ADDR_FAIL, ADDR_FRAMES, ADDR_STEPS, ADDR_BROKEN, ADDR_POSITION};
    fields = '{32'hFFFF_FFFF, 32'h1F, 32'h7, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFF_FFFF};
    foreach (readonly[index]) begin
      ahb_read(readonly[index], previous);
      ahb_write(readonly[index], 32'hFFFF_FFFF);
      expect_read(readonly[index], fields[index], previous, "write to a read-only register");
    end

    // CTRL byte lanes
    ahb_write(ADDR_CTRL, 32'h1);
    expect_read(ADDR_CTRL, 32'h1, 32'h1, "CTRL word write");
    ahb_write(12'h006, 32'h0, 3'd1);
    expect_read(ADDR_CTRL, 32'h1, 32'h1, "CTRL halfword write to bytes 2 and 3");
    ahb_write(12'h005, 32'h0, 3'd0);
    expect_read(ADDR_CTRL, 32'h1, 32'h1, "CTRL byte write to byte 1");
    ahb_write(12'h007, 32'h0, 3'd0);
    expect_read(ADDR_CTRL, 32'h1, 32'h1, "CTRL byte write to byte 3");
    ahb_write(12'h004, 32'hFFFF_FF00, 3'd0);
    expect_read(ADDR_CTRL, 32'h1, 32'h0, "CTRL byte write to byte 0");
    ahb_write(12'h004, 32'hFFFE_0001, 3'd1);
    expect_read(ADDR_CTRL, 32'h1, 32'h1, "CTRL halfword write to bytes 0 and 1");
    ahb_write(12'h006, 32'h0000_FFFE, 3'd1);
    expect_read(ADDR_CTRL, 32'h1, 32'h1, "CTRL halfword write with data on the wrong lanes");

    // transfers that are not for this slave
    ahb_write(ADDR_CTRL, 32'h0);
    @(posedge bus_clk);
    #(HCLK_DRIVE);
    ahb_address(1'b1, ADDR_CTRL, 3'd2);
    ahb_hsel = 1'b0;
    @(posedge bus_clk);
    #(HCLK_DRIVE);
    ahb_bus_idle();
    ahb_hwdata = 32'h1;
    @(posedge bus_clk);
    expect_read(ADDR_CTRL, 32'h1, 32'h0, "write with ahb_hsel low");
    @(posedge bus_clk);
    #(HCLK_DRIVE);
    ahb_address(1'b1, ADDR_CTRL, 3'd2);
    ahb_htrans = 2'b00;
    @(posedge bus_clk);
    #(HCLK_DRIVE);
    ahb_bus_idle();
    ahb_hwdata = 32'h1;
    @(posedge bus_clk);
    expect_read(ADDR_CTRL, 32'h1, 32'h0, "IDLE transfer");
    @(posedge bus_clk);
    #(HCLK_DRIVE);
    ahb_address(1'b1, ADDR_CTRL, 3'd2);
    ahb_hready = 1'b0;
    @(posedge bus_clk);
    #(HCLK_DRIVE);
    ahb_bus_idle();
    ahb_hready = 1'b1;
    ahb_hwdata = 32'h1;
    @(posedge bus_clk);
    expect_read(ADDR_CTRL, 32'h1, 32'h0, "address phase with ahb_hready low");

    // command and configuration latency
    latency_checks(20);

    // leave the ports closed for the case
    ahb_write(ADDR_CTRL, 32'h0);
    ctrl_shadow = 1'b0;
    repeat (50) @(posedge bus_clk);
  endtask

  // ==========================================================================
  // Directed resets
  // ==========================================================================
  // rst_core_n alone at the minimum length, asserted phase_ns after an edge,
  // with a pass-through beat in every cycle. With with_frame, a word and the
  // first beat of a frame wait at the ports from the first cycle after the
  // release. The frame completes no position, and the next core reset drops
  // it, so no word may come out.
  task automatic core_release(real phase_ns, bit with_frame, string what);
    longint      release_cycle;
    logic [95:0] beats [FRAME_BEATS];
    logic [31:0] data;

    for (int index = 0; index < FRAME_BEATS; index++) begin
      data = xorshift(32'h5A5A_0000 + index);
      beats[index] = '0;
      beats[index][29] = index == 0;
      beats[index][28] = index % 8 == 0;
      beats[index][27:8] = data[19:0];
    end

    @(posedge clk_core);
    #(CORE_DRIVE);
    raw_direct = 1'b1;
    repeat (8) @(posedge clk_core);
    #(phase_ns);
    rst_core_n = 1'b0;
    if (with_frame) begin
      disp_queue.push_back(32'h0000_7140);
      offer_beat(beats[0]);
    end
    #(RESET_NS);
    rst_core_n = 1'b1;
    release_cycle = cycle;
    expect_read(ADDR_STATUS, 32'h1, 32'h0, {what, ": READY in the clear"});

    if (with_frame) begin
      foreach (beats[index])
        drive_beat(beats[index]);
      pix_valid = 1'b0;
      if (disp_queue.size() != 0)
        fail({what, ": displacement word not taken with its frame"});
      if (sof_taken[$] - release_cycle < CLEAR_CYCLES || sof_taken[$] - release_cycle > OPEN_LIMIT)
        fail($sformatf("%s: first beat taken %0d cycles after the release", what, sof_taken[$] - release_cycle));
    end else begin
      wait_disp_ready(1'b1, OPEN_LIMIT, {what, ", ports open after the clear"});
    end
    repeat (8) @(posedge clk_core);
    #(CORE_DRIVE);
    raw_direct = 1'b0;
  endtask

  // hresetn alone in functional mode, with a BIST start as the last word
  // sent. The caller varies the words sent before it, so that either toggle
  // state of the crossing precedes the reset.
  task automatic hresetn_after_bist(int extra_writes, string what);
    int          polls;
    logic [31:0] status;
    for (int index = 0; index < extra_writes; index++) begin
      ahb_write(ADDR_CTRL, {31'd0, ctrl_shadow});
      wait_core_cycles(100);
    end
    bist_to_pass(what);

    #(3.7);
    hresetn = 1'b0;
    ahb_bus_idle();
    #(RESET_NS - 0.5);
    ctrl_shadow = 1'b0;
    release_hclk(1'b0);

    expect_read(ADDR_CTRL, 32'h1, 32'h0, {what, ": CTRL"});
    expect_read(ADDR_FAIL, 32'hFFFF, 32'h0, {what, ": BIST_FAIL"});
    wait_status_ready(1'b1, 200, what, polls);
    expect_read(ADDR_STATUS, 32'h1F, 32'h1, {what, ": STATUS"});
    wait_disp_ready(1'b0, HCLK_REACH, {what, ", ENABLE sent again as 0"});
    repeat (40) begin
      ahb_read(ADDR_STATUS, status);
      if (status[4])
        fail($sformatf("%s: STATUS.BIST_BUSY with no BIST started since hresetn", what), "BIST after hresetn");
    end
    expect_read(ADDR_BIST, 32'h7, 32'h0, {what, ": BIST"});
    ahb_write(ADDR_CTRL, 32'h1);
    ctrl_shadow = 1'b1;
    wait_disp_ready(1'b1, HCLK_REACH, {what, ", CTRL written 1"});
  endtask

  task automatic directed_resets();
    directed = 1'b1;
    abort_request = 1'b0;
    core_release(7.0, 1'b1, "rst_core_n alone, release mid-cycle");
    core_release(3.0, 1'b0, "rst_core_n alone, release just after an edge");
    hresetn_after_bist(0, "hresetn after BIST, first");
    hresetn_after_bist(0, "hresetn after BIST, second");
    hresetn_after_bist(1, "hresetn after BIST, third");
  endtask

  // A pix_sof beat with pix_sol low starts a frame attempt that consumes its
  // word, counts in FRAMES and MALFORMED at once and drops every beat behind
  // it. Whether the attempt leaves the new scan state is not given, so no
  // flush follows and no word may come out.
  task automatic sof_without_sol();
    logic [95:0] beat;
    logic [31:0] data;
    logic [31:0] frames_before;
    logic [31:0] broken_before;
    logic [31:0] frames;
    logic [31:0] broken;
    logic [31:0] position;
    longint      start;

    directed = 1'b1;
    abort_request = 1'b0;
    wait_core_cycles(100);
    ahb_read(ADDR_FRAMES, frames_before);
    ahb_read(ADDR_BROKEN, broken_before);

    disp_queue.push_back(32'h0005_0080);
    for (int index = 0; index < FRAME_BEATS; index++) begin
      data = xorshift(32'h3C3C_0000 + index);
      beat = '0;
      beat[29] = index == 0;
      beat[28] = index % 8 == 0 && index != 0;
      beat[27:8] = data[19:0] | 20'h00401;
      drive_beat(beat);
    end
    pix_valid = 1'b0;
    if (disp_queue.size() != 0)
      fail("pix_sof without pix_sol: its displacement word was not consumed");

    start = cycle;
    do begin
      wait_core_cycles(50);
      ahb_read(ADDR_FRAMES, frames);
      ahb_read(ADDR_BROKEN, broken);
      ahb_read(ADDR_POSITION, position);
    end while ((frames[15:0] != 16'(frames_before[15:0] + 1) || broken[15:0] != 16'(broken_before[15:0] + 1)
                || position[23:0] != 24'h000500) && cycle - start < 600);
    if (frames[15:0] != 16'(frames_before[15:0] + 1) || broken[15:0] != 16'(broken_before[15:0] + 1)
        || position[23:0] != 24'h000500)
      fail($sformatf("pix_sof without pix_sol: FRAMES %0d, MALFORMED %0d, POSITION %h, expected %0d, %0d and 000500",
                     frames[15:0], broken[15:0], position[23:0],
                     16'(frames_before[15:0] + 1), 16'(broken_before[15:0] + 1)));
  endtask

  // Frames at step 0 from the new scan at 0x500, so that no position completes
  task automatic cut_behind_frame();
    logic [95:0] beat;
    logic [31:0] data;
    longint      lane_last;
    int          index;

    for (int frame = 0; frame < 3; frame++)
      disp_queue.push_back(32'h0005_0040 + frame);

    // Whole frame, a lone pix_sof beat with pix_sol low, then the next frame
    for (int count = 0; count < 2 * FRAME_BEATS + 1; count++) begin
      index = count <= FRAME_BEATS ? count : count - FRAME_BEATS - 1;
      data = xorshift(32'h5A5A_0000 + count);
      beat = '0;
      beat[29] = index % FRAME_BEATS == 0;
      beat[28] = index % 8 == 0 && count != FRAME_BEATS;
      beat[27:8] = data[19:0];
      drive_beat(beat);
      if (count == FRAME_BEATS - 1)
        lane_last = pix_last_cycle;
      if (count == FRAME_BEATS + 1)
        pix_shut_until = lane_last + CUT_START;
    end
    pix_valid = 1'b0;
    if (disp_queue.size() != 0)
      fail("frame behind a cut first beat: a displacement word was not consumed");
  endtask

  // ==========================================================================
  // Flush against a BIST run
  // ==========================================================================
  // BIST_START in a quiet block, then FLUSH flush_delay clk_core cycles after
  // that write. The test overwrites the ring and leaves the new scan state,
  // so the flush must wait for the end of the run and then find nothing to
  // do. With mid_run set, the flush reaches the core well before the end, and
  // every STATUS read ahead of a BIST read that still shows RUNNING must
  // show FLUSH_BUSY and BIST_BUSY.
  task automatic flush_in_bist(int flush_delay, bit mid_run, string what);
    logic [31:0] state;
    logic [31:0] status;
    longint      start;
    int          words;
    int          polls;

    directed = 1'b1;
    bist_expected = 1'b1;
    words = cgm_transfers;
    ahb_write(ADDR_CMD, 32'h2);
    start = cycle;
    polls = 0;
    do begin
      ahb_read(ADDR_BIST, state);
      polls++;
    end while (state[2:0] == 3'd1 && polls < 100);
    if (state[2:0] != 3'd2)
      fail($sformatf("%s: BIST.STATE %0d ahead of the FLUSH write, expected RUNNING", what, state[2:0]));
    while (cycle - start < flush_delay)
      @(posedge clk_core);
    ahb_write(ADDR_CMD, 32'h1);

    // the flush waits through the rest of the run
    if (mid_run) begin
      polls = 0;
      do begin
        ahb_read(ADDR_STATUS, status);
        polls++;
      end while (!status[2] && polls < 40);
      if (!status[2])
        fail($sformatf("%s: STATUS.FLUSH_BUSY never read 1 after the FLUSH write", what));
      polls = 0;
      forever begin
        ahb_read(ADDR_STATUS, status);
        ahb_read(ADDR_BIST, state);
        if (state[2:0] != 3'd2)
          break;
        if ((status[4:0] & 5'b10101) != 5'b10101)
          fail($sformatf("%s: STATUS reads %b while the run goes on, expected READY, FLUSH_BUSY and BIST_BUSY",
                         what, status[4:0]), "flush during a BIST run");
        polls++;
        if (polls > POLL_TIMEOUT / 3)
          fatal($sformatf("%s: BIST never left RUNNING", what));
      end
    end

    // the run passes, then the flush ends with nothing sent
    polls = 0;
    while ((state[2:0] == 3'd1 || state[2:0] == 3'd2) && polls < POLL_TIMEOUT / 3) begin
      ahb_read(ADDR_BIST, state);
      polls++;
    end
    if (state[2:0] != 3'd3)
      fail($sformatf("%s: BIST ends in state %0d, expected PASS", what, state[2:0]));
    if (cycle - start < BIST_CYCLES)
      fail($sformatf("%s: BIST read PASS %0d cycles after the start, too early for a whole run", what,
                     cycle - start));
    expect_read(ADDR_FAIL, 32'hFFFF, 32'h0, {what, ": BIST_FAIL"});
    polls = 0;
    do begin
      ahb_read(ADDR_STATUS, status);
      polls++;
    end while (status[4:0] != 5'b00001 && polls < 100);
    if (status[4:0] != 5'b00001)
      fail($sformatf("%s: STATUS reads %b after the run, expected READY only", what, status[4:0]));
    expect_read(ADDR_CMD, 32'h7, 32'h0, {what, ": CMD after the run"});
    wait_core_cycles(600);
    if (cgm_transfers != words)
      fail($sformatf("%s: %0d correlogram words sent, none due", what, cgm_transfers - words));
    bist_expected = 1'b0;
    bist_quiet_until = cycle + 400;
  endtask

  // One frame at f = 1 from the new scan state completes no position.
  task automatic scan_frame(logic [23:0] position);
    logic [95:0] beat;
    logic [31:0] data;
    disp_queue.push_back({position, 8'h01});
    for (int index = 0; index < FRAME_BEATS; index++) begin
      data = xorshift(32'h6D6D_0000 + index);
      beat = '0;
      beat[29] = index == 0;
      beat[28] = index % 8 == 0;
      beat[27:8] = data[19:0];
      drive_beat(beat);
    end
    pix_valid = 1'b0;
  endtask

  // ==========================================================================
  // Test mode
  // ==========================================================================
  task automatic wait_disp_ready(logic level, int limit, string what);
    longint start;
    start = cycle;
    while (disp_ready !== level && cycle - start < limit)
      @(posedge clk_core);
    if (disp_ready !== level)
      fail($sformatf("%s: disp_ready not %0d within %0d clk_core cycles", what, level, limit));
  endtask

  task automatic wait_status_ready(logic level, int limit, string what, output int polls);
    logic [31:0] data;
    polls = 0;
    do begin
      ahb_read(ADDR_STATUS, data);
      polls++;
    end while (data[0] !== level && polls < limit);
    if (data[0] !== level)
      fail($sformatf("%s: STATUS.READY not %0d after %0d reads", what, level, polls));
  endtask

  task automatic bist_to_pass(string what);
    logic [31:0] state;
    bit          running;
    int          polls;
    ahb_write(ADDR_CMD, 32'h2);
    expect_read(ADDR_BIST, 32'h7, 32'h1, {what, ": BIST after BIST_START"});
    running = 1'b0;
    polls = 0;
    do begin
      ahb_read(ADDR_BIST, state);
      if (state[2:0] == 3'd2)
        running = 1'b1;
      polls++;
    end while ((state[2:0] == 3'd1 || state[2:0] == 3'd2) && polls < POLL_TIMEOUT / 2);
    if (state[2:0] != 3'd3 || !running)
      fail($sformatf("%s: BIST ends in state %0d, RUNNING %0s, expected PASS after RUNNING", what, state[2:0],
                     running ? "seen" : "not seen"));
    expect_read(ADDR_FAIL, 32'hFFFF, 32'h0, {what, ": BIST_FAIL"});
  endtask

  // hresetn alone, with the last configuration word a BIST start. Either
  // toggle state of the crossing can precede it, so the caller varies the
  // number of words sent before.
  task automatic test_mode_hresetn(int extra_writes, string what);
    int cycles;
    int polls;
    for (int index = 0; index < extra_writes; index++)
      ctrl_reach(1'b1, cycles);
    bist_to_pass(what);

    @(posedge clk_core);
    #0.5;
    hresetn = 1'b0;
    ahb_bus_idle();
    repeat (TEST_PULSE) @(posedge clk_core);
    ctrl_shadow = 1'b0;
    release_hclk(1'b0);

    expect_read(ADDR_CTRL, 32'h1, 32'h0, {what, ": CTRL"});
    expect_read(ADDR_FAIL, 32'hFFFF, 32'h0, {what, ": BIST_FAIL"});
    wait_status_ready(1'b1, 200, what, polls);
    expect_read(ADDR_STATUS, 32'h1F, 32'h1, {what, ": STATUS"});
    wait_disp_ready(1'b0, TEST_REACH, {what, ", ENABLE sent again as 0"});
    repeat (40) @(posedge clk_core);
    expect_read(ADDR_STATUS, 32'h10, 32'h0, {what, ": BIST_BUSY"});
    expect_read(ADDR_BIST, 32'h7, 32'h0, {what, ": BIST"});
    ahb_write(ADDR_CTRL, 32'h1);
    ctrl_shadow = 1'b1;
    wait_disp_ready(1'b1, TEST_REACH, {what, ", CTRL written 1"});
  endtask

  // Test mode with scan_en low is functional operation with the hclk domain
  // on clk_core and both reset synchronisers bypassed. hclk is held low, so
  // that only the mux can clock the register file.
  task automatic test_mode_checks();
    int polls;
    int clear_polls;

    hclk_hold = 1'b1;
    #(hclk_period);
    @(negedge clk_core);
    test_mode = 1'b1;
    repeat (4) @(posedge clk_core);

    // registers on clk_core
    ahb_write(ADDR_CTRL, 32'h1);
    ctrl_shadow = 1'b1;
    expect_read(ADDR_CTRL, 32'h1, 32'h1, "test mode: CTRL");
    expect_read(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "test mode: ID");
    wait_status_ready(1'b1, 100, "test mode", polls);
    expect_read(ADDR_STATUS, 32'h1F, 32'h1, "test mode: STATUS");
    wait_disp_ready(1'b1, TEST_REACH, "test mode, CTRL written 1");

    // hresetn alone, both toggle states
    test_mode_hresetn(0, "test mode, first hresetn");
    test_mode_hresetn(0, "test mode, second hresetn");
    test_mode_hresetn(1, "test mode, third hresetn");

    // rst_core_n alone, then a BIST behind the clear
    @(posedge clk_core);
    #0.5;
    rst_core_n = 1'b0;
    repeat (TEST_PULSE) @(posedge clk_core);
    #0.5;
    rst_core_n = 1'b1;
    expect_read(ADDR_STATUS, 32'h1, 32'h0, "test mode: READY after rst_core_n");
    wait_status_ready(1'b1, 1000, "test mode, rst_core_n", clear_polls);
    if (clear_polls * 3 < CLEAR_CYCLES - 20)
      fail($sformatf("test mode: READY back %0d cycles after rst_core_n, before the clear ends", clear_polls * 3));
    expect_read(ADDR_CTRL, 32'h1, 32'h1, "test mode: CTRL after rst_core_n");
    wait_disp_ready(1'b1, TEST_REACH, "test mode, CTRL sent again after rst_core_n");
    bist_to_pass("test mode, BIST after rst_core_n");

    // back-to-back BIST runs at six phases of the status crossing
    for (int delay = 0; delay < 6; delay++) begin
      repeat (delay) @(posedge clk_core);
      bist_to_pass($sformatf("test mode, BIST %0d cycles after the last one", delay));
    end
    $display("test mode: READY back after %0d bus reads of STATUS", clear_polls);
  endtask

  // ==========================================================================
  // Figures of the runs
  // ==========================================================================
  function automatic void sof_periods(longint first, longint last, ref longint periods [$]);
    longint previous;
    previous = -1;
    periods.delete();
    foreach (sof_cycles[index]) begin
      if (sof_cycles[index] >= first && sof_cycles[index] <= last) begin
        if (previous >= 0)
          periods.push_back(sof_cycles[index] - previous);
        previous = sof_cycles[index];
      end
    end
  endfunction

  task automatic workload_figures();
    longint periods [$];
    longint worst;
    sof_periods(mark_cycle[1], mark_cycle[2], periods);
    if (periods.size() < 30)
      fail($sformatf("only %0d frame periods in the sustained part", periods.size()));
    worst = 0;
    foreach (periods[index])
      if (periods[index] > worst)
        worst = periods[index];
    $display("FIGURE frame_cycles %0d", worst);
    $display("FIGURE sustained_from_ns %0d", longint'(mark_ns[1]));
    $display("FIGURE sustained_to_ns %0d", longint'(mark_ns[2]));
    if (worst > FRAME_BAR)
      fail($sformatf("worst sustained frame takes %0d cycles, above %0d", worst, FRAME_BAR));
  endtask

  task automatic partial_figures();
    longint periods [$];
    int     late;
    sof_periods(mark_cycle[1], mark_cycle[2], periods);
    if (periods.size() < 30)
      fail($sformatf("only %0d frame periods in the partial run", periods.size()));
    late = 0;
    foreach (sof_taken[index])
      if (sof_taken[index] >= mark_cycle[1] && sof_taken[index] <= mark_cycle[2] && sof_waits[index] != 0)
        late++;
    if (late != 0)
      fail($sformatf("%0d first beats after an empty slot waited at an open port", late));
    $display("FIGURE sustained_from_ns %0d", longint'(mark_ns[1]));
    $display("FIGURE sustained_to_ns %0d", longint'(mark_ns[2]));
  endtask

  task automatic stall_figures();
    longint periods [$];
    longint gap;
    longint gap_start;
    longint previous;
    longint first;
    longint last;
    int     frames_before;
    int     counted;

    // the pixel input stops during the stall, after the ring slack
    gap = 0;
    gap_start = 0;
    previous = -1;
    frames_before = 0;
    foreach (sof_cycles[index]) begin
      if (sof_cycles[index] >= mark_cycle[5] && sof_cycles[index] <= hold_end_cycle + 1000) begin
        if (previous >= 0 && sof_cycles[index] - previous > gap) begin
          gap = sof_cycles[index] - previous;
          gap_start = previous;
        end
        previous = sof_cycles[index];
      end
    end
    foreach (sof_cycles[index])
      if (sof_cycles[index] >= mark_cycle[5] && sof_cycles[index] <= gap_start)
        frames_before++;
    $display("stall: %0d frames started before the pixel input held for %0d cycles",
             frames_before, gap);
    if (gap < 1000)
      fail($sformatf("pixel input never throttled during the stall, longest gap %0d", gap));
    if (frames_before < 28 || frames_before > 32)
      fail($sformatf("%0d frames started in the stall, expected the ring slack of about 31", frames_before));

    // frames after the stall follow the drain with the ring full
    first = -1;
    counted = 0;
    foreach (sof_cycles[index]) begin
      if (sof_cycles[index] > hold_end_cycle + 2000 && sof_cycles[index] <= mark_cycle[6]) begin
        if (first < 0)
          first = sof_cycles[index];
        last = sof_cycles[index];
        counted++;
      end
    end
    if (counted < 10) begin
      fail($sformatf("only %0d frames after the stall", counted));
    end else begin
      $display("FIGURE throttled_frame_cycles %0d", (last - first + counted - 2) / (counted - 1));
      if ((last - first) > longint'(FRAME_BAR) * (counted - 1))
        fail($sformatf("frames with the ring full take %0d cycles on average, above %0d",
                       (last - first) / (counted - 1), FRAME_BAR));
    end
  endtask

  task automatic step2_figures();
    longint periods [$];
    longint early;
    longint late;
    longint total;
    int     count;
    sof_periods(mark_cycle[1], mark_cycle[2], periods);
    count = periods.size();
    if (count < 40) begin
      fail($sformatf("only %0d frame periods at step 2", count));
      return;
    end
    early = 0;
    for (int index = 0; index < 8; index++)
      if (periods[index] > early)
        early = periods[index];
    late = periods[count - 1];
    total = 0;
    for (int index = count - 8; index < count; index++) begin
      if (periods[index] < late)
        late = periods[index];
      total += periods[index];
    end
    $display("FIGURE step2_frame_cycles %0d", total / 8);
    if (early > FRAME_BAR)
      fail($sformatf("step 2 frames throttled before the ring slack is used, %0d cycles", early));
    if (late < 400)
      fail($sformatf("step 2 never reached the ring throttle, shortest late frame %0d cycles", late));
    if (total > 8 * 2 * FRAME_BAR)
      fail($sformatf("throttled step 2 frames take %0d cycles on average", total / 8));
  endtask

  task automatic spell_figures();
    longint start;
    longint periods [2];
    if (sof_taken.size() < spell_index + 3) begin
      fail($sformatf("only %0d frames, the spell needs frame %0d and two behind it", sof_taken.size(), spell_index));
      return;
    end
    start = sof_taken[spell_index];
    if (start - spell_last_beat <= spell_cycles)
      fail($sformatf("idle spell of %0d cycles, below %0d", start - spell_last_beat, spell_cycles));
    if (sof_waits[spell_index] != 0)
      fail($sformatf("first beat after the idle spell waited %0d cycles", sof_waits[spell_index]));
    for (int index = 0; index < 2; index++) begin
      periods[index] = sof_taken[spell_index + index + 1] - sof_taken[spell_index + index];
      if (periods[index] != FRAME_BEATS)
        fail($sformatf("frame %0d after the idle spell takes %0d cycles, back to back must take %0d",
                       index, periods[index], FRAME_BEATS));
    end
    $display("spell: frame %0d taken %0d cycles after the last beat, then frames of %0d and %0d cycles, %0d %0d %0d cycles of wait at the first beats",
             spell_index, start - spell_last_beat, periods[0], periods[1], sof_waits[spell_index],
             sof_waits[spell_index + 1], sof_waits[spell_index + 2]);
  endtask

  task automatic idle_figures();
    expect_read(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID at idle");
    expect_read(ADDR_CTRL, 32'h1, 32'h1, "CTRL at idle");
    expect_read(ADDR_CMD, 32'h7, 32'h0, "CMD at idle");
    expect_read(ADDR_BIST, 32'h7, 32'h0, "BIST at idle");
    expect_read(ADDR_FAIL, 32'hFFFF, 32'h0, "BIST_FAIL at idle");
    if (!idle_snapshot_taken)
      fail("idle window never opened");
    if (sof_cycles.size() != 0 || disp_accepts != 0)
      fail("transfers in the idle run");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  // Every variable gets its start value here, because random starts also
  // fill the bench's own variables.
  task automatic initialize();
    errors = 0;
    closing = 1'b0;
    cycle = 0;
    seed = 1;
    record_count = 0;
    current_seg = 0;
    exp_ptr = 0;
    reset_records = 0;
    resets_done = 0;
    bist_after_reset = 0;
    holding_beat = 1'b0;
    hold_accepts = 0;
    pix_accepts = 0;
    disp_accepts = 0;
    seg_disp_accepts = 0;
    core_release_cycle = -CLEAR_CYCLES;
    core_high_edges = 0;
    core_reset_seen = 1'b0;
    settled = 1'b0;
    frame_ok = 1'b0;
    frame_broken = 1'b0;
    early_sof = 1'b0;
    frame_beat = 0;
    last_sof_cycle = 0;
    closed_until = 0;
    pix_shut_until = 0;
    bist_gap_pix = 1'b0;
    bist_gap_disp = 1'b0;
    bist_gaps_checked = 0;
    cgm_waiting = 1'b0;
    cgm_held = '0;
    pix_waiting = 1'b0;
    pix_held = '0;
    disp_waiting = 1'b0;
    disp_held = '0;
    raw_history[0] = '0;
    raw_history[1] = '0;
    raw_checked = 0;
    idle_window = 1'b0;
    frames_window = 1'b0;
    idle_snapshot_taken = 1'b0;
    idle_snapshot = '0;
    ctrl_shadow = 1'b0;
    sync_req = 1'b0;
    sync_done = 1'b0;
    sync_cycles = 0;
    fig_req = 1'b0;
    fig_done = 1'b0;
    fig_record = '0;
    status_req = 1'b0;
    status_done = 1'b0;
    status_record = '0;
    bist_poll = 1'b0;
    bist_record = '0;
    bist_running_seen = 1'b0;
    bist_expected = 1'b0;
    bist_quiet_until = 0;
    bist_polls = 0;
    reset_req = 1'b0;
    reset_record = '0;
    abort_request = 1'b0;
    seq_done = 1'b0;
    repeat_done = 1'b0;
    seq_beats = 0;
    hold_end_cycle = 0;
    due_ptr = 0;
    directed = 1'b0;
    raw_direct = 1'b0;
    pix_last_cycle = 0;
    disp_last_cycle = 0;
    quiet_edges = 0;
    block_quiet = 1'b0;
    cgm_transfers = 0;
    sof_driven = 0;
    spell_frame = 0;
    spell_cycles = 0;
    spell_window = 1'b0;
    spell_last_beat = 0;
    spell_index = 0;
  endtask

  initial begin
    real watchdog_us;

    initialize();
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("spell_frame=%d", spell_frame));
    void'($value$plusargs("spell_cycles=%d", spell_cycles));
    case_path = {"tests/cases/", test_name, ".hex"};
    void'($value$plusargs("case=%s", case_path));

    rst_core_n = 1'b1;
    hresetn = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    pix_valid = 1'b0;
    pix_sof = 1'b0;
    pix_sol = 1'b0;
    pix_data = 20'h0;
    disp_valid = 1'b0;
    disp_data = 32'h0;
    cgm_ready = 1'b0;
    raw_lfsr = {32'h1234_5678 ^ seed, 32'h9ABC_DEF0, 32'h0F1E_2D3C, 32'h4B5A_6978};
    raw_in_data = 128'h0;
    ahb_hready = 1'b1;
    ahb_hwdata = 32'h0;
    ahb_bus_idle();
    set_ready(READY_ALWAYS, 0);

    load_case();
    watchdog_us = 2000.0 + record_count * 0.06;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    fork
      begin
        #(watchdog_us * 1000.0);
        fatal($sformatf("watchdog after %0.0f us", watchdog_us));
      end
    join_none

    // Both resets stay high for a few cycles of each clock and then fall.
    // The reset synchronisers then hold a one, so that every flop with an
    // asynchronous reset sees an edge whatever its start value, also behind
    // a clock gate that is closed at power-up.
    #(61.3);
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    #(95.2);
    release_hclk(1'b0);
    #(13.7);
    rst_core_n = 1'b1;
    settled = 1'b1;
    if (test_name == "registers") begin
      register_checks_in_clear();
      register_checks();
    end

    fork
      sequencer();
    join_none
    service();

    // every expected word and no more
    wait_core_cycles(400);
    if (exp_ptr != expected.size())
      fail($sformatf("%0d of %0d expected words arrived", exp_ptr, expected.size()));
    if (bist_poll)
      fail("BIST check still open at the end");
    if (resets_done != reset_records)
      fail($sformatf("%0d of %0d resets applied", resets_done, reset_records));
    if (raw_checked == 0)
      fail("pass-through never checked");

    case (test_name)
      "workload": workload_figures();
      "partial":  partial_figures();
      "stalls":   stall_figures();
      "step2":    step2_figures();
      "idle":     idle_figures();
      "resets": begin
        directed_resets();
        test_mode_checks();
      end
      "malformed": begin
        sof_without_sol();
        cut_behind_frame();
      end
      "bist": begin
        if (bist_gaps_checked != 4)
          fail($sformatf("%0d of 4 port closures after a BIST request seen", bist_gaps_checked));
        if (bist_after_reset != 1)
          fail($sformatf("%0d of 1 BIST start right after hresetn checked", bist_after_reset));
        flush_in_bist(1000, 1'b1, "FLUSH 1000 cycles after BIST_START");

        // The steps bring the flush to the core in the last cycles of a run
        // and just after it, each behind one frame of a new scan.
        for (int delay = LATE_FIRST; delay <= LATE_LAST; delay += 2) begin
          scan_frame(24'h000B00 + 24'(delay));
          wait_core_cycles(300);
          flush_in_bist(delay, 1'b0, $sformatf("FLUSH %0d cycles after BIST_START", delay));
        end
      end
      default: ;
    endcase
    if (spell_cycles > 0)
      spell_figures();
    $display("%s: %0d words, %0d beats, %0d displacement words, %0d resets, %0d pass-through cycles",
             test_name, exp_ptr, pix_accepts, disp_accepts, resets_done, raw_checked);
    finish_run();
  end

endmodule
