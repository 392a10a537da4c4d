// Replay FIFO of decoded payload writes, drained one entry a cycle.
module plp_slice_replay_fifo #(
  parameter int DEPTH = plp_pkg::FIFO_DEPTH
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         clear,
  input  logic         push,
  input  logic [2:0]   push_sram,
  input  logic [7:0]   push_row,
  input  logic [127:0] push_data,
  output logic         head_valid,
  output logic [2:0]   head_sram,
  output logic [7:0]   head_row,
  output logic [127:0] head
);

  localparam int POINTER_WIDTH = (DEPTH > 8) ? 4 : (DEPTH > 4) ? 3 : 2;
  localparam logic [POINTER_WIDTH-1:0] LAST = POINTER_WIDTH'(DEPTH - 1);

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [DEPTH-1:0][138:0]  entries;
  logic [138:0]             head_entry;

  // Every entry leaves the cycle after it arrives, so equal pointers mean empty.
  assign head_valid = write_pointer != read_pointer;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (push)
        write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
      if (head_valid)
        read_pointer <= (read_pointer == LAST) ? '0 : read_pointer + 1'b1;
    end
  end

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [138:0] data;

    plp_icg u_icg (
      .clk       (clk),
      .enable    (push && write_pointer == POINTER_WIDTH'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= {push_sram, push_row, push_data};
    end

    assign entries[i] = data;
  end

  // HEAD SELECT
  always_comb begin
    head_entry = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_entry = head_entry | (entries[i] & {139{read_pointer == POINTER_WIDTH'(i)}});
    end
  end

  assign head_sram = head_entry[138:136];
  assign head_row  = head_entry[135:128];
  assign head      = head_entry[127:0];

endmodule
