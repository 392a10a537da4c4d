// Reset synchronizers and distribution for both clock domains.
module plp_top_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic       core_rst,         // top's core flops, active high
  output logic [3:0] slice_rst_n,      // one register for each slice, which registers it once more
  output logic       ring_rst,         // ring flops, active high
  output logic       core_alive_now,   // core out of reset, ring domain, asserted at once
  output logic       core_alive_ring,  // core out of reset, seen in the ring domain
  output logic       ring_alive_core   // ring out of reset, seen in the core domain
);

  // CORE DOMAIN
  logic core_rst_n_sync;
  logic core_stage1;
  logic core_stage2;

  plp_reset_sync u_core_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n_sync  (core_rst_n_sync)
  );

  // The slices add their own input register, so the top takes a second stage to match.
  always_ff @(posedge clk) begin
    core_stage1 <= core_rst_n_sync;
    core_stage2 <= core_stage1;
    slice_rst_n <= {4{core_rst_n_sync}};
  end

  assign core_rst = !core_stage2;

  // RING DOMAIN
  // Ring flops take the synchronizer output directly, so the first flit is taken at the third edge.
  logic ring_rst_n_sync;

  plp_reset_sync u_ring_sync (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n),
    .rst_n_sync  (ring_rst_n_sync)
  );

  assign ring_rst = !ring_rst_n_sync;

  // CROSS VIEWS
  // The reset synchronizers catch a reset of any length. Their outputs fall at any time against the
  // other clock, so each domain acts on them only after a two-flop synchronizer, which keeps every
  // flop of the domain on one view at each edge.
  logic ring_alive_now;

  plp_reset_sync u_core_in_ring (
    .clk         (ring_clk),
    .rst_n_async (rst_n),
    .rst_n_sync  (core_alive_now)
  );

  plp_sync u_core_view (
    .clk      (ring_clk),
    .rst      (1'b0),
    .async_in (core_alive_now),
    .sync_out (core_alive_ring)
  );

  plp_reset_sync u_ring_in_core (
    .clk         (clk),
    .rst_n_async (ring_rst_n),
    .rst_n_sync  (ring_alive_now)
  );

  plp_sync u_ring_view (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (ring_alive_now),
    .sync_out (ring_alive_core)
  );

endmodule
