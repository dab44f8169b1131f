// ----------------------------------------------------------------------------
// xcheck_tb.sv : four-state check of the control outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD = 8.547;
  localparam real HCLK_PERIOD = 20.0;
  localparam real RESET_NS    = 100.0;
  localparam int  CLEAR_WAIT  = 700;
  localparam int  TAIL_CYCLES = 300;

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
    #3.31;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // ==========================================================================
  // Control outputs
  // ==========================================================================
  // Sampled at the falling edge of their own clock. The data inputs stay unknown whenever their
  // valid is low, so that an unknown reaching a control output through unqualified data shows too.
  localparam int OUTPUTS = 7;

  string  output_name [OUTPUTS] = '{"ahb_hreadyout", "ahb_hresp", "disp_ready", "pix_ready",
                                    "cgm_valid", "cgm_sop", "raw_out_valid"};
  logic   [OUTPUTS-1:0] sample;
  int     unknown_count [OUTPUTS];
  bit     checking;
  int     core_samples;
  int     hclk_samples;
  int     open_samples;

  always @(negedge clk_core)
    if (checking) begin
      sample = {1'b0, 1'b0, disp_ready, pix_ready, cgm_valid, cgm_sop, raw_out_valid};
      core_samples++;
      if (disp_ready === 1'b1)
        open_samples++;
      for (int index = 2; index < OUTPUTS; index++)
        note(index, sample[OUTPUTS-1-index]);
    end

  always @(negedge hclk)
    if (checking) begin
      hclk_samples++;
      note(0, ahb_hreadyout);
      note(1, ahb_hresp);
    end

  task automatic note(int index, logic value);
    if ($isunknown(value)) begin
      unknown_count[index]++;
      if (unknown_count[index] <= 3)
        $display("XCHECK unknown %s = %b at %0.3f ns", output_name[index], value, $realtime);
    end
  endtask

  // ==========================================================================
  // Bus
  // ==========================================================================
  task automatic bus_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_haddr = 12'h000;
    ahb_hwdata = 'x;
  endtask

  task automatic bus_write(logic [11:0] address, logic [31:0] data);
    @(posedge hclk);
    #1.0;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = address;
    @(posedge hclk);
    #1.0;
    bus_idle();
    ahb_hwdata = data;
    @(posedge hclk);
    #1.0;
    ahb_hwdata = 'x;
  endtask

  task automatic bus_read(logic [11:0] address);
    @(posedge hclk);
    #1.0;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_haddr = address;
    @(posedge hclk);
    #1.0;
    bus_idle();
    @(posedge hclk);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    int total;

    checking = 1'b0;
    core_samples = 0;
    hclk_samples = 0;
    open_samples = 0;
    foreach (unknown_count[index])
      unknown_count[index] = 0;

    rst_core_n = 1'b0;
    hresetn = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    ahb_hready = 1'b1;
    bus_idle();
    disp_valid = 1'b0;
    disp_data = 'x;
    pix_valid = 1'b0;
    pix_data = 'x;
    pix_sof = 1'bx;
    pix_sol = 1'bx;
    cgm_ready = 1'b1;
    raw_in_valid = 1'b0;
    raw_in_data = 'x;

    // Reset, then every output from the first falling edge after release
    #(RESET_NS);
    @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
    @(posedge clk_core);
    #1.0;
    rst_core_n = 1'b1;
    checking = 1'b1;

    // Clear after reset, then open the ports
    repeat (CLEAR_WAIT) @(posedge clk_core);
    bus_read(12'h00C);
    bus_write(12'h004, 32'h1);
    bus_read(12'h004);
    repeat (TAIL_CYCLES) @(posedge clk_core);

    total = 0;
    foreach (unknown_count[index])
      total += unknown_count[index];
    for (int index = 0; index < OUTPUTS; index++)
      $display("XCHECK output %s unknown %0d", output_name[index], unknown_count[index]);
    $display("XCHECK samples core %0d hclk %0d unknown %0d open %0d", core_samples, hclk_samples, total, open_samples);
    $finish;
  end

endmodule
