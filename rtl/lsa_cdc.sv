// ----------------------------------------------------------------------------
// lsa_cdc.sv : held-word crossing with toggle handshake
// ----------------------------------------------------------------------------

module lsa_cdc #(
  parameter int WIDTH = 4
) (
  input  logic             scan_en,
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_send,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_busy,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  // ==========================================================================
  // Source end
  // ==========================================================================

  logic             src_live;
  logic             src_request;
  logic             src_ack_synced;
  logic             src_load;
  logic             src_word_clk;
  logic [WIDTH-1:0] src_word;
  logic             dst_ack;

  // The end reports busy while in reset and in its first cycle after release, so that no send is lost.
  assign src_busy = !src_live || (src_request != src_ack_synced);
  assign src_load = src_send && !src_busy;

  // Request toggle
  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      src_live    <= 1'b0;
      src_request <= 1'b0;
    end else begin
      src_live <= 1'b1;
      if (src_load) begin
        src_request <= !src_request;
      end
    end
  end

  // Held word
  lsa_clkgate u_src_gate (
    .clk         (src_clk),
    .enable      (src_load),
    .test_enable (scan_en),
    .gated_clk   (src_word_clk)
  );

  always_ff @(posedge src_word_clk) begin
    src_word <= src_data;
  end

  // Acknowledge synchroniser
  lsa_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (dst_ack),
    .q     (src_ack_synced)
  );

  // ==========================================================================
  // Destination end
  // ==========================================================================

  logic dst_request_synced;
  logic dst_request_seen;
  logic dst_load;
  logic dst_word_clk;

  // Request synchroniser
  lsa_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (src_request),
    .q     (dst_request_synced)
  );

  assign dst_load = dst_request_synced != dst_request_seen;

  // Edge detect and valid pulse
  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      dst_request_seen <= 1'b0;
      dst_valid        <= 1'b0;
    end else begin
      dst_request_seen <= dst_request_synced;
      dst_valid        <= dst_load;
    end
  end

  assign dst_ack = dst_request_seen;

  // Received word
  lsa_clkgate u_dst_gate (
    .clk         (dst_clk),
    .enable      (dst_load),
    .test_enable (scan_en),
    .gated_clk   (dst_word_clk)
  );

  always_ff @(posedge dst_word_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      dst_data <= '0;
    end else begin
      dst_data <= src_word;
    end
  end

endmodule
