// CRC-32C matrices for the lane fold and the manifest CRC.
package plp_crc_pkg;

  localparam logic [31:0] CRC_POLY = 32'h82F63B78;   // reflected
  localparam logic [31:0] CRC_INIT = 32'hFFFFFFFF;

  // One register update over a zero data bit.
  function automatic logic [31:0] zero_step(input logic [31:0] state);
    return {1'b0, state[31:1]} ^ (CRC_POLY & {32{state[0]}});
  endfunction

  // State advanced through a run of zero bits.
  function automatic logic [31:0] zero_run(input logic [31:0] state, input int bits);
    logic [31:0] result;
    result = state;
    for (int k = 0; k < bits; k++) begin
      result = zero_step(result);
    end
    return result;
  endfunction

  // Rows of the 32x32 matrix that advances the state through a run of zero bits:
  // bit i of the result is the parity of row i ANDed with the state.
  function automatic logic [31:0][31:0] zero_matrix(input int bits);
    logic [31:0][31:0] rows;
    logic [31:0]       column;
    for (int j = 0; j < 32; j++) begin
      column = zero_run(32'(1) << j, bits);
      for (int i = 0; i < 32; i++) begin
        rows[i][j] = column[i];
      end
    end
    return rows;
  endfunction

  // Rows of the 32x128 matrix of a 128-bit word's contribution from a zero state.
  // Data bit j enters as the polynomial and then crosses the 127 - j bits after it.
  function automatic logic [31:0][127:0] data_matrix();
    logic [31:0][127:0] rows;
    logic [31:0]        column;
    column = CRC_POLY;
    for (int j = 127; j >= 0; j--) begin
      for (int i = 0; i < 32; i++) begin
        rows[i][j] = column[i];
      end
      column = zero_step(column);
    end
    return rows;
  endfunction

  function automatic logic [31:0] apply32(input logic [31:0][31:0] rows, input logic [31:0] value);
    logic [31:0] result;
    for (int i = 0; i < 32; i++) begin
      result[i] = ^(rows[i] & value);
    end
    return result;
  endfunction

  function automatic logic [31:0] apply128(input logic [31:0][127:0] rows, input logic [127:0] value);
    logic [31:0] result;
    for (int i = 0; i < 32; i++) begin
      result[i] = ^(rows[i] & value);
    end
    return result;
  endfunction

endpackage
