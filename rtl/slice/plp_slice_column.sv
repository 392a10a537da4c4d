// Column registers for word j of every lane of the three streams.
module plp_slice_column (
  input  logic         clk,
  input  logic         replay,      // forward the replay word, else the host word
  input  logic [127:0] hw_word,
  input  logic [127:0] rp_word,
  input  logic [127:0] xe_col,
  output logic [127:0] xi_col,
  output logic [127:0] pg_word
);

  always_ff @(posedge clk) begin
    xi_col  <= replay ? rp_word : hw_word;
    pg_word <= xe_col;
  end

endmodule
