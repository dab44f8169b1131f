// ----------------------------------------------------------------------------
// lsa_bank_select.sv : request select of one bank slice
// ----------------------------------------------------------------------------

// The hierarchy is kept so that synthesis cannot share the bank decode between slices. Only the request
// broadcast then crosses a corridor, and the decode of each bank is placed in its own slice.
(* keep_hierarchy *)
module lsa_bank_select #(
  parameter logic [3:0] INDEX = 4'd0
) (
  input  logic [5:0]       request_valid,
  input  logic [5:0][3:0]  request_bank,
  input  logic [5:0][8:0]  request_address,
  input  logic [1:0][63:0] request_data,
  input  logic             bist_ren,
  input  logic             bist_wen,

  output logic [5:0]       hit,
  output logic [2:0]       read_select,
  output logic             read_enable,
  output logic             write_enable,
  output logic             access,
  output logic [8:0]       address,
  output logic [63:0]      write_word
);

  // ==========================================================================
  // Bank compare
  // ==========================================================================

  // Requests: 0 lane 0 read, 1 lane 1 read, 2 lane 0 write, 3 lane 1 write, 4 drain read, 5 drain clear
  logic       lane_hit;
  logic [5:0] select;

  for (genvar i = 0; i < 6; i++) begin : g_hit
    assign hit[i] = request_valid[i] && (request_bank[i] == INDEX);
  end

  assign lane_hit = |hit[3:0];
  assign select   = {hit[5:4] & {2{!lane_hit}}, hit[3:0]};

  // ==========================================================================
  // Enables
  // ==========================================================================

  // Read owners in order: lane 0, lane 1, drain
  assign read_select  = {select[4], select[1], select[0]};
  assign read_enable  = select[0] | select[1] | select[4];
  assign write_enable = select[2] | select[3] | select[5];
  assign access       = read_enable | write_enable | bist_ren | bist_wen;

  // ==========================================================================
  // Address and write word
  // ==========================================================================

  always_comb begin
    address = 9'd0;
    for (int i = 0; i < 6; i++) begin
      address = address | (request_address[i] & {9{select[i]}});
    end
  end

  // A drain clear selects neither lane word, so it writes zero.
  assign write_word = (request_data[0] & {64{select[2]}}) | (request_data[1] & {64{select[3]}});

endmodule
