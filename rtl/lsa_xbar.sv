// ----------------------------------------------------------------------------
// lsa_xbar.sv : request broadcast and read-return buses
// ----------------------------------------------------------------------------

// Spine N serves banks 0 to 4 (rows R1 and R2), spine C banks 5 to 10 (rows R3 and R4) and spine S banks 11 to
// 15 (rows R5 and R6). Every spine combines its own return words, so that three 64-bit buses leave an outer spine.
module lsa_xbar (
  input  logic             lane0_read_valid,
  input  logic [3:0]       lane0_read_bank,
  input  logic [8:0]       lane0_read_address,
  input  logic             lane1_read_valid,
  input  logic [3:0]       lane1_read_bank,
  input  logic [8:0]       lane1_read_address,
  input  logic             lane0_write_valid,
  input  logic [3:0]       lane0_write_bank,
  input  logic [8:0]       lane0_write_address,
  input  logic             lane1_write_valid,
  input  logic [3:0]       lane1_write_bank,
  input  logic [8:0]       lane1_write_address,
  input  logic [63:0]      lane0_write_data,
  input  logic [63:0]      lane1_write_data,
  input  logic             drain_read_valid,
  input  logic [3:0]       drain_read_bank,
  input  logic [8:0]       drain_read_address,
  input  logic             drain_clear_valid,
  input  logic [3:0]       drain_clear_bank,
  input  logic [8:0]       drain_clear_address,

  output logic [5:0]       request_valid,
  output logic [5:0][3:0]  request_bank,
  output logic [5:0][8:0]  request_address,
  output logic [1:0][63:0] request_data,

  input  logic [15:0][63:0] bank_return_lane0,
  input  logic [15:0][63:0] bank_return_lane1,
  input  logic [15:0][63:0] bank_return_drain,

  output logic [63:0]      lane0_read_data,
  output logic [63:0]      lane1_read_data,
  output logic [63:0]      drain_read_data
);

  // ==========================================================================
  // Request broadcast
  // ==========================================================================

  assign request_valid = {drain_clear_valid, drain_read_valid, lane1_write_valid, lane0_write_valid,
                          lane1_read_valid, lane0_read_valid};

  assign request_bank = {drain_clear_bank, drain_read_bank, lane1_write_bank, lane0_write_bank,
                         lane1_read_bank, lane0_read_bank};

  assign request_address = {drain_clear_address, drain_read_address, lane1_write_address, lane0_write_address,
                            lane1_read_address, lane0_read_address};

  assign request_data = {lane1_write_data, lane0_write_data};

  // ==========================================================================
  // Return buses
  // ==========================================================================

  logic [2:0][63:0] spine_lane0;
  logic [2:0][63:0] spine_lane1;
  logic [2:0][63:0] spine_drain;

  // Spine order: 0 north, 1 centre, 2 south
  lsa_spine #(
    .BANKS (5)
  ) u_spine_north (
    .words_lane0  (bank_return_lane0[4:0]),
    .words_lane1  (bank_return_lane1[4:0]),
    .words_drain  (bank_return_drain[4:0]),
    .return_lane0 (spine_lane0[0]),
    .return_lane1 (spine_lane1[0]),
    .return_drain (spine_drain[0])
  );

  lsa_spine #(
    .BANKS (6)
  ) u_spine_centre (
    .words_lane0  (bank_return_lane0[10:5]),
    .words_lane1  (bank_return_lane1[10:5]),
    .words_drain  (bank_return_drain[10:5]),
    .return_lane0 (spine_lane0[1]),
    .return_lane1 (spine_lane1[1]),
    .return_drain (spine_drain[1])
  );

  lsa_spine #(
    .BANKS (5)
  ) u_spine_south (
    .words_lane0  (bank_return_lane0[15:11]),
    .words_lane1  (bank_return_lane1[15:11]),
    .words_drain  (bank_return_drain[15:11]),
    .return_lane0 (spine_lane0[2]),
    .return_lane1 (spine_lane1[2]),
    .return_drain (spine_drain[2])
  );

  assign lane0_read_data = spine_lane0[0] | spine_lane0[1] | spine_lane0[2];
  assign lane1_read_data = spine_lane1[0] | spine_lane1[1] | spine_lane1[2];
  assign drain_read_data = spine_drain[0] | spine_drain[1] | spine_drain[2];

endmodule
