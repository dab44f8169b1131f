// ----------------------------------------------------------------------------
// enable_monitor.sv : macro enable rules, bound into every macro
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module enable_monitor (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_WEN,
  input logic A_REN,
  input logic A_BIST_CLK,
  input logic A_BIST_EN,
  input logic A_BIST_MEN,
  input logic A_BIST_WEN,
  input logic A_BIST_REN
);

  // Cycles are counted on the bench's clk_core. The pins are sampled at its falling edge, where every
  // zero-delay net has settled, and a rising edge of either macro clock pin since the last falling edge
  // marks an active cycle of that port.
  logic       core_clk;
  logic       function_edge;
  logic       bist_edge;
  logic       men_q;
  logic       wen_q;
  logic       ren_q;
  logic       bist_men_q;
  logic       bist_wen_q;
  logic       bist_ren_q;
  logic       bist_en_q;
  logic       bist_en_last;
  logic       enabled_last;
  longint     cycles;
  longint     accesses;
  longint     empty_enables;
  longint     bist_changes;
  longint     change_enables;
  longint     unknown_cycles;

  assign core_clk = $root.lsa_tb.clk_core;

  initial begin
    function_edge = 1'b0;
    bist_edge = 1'b0;
    cycles = 0;
    accesses = 0;
    empty_enables = 0;
    bist_changes = 0;
    change_enables = 0;
    unknown_cycles = 0;
    enabled_last = 1'b0;
    bist_en_last = 1'b0;
  end

  always @(posedge A_CLK)
    function_edge = 1'b1;

  always @(posedge A_BIST_CLK)
    bist_edge = 1'b1;

  // One cycle, judged at the falling edge after its rising edge
  always @(negedge core_clk) begin : judge
    logic function_enabled;
    logic bist_enabled;
    logic enabled;
    logic function_empty;
    logic bist_empty;

    function_enabled = function_edge && men_q === 1'b1;
    bist_enabled = bist_edge && bist_men_q === 1'b1;
    function_empty = function_enabled && !(wen_q === 1'b1 || ren_q === 1'b1);
    bist_empty = bist_enabled && !(bist_wen_q === 1'b1 || bist_ren_q === 1'b1);
    enabled = function_enabled || bist_enabled;

    if (cycles > 0) begin
      if ((function_edge && $isunknown({men_q, wen_q, ren_q})) ||
          (bist_edge && $isunknown({bist_men_q, bist_wen_q, bist_ren_q})))
        unknown_cycles++;
      if (enabled)
        accesses++;
      if (function_empty || bist_empty) begin
        empty_enables++;
        if (empty_enables <= 5)
          $display("ENABLE empty %m at %0.1f ns: MEN %b WEN %b REN %b, BIST_MEN %b BIST_WEN %b BIST_REN %b",
                   $realtime, men_q, wen_q, ren_q, bist_men_q, bist_wen_q, bist_ren_q);
      end
      if (bist_en_q !== bist_en_last) begin
        bist_changes++;
        if (enabled || enabled_last) begin
          change_enables++;
          if (change_enables <= 5)
            $display("ENABLE beside A_BIST_EN change %m at %0.1f ns", $realtime);
        end
      end
    end

    enabled_last = enabled;
    bist_en_last = bist_en_q;
    function_edge = 1'b0;
    bist_edge = 1'b0;
    men_q = A_MEN;
    wen_q = A_WEN;
    ren_q = A_REN;
    bist_men_q = A_BIST_MEN;
    bist_wen_q = A_BIST_WEN;
    bist_ren_q = A_BIST_REN;
    bist_en_q = A_BIST_EN;
    cycles++;
  end

  final
    $display("ENABLE macro %m cycles %0d accesses %0d empty %0d bist_en_changes %0d beside_change %0d unknown %0d",
             cycles, accesses, empty_enables, bist_changes, change_enables, unknown_cycles);

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist enable_monitor u_enable_monitor (.*);
