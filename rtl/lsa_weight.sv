// ----------------------------------------------------------------------------
// lsa_weight.sv : pixel weighting for both lanes
// ----------------------------------------------------------------------------

module lsa_weight (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        beat_valid,
  input  logic [19:0] beat_data,
  input  logic [7:0]  fraction,

  output logic [9:0]  lane0_even,
  output logic [9:0]  lane0_odd,
  output logic [8:0]  lane0_weight,
  output logic [9:0]  lane1_even,
  output logic [9:0]  lane1_odd,
  output logic [8:0]  lane1_weight
);

  // ==========================================================================
  // Weights
  // ==========================================================================

  logic [8:0] weight0;
  logic [8:0] weight1;

  assign weight0 = 9'd256 - {1'b0, fraction};
  assign weight1 = {1'b0, fraction};

  // ==========================================================================
  // Multipliers and rounding
  // ==========================================================================

  // Lane 0 rounds half down and lane 1 half up, so the two parts of a pixel add up to exactly its value.
  logic [9:0] part0_even;
  logic [9:0] part0_odd;
  logic [9:0] part1_even;
  logic [9:0] part1_odd;

  assign part0_even = 10'((beat_data[9:0] * weight0 + 18'd127) >> 8);
  assign part0_odd  = 10'((beat_data[19:10] * weight0 + 18'd127) >> 8);
  assign part1_even = 10'((beat_data[9:0] * weight1 + 18'd128) >> 8);
  assign part1_odd  = 10'((beat_data[19:10] * weight1 + 18'd128) >> 8);

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic stage_clk;

  lsa_clkgate u_stage_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    lane0_even   <= part0_even;
    lane0_odd    <= part0_odd;
    lane0_weight <= weight0;
    lane1_even   <= part1_even;
    lane1_odd    <= part1_odd;
    lane1_weight <= weight1;
  end

endmodule
