// Lane CRC: CRC-32C register update over 16 bytes from a zero start, no final XOR.
module plp_slice_crc (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         replay,
  input  logic         egress_selected,
  input  logic [127:0] replay_word,
  input  logic [127:0] egress_data,
  output logic [31:0]  crc_lane
);

  localparam logic [31:0] POLY = 32'h82F63B78;

  // Data bits that feed CRC bit crc_bit. Data bit j enters as the polynomial and is then shifted
  // through the 127 - j zero bits that follow it (bit 0 of byte 0 first).
  function automatic logic [127:0] crc_mask(input logic [4:0] crc_bit);
    logic [31:0]  column;
    logic [127:0] mask;
    column = POLY;
    for (int j = 127; j >= 0; j--) begin
      mask[j] = column[crc_bit];
      column  = {1'b0, column[31:1]} ^ (POLY & {32{column[0]}});
    end
    return mask;
  endfunction

  logic [127:0] crc_data;
  logic [31:0]  crc_next;

  assign crc_data = replay ? replay_word : egress_data;

  // XOR TREES
  for (genvar k = 0; k < 32; k++) begin : g_bit
    localparam logic [127:0] MASK = crc_mask(5'(k));
    assign crc_next[k] = ^(crc_data & MASK);
  end

  // LANE CRC REGISTER
  // Outside replay and without an egress select the data is zero and so is its CRC, so the register loads only
  // while one of them is set or it holds a nonzero CRC, and keeps its value in every cycle.
  logic crc_clk;

  plp_icg u_crc_icg (
    .clk       (clk),
    .enable    (replay || egress_selected || |crc_lane),
    .scan_en   (scan_en),
    .gated_clk (crc_clk)
  );

  always_ff @(posedge crc_clk) begin
    crc_lane <= crc_next;
  end

endmodule
