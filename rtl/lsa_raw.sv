// ----------------------------------------------------------------------------
// lsa_raw.sv : raw-frame pass-through, two stages
// ----------------------------------------------------------------------------

module lsa_raw (
  input  logic         clk,
  input  logic         rst_stage1_n,
  input  logic         rst_stage2_n,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic         out_valid,
  output logic [127:0] out_data
);

  logic         stage1_valid;
  logic [127:0] stage1_data;
  logic         stage2_valid;
  logic [127:0] stage2_data;

  // Valid stages
  // The first stage stands at the west edge and the second at the east edge, so each takes the release register
  // of its own edge rather than one reset net across the outline.
  always_ff @(posedge clk or negedge rst_stage1_n) begin
    if (!rst_stage1_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_stage2_n) begin
    if (!rst_stage2_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  // Data stages
  // The data loads in every cycle, without an enable, so that no synthesis step turns it into a gated clock. It
  // has no reset, since only the valid bits must be cleared.
  always_ff @(posedge clk) begin
    stage1_data <= in_data;
    stage2_data <= stage1_data;
  end

  assign out_valid = stage2_valid;
  assign out_data  = stage2_data;

endmodule
