// Lane ingress: the crossbar register and the register that meets the push command.
module plp_slice_ingress (
  input  logic         clk,
  input  logic [127:0] xi_lane,
  output logic [127:0] lane_word
);

  logic [127:0] xi_lane_q;

  always_ff @(posedge clk) begin
    xi_lane_q <= xi_lane;
    lane_word <= xi_lane_q;
  end

endmodule
