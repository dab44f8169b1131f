// ----------------------------------------------------------------------------
// lsa_bank.sv : bank slice at one macro
// ----------------------------------------------------------------------------

module lsa_bank #(
  parameter logic [3:0] INDEX = 4'd0
) (
  input  logic            clk_core,
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic [5:0]      request_valid,
  input  logic [5:0][3:0] request_bank,
  input  logic [5:0][8:0] request_address,
  input  logic [1:0][63:0] request_data,

  input  logic            bist_en,
  input  logic            bist_ren,
  input  logic            bist_wen,
  input  logic [8:0]      bist_addr,
  input  logic            bist_data,
  input  logic            bist_check,
  input  logic            bist_expect,
  input  logic            bist_clear_fail,
  output logic            fail,

  output logic [63:0]     return_lane0,
  output logic [63:0]     return_lane1,
  output logic [63:0]     return_drain
);

  // ==========================================================================
  // Request select
  // ==========================================================================

  logic [5:0]  hit;
  logic [2:0]  read_select;
  logic        read_enable;
  logic        write_enable;
  logic        access;
  logic [8:0]  address;
  logic [63:0] write_word;

  lsa_bank_select #(
    .INDEX (INDEX)
  ) u_select (
    .request_valid   (request_valid),
    .request_bank    (request_bank),
    .request_address (request_address),
    .request_data    (request_data),
    .bist_ren        (bist_ren),
    .bist_wen        (bist_wen),
    .hit             (hit),
    .read_select     (read_select),
    .read_enable     (read_enable),
    .write_enable    (write_enable),
    .access          (access),
    .address         (address),
    .write_word      (write_word)
  );

  // ==========================================================================
  // Macro and its clock
  // ==========================================================================

  logic [63:0] macro_word;
  logic        macro_clk;

  lsa_clkgate u_macro_gate (
    .clk         (clk_core),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  lsa_sram u_sram (
    .clk               (macro_clk),
    .read_enable       (read_enable),
    .write_enable      (write_enable),
    .address           (address),
    .write_data        (write_word),
    .read_data         (macro_word),
    .bist_en           (bist_en),
    .bist_read_enable  (bist_ren),
    .bist_write_enable (bist_wen),
    .bist_address      (bist_addr),
    .bist_write_data   ({64{bist_data}})
  );

  // ==========================================================================
  // Read register
  // ==========================================================================

  // Owner of the macro word in c3 and of the read register in c4: lane 0, lane 1, drain, BIST
  logic [3:0]  read_owner;
  logic [2:0]  return_owner;
  logic        capture_clk;
  logic [63:0] read_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_owner   <= 4'd0;
      return_owner <= 3'd0;
    end else begin
      read_owner   <= {bist_ren, read_select};
      return_owner <= read_owner[2:0];
    end
  end

  lsa_clkgate u_capture_gate (
    .clk         (clk),
    .enable      (|read_owner),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_word <= macro_word;
  end

  // ==========================================================================
  // Return gating
  // ==========================================================================

  assign return_lane0 = read_word & {64{return_owner[0]}};
  assign return_lane1 = read_word & {64{return_owner[1]}};
  assign return_drain = read_word & {64{return_owner[2]}};

  // ==========================================================================
  // BIST compare
  // ==========================================================================

  // The strobes arrive from the BIST controller a cycle early and are registered here, next to the macro.
  logic check_local;
  logic expect_local;
  logic clear_local;
  logic mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_local  <= 1'b0;
      expect_local <= 1'b0;
      clear_local  <= 1'b0;
    end else begin
      check_local  <= bist_check;
      expect_local <= bist_expect;
      clear_local  <= bist_clear_fail;
    end
  end

  assign mismatch = read_word != {64{expect_local}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (clear_local) begin
      fail <= 1'b0;
    end else if (check_local && mismatch) begin
      fail <= 1'b1;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // The lanes never meet, and the drain yields to them before it sends a request.
  logic [6:0] requests;
  logic       checking;

  assign requests = {bist_ren | bist_wen, hit};

  lsa_assert_guard u_assert_guard (
    .clk    (clk_core),
    .rst_n  (rst_n),
    .active (checking)
  );

  one_request : assert property (@(posedge clk_core) disable iff (!checking) (requests & (requests - 7'd1)) == 7'd0);

endmodule
