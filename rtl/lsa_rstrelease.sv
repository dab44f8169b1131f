// ----------------------------------------------------------------------------
// lsa_rstrelease.sv : reset release register of one region
// ----------------------------------------------------------------------------

// The hierarchy is kept so that synthesis cannot merge the release registers of two regions, which share
// their inputs. Each one then drives the reset pins of its own region only.
(* keep_hierarchy *)
module lsa_rstrelease (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic release_n;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      release_n <= 1'b0;
    end else begin
      release_n <= 1'b1;
    end
  end

  // The bypass keeps the reset controllable from the pin during scan.
  assign rst_out_n = test_mode ? rst_in_n : release_n;

endmodule
