// ----------------------------------------------------------------------------
// lsa_spine.sv : read-return combiner of one logic spine
// ----------------------------------------------------------------------------

// The hierarchy is kept so that synthesis cannot merge the OR trees of two spines. Only the three combined
// buses of an outer spine then cross a corridor.
(* keep_hierarchy *)
module lsa_spine #(
  parameter int BANKS = 5
) (
  input  logic [BANKS-1:0][63:0] words_lane0,
  input  logic [BANKS-1:0][63:0] words_lane1,
  input  logic [BANKS-1:0][63:0] words_drain,
  output logic [63:0]            return_lane0,
  output logic [63:0]            return_lane1,
  output logic [63:0]            return_drain
);

  always_comb begin
    return_lane0 = 64'd0;
    return_lane1 = 64'd0;
    return_drain = 64'd0;
    for (int bank = 0; bank < BANKS; bank++) begin
      return_lane0 = return_lane0 | words_lane0[bank];
      return_lane1 = return_lane1 | words_lane1[bank];
      return_drain = return_drain | words_drain[bank];
    end
  end

endmodule
