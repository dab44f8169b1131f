// ----------------------------------------------------------------------------
// lsa.sv : lateral-scan correlogram assembler top level
// ----------------------------------------------------------------------------

module lsa #(
  parameter int FIFO_DEPTH = 24
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  input  logic         disp_valid,
  input  logic [31:0]  disp_data,
  output logic         disp_ready,

  input  logic         pix_valid,
  input  logic [19:0]  pix_data,
  input  logic         pix_sof,
  input  logic         pix_sol,
  output logic         pix_ready,

  output logic         cgm_valid,
  output logic [63:0]  cgm_data,
  output logic         cgm_sop,
  input  logic         cgm_ready,

  input  logic         raw_in_valid,
  input  logic [127:0] raw_in_data,
  output logic         raw_out_valid,
  output logic [127:0] raw_out_data,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic hclk_muxed;
  logic rst_core_sync_n;
  logic rst_xcore_n;
  logic rst_xhclk_n;

  // In test mode the hclk domain shifts on clk_core.
  lsa_clkmux u_hclk_mux (
    .clk_func    (hclk),
    .clk_test    (clk_core),
    .select_test (test_mode),
    .clk_out     (hclk_muxed)
  );

  lsa_rstsync u_rst_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_sync_n)
  );

  // Both ends of every crossing are reset by either reset. The other domain's reset reaches an end only through a
  // synchroniser on the end's own clock, so that it enters and leaves reset on an edge of that clock, and the
  // flops of that domain that read the end never sample it while it is being cleared. The end's own reset
  // clears it at once, together with those flops.
  // u_rst_xcore is cleared by rst_core_n and gates u_rst_crossing together with rst_core_sync_n, so after a core
  // reset the crossing ends leave reset with the regions, or one edge later, never ahead of them.
  logic core_live_hclk;
  logic hreset_live_core;

  lsa_sync #(
    .WIDTH (1)
  ) u_rst_xhclk (
    .clk   (hclk_muxed),
    .rst_n (hresetn),
    .d     (rst_core_n),
    .q     (core_live_hclk)
  );

  lsa_sync #(
    .WIDTH (1)
  ) u_rst_xcore (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (hresetn),
    .q     (hreset_live_core)
  );

  // The bypass keeps the resets controllable from the pins during scan.
  assign rst_xhclk_n = test_mode ? (hresetn & rst_core_n) : (hresetn & core_live_hclk);
  assign rst_xcore_n = test_mode ? hresetn : hreset_live_core;

  // Release by region
  // Each region leaves reset through its own release register, one clk_core edge after the synchroniser. The
  // registers take the synchroniser's asynchronous clear, so the stage delays the release by one edge and leaves
  // the minimum reset length as it was. The crossing ends on clk_core get the same stage, cleared by either
  // synchroniser, so that after rst_core_n they leave reset on exactly the edge of the units they work with.
  // The pass-through has a register at each edge of the outline, one for each of its stages.
  logic [15:0] rst_bank_n;
  logic        rst_pixin_n;
  logic        rst_lane0_n;
  logic        rst_lane1_n;
  logic        rst_drain_n;
  logic        rst_fifo_n;
  logic        rst_disp_n;
  logic        rst_mbist_n;
  logic        rst_raw_in_n;
  logic        rst_raw_out_n;
  logic        rst_crossing_n;

  for (genvar b = 0; b < 16; b++) begin : g_bank_reset
    lsa_rstrelease u_rst_bank (
      .clk       (clk_core),
      .rst_in_n  (rst_core_sync_n),
      .test_mode (test_mode),
      .rst_out_n (rst_bank_n[b])
    );
  end

  lsa_rstrelease u_rst_pixin (
    .clk       (clk_core),
    .rst_in_n  (rst_core_sync_n),
    .test_mode (test_mode),
    .rst_out_n (rst_pixin_n)
  );

  lsa_rstrelease u_rst_lane0 (
    .clk       (clk_core),
    .rst_in_n  (rst_core_sync_n),
    .test_mode (test_mode),
    .rst_out_n (rst_lane0_n)
  );

  lsa_rstrelease u_rst_lane1 (
    .clk       (clk_core),
    .rst_in_n  (rst_core_sync_n),
    .test_mode (test_mode),
    .rst_out_n (rst_lane1_n)
  );

  lsa_rstrelease u_rst_drain (
    .clk       (clk_core),
    .rst_in_n  (rst_core_sync_n),
    .test_mode (test_mode),
    .rst_out_n (rst_drain_n)
  );

  lsa_rstrelease u_rst_fifo (
    .clk       (clk_core),
    .rst_in_n  (rst_core_sync_n),
    .test_mode (test_mode),
    .rst_out_n (rst_fifo_n)
  );

  lsa_rstrelease u_rst_disp (
    .clk       (clk_core),
    .rst_in_n  (rst_core_sync_n),
    .test_mode (test_mode),
    .rst_out_n (rst_disp_n)
  );

  lsa_rstrelease u_rst_mbist (
    .clk       (clk_core),
    .rst_in_n  (rst_core_sync_n),
    .test_mode (test_mode),
    .rst_out_n (rst_mbist_n)
  );

  lsa_rstrelease u_rst_raw_in (
    .clk       (clk_core),
    .rst_in_n  (rst_core_sync_n),
    .test_mode (test_mode),
    .rst_out_n (rst_raw_in_n)
  );

  lsa_rstrelease u_rst_raw_out (
    .clk       (clk_core),
    .rst_in_n  (rst_core_sync_n),
    .test_mode (test_mode),
    .rst_out_n (rst_raw_out_n)
  );

  lsa_rstrelease u_rst_crossing (
    .clk       (clk_core),
    .rst_in_n  (rst_xcore_n & rst_core_sync_n),
    .test_mode (test_mode),
    .rst_out_n (rst_crossing_n)
  );

  // Every region enters and leaves reset on the same edge
  logic [24:0] rst_region_n;
  logic        regions_released;
  logic        checking;

  assign rst_region_n = {rst_bank_n, rst_pixin_n, rst_lane0_n, rst_lane1_n, rst_drain_n, rst_fifo_n, rst_disp_n,
                         rst_mbist_n, rst_raw_in_n, rst_raw_out_n};

  assign regions_released = &rst_region_n;

  lsa_assert_guard u_assert_guard (
    .clk    (clk_core),
    .rst_n  (rst_core_n),
    .active (checking)
  );

  region_release   : assert property (@(posedge clk_core) disable iff (!checking)
                                      (rst_region_n == '0) || regions_released);

  // The crossing ends never leave reset ahead of the regions, and leave it with them once hresetn is released.
  // The reset nets are read through a vector, since lint takes a direct read in an assertion for a synchronous
  // use of an asynchronous reset.
  logic [1:0] crossing_reset_n;

  assign crossing_reset_n = {rst_xcore_n, rst_crossing_n};

  crossing_behind  : assert property (@(posedge clk_core) disable iff (!checking)
                                      !crossing_reset_n[0] || regions_released);

  crossing_release : assert property (@(posedge clk_core) disable iff (!checking)
                                      !(regions_released && crossing_reset_n[1] && $past(crossing_reset_n[1]))
                                      || crossing_reset_n[0]);

  // Chains are stitched by the flow.
  assign scan_out = 8'd0;

  // ==========================================================================
  // Unit clock gates
  // ==========================================================================

  logic pipe_enable;
  logic drain_enable;
  logic bank_enable;
  logic bist_enable;
  logic disp_enable;
  logic clk_pipe;
  logic clk_drain;
  logic clk_bank;
  logic clk_disp;

  lsa_clkgate u_pipe_gate (
    .clk         (clk_core),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_pipe)
  );

  lsa_clkgate u_drain_gate (
    .clk         (clk_core),
    .enable      (drain_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_drain)
  );

  lsa_clkgate u_bank_gate (
    .clk         (clk_core),
    .enable      (bank_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_bank)
  );

  lsa_clkgate u_disp_gate (
    .clk         (clk_core),
    .enable      (disp_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_disp)
  );

  // ==========================================================================
  // Pixel input and weighting
  // ==========================================================================

  logic        pix_transfer;
  logic        start_commit;
  logic        port_open;
  logic        accept;
  logic        frame_start;
  logic        malformed;
  logic        frame_active;
  logic        head_valid;
  logic        pipe_need;
  logic        lanes_busy;
  logic        beat_valid;
  logic        beat_first;
  logic [4:0]  beat_row;
  logic [1:0]  beat_group;
  logic [19:0] beat_data;
  logic [5:0]  frame_slot;
  logic [7:0]  fraction;

  lsa_pixin u_pixin (
    .clk          (clk_core),
    .clk_unit     (clk_pipe),
    .rst_n        (rst_pixin_n),
    .scan_en      (scan_en),
    .unit_enable  (pipe_enable),
    .unit_need    (pipe_need),
    .pix_valid    (pix_valid),
    .pix_data     (pix_data),
    .pix_sof      (pix_sof),
    .pix_sol      (pix_sol),
    .pix_ready    (pix_ready),
    .pix_transfer (pix_transfer),
    .start_commit (start_commit),
    .port_open    (port_open),
    .accept       (accept),
    .lanes_busy   (lanes_busy),
    .frame_start  (frame_start),
    .malformed    (malformed),
    .frame_active (frame_active),
    .head_valid   (head_valid),
    .beat_valid   (beat_valid),
    .beat_first   (beat_first),
    .beat_row     (beat_row),
    .beat_group   (beat_group),
    .beat_data    (beat_data)
  );

  logic [9:0] lane0_even;
  logic [9:0] lane0_odd;
  logic [8:0] lane0_weight;
  logic [9:0] lane1_even;
  logic [9:0] lane1_odd;
  logic [8:0] lane1_weight;

  lsa_weight u_weight (
    .clk          (clk_pipe),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .fraction     (fraction),
    .lane0_even   (lane0_even),
    .lane0_odd    (lane0_odd),
    .lane0_weight (lane0_weight),
    .lane1_even   (lane1_even),
    .lane1_odd    (lane1_odd),
    .lane1_weight (lane1_weight)
  );

  // ==========================================================================
  // Accumulate lanes
  // ==========================================================================

  logic        lane0_read_valid;
  logic [3:0]  lane0_read_bank;
  logic [8:0]  lane0_read_address;
  logic [63:0] lane0_read_data;
  logic        lane0_write_valid;
  logic [3:0]  lane0_write_bank;
  logic [8:0]  lane0_write_address;
  logic [63:0] lane0_write_data;
  logic        lane0_next_read_valid;
  logic [3:0]  lane0_next_read_bank;
  logic        lane0_next_write_valid;
  logic [3:0]  lane0_next_write_bank;
  logic        lane0_busy;
  logic        lane0_saturated;

  lsa_lane #(
    .LANE (0)
  ) u_lane0 (
    .clk              (clk_pipe),
    .rst_n            (rst_lane0_n),
    .scan_en          (scan_en),
    .beat_valid       (beat_valid),
    .beat_first       (beat_first),
    .beat_row         (beat_row),
    .beat_group       (beat_group),
    .frame_slot       (frame_slot),
    .part_even        (lane0_even),
    .part_odd         (lane0_odd),
    .weight           (lane0_weight),
    .read_valid       (lane0_read_valid),
    .read_bank        (lane0_read_bank),
    .read_address     (lane0_read_address),
    .read_data        (lane0_read_data),
    .write_valid      (lane0_write_valid),
    .write_bank       (lane0_write_bank),
    .write_address    (lane0_write_address),
    .write_data       (lane0_write_data),
    .next_read_valid  (lane0_next_read_valid),
    .next_read_bank   (lane0_next_read_bank),
    .next_write_valid (lane0_next_write_valid),
    .next_write_bank  (lane0_next_write_bank),
    .busy             (lane0_busy),
    .saturated        (lane0_saturated)
  );

  logic        lane1_read_valid;
  logic [3:0]  lane1_read_bank;
  logic [8:0]  lane1_read_address;
  logic [63:0] lane1_read_data;
  logic        lane1_write_valid;
  logic [3:0]  lane1_write_bank;
  logic [8:0]  lane1_write_address;
  logic [63:0] lane1_write_data;
  logic        lane1_next_read_valid;
  logic [3:0]  lane1_next_read_bank;
  logic        lane1_next_write_valid;
  logic [3:0]  lane1_next_write_bank;
  logic        lane1_busy;
  logic        lane1_saturated;

  lsa_lane #(
    .LANE (1)
  ) u_lane1 (
    .clk              (clk_pipe),
    .rst_n            (rst_lane1_n),
    .scan_en          (scan_en),
    .beat_valid       (beat_valid),
    .beat_first       (beat_first),
    .beat_row         (beat_row),
    .beat_group       (beat_group),
    .frame_slot       (frame_slot),
    .part_even        (lane1_even),
    .part_odd         (lane1_odd),
    .weight           (lane1_weight),
    .read_valid       (lane1_read_valid),
    .read_bank        (lane1_read_bank),
    .read_address     (lane1_read_address),
    .read_data        (lane1_read_data),
    .write_valid      (lane1_write_valid),
    .write_bank       (lane1_write_bank),
    .write_address    (lane1_write_address),
    .write_data       (lane1_write_data),
    .next_read_valid  (lane1_next_read_valid),
    .next_read_bank   (lane1_next_read_bank),
    .next_write_valid (lane1_next_write_valid),
    .next_write_bank  (lane1_next_write_bank),
    .busy             (lane1_busy),
    .saturated        (lane1_saturated)
  );

  assign lanes_busy = lane0_busy | lane1_busy;

  // ==========================================================================
  // Crossbar and bank slices
  // ==========================================================================

  logic             drain_read_valid;
  logic [3:0]       drain_read_bank;
  logic [8:0]       drain_read_address;
  logic [63:0]      drain_read_data;
  logic             drain_clear_valid;
  logic [3:0]       drain_clear_bank;
  logic [8:0]       drain_clear_address;

  logic [5:0]       request_valid;
  logic [5:0][3:0]  request_bank;
  logic [5:0][8:0]  request_address;
  logic [1:0][63:0] request_data;
  logic [15:0][63:0] bank_return_lane0;
  logic [15:0][63:0] bank_return_lane1;
  logic [15:0][63:0] bank_return_drain;

  lsa_xbar u_xbar (
    .lane0_read_valid    (lane0_read_valid),
    .lane0_read_bank     (lane0_read_bank),
    .lane0_read_address  (lane0_read_address),
    .lane1_read_valid    (lane1_read_valid),
    .lane1_read_bank     (lane1_read_bank),
    .lane1_read_address  (lane1_read_address),
    .lane0_write_valid   (lane0_write_valid),
    .lane0_write_bank    (lane0_write_bank),
    .lane0_write_address (lane0_write_address),
    .lane1_write_valid   (lane1_write_valid),
    .lane1_write_bank    (lane1_write_bank),
    .lane1_write_address (lane1_write_address),
    .lane0_write_data    (lane0_write_data),
    .lane1_write_data    (lane1_write_data),
    .drain_read_valid    (drain_read_valid),
    .drain_read_bank     (drain_read_bank),
    .drain_read_address  (drain_read_address),
    .drain_clear_valid   (drain_clear_valid),
    .drain_clear_bank    (drain_clear_bank),
    .drain_clear_address (drain_clear_address),
    .request_valid       (request_valid),
    .request_bank        (request_bank),
    .request_address     (request_address),
    .request_data        (request_data),
    .bank_return_lane0   (bank_return_lane0),
    .bank_return_lane1   (bank_return_lane1),
    .bank_return_drain   (bank_return_drain),
    .lane0_read_data     (lane0_read_data),
    .lane1_read_data     (lane1_read_data),
    .drain_read_data     (drain_read_data)
  );

  logic        bist_en;
  logic        bist_ren;
  logic        bist_wen;
  logic [8:0]  bist_addr;
  logic        bist_data;
  logic        bist_check;
  logic        bist_expect;
  logic        bist_clear_fail;
  logic [15:0] fail_bits;

  for (genvar b = 0; b < 16; b++) begin : g_bank
    lsa_bank #(
      .INDEX (4'(b))
    ) u_bank (
      .clk_core        (clk_core),
      .clk             (clk_bank),
      .rst_n           (rst_bank_n[b]),
      .scan_en         (scan_en),
      .request_valid   (request_valid),
      .request_bank    (request_bank),
      .request_address (request_address),
      .request_data    (request_data),
      .bist_en         (bist_en),
      .bist_ren        (bist_ren),
      .bist_wen        (bist_wen),
      .bist_addr       (bist_addr),
      .bist_data       (bist_data),
      .bist_check      (bist_check),
      .bist_expect     (bist_expect),
      .bist_clear_fail (bist_clear_fail),
      .fail            (fail_bits[b]),
      .return_lane0    (bank_return_lane0[b]),
      .return_lane1    (bank_return_lane1[b]),
      .return_drain    (bank_return_drain[b])
    );
  end

  // ==========================================================================
  // Drain and output FIFO
  // ==========================================================================

  logic [23:0]     limit;
  logic            restart;
  logic [23:0]     restart_position;
  logic [23:0]     drain_position;
  logic            drain_idle;
  logic            return_valid;
  logic            push;
  logic            push_sop;
  logic            pop;
  logic            fifo_empty;
  logic [3:0]      lane_next_valid;
  logic [3:0][3:0] lane_next_bank;

  assign lane_next_valid = {lane1_next_write_valid, lane0_next_write_valid, lane1_next_read_valid,
                            lane0_next_read_valid};

  assign lane_next_bank = {lane1_next_write_bank, lane0_next_write_bank, lane1_next_read_bank,
                           lane0_next_read_bank};

  lsa_drain #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) u_drain (
    .clk              (clk_drain),
    .rst_n            (rst_drain_n),
    .scan_en          (scan_en),
    .limit            (limit),
    .restart          (restart),
    .restart_position (restart_position),
    .position         (drain_position),
    .idle             (drain_idle),
    .lane_next_valid  (lane_next_valid),
    .lane_next_bank   (lane_next_bank),
    .read_valid       (drain_read_valid),
    .read_bank        (drain_read_bank),
    .read_address     (drain_read_address),
    .clear_valid      (drain_clear_valid),
    .clear_bank       (drain_clear_bank),
    .clear_address    (drain_clear_address),
    .return_valid     (return_valid),
    .push             (push),
    .push_sop         (push_sop),
    .pop              (pop)
  );

  lsa_fifo #(
    .DEPTH (FIFO_DEPTH)
  ) u_fifo (
    .clk          (clk_drain),
    .rst_n        (rst_fifo_n),
    .scan_en      (scan_en),
    .return_valid (return_valid),
    .return_data  (drain_read_data),
    .push         (push),
    .push_sop     (push_sop),
    .cgm_valid    (cgm_valid),
    .cgm_sop      (cgm_sop),
    .cgm_data     (cgm_data),
    .cgm_ready    (cgm_ready),
    .pop          (pop),
    .empty        (fifo_empty)
  );

  // ==========================================================================
  // Displacement and frame control
  // ==========================================================================

  logic        cfg_valid;
  logic [3:0]  cfg_data;
  logic        bist_start;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_pass;
  logic [15:0] bist_fail;
  logic        clear_busy;

  logic        status_ready;
  logic        status_flush_busy;
  logic        status_saturated;
  logic        status_bist_busy;
  logic        status_bist_seq;
  logic        status_bist_done;
  logic [15:0] status_frames;
  logic [15:0] status_step_errors;
  logic [15:0] status_malformed;
  logic [23:0] status_position;

  lsa_disp u_disp (
    .clk                (clk_core),
    .clk_unit           (clk_disp),
    .rst_n              (rst_disp_n),
    .scan_en            (scan_en),
    .disp_valid         (disp_valid),
    .disp_data          (disp_data),
    .disp_ready         (disp_ready),
    .cfg_valid          (cfg_valid),
    .cfg_data           (cfg_data),
    .frame_start        (frame_start),
    .malformed          (malformed),
    .frame_active       (frame_active),
    .head_valid         (head_valid),
    .pix_ready          (pix_ready),
    .pix_transfer       (pix_transfer),
    .start_commit       (start_commit),
    .port_open          (port_open),
    .accept             (accept),
    .pipeline_busy      (beat_valid | lanes_busy),
    .pipe_need          (pipe_need),
    .saturate           (lane0_saturated | lane1_saturated),
    .frame_slot         (frame_slot),
    .fraction           (fraction),
    .drain_position     (drain_position),
    .drain_idle         (drain_idle),
    .fifo_empty         (fifo_empty),
    .limit              (limit),
    .restart            (restart),
    .restart_position   (restart_position),
    .bist_start         (bist_start),
    .bist_busy          (bist_busy),
    .bist_finished      (bist_done),
    .clear_busy         (clear_busy),
    .pipe_enable        (pipe_enable),
    .drain_enable       (drain_enable),
    .bank_enable        (bank_enable),
    .bist_enable        (bist_enable),
    .disp_enable        (disp_enable),
    .status_ready       (status_ready),
    .status_flush_busy  (status_flush_busy),
    .status_saturated   (status_saturated),
    .status_bist_busy   (status_bist_busy),
    .status_bist_seq    (status_bist_seq),
    .status_bist_done   (status_bist_done),
    .status_frames      (status_frames),
    .status_step_errors (status_step_errors),
    .status_malformed   (status_malformed),
    .status_position    (status_position)
  );

  // ==========================================================================
  // Memory BIST
  // ==========================================================================

  lsa_mbist u_mbist (
    .clk             (clk_core),
    .rst_n           (rst_mbist_n),
    .unit_enable     (bist_enable),
    .scan_en         (scan_en),
    .start           (bist_start),
    .busy            (bist_busy),
    .done            (bist_done),
    .pass            (bist_pass),
    .fail            (bist_fail),
    .clear_busy      (clear_busy),
    .bist_en         (bist_en),
    .bist_ren        (bist_ren),
    .bist_wen        (bist_wen),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_check      (bist_check),
    .bist_expect     (bist_expect),
    .fail_bits       (fail_bits),
    .bist_clear_fail (bist_clear_fail)
  );

  // ==========================================================================
  // Register file and crossings
  // ==========================================================================

  logic        cfg_send;
  logic [3:0]  cfg_word;
  logic        cfg_busy;
  logic        sts_valid;
  logic [95:0] sts_word;
  logic [95:0] sts_data;
  logic        sts_busy;

  lsa_ahb u_ahb (
    .hclk          (hclk_muxed),
    .hresetn       (hresetn),
    .rst_xhclk_n   (rst_xhclk_n),
    .scan_en       (scan_en),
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
    .cfg_send      (cfg_send),
    .cfg_data      (cfg_word),
    .cfg_busy      (cfg_busy),
    .sts_valid     (sts_valid),
    .sts_data      (sts_data)
  );

  lsa_cdc #(
    .WIDTH (4)
  ) u_cfg_cdc (
    .scan_en   (scan_en),
    .src_clk   (hclk_muxed),
    .src_rst_n (rst_xhclk_n),
    .src_send  (cfg_send),
    .src_data  (cfg_word),
    .src_busy  (cfg_busy),
    .dst_clk   (clk_core),
    .dst_rst_n (rst_crossing_n),
    .dst_valid (cfg_valid),
    .dst_data  (cfg_data)
  );

  // Status word, sent whenever the crossing is free
  assign sts_word = {status_ready, frame_active, status_flush_busy, status_saturated, status_bist_busy,
                     status_bist_seq, status_bist_done, bist_pass, bist_fail, status_frames, status_step_errors,
                     status_malformed, status_position};

  lsa_cdc #(
    .WIDTH (96)
  ) u_sts_cdc (
    .scan_en   (scan_en),
    .src_clk   (clk_core),
    .src_rst_n (rst_crossing_n),
    .src_send  (!sts_busy),
    .src_data  (sts_word),
    .src_busy  (sts_busy),
    .dst_clk   (hclk_muxed),
    .dst_rst_n (rst_xhclk_n),
    .dst_valid (sts_valid),
    .dst_data  (sts_data)
  );

  // ==========================================================================
  // Raw-frame pass-through
  // ==========================================================================

  lsa_raw u_raw (
    .clk          (clk_core),
    .rst_stage1_n (rst_raw_in_n),
    .rst_stage2_n (rst_raw_out_n),
    .in_valid     (raw_in_valid),
    .in_data      (raw_in_data),
    .out_valid    (raw_out_valid),
    .out_data     (raw_out_data)
  );

endmodule
