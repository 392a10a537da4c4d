// Read-modify-write engine over the four parity and two fragment SRAMs.
module plp_slice_rmw (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // host exec
  input  logic         exec,
  input  logic [1:0]   exec_op,
  input  logic [2:0]   exec_sram,
  input  logic [7:0]   exec_row,
  input  logic [127:0] host_head,

  // replay write
  input  logic         replay_write,
  input  logic [2:0]   replay_sram,
  input  logic [7:0]   replay_row,
  input  logic [127:0] replay_head,

  // flush read
  input  logic         beat_read,
  input  logic [2:0]   beat_sram,
  input  logic [7:0]   beat_row,

  output logic [5:0][127:0] read_data
);

  import plp_pkg::*;

  // SRAM SELECTS
  logic       exec_write;
  logic       exec_xor;
  logic [5:0] exec_select;
  logic [5:0] replay_select;
  logic [5:0] beat_select;
  logic [5:0] exec_read;

  for (genvar s = 0; s < 6; s++) begin : g_select
    assign exec_select[s]   = exec_sram == 3'(s);
    assign replay_select[s] = replay_sram == 3'(s);
    assign beat_select[s]   = beat_read && beat_sram == 3'(s);
  end

  // EXEC DECODE
  // A release beat only leaves the FIFO, and load and park write without reading.
  assign exec_write = exec && exec_op != OP_RELEASE;
  assign exec_xor   = exec && exec_op == OP_XOR;
  assign exec_read  = {2'b00, exec_select[3:0] & {4{exec_xor}}};

  // WRITE STAGE
  logic [5:0]   write_enable;
  logic [3:0]   xor_enable;
  logic [7:0]   write_row;
  logic [127:0] write_data;
  logic         write_data_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_enable <= '0;
      xor_enable   <= '0;
    end else begin
      write_enable <= (exec_select & {6{exec_write}}) | (replay_select & {6{replay_write}});
      xor_enable   <= exec_read[3:0];
    end
  end

  always_ff @(posedge clk) begin
    write_row <= exec ? exec_row : replay_row;
  end

  plp_icg u_write_data_icg (
    .clk       (clk),
    .enable    (exec_write || replay_write),
    .scan_en   (scan_en),
    .gated_clk (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data <= exec ? host_head : replay_head;
  end

  // MERGE FOR EACH PARITY PAIR
  logic [1:0][127:0] merged;

  for (genvar p = 0; p < 2; p++) begin : g_pair
    logic [127:0] old_row;

    assign old_row   = (read_data[2*p] & {128{xor_enable[2*p]}}) | (read_data[2*p+1] & {128{xor_enable[2*p+1]}});
    assign merged[p] = write_data ^ old_row;
  end

  // SRAMS
  for (genvar s = 0; s < 6; s++) begin : g_sram
    logic         enable;
    logic [7:0]   address;
    logic [127:0] sram_write_data;

    assign enable  = write_enable[s] || exec_read[s] || beat_select[s];
    assign address = write_enable[s] ? write_row : (exec_read[s] ? exec_row : beat_row);

    if (s < 4) begin : g_parity
      assign sram_write_data = merged[s/2];
    end else begin : g_fragment
      assign sram_write_data = write_data;
    end

    plp_sram_256x128 u_sram (
      .clk        (clk),
      .enable     (enable),
      .write      (write_enable[s]),
      .address    (address),
      .write_data (sram_write_data),
      .read_data  (read_data[s])
    );
  end

endmodule
