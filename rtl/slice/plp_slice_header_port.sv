// Header port: lane bits 63:0 of the last replay header or trailer pushed.
module plp_slice_header_port (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        load,
  input  logic [63:0] lane_word,
  output logic [63:0] hdr_lane
);

  logic header_clk;

  plp_icg u_icg (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (header_clk)
  );

  always_ff @(posedge header_clk) begin
    hdr_lane <= lane_word;
  end

endmodule
