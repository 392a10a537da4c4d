// Manifest staging: three 128-bit entries, each written 64 bits at a time.
module plp_slice_staging (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         stage,
  input  logic [1:0]   stage_index,
  input  logic         stage_half,
  input  logic [63:0]  stage_word,
  input  logic [1:0]   read_index,
  output logic [127:0] read_entry
);

  logic [2:0][127:0] entries;

  // ENTRY HALVES
  for (genvar k = 0; k < 3; k++) begin : g_entry
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic        half_clk;
      logic [63:0] data;

      plp_icg u_icg (
        .clk       (clk),
        .enable    (stage && stage_index == 2'(k) && stage_half == 1'(h)),
        .scan_en   (scan_en),
        .gated_clk (half_clk)
      );

      always_ff @(posedge half_clk) begin
        data <= stage_word;
      end

      assign entries[k][64*h +: 64] = data;
    end
  end

  // READ SELECT
  always_comb begin
    read_entry = '0;
    for (int k = 0; k < 3; k++) begin
      read_entry = read_entry | (entries[k] & {128{read_index == 2'(k)}});
    end
  end

endmodule
