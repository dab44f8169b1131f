// ----------------------------------------------------------------------------
// lsa_bist_gate_tb.sv : March C- over AHB on the final netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module lsa_bist_gate_tb;

  localparam real CORE_PERIOD   = 8.547;
  localparam real HCLK_PERIOD   = 20.0;
  localparam real HCLK_PHASE    = 3.31;
  localparam real RESET_NS      = 100.0;
  localparam real DRIVE_DELAY   = 2.0;
  localparam int  READY_POLLS   = 200;
  localparam int  BIST_POLLS    = 2000;
  localparam int  BANKS         = 16;
  localparam int  WORDS         = 512;
  localparam int  FIRST_READ    = 2;

  localparam logic [11:0] ADDR_CMD    = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_BIST   = 12'h010;
  localparam logic [11:0] ADDR_FAIL   = 12'h014;

  localparam logic [2:0] STATE_PENDING = 3'd1;
  localparam logic [2:0] STATE_RUNNING = 3'd2;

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

  lsa dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    hclk = 1'b0;
    #(HCLK_PHASE);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // ==========================================================================
  // Macro BIST ports
  // ==========================================================================

  wire [BANKS-1:0] macro_clock;
  wire [BANKS-1:0] macro_bist;
  wire [BANKS-1:0] macro_enable;
  wire [BANKS-1:0] macro_write;
  wire [BANKS-1:0] macro_read;
  wire [8:0]       macro_address  [BANKS];
  wire [63:0]      macro_data_in  [BANKS];
  wire [63:0]      macro_data_out [BANKS];

  // Pin assigns, written by bist_netlist.py from the netlist's instance names
  `include "macro_probes.svh"

  // ==========================================================================
  // Shadow of every macro
  // ==========================================================================
  // Each BIST write is copied into the shadow, and each BIST read is compared with it half a clk_core
  // period after the macro's edge. The read number within the run gives the March element.

  logic [63:0] shadow [BANKS][WORDS];
  int          writes [BANKS];
  int          reads [BANKS];
  int          mismatches [BANKS];
  logic [7:0]  mismatch_elements [BANKS];
  bit          address_read [BANKS][WORDS];
  bit          check_due [BANKS];
  logic [63:0] check_expect [BANKS];
  int          check_element [BANKS];
  int          check_address [BANKS];
  int          first_access_cycle [BANKS];
  int          last_access_cycle [BANKS];
  int          core_cycle;

  always @(posedge clk_core)
    core_cycle++;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_shadow
    always @(posedge macro_clock[bank]) begin
      if (macro_bist[bank] === 1'b1 && macro_enable[bank] === 1'b1) begin
        if (first_access_cycle[bank] < 0)
          first_access_cycle[bank] = core_cycle;
        last_access_cycle[bank] = core_cycle;
        if (macro_write[bank] === 1'b1) begin
          shadow[bank][macro_address[bank]] = macro_data_in[bank];
          writes[bank]++;
        end else if (macro_read[bank] === 1'b1) begin
          check_due[bank] = 1'b1;
          check_expect[bank] = shadow[bank][macro_address[bank]];
          check_element[bank] = FIRST_READ + reads[bank] / WORDS;
          check_address[bank] = macro_address[bank];
          address_read[bank][macro_address[bank]] = 1'b1;
          reads[bank]++;
        end
      end
    end

    always @(negedge clk_core) begin
      if (check_due[bank]) begin
        check_due[bank] = 1'b0;
        if (macro_data_out[bank] !== check_expect[bank]) begin
          mismatches[bank]++;
          mismatch_elements[bank][check_element[bank]] = 1'b1;
          if (mismatches[bank] <= 2)
            $display("BIST_GATE mismatch macro %0d element %0d address %0d read %h expected %h",
                     bank, check_element[bank], check_address[bank], macro_data_out[bank], check_expect[bank]);
        end
      end
    end
  end

  // ==========================================================================
  // Bus
  // ==========================================================================

  task automatic bus_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_haddr = 12'h000;
  endtask

  task automatic bus_access(logic write, logic [11:0] address, logic [31:0] write_data, output logic [31:0] read_data);
    @(posedge hclk);
    #(DRIVE_DELAY);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    @(posedge hclk);
    #(DRIVE_DELAY);
    bus_idle();
    ahb_hwdata = write ? write_data : 32'h0;
    @(posedge hclk);
    read_data = ahb_hrdata;
  endtask

  task automatic bus_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bus_access(1'b1, address, data, unused);
  endtask

  task automatic bus_read(logic [11:0] address, output logic [31:0] data);
    bus_access(1'b0, address, 32'h0, data);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [31:0] status;
    logic [31:0] state;
    logic [31:0] fail_bits;
    int          polls;
    bit          busy_seen;
    bit          running_seen;
    int          start_cycle;
    int          clear_writes [BANKS];
    int          address_count;

    core_cycle = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      writes[bank] = 0;
      reads[bank] = 0;
      mismatches[bank] = 0;
      mismatch_elements[bank] = 8'h00;
      check_due[bank] = 1'b0;
      first_access_cycle[bank] = -1;
      last_access_cycle[bank] = -1;
      for (int word = 0; word < WORDS; word++)
        address_read[bank][word] = 1'b0;
    end

    // Inputs at rest
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    ahb_hready = 1'b1;
    ahb_hwdata = 32'h0;
    bus_idle();
    disp_valid = 1'b0;
    disp_data = 32'h0;
    pix_valid = 1'b0;
    pix_data = 20'h0;
    pix_sof = 1'b0;
    pix_sol = 1'b0;
    cgm_ready = 1'b1;
    raw_in_valid = 1'b0;
    raw_in_data = 128'h0;

    // Both resets, then the clear
    #(RESET_NS);
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
    @(posedge clk_core);
    #(DRIVE_DELAY);
    rst_core_n = 1'b1;

    polls = 0;
    do begin
      bus_read(ADDR_STATUS, status);
      polls++;
    end while (status[0] !== 1'b1 && polls < READY_POLLS);
    $display("BIST_GATE ready %0d after %0d polls, core cycle %0d", status[0], polls, core_cycle);
    if (status[0] !== 1'b1) begin
      $display("BIST_GATE error STATUS.READY never rose");
      $finish;
    end

    // The clear leaves every word at zero, and the run is counted from here
    for (int bank = 0; bank < BANKS; bank++) begin
      clear_writes[bank] = writes[bank];
      writes[bank] = 0;
      first_access_cycle[bank] = -1;
    end
    bus_read(ADDR_BIST, state);
    bus_read(ADDR_FAIL, fail_bits);
    $display("BIST_GATE before state %0d fail %04h", state[2:0], fail_bits[15:0]);

    // BIST_START, then poll until the state leaves PENDING and RUNNING
    start_cycle = core_cycle;
    bus_write(ADDR_CMD, 32'h0000_0002);
    busy_seen = 1'b0;
    running_seen = 1'b0;
    polls = 0;
    do begin
      bus_read(ADDR_BIST, state);
      bus_read(ADDR_STATUS, status);
      busy_seen |= status[4] === 1'b1;
      running_seen |= state[2:0] === STATE_RUNNING;
      polls++;
    end while ((state[2:0] === STATE_PENDING || state[2:0] === STATE_RUNNING) && polls < BIST_POLLS);
    bus_read(ADDR_FAIL, fail_bits);
    bus_read(ADDR_STATUS, status);

    for (int bank = 0; bank < BANKS; bank++) begin
      address_count = 0;
      for (int word = 0; word < WORDS; word++)
        address_count += address_read[bank][word];
      $display("BIST_GATE macro %0d clear_writes %0d writes %0d reads %0d addresses %0d span %0d mismatches %0d elements %b",
               bank, clear_writes[bank], writes[bank], reads[bank], address_count,
               first_access_cycle[bank] < 0 ? 0 : last_access_cycle[bank] - first_access_cycle[bank] + 1,
               mismatches[bank], mismatch_elements[bank]);
    end
    $display("BIST_GATE result state %0d fail %04h running_seen %0d busy_seen %0d busy_after %0d polls %0d cycles %0d",
             state[2:0], fail_bits[15:0], running_seen, busy_seen, status[4], polls, core_cycle - start_cycle);
    $display("BIST_GATE done at %0.1f ns", $realtime);
    $finish;
  end

endmodule
