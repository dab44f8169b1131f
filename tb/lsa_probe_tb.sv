// ----------------------------------------------------------------------------
// lsa_probe_tb.sv : region resets, unit gates, macro enables and crossing ends
// ----------------------------------------------------------------------------

// The main bench must run on netlists as well, so it stays at the ports. This
// one wraps it and watches the nets that the specification names inside the
// design, through watchers bound into the cells and modules that hold them.
module lsa_probe_tb;

  localparam real SAMPLE_NS      = 0.5;
  localparam int  BANKS          = 16;
  localparam int  REGION_SLOTS   = 32;
  localparam int  REGIONS_MIN    = 25;
  localparam int  SETTLE_EDGES   = 2;
  localparam int  RELEASE_FIRST  = 3;
  localparam int  RELEASE_LAST   = 4;
  localparam int  IDLE_GATE_MIN  = 5000;
  localparam int  SLOT_GATE_MIN  = 3000;
  localparam int  SPELL_GATE_MIN = 200;
  localparam int  UNIT_GATES     = 5;

  lsa_tb bench ();

  // ==========================================================================
  // Probes
  // ==========================================================================
  // The watchers below are bound into cells and wrappers and write here. The
  // macros and the clock gate cells stand in the RTL and in the flat netlist
  // of the mutant check alike. The release registers and the wrappers are
  // flattened there, so the region checks run on the RTL only.
  logic [REGION_SLOTS-1:0]  region_n;
  logic [REGION_SLOTS-1:0]  region_mask     = '0;
  int                       regions         = 0;
  bit                       crossing_found  = 1'b0;
  bit                       sync_found      = 1'b0;
  logic                     sync_n;
  logic                     crossing_n;
  logic [4:0]               gate_enable;
  logic [BANKS-1:0]         macro_clock;
  logic [BANKS-1:0]         macro_enable;
  logic [BANKS-1:0]         macro_read;
  logic [BANKS-1:0]         macro_write;
  logic [BANKS-1:0]         bist_select;
  logic [BANKS-1:0]         bist_enable;
  logic [BANKS-1:0]         bist_read;
  logic [BANKS-1:0]         bist_write;
  int                       gate_watchers   = 0;
  int                       macro_watchers  = 0;
  int                       wrappers        = 0;

  // ==========================================================================
  // Region release
  // ==========================================================================
  bit  watched;
  bit  hclk_seen_low;
  int  hclk_rise_edges;
  bit  hclk_alone;
  int  hclk_releases = 0;
  bit  seen_low;
  int  low_edges;
  int  rise_edges;
  int  sync_edge;
  int  region_edge;
  int  crossing_edge;
  bit  hclk_steady;
  int  releases;

  initial begin
    hclk_seen_low = 1'b0;
    hclk_rise_edges = 0;
    hclk_alone = 1'b0;
    seen_low = 1'b0;
    low_edges = 0;
    rise_edges = 0;
    releases = 0;
  end

  always @(posedge bench.clk_core) begin
    #(SAMPLE_NS);
    watched = regions >= REGIONS_MIN && crossing_found && sync_found;
    if (!bench.rst_core_n) begin
      seen_low = 1'b1;
      low_edges++;
      rise_edges = 0;
      sync_edge = 0;
      region_edge = 0;
      crossing_edge = 0;
      hclk_steady = 1'b1;
      if (low_edges > SETTLE_EDGES && watched && (region_n & region_mask) != '0)
        bench.fail($sformatf("region resets %b released while rst_core_n is low", region_n & region_mask),
                   "region out of reset");
      if (low_edges > SETTLE_EDGES && bench.settled && gate_enable != '1)
        bench.fail($sformatf("unit gate enables %b, all must be open while the core is in reset", gate_enable),
                   "unit gate closed in reset");
    end else begin
      low_edges = 0;
    end

    // hresetn alone
    if (!bench.hresetn) begin
      hclk_seen_low = 1'b1;
      hclk_rise_edges = 0;
      hclk_alone = bench.rst_core_n;
    end else if (hclk_seen_low && watched) begin
      hclk_rise_edges++;
      if (!bench.rst_core_n)
        hclk_alone = 1'b0;
      if (hclk_alone && !bench.test_mode && crossing_n) begin
        hclk_seen_low = 1'b0;
        hclk_releases++;
        if (hclk_rise_edges < RELEASE_FIRST || hclk_rise_edges > RELEASE_LAST)
          bench.fail($sformatf("core end of the crossings leaves reset %0d edges after hresetn alone rises",
                               hclk_rise_edges), "crossing release after hresetn");
      end
    end

    if (bench.rst_core_n && seen_low && watched) begin
      rise_edges++;
      if (!bench.hresetn)
        hclk_steady = 1'b0;
      if ((region_n & region_mask) != '0 && (region_n & region_mask) != region_mask)
        bench.fail($sformatf("region resets %b leave reset on different edges", region_n & region_mask),
                   "region release");
      if (sync_n && sync_edge == 0)
        sync_edge = rise_edges;
      if (crossing_n && crossing_edge == 0)
        crossing_edge = rise_edges;
      if ((region_n & region_mask) == region_mask && region_edge == 0) begin
        region_edge = rise_edges;
        releases++;
        if (!bench.test_mode) begin
          if (region_edge != sync_edge + 1)
            bench.fail($sformatf("regions leave reset at edge %0d, rst_core_sync_n rose at edge %0d",
                                 region_edge, sync_edge), "region release edge");
          if (region_edge < RELEASE_FIRST || region_edge > RELEASE_LAST)
            bench.fail($sformatf("regions leave reset %0d edges after rst_core_n rises", region_edge),
                       "region release edge");
        end
      end
      if (region_edge != 0 && crossing_edge != 0 && hclk_steady && crossing_edge != region_edge)
        bench.fail($sformatf("core end of the crossings leaves reset at edge %0d, the regions at edge %0d",
                             crossing_edge, region_edge), "crossing release edge");
    end
  end

  // ==========================================================================
  // Unit gates and macro enables
  // ==========================================================================
  logic [BANKS-1:0] last_enable;
  logic [BANKS-1:0] last_select;
  bit               gate_window;
  int               idle_gate_edges;
  int               slot_gate_edges;
  int               spell_gate_edges;
  int               quiet_edges;
  int               bist_switches;

  initial begin
    idle_gate_edges = 0;
    slot_gate_edges = 0;
    spell_gate_edges = 0;
    quiet_edges = 0;
    bist_switches = 0;
  end

  always @(posedge bench.clk_core) begin
    #(SAMPLE_NS);

    // Pin rules
    if (bench.settled && bench.rst_core_n) begin
      if (macro_enable != (macro_read | macro_write))
        bench.fail($sformatf("A_MEN %h is not A_REN | A_WEN %h", macro_enable, macro_read | macro_write),
                   "A_MEN rule");
      if (bist_enable != (bist_read | bist_write))
        bench.fail($sformatf("A_BIST_MEN %h is not A_BIST_REN | A_BIST_WEN %h", bist_enable,
                             bist_read | bist_write), "A_BIST_MEN rule");
    end

    // Nothing in flight, no macro enabled
    if (bench.block_quiet) begin
      quiet_edges++;
      if ((macro_enable | bist_enable) != '0)
        bench.fail($sformatf("macros %h enabled with no frame, drain word, BIST or clear in flight",
                             macro_enable | bist_enable), "macro enabled in a quiet cycle");
    end

    // BIST select switches
    if (bench.settled && bench.rst_core_n && !bench.test_mode) begin
      for (int b = 0; b < BANKS; b++) begin
        if (bist_select[b] != last_select[b]) begin
          bist_switches++;
          if (last_enable[b] || macro_enable[b] || bist_enable[b])
            bench.fail($sformatf("macro %0d enabled in the cycle before or after A_BIST_EN changes", b),
                       "macro enabled at a BIST switch");
        end
      end
    end
    last_select = bist_select;
    last_enable = macro_enable | bist_enable;

    // Unit gates in idle, in an empty slot and in an idle spell
    gate_window = bench.block_quiet
                  && (bench.idle_window || bench.spell_window
                      || (bench.test_name == "partial" && bench.frames_window));
    if (gate_window) begin
      if (bench.idle_window)
        idle_gate_edges++;
      else if (bench.spell_window)
        spell_gate_edges++;
      else
        slot_gate_edges++;
      if (gate_enable != '0)
        bench.fail($sformatf("unit gate enables %b (pipe, drain, bank, disp, BIST) open in a quiet block",
                             gate_enable), "unit gate open in idle");
    end
  end

  // ==========================================================================
  // Crossing ends under the other domain's reset
  // ==========================================================================
  // The watchers in u_ahb and u_disp judge every change of the next state of
  // the register file and of the core's command flops. While the other
  // domain's reset is asserted alone, a change is allowed only at a rising
  // edge of the flops' own clock, because a change between edges can be
  // sampled half taken in silicon.
  int  register_watchers   = 0;
  int  command_watchers    = 0;
  real hclk_edge_ns        = -1.0;
  real core_edge_ns        = -1.0;
  int  register_judged     = 0;
  int  command_judged      = 0;
  int  core_resets_between = 0;
  int  hclk_resets_between = 0;

  function automatic bit core_reset_alone();
    return bench.settled && !bench.test_mode && bench.hresetn && !bench.rst_core_n;
  endfunction

  function automatic bit hclk_reset_alone();
    return bench.settled && !bench.test_mode && !bench.hresetn && bench.rst_core_n;
  endfunction

  // Each assertion alone off the other clock's edges, counted a picosecond
  // later so that an edge of the same time step has been seen
  always @(negedge bench.rst_core_n) begin
    real fall_ns;
    bit  alone;
    fall_ns = $realtime;
    alone = core_reset_alone();
    #(0.001);
    if (alone && fall_ns != hclk_edge_ns)
      core_resets_between++;
  end

  always @(negedge bench.hresetn) begin
    real fall_ns;
    bit  alone;
    fall_ns = $realtime;
    alone = hclk_reset_alone();
    #(0.001);
    if (alone && fall_ns != core_edge_ns)
      hclk_resets_between++;
  end

  // ==========================================================================
  // Reach of the probes
  // ==========================================================================
  always @(posedge bench.closing) begin
    if (macro_watchers != BANKS || gate_watchers != UNIT_GATES)
      bench.fail($sformatf("probe: %0d macros and %0d unit gates found, expected %0d and %0d", macro_watchers,
                           gate_watchers, BANKS, UNIT_GATES));
    if (wrappers != 0 && !watched)
      bench.fail($sformatf("probe: %0d region release registers, %0d crossing release register and %0d core synchroniser found, expected at least %0d, 1 and 1",
                           regions, crossing_found, sync_found, REGIONS_MIN));
    if (watched && releases == 0)
      bench.fail("probe: no release of rst_core_n seen");
    if (wrappers != 0 && (register_watchers != 1 || command_watchers != 1))
      bench.fail($sformatf("probe: %0d register file and %0d core command watchers found, expected 1 and 1",
                           register_watchers, command_watchers));
    if (wrappers != 0 && (bench.test_name == "resets" || bench.test_name == "resetsweep")
        && (core_resets_between == 0 || hclk_resets_between == 0))
      bench.fail($sformatf("probe: %0d assertions of rst_core_n alone between hclk edges and %0d of hresetn alone between clk_core edges, expected some of each",
                           core_resets_between, hclk_resets_between));
    if (bench.test_name == "idle" && idle_gate_edges < IDLE_GATE_MIN)
      bench.fail($sformatf("probe: unit gates judged in %0d idle cycles, below %0d", idle_gate_edges, IDLE_GATE_MIN));
    if (bench.test_name == "partial" && slot_gate_edges < SLOT_GATE_MIN)
      bench.fail($sformatf("probe: unit gates judged in %0d empty-slot cycles, below %0d", slot_gate_edges,
                           SLOT_GATE_MIN));
    if (bench.spell_cycles > 0 && spell_gate_edges < SPELL_GATE_MIN)
      bench.fail($sformatf("probe: unit gates judged in %0d spell cycles, below %0d", spell_gate_edges,
                           SPELL_GATE_MIN));
    if (!watched)
      $display("probe: no release registers in this netlist, region checks left out");
    $display("probe: %0d releases of rst_core_n, %0d of hresetn alone, %0d quiet cycles, %0d BIST switches, gates judged in %0d idle, %0d slot and %0d spell cycles",
             releases, hclk_releases, quiet_edges, bist_switches, idle_gate_edges, slot_gate_edges, spell_gate_edges);
    $display("probe: rst_core_n alone %0d times between hclk edges, hresetn alone %0d times between clk_core edges, %0d register file and %0d core command changes judged",
             core_resets_between, hclk_resets_between, register_judged, command_judged);
  end

endmodule

// ============================================================================
// Watchers
// ============================================================================

// Index of a generate iteration in an instance path, or -1
function automatic int probe_iteration(string path, string key);
  int value;
  for (int index = 0; index + key.len() <= path.len(); index++) begin
    if (path.substr(index, index + key.len() - 1) == key) begin
      value = 0;
      for (int digit = index + key.len(); digit < path.len() && path[digit] >= "0" && path[digit] <= "9"; digit++)
        value = value * 10 + (path[digit] - "0");
      return value;
    end
  end
  return -1;
endfunction

function automatic bit probe_holds(string path, string key);
  for (int index = 0; index + key.len() <= path.len(); index++)
    if (path.substr(index, index + key.len() - 1) == key)
      return 1'b1;
  return 1'b0;
endfunction

module lsa_macro_watch (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_REN,
  input logic A_WEN,
  input logic A_BIST_EN,
  input logic A_BIST_MEN,
  input logic A_BIST_REN,
  input logic A_BIST_WEN
);

  int bank = -1;

  initial begin
    bank = probe_iteration($sformatf("%m"), "g_bank[");
    if (bank >= 0)
      lsa_probe_tb.macro_watchers++;
  end

  always @* begin
    if (bank >= 0) begin
      lsa_probe_tb.macro_clock[bank]  = A_CLK;
      lsa_probe_tb.macro_enable[bank] = A_MEN;
      lsa_probe_tb.macro_read[bank]   = A_REN;
      lsa_probe_tb.macro_write[bank]  = A_WEN;
      lsa_probe_tb.bist_select[bank]  = A_BIST_EN;
      lsa_probe_tb.bist_enable[bank]  = A_BIST_MEN;
      lsa_probe_tb.bist_read[bank]    = A_BIST_REN;
      lsa_probe_tb.bist_write[bank]   = A_BIST_WEN;
    end
  end

  // A macro clock pulse is an access, whatever the enables
  always @(posedge A_CLK)
    if (lsa_probe_tb.bench.quiet_edges > lsa_probe_tb.bench.QUIET_EDGES)
      lsa_probe_tb.bench.fail($sformatf("clock of macro %0d pulses in a quiet cycle", bank),
                              "macro clock in a quiet cycle");

endmodule

module lsa_gate_watch (
  input logic GATE
);

  int unit = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    if (probe_holds(path, "u_mbist.u_unit_gate.u_cell"))
      unit = 0;
    else if (probe_holds(path, "u_disp_gate.u_cell"))
      unit = 1;
    else if (probe_holds(path, "u_bank_gate.u_cell"))
      unit = 2;
    else if (probe_holds(path, "u_drain_gate.u_cell"))
      unit = 3;
    else if (probe_holds(path, "u_pipe_gate.u_cell"))
      unit = 4;
    if (unit >= 0)
      lsa_probe_tb.gate_watchers++;
  end

  always @*
    if (unit >= 0)
      lsa_probe_tb.gate_enable[unit] = GATE;

endmodule

module lsa_release_watch (
  input logic rst_out_n
);

  int region   = -1;
  bit crossing = 1'b0;

  initial begin
    crossing = probe_holds($sformatf("%m"), "u_rst_crossing.");
    if (crossing) begin
      lsa_probe_tb.crossing_found = 1'b1;
    end else begin
      region = lsa_probe_tb.regions;
      lsa_probe_tb.regions++;
      lsa_probe_tb.region_mask[region] = 1'b1;
    end
  end

  always @*
    if (crossing)
      lsa_probe_tb.crossing_n = rst_out_n;
    else if (region >= 0)
      lsa_probe_tb.region_n[region] = rst_out_n;

endmodule

module lsa_sync_watch (
  input logic rst_out_n
);

  bit core;

  initial begin
    core = probe_holds($sformatf("%m"), "u_rst_core.");
    if (core)
      lsa_probe_tb.sync_found = 1'b1;
  end

  always @*
    if (core)
      lsa_probe_tb.sync_n = rst_out_n;

endmodule

// Next state of the register file flops that hresetn alone resets, and the
// crossing ends in their cones. The D input of bist_fail_bits is the fail
// field of sts_data.
module lsa_register_watch (
  input logic        hclk,
  input logic [2:0]  command_pending_next,
  input logic        config_dirty_next,
  input logic [2:0]  bist_state_next,
  input logic        bist_seq_base_next,
  input logic        sts_valid,
  input logic [95:0] sts_data,
  input logic        cfg_busy
);

  logic [105:0] next_state;
  logic [105:0] last_state;

  assign next_state = {command_pending_next, config_dirty_next, bist_state_next, bist_seq_base_next, sts_valid,
                       sts_data, cfg_busy};

  initial begin
    last_state = '0;
    lsa_probe_tb.register_watchers++;
  end

  always @(posedge hclk)
    lsa_probe_tb.hclk_edge_ns = $realtime;

  // Judged a picosecond later, once an edge of the same time step has been seen
  always @(next_state) begin
    real          changed_ns;
    bit           alone;
    logic [105:0] moved;
    changed_ns = $realtime;
    alone = lsa_probe_tb.core_reset_alone();
    moved = next_state ^ last_state;
    last_state = next_state;
    #(0.001);
    if (alone) begin
      lsa_probe_tb.register_judged++;
      if (changed_ns != lsa_probe_tb.hclk_edge_ns)
        lsa_probe_tb.bench.fail($sformatf("u_ahb next state moved between hclk edges while rst_core_n alone is low: command_pending %b, config_dirty %b, bist_state %b, bist_seq_base %b, sts_valid %b, sts_data %0d bits, cfg_busy %b",
                                          moved[105:103], moved[102], moved[101:99], moved[98], moved[97],
                                          $countones(moved[96:1]), moved[0]),
                                "register file between hclk edges");
    end
  end

endmodule

// The command flops of u_disp (enable_config, flush_pending, bist_pending,
// bist_seq and clear_pending) take their next state from the received
// configuration word, so the watch is on the crossing end that feeds them.
module lsa_command_watch (
  input logic       clk,
  input logic       cfg_valid,
  input logic [3:0] cfg_data
);

  logic [4:0] next_state;
  logic [4:0] last_state;

  assign next_state = {cfg_valid, cfg_data};

  initial begin
    last_state = '0;
    lsa_probe_tb.command_watchers++;
  end

  always @(posedge clk)
    lsa_probe_tb.core_edge_ns = $realtime;

  always @(next_state) begin
    real        changed_ns;
    bit         alone;
    logic [4:0] moved;
    changed_ns = $realtime;
    alone = lsa_probe_tb.hclk_reset_alone();
    moved = next_state ^ last_state;
    last_state = next_state;
    #(0.001);
    if (alone) begin
      lsa_probe_tb.command_judged++;
      if (changed_ns != lsa_probe_tb.core_edge_ns)
        lsa_probe_tb.bench.fail($sformatf("u_disp configuration input moved between clk_core edges while hresetn alone is low: cfg_valid %b, cfg_data %b",
                                          moved[4], moved[3:0]),
                                "core commands between clk_core edges");
    end
  end

endmodule

module lsa_wrapper_mark;

  initial lsa_probe_tb.wrappers++;

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist lsa_macro_watch u_macro_watch (.*);
bind sg13g2_slgcp_1                  lsa_gate_watch  u_gate_watch  (.GATE);
bind lsa_rstrelease                  lsa_release_watch u_release_watch (.rst_out_n);
bind lsa_rstsync                     lsa_sync_watch  u_sync_watch  (.rst_out_n);
bind lsa_clkgate                     lsa_wrapper_mark u_wrapper_mark ();
bind lsa_ahb                         lsa_register_watch u_register_watch (.hclk, .command_pending_next,
                                                                       .config_dirty_next, .bist_state_next,
                                                                       .bist_seq_base_next, .sts_valid, .sts_data,
                                                                       .cfg_busy);
bind lsa_disp                        lsa_command_watch u_command_watch (.clk, .cfg_valid, .cfg_data);
