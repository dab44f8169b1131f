// ----------------------------------------------------------------------------
// lsa_lane.sv : read-modify-write accumulate lane
// ----------------------------------------------------------------------------

module lsa_lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        beat_valid,
  input  logic        beat_first,
  input  logic [4:0]  beat_row,
  input  logic [1:0]  beat_group,
  input  logic [5:0]  frame_slot,

  input  logic [9:0]  part_even,
  input  logic [9:0]  part_odd,
  input  logic [8:0]  weight,

  output logic        read_valid,
  output logic [3:0]  read_bank,
  output logic [8:0]  read_address,
  input  logic [63:0] read_data,

  output logic        write_valid,
  output logic [3:0]  write_bank,
  output logic [8:0]  write_address,
  output logic [63:0] write_data,

  output logic        next_read_valid,
  output logic [3:0]  next_read_bank,
  output logic        next_write_valid,
  output logic [3:0]  next_write_bank,

  output logic        busy,
  output logic        saturated
);

  // ==========================================================================
  // c1: position, bank and address
  // ==========================================================================

  logic [5:0] slot;
  logic [3:0] bank;
  logic [8:0] address;

  assign slot    = frame_slot + {1'b0, beat_row} + 6'(LANE);
  assign bank    = {slot[0], beat_row[0], beat_group};
  assign address = {slot[5:1], beat_row[4:1]};

  assign next_read_valid = beat_valid & beat_first;
  assign next_read_bank  = bank;

  // ==========================================================================
  // Valid chain
  // ==========================================================================

  logic stage2_valid;
  logic stage3_valid;
  logic stage4_valid;
  logic stage5_valid;
  logic stage6_valid;

  logic stage2_first;
  logic stage3_first;
  logic stage4_first;
  logic stage5_first;

  logic overflow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
      stage6_valid <= 1'b0;
      saturated    <= 1'b0;
    end else begin
      stage2_valid <= beat_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid;
      stage6_valid <= stage5_valid & !stage5_first;
      saturated    <= stage5_valid & overflow;
    end
  end

  assign busy = stage2_valid | stage3_valid | stage4_valid | stage5_valid | stage6_valid;

  // ==========================================================================
  // c2: request register
  // ==========================================================================

  logic       stage2_clk;
  logic [3:0] stage2_bank;
  logic [8:0] stage2_address;

  lsa_clkgate u_stage2_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_first   <= beat_first;
    stage2_bank    <= bank;
    stage2_address <= address;
  end

  assign read_valid   = stage2_valid & stage2_first;
  assign read_bank    = stage2_bank;
  assign read_address = stage2_address;

  // ==========================================================================
  // c3 and c4: wait for the read word
  // ==========================================================================

  // The weighted pixels leave the weighting register in c2 and travel with the beat.
  logic       stage3_clk;
  logic [3:0] stage3_bank;
  logic [8:0] stage3_address;
  logic [9:0] stage3_even;
  logic [9:0] stage3_odd;
  logic [8:0] stage3_weight;

  lsa_clkgate u_stage3_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_first   <= stage2_first;
    stage3_bank    <= stage2_bank;
    stage3_address <= stage2_address;
    stage3_even    <= part_even;
    stage3_odd     <= part_odd;
    stage3_weight  <= weight;
  end

  logic       stage4_clk;
  logic [3:0] stage4_bank;
  logic [8:0] stage4_address;
  logic [9:0] stage4_even;
  logic [9:0] stage4_odd;
  logic [8:0] stage4_weight;

  lsa_clkgate u_stage4_gate (
    .clk         (clk),
    .enable      (stage3_valid),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    stage4_first   <= stage3_first;
    stage4_bank    <= stage3_bank;
    stage4_address <= stage3_address;
    stage4_even    <= stage3_even;
    stage4_odd     <= stage3_odd;
    stage4_weight  <= stage3_weight;
  end

  // ==========================================================================
  // c4: return register and c5 operands
  // ==========================================================================

  logic        return_clk;
  logic [63:0] return_word;

  lsa_clkgate u_return_gate (
    .clk         (clk),
    .enable      (stage4_valid & stage4_first),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_word <= read_data;
  end

  logic       stage5_clk;
  logic [3:0] stage5_bank;
  logic [8:0] stage5_address;
  logic [9:0] stage5_even;
  logic [9:0] stage5_odd;
  logic [8:0] stage5_weight;

  lsa_clkgate u_stage5_gate (
    .clk         (clk),
    .enable      (stage4_valid),
    .test_enable (scan_en),
    .gated_clk   (stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    stage5_first   <= stage4_first;
    stage5_bank    <= stage4_bank;
    stage5_address <= stage4_address;
    stage5_even    <= stage4_even;
    stage5_odd     <= stage4_odd;
    stage5_weight  <= stage4_weight;
  end

  assign next_write_valid = stage5_valid & !stage5_first;
  assign next_write_bank  = stage5_bank;

  // ==========================================================================
  // c5: accumulate loop
  // ==========================================================================

  // The first beat of a group adds to columns 0 and 1 and to the weight sum, the second beat to columns 2 and 3.
  logic [63:0] sum_word;
  logic [63:0] base_word;
  logic [9:0]  addend0;
  logic [9:0]  addend1;
  logic [9:0]  addend2;
  logic [9:0]  addend3;
  logic [8:0]  addend_weight;
  logic [13:0] total0;
  logic [13:0] total1;
  logic [13:0] total2;
  logic [13:0] total3;
  logic [12:0] total_weight;
  logic [63:0] next_sum;

  assign base_word = stage5_first ? return_word : sum_word;

  assign addend0       = stage5_first ? stage5_even : 10'd0;
  assign addend1       = stage5_first ? stage5_odd : 10'd0;
  assign addend2       = stage5_first ? 10'd0 : stage5_even;
  assign addend3       = stage5_first ? 10'd0 : stage5_odd;
  assign addend_weight = stage5_first ? stage5_weight : 9'd0;

  assign total0       = {1'b0, base_word[12:0]} + {4'd0, addend0};
  assign total1       = {1'b0, base_word[25:13]} + {4'd0, addend1};
  assign total2       = {1'b0, base_word[38:26]} + {4'd0, addend2};
  assign total3       = {1'b0, base_word[51:39]} + {4'd0, addend3};
  assign total_weight = {1'b0, base_word[63:52]} + {4'd0, addend_weight};

  // Saturating sums
  assign next_sum[12:0]  = total0[13] ? 13'h1FFF : total0[12:0];
  assign next_sum[25:13] = total1[13] ? 13'h1FFF : total1[12:0];
  assign next_sum[38:26] = total2[13] ? 13'h1FFF : total2[12:0];
  assign next_sum[51:39] = total3[13] ? 13'h1FFF : total3[12:0];
  assign next_sum[63:52] = total_weight[12] ? 12'hFFF : total_weight[11:0];

  assign overflow = total0[13] | total1[13] | total2[13] | total3[13] | total_weight[12];

  logic sum_clk;

  lsa_clkgate u_sum_gate (
    .clk         (clk),
    .enable      (stage5_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_word <= next_sum;
  end

  // ==========================================================================
  // c6: write request
  // ==========================================================================

  logic       stage6_clk;
  logic [3:0] stage6_bank;
  logic [8:0] stage6_address;

  lsa_clkgate u_stage6_gate (
    .clk         (clk),
    .enable      (next_write_valid),
    .test_enable (scan_en),
    .gated_clk   (stage6_clk)
  );

  always_ff @(posedge stage6_clk) begin
    stage6_bank    <= stage5_bank;
    stage6_address <= stage5_address;
  end

  assign write_valid   = stage6_valid;
  assign write_bank    = stage6_bank;
  assign write_address = stage6_address;
  assign write_data    = sum_word;

endmodule
