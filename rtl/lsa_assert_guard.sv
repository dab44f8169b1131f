// ----------------------------------------------------------------------------
// lsa_assert_guard.sv : assertion guard, armed by the first reset
// ----------------------------------------------------------------------------

// The state before the first reset is a random start, which no assertion judges. A reset holds released low for
// at least five clock edges. A random start cannot, because the reset synchroniser, the release register and
// released pass the high level of the reset pin on within four edges. Synthesis removes the guard with the
// assertions, so its start value needs no reset.
module lsa_assert_guard (
  input  logic clk,
  input  logic rst_n,
  output logic active
);

  logic       released;
  logic       armed;
  logic [2:0] low_edges;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released <= 1'b0;
    end else begin
      released <= 1'b1;
    end
  end

  initial begin
    low_edges = 3'd0;
    armed     = 1'b0;
  end

  always @(posedge clk) begin
    if (released) begin
      low_edges <= 3'd0;
    end else if (low_edges != 3'd4) begin
      low_edges <= low_edges + 3'd1;
    end

    if (!released && (low_edges == 3'd4)) begin
      armed <= 1'b1;
    end
  end

  assign active = armed & released;

endmodule
